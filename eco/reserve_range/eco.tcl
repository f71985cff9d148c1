# Release 1.2 on the routed layout: a PREFETCH_RESERVE write whose bits [5:0] exceed 31 is ignored
source flow/lowland_tpf/setup.tcl
source $cells_dir/cells.tcl
source flow/lib/common.tcl
source flow/lib/openroad.tcl
source eco/reserve_range/netlist.tcl
source eco/reserve_range/routing.tcl
set_thread_count $thread_count

set eco_base build/lowland_tpf/eco/$design.odb
if {[info exists ::env(RESERVE_RANGE_BASE)]} {
  set eco_base $::env(RESERVE_RANGE_BASE)
}
set eco_dir $build_dir/reserve_range
file mkdir $eco_dir

# Step times
set eco_clock [clock milliseconds]
proc eco_step {name} {
  set now [clock milliseconds]
  puts [format "reserve_range: step %-10s %7.1f s" $name [expr {($now - $::eco_clock) / 1000.0}]]
  set ::eco_clock $now
}

# Base database
# Timing is read afterwards from the extracted parasitics, one mode and corner a session. The
# constraints are read here only to be written with the views, and with the final stage's three
# corners, since they pick the port budgets' reference register when they are read.
set ::clock_tree_built 1
flow_read_liberty $clock_corners $clock_flavours
read_db $eco_base
read_sdc flow/sdc/lowland_tpf.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "reserve_range: base $eco_base"
eco_step read

