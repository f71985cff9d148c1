# Flow checks on the placed design: constraints that match nothing, unconstrained endpoints, illegal
# macros and unconnected supplies
source flow/lowland_tpf/setup.tcl
source $cells_dir/cells.tcl
source flow/lib/common.tcl
source flow/lib/openroad.tcl
set_thread_count $thread_count

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

flow_read_liberty $place_corners $place_flavours
set stage place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints
# Every object query of the SDC must find something. The queries are wrapped while the file is read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs} {
  rename ::$command ::sdc_query_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::sdc_query_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc flow/sdc/lowland_tpf.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs} {
  rename ::$command {}
  rename ::sdc_query_$command ::$command
}
foreach query $unmatched {
  fail "sdc: '$query' matches nothing"
}
flow_set_rc
estimate_parasitics -placement

# Unconstrained endpoints
# check_setup also lists the reset synchronizers' first stages, whose only bound is the set_max_delay
# from their asynchronous port; an endpoint with a finite slack is constrained.
file mkdir $build_dir/reports
check_setup -verbose -unconstrained_endpoints > $build_dir/reports/unconstrained.txt
set unconstrained 0
foreach line [split [exec cat $build_dir/reports/unconstrained.txt] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [get_property $pin slack_max] < 1e6} {
    continue
  }
  incr unconstrained
  puts "unconstrained: $name"
}
if {$unconstrained > 0} {
  fail "timing: $unconstrained unconstrained endpoints"
}

# Macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro: [$inst getName] is not placed and fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro: [$inst getName] is turned ([$inst getOrient])"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro: [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro: [$inst getName] leaves the core"
  }
}
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} {
      continue
    }
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {min([$box_a xMax], [$box_b xMax]) > max([$box_a xMin], [$box_b xMin]) &&
        min([$box_a yMax], [$box_b yMax]) > max([$box_a yMin], [$box_b yMin])} {
      fail "macro: [$a getName] overlaps [$b getName]"
    }
  }
}
if {[catch {check_placement} message]} {
  fail "placement: $message"
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 20} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
if {$open_supplies > 0} {
  fail "supply: $open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply: $net grid: $message"
  }
}

if {$failures == 0} {
  puts "checks: PASS"
} else {
  puts "checks: FAIL ($failures)"
}
