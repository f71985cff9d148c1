# lowland_tpf pin sides by interface

set die [[ord::get_db_block] getDieArea]
set pin_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $pin_dbu}]
set die_height [expr {double([$die dy]) / $pin_dbu}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc edge_range {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

# Edge segments behind macros that sit on the core's edge get no pins
set pin_excludes {}
set edge_reach 4.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $pin_dbu}]
  set x1 [expr {double([$box xMax]) / $pin_dbu}]
  set y0 [expr {double([$box yMin]) / $pin_dbu}]
  set y1 [expr {double([$box yMax]) / $pin_dbu}]
  if {$y1 > $die_height - $edge_reach} {
    lappend pin_excludes -exclude [edge_range top [expr {$x0 - 1}] [expr {$x1 + 1}]]
  }
  if {$y0 < $edge_reach} {
    lappend pin_excludes -exclude [edge_range bottom [expr {$x0 - 1}] [expr {$x1 + 1}]]
  }
  if {$x0 < $edge_reach} {
    lappend pin_excludes -exclude [edge_range left [expr {$y0 - 1}] [expr {$y1 + 1}]]
  }
  if {$x1 > $die_width - $edge_reach} {
    lappend pin_excludes -exclude [edge_range right [expr {$y0 - 1}] [expr {$y1 + 1}]]
  }
}

# North edge from west to east: hint port, resets and test, clocks, AXI4-Lite
set north_centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names {lookup_*}] -region [edge_range left 0 $die_height]
set_io_pin_constraint -pin_names [port_names {hint_*}] -region [edge_range top 0 [expr {0.45 * $die_width}]]
set_io_pin_constraint -pin_names [port_names {rst_n axi_rst_n scan_en test_mode scan_in[*] scan_out[*]}] \
  -region [edge_range top [expr {0.45 * $die_width}] [expr {$north_centre - 3}]]
set_io_pin_constraint -pin_names [port_names {clk axi_clk}] \
  -region [edge_range top [expr {$north_centre - 3}] [expr {$north_centre + 3}]]
set_io_pin_constraint -pin_names [port_names {s_axi_*}] -region [edge_range top [expr {$north_centre + 3}] $die_width]

# East edge: fetch requests on the upper half, line fills on the lower half
set_io_pin_constraint -pin_names [port_names {fetch_*}] -region [edge_range right [expr {$die_height / 2}] $die_height]
set_io_pin_constraint -pin_names [port_names {fill_*}] -region [edge_range right 0 [expr {$die_height / 2}]]
