# lowland_tpf floorplan: outline, macros, pins, taps and power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Outline
set synthesized_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synthesized_area [expr {$synthesized_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
odb::dbDoubleProperty_create $block synthesized_area_um2 $synthesized_area
puts "floorplan: synthesized area [format %.1f $synthesized_area] um2, core $core_width x $core_height um,\
  utilization [format %.1f [expr {100.0 * $synthesized_area / ($core_width * $core_height)}]]%"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Macro placement
# Every kit macro has its pins on its left edge in M4, so R0 faces west and MY faces east. Positions are
# given from the core's south-west corner.
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

# place_macro puts the macro's pins on the M4 tracks (origins on a 0.048 um pitch for these macros), so
# we snap the origin ourselves: up from the south edge, down from the north edge, and the macro stays
# inside the core.
proc place_at {inst x y orientation} {
  set pitch 0.048
  set height [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
  set y_abs [expr {$::core_y0 + $y}]
  if {$y_abs + $height > $::core_y1 - $pitch} {
    set y_abs [expr {floor(($::core_y1 - $height) / $pitch + 1e-6) * $pitch}]
  } else {
    set y_abs [expr {ceil($y_abs / $pitch - 1e-6) * $pitch}]
  }
  place_macro -macro_name [$inst getName] -location [list [expr {$::core_x0 + $x}] $y_abs] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set data_macros [flow_instances_of fakeram7_256x256]
set tag_macros [flow_instances_of fakeram_256x64]
set detector_macros [flow_instances_of fakeregfile_64x64]
set waiter_macros [flow_instances_of fakeregfile_32x46]
if {[llength $data_macros] != 4 || [llength $tag_macros] != 4 || [llength $detector_macros] != 2 || [llength $waiter_macros] != 1} {
  error "floorplan: expected 4 data, 4 tag, 2 detector and 1 waiter macros"
}
set data_width [microns [[[lindex $data_macros 0] getMaster] getWidth]]
set data_height [microns [[[lindex $data_macros 0] getMaster] getHeight]]
set tag_width [microns [[[lindex $tag_macros 0] getMaster] getWidth]]
set tag_height [microns [[[lindex $tag_macros 0] getMaster] getHeight]]
set detector_width [microns [[[lindex $detector_macros 0] getMaster] getWidth]]
set detector_height [microns [[[lindex $detector_macros 0] getMaster] getHeight]]
set waiter_width [microns [[[lindex $waiter_macros 0] getMaster] getWidth]]
set waiter_height [microns [[[lindex $waiter_macros 0] getMaster] getHeight]]

# Tag cluster at the south-west corner: ways 0 and 2 face east, ways 1 and 3 face west, all four onto
# one compare channel.
set tag_channel $channel_width
set x 0.0
place_at [lindex $tag_macros 0] $x 0.0 MY
place_at [lindex $tag_macros 2] $x $tag_height MY
set x [expr {$x + $tag_width + $tag_channel}]
place_at [lindex $tag_macros 1] $x 0.0 R0
place_at [lindex $tag_macros 3] $x $tag_height R0
set tag_channel_x [expr {$tag_width}]
set x [expr {$x + $tag_width}]

# Data row along the south edge as two facing pairs. The first pair's back abuts the tag cluster and the
# two pairs abut back to back, so no row narrower than a tap pitch is left between macros.
set pair_channel $channel_width
set pair_channel_x {}
foreach {west east} $data_macros {
  place_at $west $x 0.0 MY
  lappend pair_channel_x [expr {$x + $data_width}]
  set x [expr {$x + $data_width + $pair_channel}]
  place_at $east $x 0.0 R0
  set x [expr {$x + $data_width}]
}
set east_gap [expr {$core_width - $x}]
if {$east_gap < $macro_gap_min} {
  error "floorplan: data row leaves [format %.2f $east_gap] um at the east edge, under $macro_gap_min"
}
set row_top [expr {max($data_height, 2 * $tag_height)}]

# Detector macros back to back at the north-west, by the hint pins, one tap pitch in from the west edge
set x [expr {2 * $macro_gap_min}]
set y [expr {$core_height - $detector_height}]
place_at [lindex $detector_macros 0] $x $y R0
place_at [lindex $detector_macros 1] [expr {$x + $detector_width}] $y MY
set detector_x1 [expr {$x + 2 * $detector_width}]

# Waiter macro on the north edge above the miss-status table, which sits over the tag cluster and the
# first data pair
set waiter_x [expr {[lindex $pair_channel_x 0] - $waiter_width / 2}]
place_at [lindex $waiter_macros 0] $waiter_x [expr {$core_height - $waiter_height}] R0

# Halos and channel mouths
# A hard halo around every macro keeps cells off its pins and edges. A soft blockage over the mouth of
# each channel keeps it open for the nets that leave the channel; only buffers may go there.
foreach inst [concat $data_macros $tag_macros $detector_macros $waiter_macros] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [[$block getCoreArea] xMin])}] \
    [expr {max([$box yMin] - $halo, [[$block getCoreArea] yMin])}] \
    [expr {min([$box xMax] + $halo, [[$block getCoreArea] xMax])}] \
    [expr {min([$box yMax] + $halo, [[$block getCoreArea] yMax])}]
}
set mouth_depth 4.0
foreach {channel_x channel_width_um} [concat [list $tag_channel_x $tag_channel] [concat {*}[lmap x $pair_channel_x {list $x $pair_channel}]]] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($core_x0 + $channel_x) * $dbu)}] \
    [expr {round(($core_y0 + $row_top) * $dbu)}] \
    [expr {round(($core_x0 + $channel_x + $channel_width_um) * $dbu)}] \
    [expr {round(($core_y0 + $row_top + $mouth_depth) * $dbu)}]]
  $blockage setSoft
}

# Pins
source flow/lowland_tpf/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks \
  {*}$pin_excludes

# Taps
# Rows end at the macro halos. The kit's tap cell also serves as the row end cap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source flow/lowland_tpf/power.tcl
