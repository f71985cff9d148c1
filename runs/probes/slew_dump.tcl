# Probe (runs/clock_trials_1.rst, signal slew): standard-cell and macro input-pin slews over 150 ps
# at the slow corner, on a global-route database (PROBE_MODE=grt, the stage database build/lowland_tpf/grt.odb)
# or on a routed database with its extraction (PROBE_DB, PROBE_SPEF), one line a pin to PROBE_OUT.
# Run from the checkout: PROBE_MODE=... PROBE_OUT=... openroad -exit runs/probes/slew_dump.tcl
source flow/lowland_tpf/setup.tcl
source $cells_dir/cells.tcl
source flow/lib/common.tcl
source flow/lib/openroad.tcl
set_thread_count 8
set ::clock_tree_built 1
set mode $::env(PROBE_MODE)
if {$mode eq "grt"} {
  flow_open grt {slow} $clock_flavours
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  foreach {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
  if {[catch {estimate_parasitics -global_routing} err]} {
    puts "probe: no routes in memory ($err), routing again"
    global_route
    estimate_parasitics -global_routing
  }
} else {
  flow_read_liberty {slow} $clock_flavours
  read_db $::env(PROBE_DB)
  read_sdc flow/sdc/lowland_tpf.sdc
  read_spef $::env(PROBE_SPEF)
}
set out [open $::env(PROBE_OUT) w]
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 150} {
      puts $out "[$net getName]\t[$iterm getName]\t[format %.1f $slew]"
    }
  }
}
close $out
puts "probe: done"
