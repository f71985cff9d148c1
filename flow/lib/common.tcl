# Procs shared by the yosys and openroad stages

# Run-time Liberty files of one corner (SS, TT, FF) for the given flavours (L, R, SL)
proc flow_liberty {corner flavours} {
  set files {}
  foreach file $::cells_liberty($corner) {
    foreach flavour $flavours {
      if {[string match *_${flavour}VT_* [file tail $file]]} {
        lappend files $file
      }
    }
  }
  if {[llength $files] == 0} {
    error "flow_liberty: no Liberty for $corner $flavours"
  }
  return $files
}

# Cells of the dont_use list in the given flavours, and all of every other flavour
proc flow_dont_use {flavours} {
  set names [concat $::cells_dont_use $::weak_cells]
  foreach flavour {L R SL} {
    if {$flavour ni $flavours} {
      lappend names *_ASAP7_75t_$flavour
    }
  }
  return $names
}
