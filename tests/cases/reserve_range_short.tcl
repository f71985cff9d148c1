# Bad case for the reserve-range region check: the ECO's database with a wire of a new net laid over
# the first M3 segment of the gated decode net, a short inside the route region
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set decode [$block findNet reserve_range_decode]
set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
odb::dbWirePathItr_begin $iterator [$decode getWire]
set segment {}
while {$segment eq {} && [odb::dbWirePathItr_getNextPath $iterator $path]} {
  while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
    set shape [odb::dbWirePathShape_shape_get $path_shape]
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M3"} {
      set segment [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax]]
      break
    }
  }
}
if {$segment eq {}} {
  error "reserve_range_short: reserve_range_decode has no M3 segment"
}
lassign $segment x y_min y_max
set net [odb::dbNet_create $block reserve_range_short]
set wire [odb::dbWire_create $net]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$encoder addPoint $x [expr {$y_min + 9}]
$encoder addPoint $x [expr {$y_max - 9}]
$encoder end
write_db $::env(CASE_OUT_DB)
puts "reserve_range_short: M3 wire at x $x from $y_min to $y_max"
