# Approved cell list of the ASAP7 kit and the flow's run-time libraries
#
# usage: tclsh flow/cells/approved.tcl OUT_DIR
#
# The list starts from every cell of the kit's standard-cell library (its LEFs and Liberty) and only removes:
# every fractional drive (a drive strength below one, suffix xpN) other than fillers, AOI and OAI cells of
# more than four inputs, and flops with an asynchronous set or reset. The SLVT cap is not a removal: the
# flow's Vt choices hold it and the cell-list check measures it.
#
# The specification names xp33, xp5 and xp67 as the common fractional drives. We read the rule as the
# whole class, since a weaker drive than the ones it names cannot be meant to stay. The kit's cells carry
# xp2, xp25, xp33, xp5, xp67 and xp75 (NAND5xp2, NAND4xp25, NOR4xp75 and so on), and every one goes.

set kit $env(FLOW_HOME)/platforms/asap7
set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
  puts stderr "usage: tclsh approved.tcl OUT_DIR"
  exit 1
}

set flavours {L R SL SRAM}
set flow_flavours {L R SL}
set corners {SS TT FF}
set families {AO INVBUF OA SEQ SIMPLE}

proc read_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  fconfigure $channel -translation auto
  set text [read $channel]
  close $channel
  return $text
}

# One file per family, flavour and corner. Where the kit ships two dates of one library we take the
# older one, which is the one the platform's own settings name.
proc liberty_file {kit family flavour corner} {
  set vt [expr {$flavour eq "SRAM" ? "SRAM" : "${flavour}VT"}]
  set files [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]]
  if {[llength $files] == 0} {
    puts stderr "approved: no Liberty for $family $flavour $corner"
    exit 1
  }
  return [lindex $files 0]
}

# Cell groups of a Liberty file, as {name start end} with end exclusive. A cell runs to the next cell, and
# the last one to the library's closing brace; every span must balance its braces.
proc cell_spans {text path} {
  set starts [regexp -all -inline -indices -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $text]
  set spans {}
  set count [expr {[llength $starts] / 2}]
  set library_end [string last "\}" $text]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $starts [expr {2 * $i}]] start
    lassign [lindex $starts [expr {2 * $i + 1}]] name_start name_end
    set name [string range $text $name_start $name_end]
    if {$i + 1 < $count} {
      set end [lindex $starts [expr {2 * $i + 2}] 0]
    } else {
      set end $library_end
    }
    set body [string range $text $start [expr {$end - 1}]]
    if {[regexp -all "\{" $body] != [regexp -all "\}" $body]} {
      puts stderr "approved: unbalanced cell $name in $path"
      exit 1
    }
    lappend spans [list $name $start $end]
  }
  if {$count == 0} {
    puts stderr "approved: no cells in $path"
    exit 1
  }
  return $spans
}

proc removal_reason {name body} {
  regexp {^([A-Za-z0-9]+?)(x[0-9p]+[a-zA-Z]*)_ASAP7} $name -> base drive
  set inputs [regexp -all {direction\s*:\s*input\s*;} $body]
  if {[regexp {^xp[0-9]+} $drive] && ![string match FILLER* $name]} {
    return "fractional drive $drive"
  }
  if {[regexp {^(AOI|OAI)[0-9]+$} $base] && $inputs > 4} {
    return "$base has $inputs inputs"
  }
  if {[regexp {(ff|latch)\s*\([^)]*\)\s*\{[^\}]*\m(clear|preset)\s*:} $body]} {
    return "asynchronous set or reset"
  }
  return ""
}

# Kit cells from the LEFs
set kit_cells {}
foreach flavour $flavours {
  set lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  foreach {- name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read_text $lef]] {
    dict set kit_cells $name $flavour
  }
}

