# Global route on M2 to M7, with repair on its parasitics
source flow/lowland_tpf/setup.tcl
source $cells_dir/cells.tcl
source flow/lib/common.tcl
source flow/lib/openroad.tcl
source flow/lowland_tpf/clock_route.tcl
source flow/lowland_tpf/route_slew.tcl
set_thread_count $thread_count

# The tree is built, so the SDC reads the port budgets off it.
set ::clock_tree_built 1
flow_open cts $clock_corners $clock_flavours
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
pin_access
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "grt: global route, [flow_slack_summary]"

# Clock-path slew on the global route (flow/lowland_tpf/clock_route.tcl), ahead of the repair, which
# then times the registers on the mended tree
clock_route_slew_repair first
clock_route_balance first
estimate_parasitics -global_routing
puts "grt: after the clock-path slew step, [flow_slack_summary]"

# Repair on global-route parasitics
# Legalizing the repair's buffers and routing them again moved hold by up to 24 ps in route_4, so a
# second round repairs on the legalized placement. Slew is repaired again after timing, whose resizing
# left 64 pins over the limit in route_4.
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  flow_repair_timing $setup_margin $hold_margin
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  puts "grt: after repair round $round, [flow_slack_summary]"
}

# Final global route
# The incremental route after the second round left overflow in route_5 (GRT-0116) that it does not
# rip up, so the guides for detailed routing come from a full route of the repaired netlist.
global_route -congestion_report_file $build_dir/reports/congestion_final.rpt -verbose
estimate_parasitics -global_routing
puts "grt: final global route, [flow_slack_summary]"

# The final route can take a clock net off its course again, so the clock-path slew step and the balance
# of the mean arrivals run on it too. Where either changed the tree, the timing is repaired once more and
# routed afresh, and both read that route again, at most twice.
for {set pass 1} {$pass <= 2} {incr pass} {
  set changed [clock_route_slew_repair final_$pass]
  incr changed [clock_route_balance final_$pass]
  if {$changed == 0} {
    break
  }
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  flow_repair_timing $setup_margin $hold_margin
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  detailed_placement
  global_route -end_incremental -allow_congestion
  global_route -congestion_report_file $build_dir/reports/congestion_final_$pass.rpt -verbose
  estimate_parasitics -global_routing
  puts "grt: repair and global route after clock pass $pass, [flow_slack_summary]"
}

# Signal slew on the final route (flow/lowland_tpf/route_slew.tcl): no repair follows the last full
# route above, so the slew that it left is repaired here with an incremental route of the changed nets.
route_signal_slew_repair

clock_route_measure final_check 0
puts "grt: clock means at the end at slow, clk [format %.1f [mean_clock_arrival clk slow]] ps,\
  axi_clk [format %.1f [mean_clock_arrival axi_clk slow]] ps"
check_placement -verbose

flow_save grt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/grt.hold.txt
flow_report grt
