# Hand-off views of lowland_tpf read back in sta, one corner or one mode per session
#
# usage: VIEWS_CHECK_DIR=... VIEWS_CHECK_WORK=... VIEWS_CHECK_TASK=corner VIEWS_CHECK_CORNER=SS|TT|FF VIEWS_CHECK_TIMING=0|1
#          sta -exit scripts/check_views.tcl
#        VIEWS_CHECK_DIR=... VIEWS_CHECK_TASK=sdc VIEWS_CHECK_MODE=func|scan_shift sta -exit scripts/check_views.tcl
#        VIEWS_CHECK_DIR=... VIEWS_CHECK_WORK=... VIEWS_CHECK_TASK=model VIEWS_CHECK_CORNER=SS|TT|FF
#          sta -exit scripts/check_views.tcl
# Prints tagged lines that scripts/check_views reads and judges, and a DONE line.

source flow/lowland_tpf/setup.tcl
source $cells_dir/cells.tcl
source flow/lib/common.tcl

set views_dir $::env(VIEWS_CHECK_DIR)
set task $::env(VIEWS_CHECK_TASK)
set corner [expr {$task in {corner model} ? $::env(VIEWS_CHECK_CORNER) : "SS"}]

# Setup and hold at an input, as the model states them: the data delay to the register and its check,
# less the capture clock's delay from the clock pin. Clock-to-output is the arrival at the output pin
# from the launching edge.
proc report_ports {label} {
  set clock_ports [get_ports {clk axi_clk}]
  foreach port [lsort [lmap port [all_inputs] {get_name $port}]] {
    if {$port in {clk axi_clk}} {
      continue
    }
    foreach transition {rise fall} {
      foreach side {max min} {
        foreach path_end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1] {
          if {[$path_end target_clk] eq "NULL"} {
            puts "IN_UNCLOCKED $label $port $transition $side [get_full_name [$path_end pin]]"
            continue
          }
          set path [$path_end path]
          set input_arrival [[$path start_path] arrival]
          set data_delay [expr {[$path_end data_arrival_time] - $input_arrival}]
          set clock_delay [$path_end target_clk_delay]
          if {$side eq "max"} {
            set value [expr {$data_delay - $clock_delay + [$path_end margin]}]
          } else {
            set value [expr {$clock_delay - $data_delay + [$path_end margin]}]
          }
          puts [format "IN %s %s %s %s %s %.3f %s" $label $port $transition $side [get_name [$path_end target_clk]] \
            [sta::time_sta_ui $value] [get_full_name [$path_end pin]]]
        }
      }
    }
  }
  foreach port [lsort [lmap port [all_outputs] {get_name $port}]] {
    foreach transition {rise fall} {
      foreach side {max min} {
        foreach path_end [find_timing_paths -${transition}_to [get_ports $port] -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1] {
          set start [[$path_end path] start_path]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$start tag] -> clock mark]} {
            puts "UNPARSED_TAG $port [$start tag]"
            continue
          }
          set launch_edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
          set value [expr {[$path_end data_arrival_time] - $launch_edge}]
          puts [format "OUT %s %s %s %s %s %.3f %s" $label $port $transition $side $clock \
            [sta::time_sta_ui $value] [get_full_name [$start pin]]]
        }
      }
    }
  }
}

# A top with the block as its only instance reads the corner's late model for max and its early model for
# min, as an integrator would. scripts/check_views writes its netlist and constraints.
if {$task eq "model"} {
  puts "BEGIN model $corner"
  read_liberty -max $views_dir/${design}_$corner.lib
  read_liberty -min $views_dir/${design}_${corner}_early.lib
  read_verilog $::env(VIEWS_CHECK_WORK)/${design}_top.v
  link_design ${design}_top
  read_sdc $::env(VIEWS_CHECK_WORK)/${design}_top_$corner.sdc
  puts "END model $corner"
  puts "UNITS [sta::unit_scale_abbreviation time] [sta::unit_scale_abbreviation capacitance]"
  report_ports model
  puts "DONE"
  exit 0
}

suppress_msg 1212
foreach file [concat [flow_liberty $corner {L R SL}] $macro_liberty] {
  read_liberty $file
}
puts "BEGIN netlist"
read_verilog $views_dir/$design.v
link_design $design
puts "END netlist"
puts "UNITS [sta::unit_scale_abbreviation time] [sta::unit_scale_abbreviation capacitance]"

# A stand-alone SDC must load into the netlist alone, without a warning
if {$task eq "sdc"} {
  set mode $::env(VIEWS_CHECK_MODE)
  puts "BEGIN sdc $mode"
  read_sdc $views_dir/${design}_$mode.sdc
  puts "END sdc $mode"
  foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock] [get_property $clock period] [get_property $clock is_propagated]"
  }
  puts "DONE"
  exit 0
}

# Parasitics: every SPEF net is in the netlist, and every driven net with a load has a SPEF net
puts "BEGIN spef $corner"
read_spef $views_dir/${design}_$corner.spef
puts "END spef $corner"
set report [sta::redirect_string_begin]
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    puts "UNANNOTATED_DRIVERS $count"
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    puts "PARTIAL_DRIVERS $count"
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pins [get_pins -quiet $name]
    set net [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet $name]}]
    set loads 0
    if {$net ni {"" NULL}} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    puts "UNANNOTATED $name $loads"
  } elseif {[string trim $line] ne ""} {
    puts "UNPARSED_ANNOTATION $line"
  }
}

if {!$::env(VIEWS_CHECK_TIMING)} {
  puts "DONE"
  exit 0
}

# Flat timing of the functional mode, for the timing model
# The SDC is read without its driving cells, as the model was made.
set sdc_path $::env(VIEWS_CHECK_WORK)/${design}_func_$corner.sdc
set channel [open $views_dir/${design}_func.sdc]
set lines [split [read $channel] \n]
close $channel
set channel [open $sdc_path w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] \n]
close $channel
puts "BEGIN sdc func"
read_sdc $sdc_path
puts "END sdc func"

report_ports derated
unset_timing_derate
report_ports plain
puts "DONE"