# Reasons from the slow Liberty of each flavour
set reasons {}
set liberty_cells {}
foreach flavour $flavours {
  foreach family $families {
    set path [liberty_file $kit $family $flavour SS]
    set text [read_text $path]
    foreach span [cell_spans $text $path] {
      lassign $span name start end
      dict set liberty_cells $name 1
      set reason [removal_reason $name [string range $text $start [expr {$end - 1}]]]
      if {$reason ne ""} {
        dict set reasons $name $reason
      }
    }
  }
}

# Physical-only cells (taps, fillers, decaps) have no Liberty and no function, so they stay
foreach name [dict keys $kit_cells] {
  if {![dict exists $liberty_cells $name]} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      puts stderr "approved: $name has a layout but no Liberty"
      exit 1
    }
  }
}
foreach name [dict keys $liberty_cells] {
  if {![dict exists $kit_cells $name]} {
    puts stderr "approved: $name has Liberty but no layout"
    exit 1
  }
}

file mkdir $out_dir
set approved {}
foreach name [lsort [dict keys $kit_cells]] {
  if {![dict exists $reasons $name]} {
    lappend approved $name
  }
}

set channel [open $out_dir/approved.txt w]
puts $channel [join $approved \n]
close $channel

# Fractional suffixes found in the kit, for the report
set suffixes [dict create]
foreach name [dict keys $reasons] {
  if {[regexp {^fractional drive (xp[0-9]+)} [dict get $reasons $name] -> suffix]} {
    dict incr suffixes $suffix
  }
}
foreach suffix [lsort [dict keys $suffixes]] {
  puts "approved: fractional drive $suffix, [dict get $suffixes $suffix] cells removed"
}

set channel [open $out_dir/removed.txt w]
foreach name [lsort [dict keys $reasons]] {
  puts $channel "$name\t[dict get $reasons $name]"
}
close $channel

# Flow dont_use: everything removed, and DFFHQx4, which has no scan twin
set dont_use [lsort [dict keys $reasons]]
foreach name $approved {
  if {[string match DFFHQx4_* $name]} {
    lappend dont_use $name
  }
}
set channel [open $out_dir/dont_use.txt w]
puts $channel [join $dont_use \n]
close $channel

# Run-time Liberty for the flow: the flavours it uses, with every removed cell cut out
set lib_files {}
foreach corner $corners {
  file mkdir $out_dir/lib/$corner
  foreach flavour $flow_flavours {
    foreach family $families {
      set path [liberty_file $kit $family $flavour $corner]
      set text [read_text $path]
      set kept {}
      set cursor 0
      foreach span [cell_spans $text $path] {
        lassign $span name start end
        if {[dict exists $reasons $name]} {
          append kept [string range $text $cursor [expr {$start - 1}]]
          set cursor $end
        }
      }
      append kept [string range $text $cursor end]
      set target $out_dir/lib/$corner/[file rootname [file tail [string map {.gz ""} $path]]].lib
      set channel [open $target w]
      puts -nonewline $channel $kept
      close $channel
      dict lappend lib_files $corner $target
    }
  }
}

# Settings for the flow's scripts
set channel [open $out_dir/cells.tcl w]
puts $channel "# generated by flow/cells/approved.tcl"
foreach corner $corners {
  puts $channel [list set cells_liberty($corner) [dict get $lib_files $corner]]
}
set lefs [lmap flavour $flow_flavours {string cat $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef}]
puts $channel [list set cells_lef $lefs]
puts $channel [list set cells_tech_lef $kit/lef/asap7_tech_1x_201209.lef]
puts $channel [list set cells_dont_use $dont_use]
puts $channel [list set cells_approved_file $out_dir/approved.txt]
close $channel

set flow_total 0
set flow_approved 0
foreach name [dict keys $kit_cells] {
  if {[dict get $kit_cells $name] in $flow_flavours} {
    incr flow_total
    if {![dict exists $reasons $name]} {
      incr flow_approved
    }
  }
}
puts "approved: [llength $approved] of [dict size $kit_cells] kit cells approved, [dict size $reasons] removed"
puts "approved: $flow_approved of $flow_total in the flow's flavours ($flow_flavours)"
