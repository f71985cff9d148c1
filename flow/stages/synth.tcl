# Synthesis: RTL to a mapped netlist on the approved list, scan flops included
yosys -import
source flow/lowland_tpf/setup.tcl
source $cells_dir/cells.tcl
source flow/lib/common.tcl
file mkdir $build_dir

# Libraries
set synth_liberty [flow_liberty SS $synth_flavours]
foreach file [concat $synth_liberty $macro_liberty] {
  read_liberty -lib -ignore_miss_func $file
}

# Elaboration
# Macros stay black boxes: yosys knows them only from their Liberty.
read_slang --top $design --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# Generic synthesis
# No adder map and no generic ABC pass: the mapper below works on the plain gate netlist for delay.
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
splitnets
yosys rename -wire
opt -purge

# Register-level clock gates
# Their test enables are tied low here and joined to scan_en below, with the root gates'.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Flops
set dont_use_args {}
foreach name [flow_dont_use $synth_flavours] {
  lappend dont_use_args -dont_use $name
}
set seq_liberty [lsearch -inline [flow_liberty SS [string index $flop_cell end]] *SEQ*]
dfflibmap -liberty $seq_liberty -dont_use DFFHQx4* -dont_use DFFL* -dont_use SDF* -dont_use DFFHQNx2* -dont_use DFFHQNx3*
opt
setundef -zero

# Logic
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach file $synth_liberty {
  lappend liberty_args -liberty $file
}
abc -D $synth_period -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraints {*}$liberty_args {*}$dont_use_args

# Scan flops
# SDFH has the plain flop's pins plus SE and SI. SE goes to scan_en now, SI is left open until the
# chains are stitched by location after global placement.
chtype -map $flop_cell $scan_flop_cell
set scan_enable [tee -q -s result.string select -list w:scan_en]
if {$scan_enable eq ""} {
  error "synth: no scan_en port"
}
yosys cd $design
foreach cell [split [string trim [tee -q -s result.string select -list t:$scan_flop_cell t:ICG*]] "\n"] {
  connect -port [lindex [split $cell /] end] SE scan_en
}

yosys cd

# Netlist
splitnets
opt_clean -purge
hilomap -singleton -locell {*}$tie_low_cell -hicell {*}$tie_high_cell
tee -o $build_dir/synth_check.txt check -assert -mapped
set stat_args {}
foreach file [concat $synth_liberty $macro_liberty] {
  lappend stat_args -liberty $file
}
tee -o $build_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