# Registers
set reserve_registers [eco_instances {u_csr.prefetch_reserve[[]*}]
if {[llength $reserve_registers] != 5} {
  error "reserve_range: [llength $reserve_registers] prefetch_reserve registers, not 5"
}
foreach register $reserve_registers {
  puts "reserve_range: register [eco_plain [$register getName]] [[$register getMaster] getName]"
}
set data_register [eco_instance {u_csr.write_data[[]5]*}]
set data_low [$data_register findITerm QN]
if {$data_low eq "NULL"} {
  error "reserve_range: [eco_plain [$data_register getName]] has no QN output"
}
set data_low_net [$data_low getNet]
puts "reserve_range: write data bit 5 [eco_plain [$data_register getName]], inverted on net [$data_low_net getName]"

# Reserve write decode
# The enable is the net that all five registers share and that depends on the whole write decode of
# the register (address word, address and data held, low byte strobe) and on nothing else. The
# registers' data inputs and any clock gate that clocks only them are searched.
set decode_registers [concat [eco_instances {u_csr.write_word[[]*}] [eco_instance {u_csr.write_address_held*}] \
  [eco_instance {u_csr.write_data_held*}] [eco_instance {u_csr.write_low_byte*}]]
set decode_names [lmap inst $decode_registers {eco_plain [$inst getName]}]
set word_names [lmap inst [eco_instances {u_csr.write_word[[]*}] {eco_plain [$inst getName]}]
set shared {}
set first 1
foreach register $reserve_registers {
  set depths [dict create]
  foreach pin [eco_load_pins $register $reserve_registers] {
    lassign [eco_fanin $pin] pin_depths
    dict for {net depth} $pin_depths {
      if {![dict exists $depths $net] || [dict get $depths $net] > $depth} {
        dict set depths $net $depth
      }
    }
  }
  if {$first} {
    set shared $depths
    set first 0
    continue
  }
  foreach net [dict keys $shared] {
    if {![dict exists $depths $net]} {
      dict unset shared $net
    } else {
      dict set shared $net [expr {max([dict get $shared $net], [dict get $depths $net])}]
    }
  }
}
set candidates {}
dict for {net depth} $shared {
  set driver [eco_driver $net]
  if {$driver eq "" || [eco_is_boundary [$driver getInst]]} {
    continue
  }
  set sources {}
  foreach input [eco_inputs [$driver getInst]] {
    lassign [eco_fanin $input] _ input_sources
    set sources [lsort -unique [concat $sources $input_sources]]
  }
  set outside 0
  set words 0
  foreach source $sources {
    if {$source ni $decode_names} {
      incr outside
    } elseif {$source in $word_names} {
      incr words
    }
  }
  if {$outside == 0 && $words == [llength $word_names]} {
    lappend candidates [list $depth $net]
  }
}
set candidates [lsort -integer -index 0 $candidates]
if {[llength $candidates] == 0} {
  error "reserve_range: no net of the five registers' cones depends on the whole write decode alone"
}
if {[llength $candidates] > 1 && [lindex $candidates 0 0] == [lindex $candidates 1 0]} {
  error "reserve_range: two decode nets at depth [lindex $candidates 0 0]: [lmap item $candidates {[lindex $item 1] getName}]"
}
set enable_net [lindex $candidates 0 1]
puts "reserve_range: reserve write decode on net [$enable_net getName], at most [lindex $candidates 0 0] cells ahead of the registers,\
  driven by [eco_plain [[[eco_driver $enable_net] getInst] getName]] [[[[eco_driver $enable_net] getInst] getMaster] getName]"

# The decode net must feed these registers alone, or the change would reach other registers too
set reserve_names [lmap inst $reserve_registers {eco_plain [$inst getName]}]
foreach end [eco_fanout_ends $enable_net] {
  if {[lindex [split $end /] 0] ni $reserve_names} {
    error "reserve_range: decode net [$enable_net getName] also reaches $end"
  }
}

# Polarity by simulation: a write of PREFETCH_RESERVE, then the same with no address held
set rtl [read [set channel [open rtl/tpf_csr.sv]]][close $channel]
if {![regexp {WORD_RESERVE\s*=\s*10'h([0-9a-fA-F]+)} $rtl -> word_hex]} {
  error "reserve_range: WORD_RESERVE not found in rtl/tpf_csr.sv"
}
set word_reserve [expr {"0x$word_hex"}]
set case_pins {}
foreach register $decode_registers {
  set name [eco_plain [$register getName]]
  if {[regexp {write_word\[(\d+)\]} $name -> bit]} {
    lappend case_pins [eco_case $register [expr {($word_reserve >> $bit) & 1}]]
  } else {
    lappend case_pins [eco_case $register 1]
  }
}
set write_value [eco_net_value $enable_net]
eco_case [eco_instance {u_csr.write_address_held*}] 0
set idle_value [eco_net_value $enable_net]
foreach pin $case_pins {
  unset_case_analysis $pin
}
if {$write_value ni {0 1} || $idle_value ni {0 1} || $write_value == $idle_value} {
  error "reserve_range: decode net [$enable_net getName] reads $write_value on a write and $idle_value without one"
}
set active_high [expr {$write_value == 1}]
puts "reserve_range: decode net [$enable_net getName] is [expr {$active_high ? {a load enable (1 on a write)} : {a hold (0 on a write)}}]"

# Gate
# A load enable is ANDed with the inverted data bit that the register holds; a hold is ORed with the
# data bit, which an inverter makes from that output. Every load of the decode net moves behind the gate.
set flavour R
proc eco_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::flavour]
  if {$master eq "NULL" || [$master getName] ni $::cells_approved} {
    error "reserve_range: ${name}_ASAP7_75t_$::flavour is not on the approved list"
  }
  return $master
}
set cells_approved [split [string trim [read [set channel [open $cells_approved_file]]]] \n][close $channel]
set enable_loads [eco_loads $enable_net]
set gated_net [odb::dbNet_create $block reserve_range_decode]
set added {}
if {$active_high} {
  set gate [odb::dbInst_create $block [eco_master AND2x2] reserve_range_gate]
  [$gate findITerm A] connect $enable_net
  [$gate findITerm B] connect $data_low_net
  lappend added $gate
} else {
  set data_net [odb::dbNet_create $block reserve_range_data_bit]
  set inverter [odb::dbInst_create $block [eco_master INVx1] reserve_range_data_inverter]
  [$inverter findITerm A] connect $data_low_net
  [$inverter findITerm Y] connect $data_net
  set gate [odb::dbInst_create $block [eco_master OR2x2] reserve_range_gate]
  [$gate findITerm A] connect $enable_net
  [$gate findITerm B] connect $data_net
  lappend added $gate $inverter
}
[$gate findITerm Y] connect $gated_net
foreach iterm $enable_loads {
  $iterm disconnect
  $iterm connect $gated_net
  puts "reserve_range: [eco_plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] moved from [$enable_net getName] to [$gated_net getName]"
}
foreach inst $added {
  puts "reserve_range: cell added [$inst getName] [[$inst getMaster] getName]"
}

# The gated net follows the data bit on a reserve write and holds otherwise
foreach bit {0 1} {
  foreach register $decode_registers {
    set name [eco_plain [$register getName]]
    if {[regexp {write_word\[(\d+)\]} $name -> index]} {
      eco_case $register [expr {($word_reserve >> $index) & 1}]
    } else {
      eco_case $register 1
    }
  }
  eco_case $data_register $bit
  set value [eco_net_value $gated_net]
  set expected [expr {$bit ? !$write_value : $write_value}]
  foreach register [concat $decode_registers [list $data_register]] {
    unset_case_analysis [eco_register_output $register]
  }
  if {$value ne $expected} {
    error "reserve_range: gated net reads $value with data bit 5 at $bit, not $expected"
  }
}
puts "reserve_range: gated net holds the register on a write with bit 5 set and loads it with bit 5 clear"
eco_step edit

# Placement
# Each new cell starts at the centre of the cells that share its nets, and the fill around that point
# is removed. The detailed placer then legalises the new cells with every other cell locked, and the
# gaps that are left get fill again.
set targets {}
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$other_inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set targets $inst [list $x $y]
}

# Fill within 1 um across and 0.3 um up and down of each target, the target's row and its neighbours
set reach_x [expr {round(1.0 * $dbu)}]
set reach_y [expr {round(0.3 * $dbu)}]
set removed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    continue
  }
  set box [$inst getBBox]
  foreach {cell target} $targets {
    lassign $target x y
    if {[$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x && [$box yMax] > $y - $reach_y && [$box yMin] < $y + $reach_y} {
      puts "reserve_range: fill removed [$inst getName] [[$inst getMaster] getName]"
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      break
    }
  }
}

set statuses {}
foreach inst [$block getInsts] {
  if {$inst ni $added} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left $place_padding -right $place_padding
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach inst $added {
  lassign [dict get $targets $inst] x y
  set box [$inst getBBox]
  puts [format "reserve_range: %s placed at (%.3f %.3f) %s, %.3f um from its target" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient] \
    [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]]
}

set fill_before [llength [$block getInsts]]
filler_placement -prefix RESERVE_RANGE_FILL_ $fill_cells
puts "reserve_range: [llength $removed] fill cells removed, [expr {[llength [$block getInsts]] - $fill_before}] added"
global_connect
check_placement -verbose
eco_step place

# Changed nets
# Every net on a pin of a new cell has new pins, and its wire is routed again as a whole.
set changed {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $changed} {
      lappend changed $net
    }
  }
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "reserve_range: net to route [$net getName], [llength [$net getITerms]] pins"
}

