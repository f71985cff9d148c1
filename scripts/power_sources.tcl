# IR feed points of the bump model, printed as [power] sources for the sign-off configuration
#
# usage: POWER_SOURCES_DB=build/lowland_tpf/floorplan.odb openroad -exit scripts/power_sources.tcl
#
# The bumps come from the package's bump model, not from the grid, so a bump that the grid misses
# shows in the bump count. A 16 um pad sits on each bump whose centre lies inside the die and on an M9
# strap of its net. The pad feeds every M9 strap of that net under it at five points, 3 um apart along
# the strap. Sign-off feeds a 2 um square around each point, so every square must lie on its strap and
# inside the pad.
read_db $env(POWER_SOURCES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Bump model
set bump_pitch 50.0
set bump_origin {VDD 49.0 VSS 24.0}
set pad_size 16.0
set pad_points {-6.0 -3.0 0.0 3.0 6.0}
set source_half 1.0

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set straps [lsort -unique $straps]

  set origin [expr {round([dict get $bump_origin $net_name] * $dbu)}]
  set pitch [expr {round($bump_pitch * $dbu)}]
  set half [expr {round($source_half * $dbu)}]
  set reach [expr {round($pad_size / 2 * $dbu)} - $half]
  set points {}
  set bumps 0
  for {set bump_x $origin} {$bump_x <= [$die xMax]} {incr bump_x $pitch} {
    for {set bump_y $origin} {$bump_y <= [$die yMax]} {incr bump_y $pitch} {
      set centred 0
      set under {}
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$bump_x >= $x0 && $bump_x <= $x1 && $bump_y >= $y0 && $bump_y <= $y1} {
          set centred 1
        }
        set strap_x [expr {($x0 + $x1) / 2}]
        if {abs($strap_x - $bump_x) <= $reach} {
          lappend under $strap
        }
      }
      if {!$centred} {
        continue
      }
      incr bumps
      foreach strap $under {
        lassign $strap x0 y0 x1 y1
        set strap_x [expr {($x0 + $x1) / 2}]
        foreach offset $pad_points {
          set point_y [expr {$bump_y + round($offset * $dbu)}]
          if {$point_y - $half >= $y0 && $point_y + $half <= $y1} {
            lappend points [format {["M9", %.3f, %.3f]} [expr {double($strap_x) / $dbu}] [expr {double($point_y) / $dbu}]]
          }
        }
      }
    }
  }
  if {$bumps == 0} {
    error "power_sources: no bump found for $net_name"
  }
  puts "# $net_name: $bumps bumps, [llength $points] feed points"
  puts "sources.$net_name = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
