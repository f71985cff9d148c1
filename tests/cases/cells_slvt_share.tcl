# A placed lowland_tpf with 40% of its standard cells moved to their SLVT twins
#
# usage: CASE_SOURCE_DB=place.odb CASE_OUT_DB=bad.odb openroad -exit tests/cases/cells_slvt_share.tcl

set source_db $::env(CASE_SOURCE_DB)
set out_db $::env(CASE_OUT_DB)
read_db $source_db
set block [ord::get_db_block]
set db [ord::get_db]

set cells {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(?!TAPCELL|FILLER|DECAP)(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    lappend cells [list $inst $stem]
  }
}
set target [expr {int(0.40 * [llength $cells]) + 1}]
set moved 0
foreach pair $cells {
  lassign $pair inst stem
  set master [$db findMaster ${stem}SL]
  if {$master ne "NULL" && $moved < $target} {
    $inst swapMaster $master
    incr moved
  }
}
puts "moved $moved of [llength $cells] standard cells to SLVT"
write_db $out_db
