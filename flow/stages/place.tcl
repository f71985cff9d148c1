# Placement: global placement, scan stitching, repair and detailed placement at the real clock
source flow/lowland_tpf/setup.tcl
source $cells_dir/cells.tcl
source flow/lib/common.tcl
source flow/lib/openroad.tcl
source flow/lib/scan.tcl
set_thread_count $thread_count

flow_open floorplan $place_corners $place_flavours
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Pins by the first placement
# A quick placement without the pins gives the pin placer the cells' positions.
global_placement -skip_io -density $place_density
source flow/lowland_tpf/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks \
  {*}$pin_excludes

# Scan enable tree
# scan_en reaches every flop and clock gate. A planned tree from the first placement keeps the timing-
# driven placement from growing it as a chain of repair buffers.
flow_buffer_tree [[[$block findBTerm scan_en] getNet] getName] $scan_enable_buffers $scan_enable_fanout

# Global placement
set_placement_padding -global -left $place_padding -right $place_padding
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
# Flops are split by the clock port that reaches them, then into strips from west to east. A reset
# synchronizer's second stage is kept right behind its first stage.
set domain_flops [dict create]
set second_of [dict create]
foreach inst [scan_flops] {
  set port [scan_clock_port $inst]
  if {$port ni {clk axi_clk}} {
    error "scan: [$inst getName] is clocked from '$port'"
  }
  dict lappend domain_flops $port $inst
  set source [scan_source [[$inst findITerm D] getNet]]
  if {[lindex $source 0] eq "port" && [lindex $source 1] in $synchronizer_inputs} {
    set first_stage $inst
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      set reader [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$reader getMaster] getName]]} {
        foreach next [[[$reader findITerm Y] getNet] getITerms] {
          if {[[$next getMTerm] getName] eq "D" && [string match SDFH* [[[$next getInst] getMaster] getName]]} {
            dict set second_of $first_stage [$next getInst]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[$reader getMaster] getName]]} {
        dict set second_of $first_stage $reader
      }
    }
    if {![dict exists $second_of $first_stage]} {
      error "scan: no second stage behind synchronizer [$inst getName]"
    }
  }
}

set band [expr {round(5.0 * $dbu)}]
set chain 0
set chain_report {}
foreach {domain count} [list clk $scan_chains_clk axi_clk $scan_chains_axi_clk] {
  foreach strip [scan_strips [dict get $domain_flops $domain] $count] {
    set order [scan_keep_synchronizers [scan_group_by_clock [scan_order_strip $strip $band]] $second_of]
    scan_stitch $order "scan_in\[$chain\]" "scan_out\[$chain\]"
    lappend chain_report "chain $chain $domain [llength $order] flops"
    incr chain
  }
}
puts [join $chain_report \n]
puts "scan: [dict size $second_of] synchronizers kept in order"
file mkdir $build_dir/reports
set channel [open $build_dir/reports/scan.txt w]
puts $channel [join $chain_report \n]
close $channel

# Repair
# Only electrical repair here; timing repair follows the clock tree.
estimate_parasitics -placement
repair_design

# Detailed placement
detailed_placement
flow_optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
flow_save place
flow_report place
write_def $build_dir/place.def
set channel [open $build_dir/place.lefs w]
puts $channel [join [concat $cells_tech_lef $cells_lef $macro_lef] \n]
close $channel
report_checks -path_delay max -group_path_count 1 -format end
report_worst_slack -max
report_tns
