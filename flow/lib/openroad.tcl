# Procs shared by the openroad stages

array set corner_files {slow SS typical TT fast FF}

# Liberty of the cells and macros for the given corners (slow, typical, fast)
proc flow_read_liberty {corners flavours} {
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [flow_liberty $::corner_files($corner) $flavours] $::macro_liberty] {
      read_liberty -corner $corner $file
    }
  }
}

# The flow's dont_use cells that the loaded Liberty still holds
proc flow_set_dont_use {} {
  set cells [get_lib_cells -quiet [concat $::cells_dont_use $::weak_cells]]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}

proc flow_read_lef {} {
  read_lef $::cells_tech_lef
  foreach file [concat $::cells_lef $::macro_lef] {
    read_lef $file
  }
}

# Wire parasitics for estimates before routing. M8 and M9 have no resistance in the platform, which stops
# the grid analysis, so they get the extraction rules' figures.
proc flow_set_rc {} {
  source $::kit_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}

# A stage's database, with its libraries and constraints
proc flow_open {stage corners flavours} {
  flow_read_liberty $corners $flavours
  read_db $::build_dir/$stage.odb
  flow_set_dont_use
  read_sdc flow/sdc/lowland_tpf.sdc
  flow_set_rc
}

proc flow_save {stage} {
  write_db $::build_dir/$stage.odb.tmp
  file rename -force $::build_dir/$stage.odb.tmp $::build_dir/$stage.odb
  write_sdc -no_timestamp $::build_dir/$stage.sdc
}

# Instances of a master, in name order
proc flow_instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Standard cells by flavour and totals, for the stage reports
proc flow_cell_counts {} {
  set counts [dict create all 0 L 0 R 0 SL 0 macro 0 physical 0 flop 0 clock_gate 0 buffer 0]
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macro
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr counts physical
      continue
    }
    dict incr counts all
    regexp {_ASAP7_75t_(\w+)$} $name -> flavour
    dict incr counts $flavour
    if {[string match SDFH* $name] || [string match DFF* $name]} {
      dict incr counts flop
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gate
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      dict incr counts buffer
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  dict set counts cell_area_um2 [format %.1f $area]
  return $counts
}

# Slow-corner setup figures, worst paths and sizes into build/DESIGN/reports/STAGE.txt
proc flow_report {stage} {
  file mkdir $::build_dir/reports
  set path $::build_dir/reports/$stage.txt
  set counts [flow_cell_counts]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set channel [open $path w]
  puts $channel "stage $stage"
  dict for {key value} $counts {
    puts $channel "cells $key $value"
  }
  puts $channel "core_area_um2 [format %.1f $core_area]"
  puts $channel "utilization_pct [format %.1f [expr {100.0 * [rsz::utilization]}]]"
  puts $channel "flow_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $channel "flow_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/reports/$stage.electrical.txt

  # The functional mode holds the test inputs low, as sign-off does; the session ends after the report.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts $channel "func_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $channel "func_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  close $channel
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pin} -digits 1 > $::build_dir/reports/$stage.paths.txt
  report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $::build_dir/reports/$stage.endpoints.txt
  puts [exec cat $path]
}

# A planned buffer tree for a high-fanout net: its loads are split by location into groups of at most
# fanout pins, each group gets a buffer at its centre, and the buffers are grouped again until the net
# itself drives no more than fanout pins. One root buffer then drives those. Level N uses the Nth buffer
# of the list, or its last; the root takes the last. Positions come from a first placement.
proc flow_buffer_tree {net_name buffers fanout} {
  set block [ord::get_db_block]
  set level 0
  set previous -1
  while {1} {
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
    }
    set master [[ord::get_db] findMaster [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]]
    if {[llength $loads] <= $fanout} {
      if {[llength $loads] > 1} {
        set master [[ord::get_db] findMaster [lindex $buffers end]]
        flow_insert_buffer $block $master $net ${net_name}_root $loads
        puts "buffer tree: $net_name root for [llength $loads] loads"
      }
      break
    }
    if {$previous >= 0 && [llength $loads] >= $previous} {
      error "flow_buffer_tree: $net_name does not shrink at level $level"
    }
    set previous [llength $loads]
    set index 0
    foreach group [flow_split_loads $loads $fanout] {
      flow_insert_buffer $block $master $net ${net_name}_tree${level}_$index $group
      incr index
    }
    puts "buffer tree: $net_name level $level, $index buffers for [llength $loads] loads"
    incr level
  }
}

