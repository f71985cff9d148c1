# A placed lowland_tpf with one NAND4xp25 added, a quarter drive that the approved list removes
#
# usage: CASE_SOURCE_DB=place.odb CASE_OUT_DB=bad.odb openroad -exit tests/cases/cells_fractional_drive.tcl

set source_db $::env(CASE_SOURCE_DB)
set out_db $::env(CASE_OUT_DB)
read_db $source_db
set block [ord::get_db_block]
set master [[ord::get_db] findMaster NAND4xp25_ASAP7_75t_R]
if {$master eq "NULL"} {
  puts stderr "no NAND4xp25_ASAP7_75t_R in the loaded LEFs"
  exit 1
}
set inst [odb::dbInst_create $block $master case_fractional_drive]
puts "[$inst getName]: [$master getName]"
write_db $out_db
