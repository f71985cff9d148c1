# Detailed route on M2 to M7 from the global route's guides
source flow/lowland_tpf/setup.tcl
source $cells_dir/cells.tcl
source flow/lib/common.tcl
source flow/lib/openroad.tcl
set_thread_count $thread_count

set ::clock_tree_built 1
flow_open grt $clock_corners $clock_flavours
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} {
  error "route: grt.odb holds no global route"
}

# The router stops once clean or at its iteration limit, with what is left for sign-off to count. At
# ten (the flow settings' route_iterations) route_6 stopped with one end-of-line keep-out at a macro
# pin (17,275 violations after the first iteration, one after the tenth) where route_5 was clean after
# eight. The router's iterations do not depend on the limit, so a higher one repeats the first ten
# and goes on repairing; with a handful of violations an iteration takes minutes. A detailed route
# of the routed database in a later stage is no substitute: it visits every routing window in its
# first three iterations whatever is left (a probe on route_6's final database had not finished a
# tenth of the first in 25 minutes on four threads).
set route_iterations 20
detailed_route -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -drc_report_iter_step 1 -droute_end_iter $route_iterations -verbose 1

# Antennas
# The kit's technology LEF has no antenna rules, so the check is expected to find nothing.
check_antennas -report_file $build_dir/reports/antenna.txt

flow_save route
