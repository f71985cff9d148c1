# lowland_tpf constraints, shared by every mode (ps, fF)

# Mode
# A mode file read ahead of this one sets ::sdc_mode to func or scan_shift. The flow reads this file
# alone (mode flow), which gives the functional clocks with the test inputs left free and timed.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}
if {$::sdc_mode eq "scan_shift"} {
  set clk_period 10000
  set axi_clk_period 10000
} else {
  set clk_period 1176
  set axi_clk_period 2352
}

# Clocks
# clk and axi_clk come from one source and rise together on every other clk edge, so they are timed as
# a related pair with no clock groups.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]

# Clock-path transition
# 60 ps at every pin of both trees and at every corner, the clock-pin slew that sign-off holds at TT
set_max_transition -clock_path 60 [all_clocks]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock pins may be up to 20 ps apart at the block's boundary, so paths between the clocks carry
# that skew on top of the uncertainty in both directions.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 55
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 28
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 55
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 28

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays carry 10% both ways and their setup and hold
# checks grow by 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Port groups
set clock_ports [get_ports {clk axi_clk}]
set reset_ports [get_ports {rst_n axi_rst_n}]
set lookup_inputs [get_ports -filter "direction == input" lookup_*]
set lookup_outputs [get_ports -filter "direction == output" lookup_*]
set hint_inputs [get_ports -filter "direction == input" hint_*]
set hint_outputs [get_ports -filter "direction == output" hint_*]
set host_inputs [get_ports -filter "direction == input" {fetch_* fill_*}]
set host_outputs [get_ports -filter "direction == output" {fetch_* fill_*}]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set axi_scan_input [get_ports {scan_in[7]}]
set axi_scan_output [get_ports {scan_out[7]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 $host_outputs
set_load 5 [concat $lookup_outputs $hint_outputs $axi_outputs [get_ports {scan_out[*]}]]

# Port budgets, counted from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_clk_outside [at_mean_arrival axi_clk]

if {$::sdc_mode eq "scan_shift"} {
  set_input_delay {*}$clk_outside -max 2500 [concat $lookup_inputs $hint_inputs $host_inputs $clk_scan_inputs [get_ports {scan_en test_mode}]]
  set_input_delay {*}$clk_outside -min 0 [concat $lookup_inputs $hint_inputs $host_inputs $clk_scan_inputs [get_ports {scan_en test_mode}]]
  set_output_delay {*}$clk_outside -max 2500 [concat $lookup_outputs $hint_outputs $host_outputs $clk_scan_outputs]
  set_output_delay {*}$clk_outside -min 0 [concat $lookup_outputs $hint_outputs $host_outputs $clk_scan_outputs]
  set_input_delay {*}$axi_clk_outside -max 2500 [concat $axi_inputs $axi_scan_input]
  set_input_delay {*}$axi_clk_outside -min 0 [concat $axi_inputs $axi_scan_input]
  set_output_delay {*}$axi_clk_outside -max 2500 [concat $axi_outputs $axi_scan_output]
  set_output_delay {*}$axi_clk_outside -min 0 [concat $axi_outputs $axi_scan_output]
} else {
  # demand lookup, west edge
  set_input_delay {*}$clk_outside -max 470 $lookup_inputs
  set_input_delay {*}$clk_outside -min 0 $lookup_inputs
  set_output_delay {*}$clk_outside -max 470 $lookup_outputs
  set_output_delay {*}$clk_outside -min 0 $lookup_outputs

  # hint, north edge
  set_input_delay {*}$clk_outside -max 590 $hint_inputs
  set_input_delay {*}$clk_outside -min 0 $hint_inputs
  set_output_delay {*}$clk_outside -max 590 $hint_outputs
  set_output_delay {*}$clk_outside -min 0 $hint_outputs

  # fetch and fill, east edge
  set_input_delay {*}$clk_outside -max 650 $host_inputs
  set_input_delay {*}$clk_outside -min 0 $host_inputs
  set_output_delay {*}$clk_outside -max 650 $host_outputs
  set_output_delay {*}$clk_outside -min 0 $host_outputs

  # AXI4-Lite, north edge
  set_input_delay {*}$axi_clk_outside -max 1180 $axi_inputs
  set_input_delay {*}$axi_clk_outside -min 0 $axi_inputs
  set_output_delay {*}$axi_clk_outside -max 1180 $axi_outputs
  set_output_delay {*}$axi_clk_outside -min 0 $axi_outputs
}

# Test ports
# Scan inputs and outputs carry the hint port's budget at the functional clock. The flow also times
# scan_en and test_mode there, so that the scan enable tree and the shift paths are built and repaired
# at speed. In the functional mode those two are held low instead.
if {$::sdc_mode ne "scan_shift"} {
  set_input_delay {*}$clk_outside -max 590 $clk_scan_inputs
  set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
  set_output_delay {*}$clk_outside -max 590 $clk_scan_outputs
  set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
  set_input_delay {*}$axi_clk_outside -max 590 $axi_scan_input
  set_input_delay {*}$axi_clk_outside -min 0 $axi_scan_input
  set_output_delay {*}$axi_clk_outside -max 590 $axi_scan_output
  set_output_delay {*}$axi_clk_outside -min 0 $axi_scan_output
}
if {$::sdc_mode eq "flow"} {
  set_input_delay {*}$clk_outside -max 590 [get_ports {scan_en test_mode}]
  set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en test_mode}]
}

# Resets
# rst_n and axi_rst_n are asynchronous at the boundary and enter their domains only through two-flop
# synchronizers. We bound the wire to the first stage to 500 ps instead of a budget, and drop its hold
# check, because the synchronizer resolves the arrival against the clock.
set_max_delay -ignore_clock_latency -from $reset_ports 500
set_false_path -hold -from $reset_ports
