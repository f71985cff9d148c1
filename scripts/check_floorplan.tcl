# Floorplan and scan targets of the placed lowland_tpf
#
# usage: [CHECK_FLOORPLAN_DB=build/lowland_tpf/place.odb] openroad -exit scripts/check_floorplan.tcl

source flow/lowland_tpf/setup.tcl
source flow/lib/scan.tcl

set db_path build/lowland_tpf/place.odb
if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
  set db_path $::env(CHECK_FLOORPLAN_DB)
}
set failures 0
set checks 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc check {condition message} {
  incr ::checks
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

if {![file exists $db_path]} {
  puts "check_floorplan: FAIL (no database $db_path)"
  exit 1
}
read_db $db_path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Outline and utilization
# The floorplan stage records the synthesized area on the block, so the starting utilization is the
# synthesized area over the core.
set property [odb::dbDoubleProperty_find $block synthesized_area_um2]
if {$property eq "NULL"} {
  fail "outline: no synthesized_area_um2 on the block"
} else {
  set starting [expr {100.0 * [$property getValue] / ($core_width * $core_height)}]
  check {abs($starting - 100.0 * $core_utilization) <= 1.0} \
    [format "outline: starting utilization %.1f%% (target %.0f%%)" $starting [expr {100.0 * $core_utilization}]]
}
check {abs($core_height / $core_width - $core_aspect) <= 0.01} \
  [format "outline: core %.2f x %.2f um, aspect %.3f (target %.3f, long side east-west)" $core_width $core_height \
    [expr {$core_height / $core_width}] $core_aspect]

set placed_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set placed_utilization [expr {100.0 * $placed_area / ($core_width * $core_height)}]
check {$unplaced == 0} "placement: $unplaced instances unplaced"
check {$placed_utilization <= 70.0} [format "placement: utilization %.1f%% after placement (at most 70%%)" $placed_utilization]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check {[llength $macros] == 11} "macros: [llength $macros] placed (11 expected)"
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  lassign [$inst getOrigin] origin_x origin_y
  check {$orientation in {R0 MY MX R180}} "macros: $name orientation $orientation, never turned"
  check {[$inst getPlacementStatus] in {FIRM LOCKED}} "macros: $name fixed ([$inst getPlacementStatus])"
  check {$origin_x % $grid == 0 && $origin_y % $grid == 0} "macros: $name on the manufacturing grid"
  check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "macros: $name inside the core"
}

# Gaps between macros are abutted or at least one tap pitch wide; so are gaps to the core edge
proc gap_ok {gap} {
  return [expr {$gap <= 0.1 || $gap >= $::macro_gap_min - 1e-3}]
}
foreach a $macros {
  set box_a [$a getBBox]
  foreach edge {west east south north} {
    set ok 1
    switch $edge {
      west {set gap [expr {[um [$box_a xMin]] - $core_x0}]}
      east {set gap [expr {$core_x1 - [um [$box_a xMax]]}]}
      south {set gap [expr {[um [$box_a yMin]] - $core_y0}]}
      north {set gap [expr {$core_y1 - [um [$box_a yMax]]}]}
    }
    check {[gap_ok $gap]} [format "keep-out: %s %.2f um from the core's %s edge" [$a getName] $gap $edge]
  }
  foreach b $macros {
    if {$a eq $b || [$a getName] > [$b getName]} {
      continue
    }
    set box_b [$b getBBox]
    set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
    set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
    check {$overlap_x <= 0 || $overlap_y <= 0} "keep-out: [$a getName] clear of [$b getName]"
    if {$overlap_y > 0} {
      set gap [um [expr {-$overlap_x}]]
      check {[gap_ok $gap]} [format "keep-out: %s to %s %.2f um east-west" [$a getName] [$b getName] $gap]
    } elseif {$overlap_x > 0} {
      set gap [um [expr {-$overlap_y}]]
      check {[gap_ok $gap]} [format "keep-out: %s to %s %.2f um north-south" [$a getName] [$b getName] $gap]
    }
  }
}

# Every macro has a hard halo, and no standard cell lies in it
set halo_dbu [expr {round($macro_halo * $dbu)}]
set blockages [$block getBlockages]
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach blockage $blockages {
    if {[$blockage isSoft]} {
      continue
    }
    set area [$blockage getBBox]
    if {[$area xMin] <= max([$box xMin] - $halo_dbu, [$core xMin]) && [$area yMin] <= max([$box yMin] - $halo_dbu, [$core yMin]) &&
        [$area xMax] >= min([$box xMax] + $halo_dbu, [$core xMax]) && [$area yMax] >= min([$box yMax] + $halo_dbu, [$core yMax])} {
      set covered 1
    }
  }
  check {$covered} "keep-out: [$inst getName] has a $macro_halo um halo"
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo_dbu && [$cell xMin] < [$box xMax] + $halo_dbu &&
        [$cell yMax] > [$box yMin] - $halo_dbu && [$cell yMin] < [$box yMax] + $halo_dbu} {
      incr intruders
    }
  }
}
check {$intruders == 0} "keep-out: $intruders standard cells inside macro halos"

