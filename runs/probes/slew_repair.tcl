# Probe (runs/clock_trials_1.rst, signal slew): the closing signal-slew step of the global-route stage
# (flow/lowland_tpf/route_slew.tcl) on the stage database build/lowland_tpf/grt.odb, read with the
# constraints that the stage wrote, after a fresh full global route, which gives the stage's last route
# again (the same wire length). Writes PROBE_OUT_DB. Run from the checkout: openroad -exit runs/probes/slew_repair.tcl
source flow/lowland_tpf/setup.tcl
source $cells_dir/cells.tcl
source flow/lib/common.tcl
source flow/lib/openroad.tcl
source flow/lowland_tpf/clock_route.tcl
source flow/lowland_tpf/route_slew.tcl
set_thread_count 8
set ::clock_tree_built 1
flow_read_liberty $clock_corners $clock_flavours
read_db build/lowland_tpf/grt.odb
flow_set_dont_use
read_sdc build/lowland_tpf/grt.sdc
flow_set_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
global_route -verbose
estimate_parasitics -global_routing
puts "probe: loaded, [flow_slack_summary]"
route_signal_slew_repair
clock_route_measure final_check 0
check_placement -verbose
write_db $::env(PROBE_OUT_DB)
puts "probe: done"