# One buffer at the centre of its loads, which move to a new net behind it
proc flow_insert_buffer {block master net name loads} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set inst [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $branch
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $branch
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
}

# Recursive bisection along the longer side until every group holds at most fanout loads
proc flow_split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set groups [expr {int(ceil(double([llength $loads]) / $fanout))}]
  set half [expr {($groups / 2) * $fanout}]
  if {$half == 0} {
    set half [expr {[llength $loads] / 2}]
  }
  return [concat [flow_split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [flow_split_loads [lrange $sorted $half end] $fanout]]
}

# Timing repair in the modes that sign-off reads
# Setup and hold are repaired with the test inputs low, as the functional mode holds them, so that the
# scan enable's paths into every flop at the functional period take no repair. Hold is repaired again with
# them high, where the scan inputs' hold paths are timed.
proc flow_repair_timing {setup_margin hold_margin} {
  set test_ports [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_ports
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $::hold_buffer_percent -verbose
  unset_case_analysis $test_ports
  set_case_analysis 1 $test_ports
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $::hold_buffer_percent -verbose
  unset_case_analysis $test_ports
}

# Mirroring
# optimize_mirroring visits nets of equal length in memory order, which changes between runs, and its
# greedy flips depend on that order, so a rebuild from one database could flip a few cells the other way.
# The same flips about the y axis run here with ties broken by net id. Supply, special and nets of more
# than 100 pins are left out, as there.
proc flow_optimize_mirroring {} {
  set mirror_boxes [dict create]
  set mirror_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > 100} {
      continue
    }
    set box [$net getTermBBox]
    dict set mirror_boxes $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend mirror_nets [list [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}] [$net getId] $net]
  }

  set mirror_candidates {}
  set mirror_seen [dict create]
  foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $mirror_nets]] {
    set net [lindex $entry 2]
    lassign [dict get $mirror_boxes $net] x0 y0 x1 y1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isCore] || [$inst isFixed] || [dict exists $mirror_seen $inst]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x == $x0 || $x == $x1 || $y == $y0 || $y == $y1)} {
        lappend mirror_candidates $inst
        dict set mirror_seen $inst 1
      }
    }
  }

  array set mirrored_orient {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}
  set mirror_count 0
  foreach inst $mirror_candidates {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $mirror_boxes $net]} {
        lappend nets $net
      }
    }
    set saved [dict create]
    set length_before 0
    foreach net $nets {
      lassign [dict get $mirror_boxes $net] x0 y0 x1 y1
      dict set saved $net [dict get $mirror_boxes $net]
      incr length_before [expr {$x1 - $x0 + $y1 - $y0}]
    }
    set orient [$inst getOrient]
    $inst setLocationOrient $mirrored_orient($orient)
    set length_after 0
    foreach net $nets {
      set box [$net getTermBBox]
      dict set mirror_boxes $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr length_after [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]
    }
    if {$length_after > $length_before} {
      $inst setLocationOrient $orient
      dict for {net edges} $saved {
        dict set mirror_boxes $net $edges
      }
    } else {
      incr mirror_count
    }
  }
  puts "mirroring: $mirror_count of [llength $mirror_candidates] candidates flipped"
}

# Worst setup and hold slack in the functional mode, for the stage logs
proc flow_slack_summary {} {
  set test_ports [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_ports
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  unset_case_analysis $test_ports
  set_case_analysis 1 $test_ports
  set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  unset_case_analysis $test_ports
  return [format "func setup %.1f ps, func hold %.1f ps, shift hold %.1f ps" $setup $hold $shift_hold]
}
