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

# Unused macro outputs
# A macro output that drives nothing is a bare 0.024 um square on M4, so each of its four edges is a line
# end. The keep-out ahead of its top and bottom edges reaches over the gap onto the free tracks beside
# the pin, where a wire end or a min-area patch of another net breaks it (route_6 and route_7 at the
# waiter macro, left by every iteration). We obstruct those two tracks and the pin's own track for the
# length of the keep-out. Each obstruction is one track wide, because the router spaces obstructions by
# their drawn width and a wider one would push the neighbouring pins' wires away.
set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer M4]
set pitch [$pin_layer getPitch]
set keepout 0
foreach rule [$pin_layer getTechLayerEolKeepOutRules] {
  set keepout [expr {max($keepout, [$rule getForwardExt], [$rule getBackwardExt])}]
}
set covered {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      continue
    }
    set box [$iterm getBBox]
    foreach offset [list -$pitch 0 $pitch] {
      set rect [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] + $offset}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $offset}]]
      if {$rect ni $covered} {
        odb::dbObstruction_create $block $pin_layer {*}$rect
        lappend covered $rect
      }
    }
  }
}
puts "route: [llength $covered] M4 obstructions beside unused macro outputs"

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
