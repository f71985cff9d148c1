# Scan chains: flop domains, synchronizer stages and stitching by location

# The signal driver of a net, or the empty string for a port or an undriven net
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port that reaches a flop's CLK, traced back through clock gates, buffers and inverters
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# What drives a net, seen through buffers and inverters: a port name, an instance, or empty
proc scan_source {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set driver_inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$driver_inst getMaster] getName]]} {
      return [list inst $driver_inst]
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in serpentine order through a strip: bands of the given height from north to south on the west
# half, then back north on the east half, so a chain starts and ends near the north edge.
proc scan_order_strip {flops band} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lsort -integer [lmap inst $flops {lindex [scan_centre $inst] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    if {$x < $middle} {
      lappend west [list [expr {$y / $band}] $x $inst]
    } else {
      lappend east [list [expr {$y / $band}] $x $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $west]] {
    lappend ordered $entry
  }
  set down [scan_serpentine $ordered -decreasing]
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $east]] {
    lappend ordered $entry
  }
  set up [scan_serpentine $ordered -increasing]
  return [concat $down $up]
}

# Reverse every other band of a list sorted by band and then x
proc scan_serpentine {entries direction} {
  set result {}
  set current {}
  set current_band ""
  set flip 0
  foreach entry $entries {
    set band_index [lindex $entry 0]
    if {$band_index ne $current_band && $current_band ne ""} {
      lappend result {*}[expr {$flip ? [lreverse $current] : $current}]
      set flip [expr {!$flip}]
      set current {}
    }
    set current_band $band_index
    lappend current [lindex $entry 2]
  }
  lappend result {*}[expr {$flip ? [lreverse $current] : $current}]
  return $result
}

# Split flops into strips of equal count from west to east
proc scan_strips {flops count} {
  set sorted [lsort -integer -index 0 [lmap inst $flops {list [lindex [scan_centre $inst] 0] $inst}]]
  set strips {}
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend strips [lmap pair [lrange $sorted $first $last] {lindex $pair 1}]
  }
  return $strips
}

# Flops on one clock net stay together, in the order in which the strip first meets each net. A chain
# then steps between gated branches of the tree only a few times, and each such step needs hold buffers
# for the skew between the branches.
proc scan_group_by_clock {order} {
  set groups [dict create]
  foreach inst $order {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  return [concat {*}[dict values $groups]]
}

# A synchronizer's second stage follows its first at once, so the first stage feeds only the second
proc scan_keep_synchronizers {order second_of} {
  set seconds [dict values $second_of]
  set result {}
  foreach inst $order {
    if {$inst in $seconds} {
      continue
    }
    lappend result $inst
    if {[dict exists $second_of $inst]} {
      lappend result [dict get $second_of $inst]
    }
  }
  return $result
}

proc scan_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Chain the flops in order from a scan_in port to a scan_out port
proc scan_stitch {flops scan_in scan_out} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $scan_in]
  set out_term [$block findBTerm $scan_out]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan: no port $scan_in or $scan_out"
  }
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    $in_term connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [scan_net_of [$inst findITerm QN] "[$inst getName]_scan"]
  }
  $out_term disconnect
  $out_term connect $net
}
