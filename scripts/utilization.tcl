# Utilization of the placed lowland_tpf against the starting utilization of the outline
#
# usage: [UTILIZATION_DB=...] [UTILIZATION_NETLIST=...] [UTILIZATION_FLOORPLAN_LOG=...] openroad -exit scripts/utilization.tcl

source flow/lowland_tpf/setup.tcl

set tolerance 1.0
set agreement 0.1
set db_path $build_dir/place.odb
set netlist_path $build_dir/synth.v
set floorplan_log $build_dir/check_floorplan.log
foreach {variable name} {UTILIZATION_DB db_path UTILIZATION_NETLIST netlist_path UTILIZATION_FLOORPLAN_LOG floorplan_log} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}

proc finish {verdict message} {
  puts "utilization: $verdict ($message)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach path [list $db_path $netlist_path $floorplan_log] {
  if {![file exists $path]} {
    finish FAIL "no $path"
  }
}
read_db $db_path
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Placed: cells, taps and macros over the core, without fill and decap
set placed_area 0.0
set classes [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set class macros
  } elseif {[string match TAPCELL* $name]} {
    set class taps
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set class fill
  } else {
    set class cells
  }
  dict set classes $class [expr {[dict get $classes $class] + [area_um2 $master]}]
}
set placed_area [expr {[dict get $classes cells] + [dict get $classes taps] + [dict get $classes macros]}]
set placed [expr {100.0 * $placed_area / $core_area}]

# Starting: the synthesized netlist's cells and macros over the same core, from their LEF sizes
set channel [open $netlist_path]
set text [read $channel]
close $channel
set synthesized_area 0.0
set synthesized_count 0
set unknown {}
foreach {- master_name} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $text] {
  if {$master_name eq "module"} {
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    lappend unknown $master_name
    continue
  }
  set synthesized_area [expr {$synthesized_area + [area_um2 $master]}]
  incr synthesized_count
}
if {[llength $unknown] > 0} {
  finish FAIL "[llength $unknown] instances of $netlist_path have no LEF: [lrange [lsort -unique $unknown] 0 4]"
}
if {$synthesized_count == 0} {
  finish FAIL "no instances read from $netlist_path"
}
set starting [expr {100.0 * $synthesized_area / $core_area}]

# The floorplan check's own figures
set channel [open $floorplan_log]
set log [read $channel]
close $channel
if {![regexp {outline: starting utilization ([0-9.]+)%} $log -> floorplan_starting] ||
    ![regexp {placement: utilization ([0-9.]+)% after placement} $log -> floorplan_placed]} {
  finish FAIL "no utilization lines in $floorplan_log"
}

puts [format "core              %10.1f um2" $core_area]
dict for {class area} $classes {
  puts [format "placed %-10s %10.1f um2" $class $area]
}
puts [format "synthesized       %10.1f um2 (%d instances of %s)" $synthesized_area $synthesized_count $netlist_path]
puts [format "starting utilization %5.1f%% (target %.0f%%, floorplan check %.1f%%)" $starting \
  [expr {100.0 * $core_utilization}] $floorplan_starting]
puts [format "placed utilization   %5.1f%% (floorplan check %.1f%%)" $placed $floorplan_placed]

set problems {}
if {abs($starting - 100.0 * $core_utilization) > $tolerance} {
  lappend problems [format "starting utilization %.1f%% is not within %.1f of %.0f%%" $starting $tolerance \
    [expr {100.0 * $core_utilization}]]
}
if {abs($starting - $floorplan_starting) > $agreement} {
  lappend problems [format "starting utilization %.1f%% disagrees with the floorplan check's %.1f%%" $starting \
    $floorplan_starting]
}
if {abs($placed - $floorplan_placed) > $agreement} {
  lappend problems [format "placed utilization %.1f%% disagrees with the floorplan check's %.1f%%" $placed \
    $floorplan_placed]
}
set summary [format "starting %.1f%%, placed %.1f%% of %.1f um2 core, %s" $starting $placed $core_area $db_path]
if {[llength $problems] > 0} {
  finish FAIL "[join $problems {; }]; $summary"
}
finish PASS $summary
