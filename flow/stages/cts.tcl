# Clock stage: trees for clk and axi_clk, constraints against the built tree, setup and hold repair
source flow/lowland_tpf/setup.tcl
source $cells_dir/cells.tcl
source flow/lib/common.tcl
source flow/lib/openroad.tcl
set_thread_count $thread_count

flow_open place $clock_corners $clock_flavours
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/lowland_tpf/clock.tcl

# Port buffers
# Every switching port gets a buffer of its own beside the pin; the clock ports already drive a tree buffer.
buffer_ports -inputs -outputs

# Constraints against the tree
# The port budgets count from the registers' mean clock arrival, which the SDC reads off the tree.
set ::clock_tree_built 1
read_sdc flow/sdc/lowland_tpf.sdc
estimate_parasitics -placement
report_clock_skew -digits 1
puts "cts: before repair, [flow_slack_summary]"

# Timing repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
flow_repair_timing $setup_margin $hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Detailed placement
detailed_placement
flow_optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "cts: after repair, [flow_slack_summary]"
flow_save cts
write_def $build_dir/cts.def
flow_report cts
