# Clock arrival at every register and macro clock pin of lowland_tpf, in one mode and one corner
#
# usage: CLOCK_DB=... CLOCK_MODE=func|scan_shift CLOCK_CORNER=slow|typical|fast [CLOCK_SPEF=...]
#   openroad -exit scripts/clock_latency.tcl
# Prints one SINK line per clock pin and a DONE line; scripts/clock_report runs it and judges.

source flow/lowland_tpf/setup.tcl
source $cells_dir/cells.tcl
source flow/lib/common.tcl
source flow/lib/openroad.tcl

set db_path $::env(CLOCK_DB)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

flow_read_liberty [list $corner] {L R SL}
read_db $db_path
set block [ord::get_db_block]

# Parasitics: extracted from the routing, or estimated from placement before it
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
flow_set_rc
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "PARASITICS sign-off"
} elseif {$routed} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  puts "PARASITICS extracted"
} else {
  # Clock wires as the flow estimates them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "PARASITICS estimated"
}

set clock_tree_built 1
source flow/sdc/$mode.sdc
source flow/sdc/lowland_tpf.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift we leave scan_en
# free here. The gate is open in shift either way, and the arrivals through it are the same.
if {$mode eq "scan_shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]

# Sinks: every flop and latch clock pin and every macro clock pin, clock gates aside
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set class macro
    set pin_names {clk rclk wclk}
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    set class register
    set pin_names {CLK}
  } else {
    continue
  }
  foreach pin_name $pin_names {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL"} {
      lappend sinks [list $class [$inst getName] $pin_name $iterm]
    }
  }
}

set port_nets {}
foreach port {clk axi_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend port_nets [[$bterm getNet] getName]
  }
}

foreach sink $sinks {
  lassign $sink class inst_name pin_name iterm
  # the database escapes brackets in names, the timer does not
  set full_name [string map {\\ {}} $inst_name]/$pin_name
  set net [$iterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  set pin [get_pins -quiet $full_name]
  set clocks {}
  if {$pin ne ""} {
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  }
  set on_port [expr {$net_name in $port_nets}]
  if {[llength $clocks] != 1} {
    puts "SINK $class $full_name [expr {[llength $clocks] ? [join $clocks ,] : "none"}] $on_port - - -"
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set slew [get_property $pin slew_max]
  puts "SINK $class $full_name $clocks $on_port $early $late $slew"
}
# Every other pin of the clock network, found by walking forward from the clock ports: the inputs of its
# buffers, inverters, gates and muxes. Net types are not trusted, since buffers added by insert_buffer
# leave their nets as signal nets.
set sink_pins [dict create]
foreach sink $sinks {
  dict set sink_pins [lindex $sink 3] 1
}
set tree_count 0
set visited [dict create]
set pending {}
foreach port {clk axi_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [dict exists $sink_pins $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set full_name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $full_name]
    set slew [expr {$pin eq "" ? "-" : [get_property $pin slew_max]}]
    puts "TREE $full_name $slew"
    incr tree_count
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "DONE $mode $corner [llength $sinks] sinks [sta::unit_scale_abbreviation time] $tree_count tree"
