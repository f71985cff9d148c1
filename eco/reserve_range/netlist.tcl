# Netlist queries for the reserve-range ECO, on odb objects

# Instances whose name, without the escapes that odb keeps before brackets, matches a pattern
proc eco_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [eco_plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  return [lsort -command eco_compare_names $found]
}

proc eco_plain {name} {
  return [string map {\\ {}} $name]
}

proc eco_compare_names {first second} {
  return [string compare [eco_plain [$first getName]] [eco_plain [$second getName]]]
}

# The one instance of a pattern
proc eco_instance {pattern} {
  set found [eco_instances $pattern]
  if {[llength $found] != 1} {
    error "reserve_range: [llength $found] instances match $pattern, not one"
  }
  return [lindex $found 0]
}

# Driving instance pin of a net, or "" for a port or an undriven net
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Input and load pins
proc eco_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Registers and macros end a cone; everything else is combinational
proc eco_is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# Combinational fan-in of an input pin: each net with its depth in cells from the pin, and the
# registers, macros and ports that start the cone
proc eco_fanin {iterm} {
  set depths [dict create]
  set sources [dict create]
  set frontier [list [list [$iterm getNet] 1]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net depth
    if {[dict exists $depths $net] && [dict get $depths $net] <= $depth} {
      continue
    }
    dict set depths $net $depth
    set driver [eco_driver $net]
    if {$driver eq ""} {
      dict set sources "port [$net getName]" 1
      continue
    }
    set inst [$driver getInst]
    if {[eco_is_boundary $inst]} {
      dict set sources [eco_plain [$inst getName]] 1
      continue
    }
    foreach input [eco_inputs $inst] {
      if {[$input getNet] ne "NULL"} {
        lappend frontier [list [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [list $depths [dict keys $sources]]
}

# Register and macro input pins that a net reaches through combinational cells
proc eco_fanout_ends {net} {
  set ends {}
  set seen [dict create]
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[llength [$net getBTerms]]} {
      lappend ends "port [$net getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[eco_is_boundary $inst]} {
        lappend ends "[eco_plain [$inst getName]]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $ends]
}

# Pins that decide whether a register loads: its data input, and the enable of a clock gate on its
# clock path that clocks nothing else than the given registers
proc eco_load_pins {register registers} {
  set pins [list [$register findITerm D]]
  set net [[$register findITerm CLK] getNet]
  while {[set driver [eco_driver $net]] ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set sinks [lmap end [eco_clock_sinks [$driver getNet]] {lindex [split $end /] 0}]
      set names [lmap other $registers {eco_plain [$other getName]}]
      set foreign {}
      foreach sink $sinks {
        if {$sink ni $names} {
          lappend foreign $sink
        }
      }
      puts "reserve_range: clock gate [eco_plain [$inst getName]] on [eco_plain [$register getName]],\
        [llength $sinks] sinks, [llength $foreign] outside the register"
      if {[llength $foreign] == 0} {
        lappend pins [$inst findITerm ENA]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[$master isSequential] || [$master isBlock]} {
      break
    } else {
      set inputs [eco_inputs $inst]
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return $pins
}

# Clock pins below a clock net, through buffers, inverters and clock gates
proc eco_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [[$iterm getMTerm] getName]
    if {[string match ICG* [$master getName]] && $name eq "CLK"} {
      set sinks [concat $sinks [eco_clock_sinks [[$inst findITerm GCLK] getNet]]]
    } elseif {[eco_is_boundary $inst]} {
      lappend sinks "[eco_plain [$inst getName]]/$name"
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set sinks [concat $sinks [eco_clock_sinks [$output getNet]]]
        }
      }
    }
  }
  return $sinks
}

# Simulated value of a net's driver pin under the case analysis in force
proc eco_net_value {net} {
  set driver [eco_driver $net]
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  return [sta::pin_sim_logic_value $pin]
}

# Output pin of a register as an STA pin
proc eco_register_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "reserve_range: [eco_plain [$inst getName]] has no output"
}

# Case analysis that makes a register hold a value, on its output pin
proc eco_case {register value} {
  set pin [eco_register_output $register]
  if {[string match */QN [get_full_name $pin]]} {
    set value [expr {!$value}]
  }
  set_case_analysis $value $pin
  return $pin
}
