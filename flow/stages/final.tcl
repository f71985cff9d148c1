# Final database: fill, supplies, extracted parasitics and the views that sign-off and the top read
source flow/lowland_tpf/setup.tcl
source $cells_dir/cells.tcl
source flow/lib/common.tcl
source flow/lib/openroad.tcl
set_thread_count $thread_count

set ::clock_tree_built 1
flow_open route $clock_corners $clock_flavours

# Routing repair of what the router left
source flow/lowland_tpf/route_repair.tcl
file mkdir $build_dir/reports
route_repair $build_dir/reports/route_drc.rpt $build_dir/reports

# Fill
filler_placement $fill_cells
check_placement -verbose
global_connect

# Names
# A Verilog netlist can't hold an instance and a net of one name, which the planned buffer trees gave
# their buffers and branches, so such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename "[$inst getName]_net"
    incr renamed
  }
}
puts "final: $renamed nets renamed"

# Views
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_sdc -no_timestamp $final_dir/$design.sdc
set channel [open $final_dir/$design.lefs w]
puts $channel [join [concat $cells_tech_lef $cells_lef $macro_lef] \n]
close $channel

# Extracted timing
# Each corner reads the SPEF on its own, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
foreach corner $clock_corners {
  read_spef -corner $corner $final_dir/$design.spef
}
puts "final: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/final.hold.txt
flow_report final
