# Routing of the changed nets alone on a routed database
#
# Once any net of the database is routed, the detailed router takes its first iterations in
# incremental mode, and each of its workers sets up its whole routing window (grid graph, fixed-shape
# costs, rule checker) whenever any net has a wire there, whether or not it has a net to route; it skips
# a window only when no regular net appears in it. The workers tile the die, so a change of a few nets
# costs about as much as the first iterations of a full route, and the rule checker of each window
# reports what it finds on the old wires too (601 markers on route_9 read back), which the later
# iterations then repair by rerouting any net. Nets of a special net take no part in a worker's net
# list, so every net that keeps its wire is made special while the router runs. Its wire is detached,
# so that the router, which rewrites the wires of regular nets, leaves it alone, and inside the region
# of the change its shapes are copied as special wires, which the router keeps clear of.

# Shapes of a regular wire that touch a box, as a special wire of the same net
proc eco_copy_as_special {net wire box} {
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set copied 0
  odb::dbWirePathItr_begin $iterator $wire
  while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape xMax] < [lindex $box 0] || [$shape xMin] > [lindex $box 2]
          || [$shape yMax] < [lindex $box 1] || [$shape yMin] > [lindex $box 3]} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
      } else {
        # The router reads a special rectangle as a centre line of its even side, so an odd one is
        # widened by a database unit, which only keeps new wires a little further off.
        set x_max [$shape xMax]
        if {([$shape xMax] - [$shape xMin]) % 2 && ([$shape yMax] - [$shape yMin]) % 2} {
          incr x_max
        }
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] $x_max [$shape yMax] COREWIRE
      }
      incr copied
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return [list $swire $copied]
}

# Every signal net but the changed ones becomes special, with its wire detached and its global-route
# guides set aside, since the router checks the guides of special nets against their pins too; the
# nets whose pins lie within reach of the box also get their shapes there as special wires. Returns
# what eco_release_nets needs to undo it.
proc eco_hold_nets {changed box reach} {
  set block [ord::get_db_block]
  set held {}
  set copied_nets 0
  set copied_shapes 0
  lassign $box x_min y_min x_max y_max
  foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $changed} {
      continue
    }
    set wire [$net getWire]
    set swire NULL
    if {$wire ne "NULL"} {
      set bounds [$net getTermBBox]
      if {[$bounds xMax] + $reach >= $x_min && [$bounds xMin] - $reach <= $x_max
          && [$bounds yMax] + $reach >= $y_min && [$bounds yMin] - $reach <= $y_max} {
        lassign [eco_copy_as_special $net $wire $box] swire count
        incr copied_nets
        incr copied_shapes $count
      }
      $wire detach
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $swire $guides]
  }
  puts "reserve_range: [llength $held] nets held, $copied_nets of them with $copied_shapes shapes as special wires"
  return $held
}

proc eco_release_nets {held} {
  foreach item $held {
    lassign $item net wire swire guides
    if {$swire ne "NULL"} {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper connected
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $connected
    }
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
  puts "reserve_range: [llength $held] held nets released with their own wires"
}

# The router keeps the pin access points of the full route in the database. Read back beside new
# cells, they left it with stale access points when it wrote its own (a crash in
# dbITerm::setAccessPoint at the end of the route), so they are cleared and the router finds the
# access of the changed nets' pins afresh.
proc eco_clear_access_points {} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
    dict set masters [$inst getMaster] 1
  }
  foreach master [dict keys $masters] {
    set indices 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set indices [expr {max($indices, [llength [$mpin getPinAccess]])}]
      }
    }
    for {set index 0} {$index < $indices} {incr index} {
      $master clearPinAccess $index
    }
  }
  puts "reserve_range: access points of [llength [dict keys $masters]] masters cleared"
}
