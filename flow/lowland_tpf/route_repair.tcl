# lowland_tpf routing repair: violations that the detailed router leaves, mended by a recorded route
#
# Each repair names the router's violation that it is for, as the route stage's report gives it, and
# the new route of one net in DEF. It is applied only when that report holds the violation, so it
# never touches another layout. The final stage then checks each repair's box with the router's own
# rule check and stops if any violation is left there. A violation that no repair names is left for
# sign-off to count.

set route_repairs {}

# The waiter macro's read_data[37] leaves its pin on M4, drops to M3, climbs again on M4 at y = 160.140
# and goes up to M6 at x = 78.684. That M4 piece needs a patch for the minimum area, and the patch ends
# 0.001 um short of the unused pin read_data[40] and 0.024 um beside it: an end-of-line keep-out on M4.
# The router left it after its tenth iteration and still after its twentieth (route_6, route_7). The
# new route goes up from the pin's own M4 at x = 78.684, on M5 to the same M6 wire. The M5 wire runs
# on past the via, down to y = 159.727, so that it lies beside read_data[36]'s M5 instead of corner to
# corner with it: ending at the via, it broke the 0.040 um corner spacing by 0.014 um (dx 0.024,
# dy 0.026), which the box check showed.
lappend route_repairs [dict create \
  net {u_miss_table.u_waiter.read_data\[37\]} \
  violation {violation type: Lef58EolKeepOut
	srcs: net:u_miss_table.u_waiter.read_data\[37\] net:u_miss_table.u_waiter.read_data\[40\]
	bbox = (78.7310, 160.1520) - (78.7310, 160.1760) on Layer M4} \
  box {77000 158500 80500 161500} \
  route {
      + ROUTED M4 ( 84972 160188 ) ( 86085 * )
      NEW M3 ( 86085 160188 ) ( * 160263 )
      NEW M2 ( 86085 160263 ) ( 87741 * 0 )
      NEW M5 ( 78684 159727 ) ( * 160144 )
      NEW M6 ( 78684 160144 ) ( 84828 * )
      NEW M5 ( 84828 160044 ) ( * 160144 )
      NEW M4 ( 84828 160044 ) ( 84972 * )
      NEW M4 ( 78633 159900 ) ( 78742 * 0 )
      NEW M5 ( 84972 160044 ) ( * 160188 )
      NEW M4 ( 84972 160188 ) VIA45
      NEW M3 ( 86085 160188 ) VIA34
      NEW M2 ( 86085 160263 ) VIA23
      NEW M4 ( 78684 159900 ) VIA45
      NEW M5 ( 78684 160144 ) VIA56
      NEW M5 ( 84828 160144 ) VIA56
      NEW M4 ( 84828 160044 ) VIA45
      NEW M4 ( 84972 160044 ) VIA45}]

# Applies the repairs whose violation the router's report holds, then checks their boxes
proc route_repair {report_file work_dir} {
  set channel [open $report_file]
  set report [read $channel]
  close $channel
  set block [ord::get_db_block]
  set applied {}
  foreach repair $::route_repairs {
    set name [dict get $repair net]
    if {[string first [dict get $repair violation] $report] < 0} {
      puts "final: route repair of $name not applied, its violation is not in the router's report"
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route repair: no net $name"
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "( [[$iterm getInst] getName] [[$iterm getMTerm] getName] )"
    }
    set def $work_dir/route_repair_[llength $applied].def
    set channel [open $def w]
    puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
    puts $channel "UNITS DISTANCE MICRONS [$block getDefUnits] ;\nNETS 1 ;"
    puts $channel "    - $name [join $pins] + USE SIGNAL\n[dict get $repair route] ;\nEND NETS\nEND DESIGN"
    close $channel
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    read_def -floorplan_initialize $def
    if {[$net getWire] eq "NULL"} {
      error "route repair: $name has no wire after reading $def"
    }
    puts "final: route repair of $name applied"
    lappend applied $repair
  }
  # The router's rule check loads the design once, so every box is checked after all repairs
  set index 0
  foreach repair $applied {
    set marker route_repair_$index
    drt::check_drc -box [dict get $repair box] -output_file $work_dir/$marker.rpt -marker_name $marker
    set count [[$block findMarkerCategory $marker] getMarkerCount]
    puts "final: route repair of [dict get $repair net], $count violations in its box"
    if {$count != 0} {
      error "route repair: $count violations left in the box of [dict get $repair net], see $work_dir/$marker.rpt"
    }
    incr index
  }
  return [llength $applied]
}
