# Hand-off timing models of one corner, functional mode: the late model and the early one for hold
source flow/lowland_tpf/setup.tcl
source $cells_dir/cells.tcl
source flow/lib/common.tcl
source flow/lib/openroad.tcl

set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
file mkdir $work_dir

array set corner_names {SS slow TT typical FF fast}
flow_read_liberty [list $corner_names($corner)] {L R SL}
read_db $::env(VIEWS_DB)
read_spef $views_dir/${design}_$corner.spef

# The top brings its own drivers, so the model is made without the block's assumed driving cells. The
# SDC view already holds propagated clocks and the port budgets of the routed tree.
set sdc_path $work_dir/${design}_func_$corner.sdc
set channel [open $views_dir/${design}_func.sdc]
set lines [split [read $channel] \n]
close $channel
set channel [open $sdc_path w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] \n]
close $channel
read_sdc $sdc_path

# write_timing_model sets the port delays, loads and derates aside while it works, so the model holds
# delays without the 5% on-chip variation and the 10% on the macros, which the top applies itself.
write_timing_model -library_name ${design}_$corner -cell_name $design $work_dir/${design}_$corner.lib

# Supplies
# The model writer gives VDD and VSS as signal inputs without arcs. They become supply pins, with the
# corner's voltage.
set channel [open $work_dir/${design}_$corner.lib]
set text [read $channel]
close $channel
set count [regsub {\n(\s*nom_voltage\s*:\s*([0-9.]+)\s*;)} $text "\n\\1\n  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0);" text]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  incr count [regsub "pin\\(\"$supply\"\\) \\{\[^{}\]*\\}" $text \
    "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]
}
if {$count != 3} {
  error "views: the timing model's voltage or supply pins are not where they were expected"
}
set channel [open $views_dir/${design}_$corner.lib.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $views_dir/${design}_$corner.lib.tmp $views_dir/${design}_$corner.lib

# Early model
# The model writer gives each output its latest clock-to-output only, but an output can change much
# sooner, for example lookup_req_ready, whose late path starts at the reset synchronizer. So we move each
# output's delay tables by the difference between its earliest and latest change, and its transition
# tables by the difference between its min and max slew, both from the block's own timing without
# derates at the SDC load. Everything else is the late model's, so the two models have the same arcs and
# the top can read the pair as -max and -min.
unset_timing_derate

proc output_change {port clock edge transition side} {
  set changes {}
  foreach path_end [find_timing_paths -${transition}_to [get_ports $port] -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1] {
    set start [[$path_end path] start_path]
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$start tag] -> launch_clock mark]} {
      error "views: path tag '[$start tag]' to $port not understood"
    }
    if {$launch_clock eq $clock && $mark eq [expr {$edge eq "rising" ? "^" : "v"}]} {
      lappend changes [sta::time_sta_ui [$path_end data_arrival_time]]
    }
  }
  if {![llength $changes]} {
    error "views: no $side path from $clock $edge to $port $transition"
  }
  return [expr {$side eq "min" ? [tcl::mathfunc::min {*}$changes] : [tcl::mathfunc::max {*}$changes]}]
}

set early_lines {}
set moved 0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
    set clock ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(cell|rise|fall)_?(rise|fall|transition)\(} $line -> first second]} {
    set table [expr {$first eq "cell" ? "delay $second" : "transition $first"}]
  } elseif {$type in {rising_edge falling_edge} && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
    lassign $table kind transition
    if {$kind eq "delay"} {
      set edge [lindex [split $type _] 0]
      set shift [expr {[output_change $pin $clock $edge $transition min] - [output_change $pin $clock $edge $transition max]}]
    } else {
      set port [get_ports $pin]
      set shift [expr {[get_property $port slew_min_$transition] - [get_property $port slew_max_$transition]}]
    }
    set values [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}]
    set line $head[join $values ,]$tail
    incr moved
  }
  lappend early_lines $line
}
set text [join $early_lines \n]

set arcs [regexp -all {timing_type : (?:rising|falling)_edge;} $text]
if {$moved != 4 * $arcs || ![regsub "library \\(${design}_$corner\\)" $text "library (${design}_${corner}_early)" text]} {
  error "views: $moved tables moved for $arcs output arcs, or no library name, in the early model"
}
set channel [open $views_dir/${design}_${corner}_early.lib.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $views_dir/${design}_${corner}_early.lib.tmp $views_dir/${design}_${corner}_early.lib