# Macro arrangement
proc macros_of {master} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set data [macros_of fakeram7_256x256]
set tags [macros_of fakeram_256x64]
set detectors [macros_of fakeregfile_64x64]
set waiters [macros_of fakeregfile_32x46]
if {[llength $data] == 4} {
  set expected {MY R0 MY R0}
  set previous_x -1
  foreach inst $data orientation $expected {
    set box [$inst getBBox]
    check {[$inst getOrient] eq $orientation} "data: [$inst getName] $orientation (pairs face their channels)"
    check {[$box yMin] - [$core yMin] <= 0.1 * $dbu} "data: [$inst getName] flush with the south edge"
    check {[$box xMin] > $previous_x} "data: [$inst getName] in way order from west to east"
    set previous_x [$box xMin]
  }
} else {
  fail "data: [llength $data] data macros"
}
if {[llength $tags] == 4} {
  set xs [lsort -unique -integer [lmap inst $tags {[$inst getBBox] xMin}]]
  set ys [lsort -unique -integer [lmap inst $tags {[$inst getBBox] yMin}]]
  check {[llength $xs] == 2 && [llength $ys] == 2} "tags: 2 x 2 cluster"
  set west_column {}
  set east_column {}
  foreach inst $tags {
    if {[[$inst getBBox] xMin] == [lindex $xs 0]} {
      lappend west_column [$inst getOrient]
    } else {
      lappend east_column [$inst getOrient]
    }
  }
  check {[lsort -unique $west_column] eq "MY" && [lsort -unique $east_column] eq "R0"} "tags: both columns face the compare channel"
  set cluster_x1 [tcl::mathfunc::max {*}[lmap inst $tags {[$inst getBBox] xMax}]]
  set data_x0 [tcl::mathfunc::min {*}[lmap inst $data {[$inst getBBox] xMin}]]
  check {$cluster_x1 <= $data_x0} "tags: west of the data row"
  check {[lindex $xs 0] - [$core xMin] <= 0.1 * $dbu} "tags: at the west edge, by the lookup pins"
} else {
  fail "tags: [llength $tags] tag macros"
}
foreach inst [concat $detectors $waiters] {
  set box [$inst getBBox]
  check {[$core yMax] - [$box yMax] <= 0.1 * $dbu} "north: [$inst getName] flush with the north edge"
}
foreach inst $detectors {
  check {[um [[$inst getBBox] xMax]] <= $core_x0 + $core_width / 2} "north: [$inst getName] in the west half, by the hint pins"
}

# Pin sides by interface, from the pin's position on the die edge
proc pin_position {bterm} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  set edge ""
  if {$x <= 0.5} {
    set edge west
  } elseif {$x >= $::die_width - 0.5} {
    set edge east
  } elseif {$y <= 0.5} {
    set edge south
  } elseif {$y >= $::die_height - 0.5} {
    set edge north
  }
  return [list $edge $x $y]
}
set rules {
  lookup_*        west  0.0 1.0
  hint_*          north 0.0 0.5
  fetch_*         east  0.5 1.0
  fill_*          east  0.0 0.5
  s_axi_*         north 0.5 1.0
  clk             north 0.4 0.6
  axi_clk         north 0.4 0.6
  rst_n           north 0.0 1.0
  axi_rst_n       north 0.0 1.0
  scan_*          north 0.0 1.0
  test_mode       north 0.0 1.0
}
set signal_pins 0
set pin_failures $failures
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  lassign [pin_position $bterm] edge x y
  set matched 0
  foreach {pattern side low high} $rules {
    if {![string match $pattern $name]} {
      continue
    }
    set matched 1
    set along [expr {$side in {north south} ? $x / $die_width : $y / $die_height}]
    if {$edge ne $side || $along < $low - 1e-3 || $along > $high + 1e-3} {
      fail [format "pins: %s on the %s edge at %.1f%% (%s edge, %.0f%% to %.0f%%)" $name $edge [expr {100 * $along}] $side [expr {100 * $low}] [expr {100 * $high}]]
    }
    break
  }
  if {!$matched} {
    fail "pins: $name has no side"
  }
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ni {M4 M5}} {
    fail "pins: $name on [lsort -unique $layers], not M4 or M5"
  }
}
incr checks
if {$failures == $pin_failures} {
  pass "pins: $signal_pins signal pins on their interface's side, on M4 or M5"
}

