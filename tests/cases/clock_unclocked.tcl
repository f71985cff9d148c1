# A lowland_tpf clock-tree database with the clock pin of one flop taken off its net
#
# usage: CASE_SOURCE_DB=cts.odb CASE_OUT_DB=bad.odb openroad -exit tests/cases/clock_unclocked.tcl

set source_db $::env(CASE_SOURCE_DB)
set out_db $::env(CASE_OUT_DB)
read_db $source_db
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
    puts "[$inst getName]/CLK taken off [[$iterm getNet] getName]"
    $iterm disconnect
    break
  }
}
write_db $out_db
