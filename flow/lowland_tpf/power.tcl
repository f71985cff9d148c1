# lowland_tpf power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5 and M6, sparse M7, and M8 and M9 under the bumps. VDD and VSS bumps
# each sit on a 50 um grid, the two offset by 25 um, so each M8 and M9 strap pair repeats every 50 um
# with VDD on the bump columns and rows.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing 0.072 -pitch $grid_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -spacing 0.096 -pitch $grid_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -spacing 0.544 -pitch $grid_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $grid_m8_width -spacing [expr {$bump_pitch / 2 - $grid_m8_width}] \
  -pitch $bump_pitch -offset [expr {$bump_offset - $core_margin - $grid_m8_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $grid_m9_width -spacing [expr {$bump_pitch / 2 - $grid_m9_width}] \
  -pitch $bump_pitch -offset [expr {$bump_offset - $core_margin - $grid_m9_width / 2}]

# Vias
# The deck wants wider spacing between V6 and V8 cuts than pdngen's default arrays give.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# M5 straps cross the macros' M4 supply pins and join the core's M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $grid_m5_width -spacing 0.072 -pitch [expr {$grid_m5_pitch / 2}] -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
