# Floorplan: outline, macros, pins, taps and power grid on the synthesized netlist
source flow/lowland_tpf/setup.tcl
source $cells_dir/cells.tcl
source flow/lib/common.tcl
source flow/lib/openroad.tcl
set_thread_count $thread_count

flow_read_liberty $place_corners $place_flavours
flow_read_lef
read_verilog $build_dir/synth.v
link_design $design
flow_set_dont_use
read_sdc flow/sdc/lowland_tpf.sdc
flow_set_rc

source flow/lowland_tpf/floorplan.tcl

flow_save floorplan
flow_report floorplan
