# ECO on the routed database: threshold-flavour swaps against its extracted parasitics, every wire kept
#
# The stage runs in passes, each an OpenROAD session of its own, named by ECO_PASS:
#   main           reads the final database with the flow's constraints (test inputs free, both
#                  modes timed by case analysis) at the three corners: slew, setup, clock slew and
#                  hold steps
#   MODE/CORNER    reads the database of the passes before it as sign-off reads a layout, one mode's
#                  constraints at one corner, and repairs hold there on data-path cells only
#   guard          started by a MODE/CORNER pass beside itself: the functional mode at the slow corner
#                  alone, which checks each of the pass's hold swaps for setup and makes the same swaps
# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read, so the SPEF is read first: read the other way round, route_6's ECO took a
# register 8.5 ps later than sign-off's at SS and read +5.4 ps of hold where sign-off read -3.1 ps.
# With three corners loaded the register is nearest the mean at all of them together (route_6: 1.8 ps
# from sign-off's at SS), so each corner is timed once more on its own, as sign-off times it.
source flow/lowland_tpf/setup.tcl
source $cells_dir/cells.tcl
source flow/lib/common.tcl
source flow/lib/openroad.tcl
set_thread_count $thread_count

set eco_pass main
if {[info exists ::env(ECO_PASS)]} {
  set eco_pass $::env(ECO_PASS)
}
set eco_dir $build_dir/eco
file mkdir $eco_dir

set ::clock_tree_built 1
if {$eco_pass eq "main"} {
  set eco_corners $clock_corners
  set eco_database $build_dir/final/$design.odb
  set eco_spef $build_dir/final/$design.spef
  set eco_sdc {flow/sdc/lowland_tpf.sdc}
} elseif {$eco_pass eq "guard"} {
  set eco_corners {slow}
  set eco_database $eco_dir/$design.odb
  set eco_spef $eco_dir/$design.spef
  set eco_sdc {flow/sdc/func.sdc flow/sdc/lowland_tpf.sdc}
} else {
  if {![regexp {^(func|scan_shift)/(slow|typical|fast)$} $eco_pass -> eco_mode eco_corner]} {
    error "eco: ECO_PASS is $eco_pass, not main, guard or MODE/CORNER (func or scan_shift, slow, typical or fast)"
  }
  set eco_corners [list $eco_corner]
  set eco_database $eco_dir/$design.odb
  set eco_spef $eco_dir/$design.spef
  set eco_sdc [list flow/sdc/$eco_mode.sdc flow/sdc/lowland_tpf.sdc]

  # Setup guard session
  # One corner here keeps sign-off's reference register, and a functional SS session beside the pass
  # times each hold swap exactly, after the swaps before it, which an SS slack table could only bound.
  set env(ECO_PASS) guard
  set eco_guard [open [list | openroad -no_splash -exit -threads $thread_count flow/stages/eco.tcl 2>@1] r+]
  set env(ECO_PASS) $eco_pass
  fconfigure $eco_guard -buffering line
}
flow_read_liberty $eco_corners $clock_flavours
read_db $eco_database
flow_set_dont_use

# The final stage extracts with sign-off's rules and via resistances, so its SPEF is sign-off's own
# (on route_4 the two files differed only in their date line). A flavour swap keeps every pin shape,
# so the SPEF stays exact after it.
foreach corner $eco_corners {
  read_spef -corner $corner $eco_spef
}
foreach file $eco_sdc {
  read_sdc $file
}
flow_set_rc

source flow/lowland_tpf/eco.tcl

if {$eco_pass ne "guard"} {
  check_placement -verbose
  write_db $eco_dir/$design.odb.tmp
  file rename -force $eco_dir/$design.odb.tmp $eco_dir/$design.odb
  write_def $eco_dir/$design.def
  write_verilog $eco_dir/$design.v
}
if {$eco_pass eq "main"} {
  file copy -force $build_dir/final/$design.lefs $eco_dir/$design.lefs
  file copy -force $build_dir/final/$design.spef $eco_dir/$design.spef
}