# Routing layers
# Signals use M2 to M7. M8 and M9 carry only power, and the supply pins are on M9.
check {$signal_layers eq {M2 M7}} "layers: the flow routes signals on [join $signal_layers -]"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          lappend pin_layers [[$shape getTechLayer] getName]
        }
      }
    }
    check {[lsort -unique $pin_layers] eq "M9"} "layers: [$net getName] pins on [lsort -unique $pin_layers]"
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getName] in {M1 M8 M9}} {
        fail "layers: signal net [$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    fail "layers: signal net [$net getName] has special wires"
    break
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set power_layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend power_layers [[$shape getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $power_layers]
  set missing_layers {}
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {$layer ni $layers} {
      lappend missing_layers $layer
    }
  }
  check {[llength $missing_layers] == 0} "layers: [$net getName] on [join $layers { }] (rails M1 M2, straps M5 to M9)"
}

# Scan chains
# Each chain is walked from its scan_in port through SI and QN to its scan_out port. A chain holds flops
# of one clock, never ends on a synchronizer's first stage, and every flop is on exactly one chain.
proc readers {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# The net's readers seen through buffers that repair may have added
proc readers_through_buffers {net} {
  set found {}
  foreach iterm [readers $net] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend found {*}[readers_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc is_first_stage {inst} {
  set source [scan_source [[$inst findITerm D] getNet]]
  return [expr {[lindex $source 0] eq "port" && [lindex $source 1] in $::synchronizer_inputs}]
}

set all_flops [scan_flops]
set on_chain [dict create]
set chain_domains {}
set chain_count 0
for {set chain 0} {$chain < 64} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  if {$in_term eq "NULL"} {
    break
  }
  incr chain_count
  set net [$in_term getNet]
  set domains {}
  set length 0
  set last ""
  set ended 0
  while {1} {
    set scan_inputs {}
    foreach iterm [readers_through_buffers $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs $iterm
      }
    }
    set out_ports {}
    foreach bterm [$net getBTerms] {
      lappend out_ports [$bterm getName]
    }
    foreach iterm [readers $net] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
          lappend out_ports [$bterm getName]
        }
      }
    }
    if {"scan_out\[$chain\]" in $out_ports} {
      set ended 1
      break
    }
    if {[llength $scan_inputs] != 1} {
      fail "scan: chain $chain breaks after $length flops ([llength $scan_inputs] scan inputs follow)"
      break
    }
    set inst [[lindex $scan_inputs 0] getInst]
    if {[dict exists $on_chain $inst]} {
      fail "scan: chain $chain meets [$inst getName] a second time"
      break
    }
    dict set on_chain $inst $chain
    lappend domains [scan_clock_port $inst]
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set domains [lsort -unique $domains]
  lappend chain_domains $domains
  check {$ended && [llength $domains] == 1} "scan: chain $chain from scan_in\[$chain\] to scan_out\[$chain\], $length flops on [join $domains ,]"
  if {$last ne ""} {
    check {![is_first_stage $last]} "scan: chain $chain does not end on a synchronizer's first stage"
  }
}
check {$chain_count == $scan_chains_clk + $scan_chains_axi_clk} "scan: $chain_count chains ($scan_chains_clk on clk, $scan_chains_axi_clk on axi_clk)"
check {[llength [lsearch -all -exact $chain_domains clk]] == $scan_chains_clk && [llength [lsearch -all -exact $chain_domains axi_clk]] == $scan_chains_axi_clk} \
  "scan: chains by clock [join $chain_domains { }]"
set off_chain [expr {[llength $all_flops] - [dict size $on_chain]}]
check {$off_chain == 0} "scan: [llength $all_flops] scan flops, $off_chain off every chain"
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
check {$plain == 0} "scan: $plain flops or latches without scan"

# Every flop and clock gate takes its test enable from scan_en
set scan_enable_net [[$block findBTerm scan_en] getNet]
set enabled [dict create]
foreach iterm [readers_through_buffers $scan_enable_net] {
  dict set enabled [$iterm getInst] 1
}
set missing 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {![dict exists $enabled $inst]} {
      incr missing
    }
  }
}
check {$missing == 0} "scan: $missing flops or clock gates with SE not on scan_en"

if {$failures == 0} {
  puts "check_floorplan: PASS ($checks checks on $db_path)"
} else {
  puts "check_floorplan: FAIL ($failures of $checks checks on $db_path)"
}
