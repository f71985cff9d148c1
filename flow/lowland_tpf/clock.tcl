# lowland_tpf clock trees for clk and axi_clk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires
# Clock wires are estimated on M5 rather than the platform's average, which overstates their resistance.
set_wire_rc -clock -layer M5

set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_L

# Root gates
# The five group gates go right under the clock pins, so that every branch of a group sits behind its
# gate and a closed group stops its whole tree.
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMax] - round(6.0 * $dbu)}]
set root_gates [flow_instances_of ICGx2_ASAP7_75t_R]
set gate_pitch [expr {round(2.5 * $dbu)}]
set gate_index 0
foreach gate $root_gates {
  set offset [expr {($gate_index - ([llength $root_gates] - 1) / 2.0) * $gate_pitch}]
  $gate setLocation [expr {round($root_x + $offset)}] $root_y
  $gate setPlacementStatus PLACED
  incr gate_index
}

# Their test enables come straight from the scan_en pin beside them, since the leaves of the scan enable
# tree would reach them after the gated clock has left.
set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach gate $root_gates {
  set enable [$gate findITerm SE]
  $enable disconnect
  $enable connect $scan_enable_net
}
detailed_placement
puts "clock: [llength $root_gates] root gates placed under the clock pins"

# Macro clock pins
# The tree builder puts macros on a tree of their own, clocked well ahead of the registers. We take
# them off their nets for the build and hang each on the nearest leaf of its group's register tree.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set net [$iterm getNet]
      lappend macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $macro_clock_pins] macro clock pins taken off for the build"

# Trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -balance_levels -repair_clock_nets

# Leaves of the tree below a net: the nets of tree buffers that drive registers
proc clock_leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set registers 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

foreach pair $macro_clock_pins {
  lassign $pair iterm net_name
  set net [$block findNet $net_name]
  set box [[$iterm getInst] getBBox]
  set best $net
  set best_distance -1
  foreach leaf [clock_leaf_nets $net] {
    set location [net_driver_location $leaf]
    if {$location eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]\
    ([format %.1f [expr {$best_distance / double($::dbu)}]] um)"
}

# Insertion delay
# clk and axi_clk rise together at the pins, and paths between them are timed in one clk period, so the
# shorter tree gets buffers at its root until the mean register arrivals at the slow corner differ by
# less than one buffer's delay.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set delay_buffer_ps 15.0
for {set round 0} {$round < 24} {incr round} {
  set clk_latency [mean_clock_arrival clk slow]
  set axi_clk_latency [mean_clock_arrival axi_clk slow]
  set difference [expr {$clk_latency - $axi_clk_latency}]
  puts "clock: mean arrival at slow, clk [format %.1f $clk_latency] ps, axi_clk [format %.1f $axi_clk_latency] ps"
  if {abs($difference) < $delay_buffer_ps} {
    break
  }
  set shorter [expr {$difference > 0 ? "axi_clk" : "clk"}]
  set port_net [[$block findBTerm $shorter] getNet]
  set pin_box [[lindex [[$block findBTerm $shorter] getBPins] 0] getBBox]
  insert_buffer -buffer_cell $clock_delay_buffer -net [$port_net getName] \
    -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {[$pin_box yMin] / double($dbu) - 3.0}]] \
    -buffer_name ${shorter}_delay_$round
  estimate_parasitics -placement
}
detailed_placement
