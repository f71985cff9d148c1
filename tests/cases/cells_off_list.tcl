# A placed lowland_tpf with one inverter swapped for its xp33 twin, which the approved list removes
#
# usage: CASE_SOURCE_DB=place.odb CASE_OUT_DB=bad.odb openroad -exit tests/cases/cells_off_list.tcl

set source_db $::env(CASE_SOURCE_DB)
set out_db $::env(CASE_OUT_DB)
read_db $source_db
set block [ord::get_db_block]
set db [ord::get_db]

foreach inst [$block getInsts] {
  if {[regexp {^INVx[1-9][0-9]*_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> flavour]} {
    set master [$db findMaster INVxp33_ASAP7_75t_$flavour]
    puts "[$inst getName]: [[$inst getMaster] getName] -> [$master getName]"
    $inst swapMaster $master
    break
  }
}
write_db $out_db
