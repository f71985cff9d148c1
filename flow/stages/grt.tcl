# Global route on M2 to M7, with repair on its parasitics
source flow/lowland_tpf/setup.tcl
source $cells_dir/cells.tcl
source flow/lib/common.tcl
source flow/lib/openroad.tcl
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
puts "grt: global route, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Repair on global-route parasitics
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
puts "grt: after repair, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
check_placement -verbose

flow_save grt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/grt.hold.txt
flow_report grt
