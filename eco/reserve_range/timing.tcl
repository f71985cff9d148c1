# Timing of one mode at one corner, read as sign-off reads a layout: parasitics ahead of the constraints
source flow/lowland_tpf/setup.tcl
source $cells_dir/cells.tcl
source flow/lib/common.tcl
source flow/lib/openroad.tcl
set_thread_count $thread_count

if {![regexp {^(func|scan_shift)/(slow|typical|fast)$} $::env(RESERVE_RANGE_TIMING) -> mode corner]} {
  error "reserve_range_timing: RESERVE_RANGE_TIMING is $::env(RESERVE_RANGE_TIMING), not MODE/CORNER"
}
set database $::env(RESERVE_RANGE_DB)
set spef $::env(RESERVE_RANGE_SPEF)

set ::clock_tree_built 1
flow_read_liberty [list $corner] $clock_flavours
read_db $database
read_spef -corner $corner $spef
read_sdc flow/sdc/$mode.sdc
read_sdc flow/sdc/lowland_tpf.sdc

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "reserve_range_timing: %s %s %s setup %.1f ps, hold %.1f ps" [file tail $database] $mode $corner $setup $hold]

# Paths through the new gate, when the database has one
if {[[ord::get_db_block] findInst reserve_range_gate] ne "NULL"} {
  foreach side {max min} {
    set paths [find_timing_paths -through [get_pins reserve_range_gate/Y] -path_delay $side -group_path_count 1]
    foreach path $paths {
      puts [format "reserve_range_timing: %s %s %s through reserve_range_gate, %s slack %.1f ps to %s" [file tail $database] \
        $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
