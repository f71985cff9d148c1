# IR feed points of the bump model, printed as [power] sources for the sign-off configuration
#
# usage: POWER_SOURCES_DB=build/lowland_tpf/final/lowland_tpf.odb openroad -exit scripts/power_sources.tcl
#
# Each supply has a bump wherever its M8 and M9 straps cross (VDD and VSS each on a 50 um grid, the two
# offset by 25 um). A 16 um pad sits on each bump and feeds the M9 strap under it at five points, 3 um
# apart along the strap, so that no feed point lies outside the pad.
read_db $env(POWER_SOURCES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_points {-6.0 -3.0 0.0 3.0 6.0}
set die [$block getDieArea]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rows {}
  set columns {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M8"} {
        lappend rows [list [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire xMin] [$wire xMax]]
      } elseif {$layer eq "M9"} {
        lappend columns [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
      }
    }
  }
  set points {}
  set bumps 0
  foreach column [lsort -unique -index 0 -integer $columns] {
    lassign $column x y0 y1
    foreach row [lsort -unique -index 0 -integer $rows] {
      lassign $row y x0 x1
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        continue
      }
      incr bumps
      foreach offset $pad_points {
        set point_y [expr {$y + round($offset * $dbu)}]
        if {$point_y >= $y0 && $point_y <= $y1} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($point_y) / $dbu}]]
        }
      }
    }
  }
  if {$bumps == 0} {
    error "power_sources: no bump found for $net_name"
  }
  puts "# $net_name: $bumps bumps, [llength $points] feed points"
  puts "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
