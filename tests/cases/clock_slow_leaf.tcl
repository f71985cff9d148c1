# A lowland_tpf clock-tree database with one leaf buffer of the register tree made the weakest buffer
# of the kit, so that its register clock pins are far over the 60 ps clock-pin slew limit
#
# usage: CASE_SOURCE_DB=cts.odb CASE_OUT_DB=bad.odb openroad -exit tests/cases/clock_slow_leaf.tcl

set source_db $::env(CASE_SOURCE_DB)
set out_db $::env(CASE_OUT_DB)
read_db $source_db
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 8} {
    puts "[$inst getName] [[$inst getMaster] getName] made [$weak getName], driving [$net getName]"
    $inst swapMaster $weak
    break
  }
}
write_db $out_db
