# Approved cell list and SLVT share of the lowland_tpf layout
#
# usage: [CHECK_CELLS_DB=build/lowland_tpf/final/lowland_tpf.odb] openroad -exit scripts/check_cells.tcl

source flow/lowland_tpf/setup.tcl

set slvt_limit 35.0
set approved_file $cells_dir/approved.txt

proc finish {verdict message} {
  puts "check_cells: $verdict ($message)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Database: the final one, or the placed one until routing has run
if {[info exists ::env(CHECK_CELLS_DB)]} {
  set db_path $::env(CHECK_CELLS_DB)
} elseif {[file exists $build_dir/final/$design.odb]} {
  set db_path $build_dir/final/$design.odb
} else {
  set db_path $build_dir/place.odb
  puts "note: no final database yet, so the placed database is judged"
}
if {![file exists $db_path]} {
  finish FAIL "no database $db_path"
}
if {![file exists $approved_file]} {
  finish FAIL "no approved list $approved_file"
}

set channel [open $approved_file]
set approved [dict create]
foreach name [split [read $channel] \n] {
  if {$name ne ""} {
    dict set approved $name 1
  }
}
close $channel
if {[dict size $approved] == 0} {
  finish FAIL "empty approved list $approved_file"
}

read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish FAIL "no block in $db_path"
}

# Classes
# Macros must be one of the four SRAM masters. Taps, fill and decap must be on the list, but the SLVT share
# counts standard cells without them, as the specification counts instances. Clock-tree, hold and repair
# buffers are standard cells and count.
set counts [dict create macro 0 tap 0 fill 0 decap 0 standard 0]
set off_list [dict create]
set flavours [dict create L 0 R 0 SL 0 SRAM 0]
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set class macro
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set class tap
  } elseif {[string match DECAP* $name]} {
    set class decap
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    set class fill
  } else {
    set class standard
  }
  dict incr counts $class
  if {$class eq "macro"} {
    if {$name ni $macro_masters} {
      dict incr off_list $name
    }
    continue
  }
  # A fractional drive is off the list by its name too, so a list that kept one still fails here
  if {![dict exists $approved $name] || ([regexp {^[A-Za-z0-9]+?xp[0-9]+_ASAP7} $name] && ![string match FILLER* $name])} {
    dict incr off_list $name
  }
  if {$class eq "standard"} {
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
      dict incr off_list $name
      continue
    }
    dict incr flavours $flavour
    if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      incr buffers
    }
  }
}

# Rules of the approved list, as flow/cells/approved.tcl derived them from the installed kit
puts "approved list: $approved_file, [dict size $approved] cells"
puts "rules: every cell of the kit's standard-cell LEFs and Liberty ($::env(FLOW_HOME)/platforms/asap7),\
  less every fractional drive (suffix xpN: the kit has xp2, xp25, xp33, xp5, xp67 and xp75) other than fillers,\
  AOI and OAI cells of more than four inputs, and flops with an asynchronous set or reset;\
  SLVT at most ${slvt_limit}% of the standard cells"
set log_file [file join [file dirname $approved_file] approved.log]
set removed_file [file join [file dirname $approved_file] removed.txt]
if {![file exists $log_file] || ![file exists $removed_file]} {
  finish FAIL "no record of the approved list's derivation ($log_file, $removed_file)"
}
set channel [open $log_file]
foreach line [split [string trim [read $channel]] \n] {
  puts "derivation: $line"
}
close $channel
set channel [open $removed_file]
set removed_reasons [dict create]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name reason
  regsub { x[0-9p]+$| xp[0-9]+$} $reason {} reason
  regsub {^[A-Z0-9]+ has ([0-9]+) inputs$} $reason {AOI or OAI with \1 inputs} reason
  dict incr removed_reasons $reason
}
close $channel
dict for {reason count} $removed_reasons {
  puts [format "removed: %4d cells, %s" $count $reason]
}

# Instances by master
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
foreach name [lsort [dict keys $masters]] {
  puts [format "master %-32s %7d%s" $name [dict get $masters $name] \
    [expr {[dict exists $off_list $name] ? "  OFF THE LIST" : ""}]]
}

# Report
set standard_count [dict get $counts standard]
dict for {class count} $counts {
  puts [format "%-9s %7d" $class $count]
}
dict for {flavour count} $flavours {
  puts [format "flavour %-4s %7d" $flavour $count]
}
puts "counted: $standard_count standard cells, of which $buffers buffers and inverters (clock tree, hold and repair included)"
puts "not counted: macros, taps, fill and decap"
set off_count 0
dict for {name count} $off_list {
  puts "off the list: $name ($count)"
  incr off_count $count
}
set standard [dict get $counts standard]
if {$standard == 0} {
  finish FAIL "no standard cells in $db_path"
}
set slvt_share [expr {100.0 * [dict get $flavours SL] / $standard}]
set summary [format "%d instances off the list, SLVT %.1f%% of %d standard cells (limit %.0f%%), %s" \
  $off_count $slvt_share $standard $slvt_limit $db_path]
if {$off_count == 0 && $slvt_share <= $slvt_limit} {
  finish PASS $summary
}
finish FAIL $summary
