# A lowland_tpf clock-tree database with one inner buffer of the tree, one that drives only other tree
# buffers, made the weakest buffer of the kit, so that the inputs of the buffers below it are over the
# 60 ps clock-path transition limit while no register clock pin is
#
# usage: CASE_SOURCE_DB=cts.odb CASE_OUT_DB=bad.odb openroad -exit tests/cases/clock_slow_tree.tcl

set source_db $::env(CASE_SOURCE_DB)
set out_db $::env(CASE_OUT_DB)
read_db $source_db
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        incr buffers
      }
    }
  }
  if {$loads >= 3 && $buffers == $loads} {
    puts "[$inst getName] [[$inst getMaster] getName] made [$weak getName], driving [$net getName] ($loads buffers)"
    $inst swapMaster $weak
    break
  }
}
write_db $out_db
