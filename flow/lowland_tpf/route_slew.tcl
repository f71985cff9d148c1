# lowland_tpf signal slew on the final global route
#
# The global-route stage repairs slew on incremental routes, but the detailed router follows the final
# full route, which can take a net longer than the route that the repair saw, and no repair ran after
# it. On trial H (runs/clock_trials_1.rst) the stage ended with 37 standard-cell input pins over the
# repair's target at the slow corner, among them the 16 loads of net3851 at up to 273.0 ps; the final
# stage's extraction read those loads at up to 347.9 ps against the specification's 320 ps limit, and
# sign-off failed on them. Over every input pin above 150 ps on the global route of that run, the
# extraction read at most 1.35 times the global route's figure (1.27 for net3851), so a net repaired to
# the target of 240 ps (the 320 ps limit less the flow's 25% slew margin) is expected within the limit.
#
# So the stage repairs slew once more on the final route, routes only the changed nets incrementally,
# and reports what is left over the target. The macros' input pins are not counted: their limits are
# the macro views', and the pins over the target there are the constant write-mask inputs.

set route_slew_target [expr {320.0 * (1 - $slew_margin / 100.0)}]

# Standard-cell input pins over the target at the loaded corners: count, worst slew, worst pin
proc route_signal_slews {} {
  set count 0
  set worst 0.0
  set worst_pin ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} {
        error "grt: input pin [$iterm getName] not found in timing"
      }
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        continue
      }
      if {$slew > $::route_slew_target} {
        incr count
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
    }
  }
  return [list $count $worst $worst_pin]
}

proc route_signal_slew_report {label} {
  lassign [route_signal_slews] count worst worst_pin
  puts "grt: signal slew $label, $count input pins over [format %.0f $::route_slew_target] ps,\
    worst [format %.1f $worst] ps at $worst_pin"
  return $count
}

# Repair on the final route where a pin is over the target, with an incremental route of the changed
# nets only, so that every other net keeps the final route's guides. Splitting a slow net speeds the
# loads left on its driver: on trial H's final route the split of u_miss_table.entry_valid[24]'s output
# took the scan-in hold of entry_fetch_pending[25] from 12.1 to 8.0 ps at the fast corner, below the
# flow's hold margin. So hold is repaired after it in both modes, as in the stage's repair rounds. Setup
# is not repaired again here: buffering long nets did not lower it on that route.
proc route_signal_slew_repair {} {
  global slew_margin cap_margin hold_margin hold_buffer_percent
  if {[route_signal_slew_report "on the final route"] == 0} {
    return 0
  }
  set inserted_before [llength [[ord::get_db_block] getInsts]]
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set test_ports [get_ports {scan_en test_mode}]
  foreach mode {0 1} {
    set_case_analysis $mode $test_ports
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
    unset_case_analysis $test_ports
  }
  detailed_placement
  global_route -end_incremental -allow_congestion -verbose
  estimate_parasitics -global_routing
  set added [expr {[llength [[ord::get_db_block] getInsts]] - $inserted_before}]
  puts "grt: signal-slew repair on the final route, $added cells added, [flow_slack_summary]"
  route_signal_slew_report "after the repair"
  return 1
}