# Region of the change
# The router's windows are 7 global-routing cells square and grow by a few cells on repair, so
# held wires are copied as obstacles for 15 um around the changed nets' pins, and their guides must
# stay 8 um inside that.
set route_reach [expr {round(15.0 * $dbu)}]
set guide_margin [expr {round(8.0 * $dbu)}]
set box {}
foreach net $changed {
  foreach iterm [$net getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    set corners [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
    if {$box eq {}} {
      set box $corners
    }
    set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
      [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
  }
}
set die [$block getDieArea]
set region [list [expr {max([$die xMin], [lindex $box 0] - $route_reach)}] [expr {max([$die yMin], [lindex $box 1] - $route_reach)}] \
  [expr {min([$die xMax], [lindex $box 2] + $route_reach)}] [expr {min([$die yMax], [lindex $box 3] + $route_reach)}]]
puts "reserve_range: route region [lmap value $region {format %.3f [expr {double($value) / $dbu}]}] um"
eco_clear_access_points
set held [eco_hold_nets $changed $region $route_reach]
eco_step hold

# Route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route
set inner {}
foreach side {0 1 2 3} sign {1 1 -1 -1} die_edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  set edge [lindex $region $side]
  lappend inner [expr {$edge == $die_edge ? $edge : $edge + $sign * $guide_margin}]
}
foreach net $changed {
  foreach guide [$net getGuides] {
    set guide_box [$guide getBox]
    if {[$guide_box xMin] < [lindex $inner 0] || [$guide_box yMin] < [lindex $inner 1]
        || [$guide_box xMax] > [lindex $inner 2] || [$guide_box yMax] > [lindex $inner 3]} {
      error "reserve_range: a guide of [$net getName] comes within 8 um of the route region's edge"
    }
  }
}
eco_step groute
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 20 -verbose 1
set violations [detailed_route_num_drvs]
eco_step droute
eco_release_nets $held
puts "reserve_range: router violations $violations"
eco_step release
if {$violations > 0} {
  error "reserve_range: the router left $violations violations, see $eco_dir/route_drc.rpt"
}

# Checks
# The kit's technology LEF has no antenna rules, so that check is expected to find nothing. The
# router's rule check of the route region needs a session of its own (in this one it would reuse the
# router's view with the held nets special), so the region goes to a file for it.
check_antennas -report_file $eco_dir/antenna.txt
set channel [open $eco_dir/route_region.txt w]
puts $channel $region
close $channel
check_placement -verbose
eco_step check

# Views
write_db $eco_dir/$design.odb.tmp
write_def $eco_dir/$design.def
write_verilog $eco_dir/$design.v
write_sdc -no_timestamp $eco_dir/$design.sdc
set channel [open $eco_dir/$design.lefs w]
puts $channel [join [concat $cells_tech_lef $cells_lef $macro_lef] \n]
close $channel
eco_step write

# Extracted parasitics, with the final stage's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_dir/$design.spef
file rename -force $eco_dir/$design.odb.tmp $eco_dir/$design.odb
eco_step extract
