# lowland_tpf power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5 and M6, M7 pairs every 10.8 um, and a dense M8 and M9 mesh that
# spreads the bump current. VSS bumps sit at bump_offset and VDD bumps half a bump pitch further, each
# net on its own 50 um grid. pdngen places VSS first, so with a strap pitch that goes an odd number of
# times into the bump pitch, every bump lands on the centre of an M8 and an M9 strap of its net. At a
# ninth of the bump pitch, three straps of the net lie under each 16 um pad. M9 runs out to the die
# edge, so that the VSS bumps on the north edge, which have no M8 strap, still land on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing 0.072 -pitch $grid_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -spacing 0.096 -pitch $grid_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -spacing 0.544 -pitch $grid_m7_pitch -offset 2.0

foreach pitch [list $grid_m8_pitch $grid_m9_pitch] {
  if {abs(fmod($bump_pitch / $pitch, 2.0) - 1.0) > 1e-6} {
    error "power: a strap pitch of $pitch um misses every other bump row or column"
  }
}
add_pdn_stripe -grid core -layer M8 -width $grid_m8_width -pitch $grid_m8_pitch \
  -spacing [expr {$grid_m8_pitch / 2 - $grid_m8_width}] \
  -offset [expr {fmod($bump_offset - $core_margin, $grid_m8_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $grid_m9_width -pitch $grid_m9_pitch \
  -spacing [expr {$grid_m9_pitch / 2 - $grid_m9_width}] \
  -offset [expr {fmod($bump_offset - $core_margin, $grid_m9_pitch)}] -extend_to_boundary

# Vias
# The deck wants wider spacing between V6 and V8 cuts than pdngen's default arrays give.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# M5 straps cross the macros' M4 supply pins and join the core's M6 straps. The register files draw
# several times the RAMs' power per area, so M7 straps run right over their M5 straps as well, to avoid
# carrying their current sideways in M6.
set ram_masters [lsearch -all -inline -not $macro_masters fakeregfile_*]
set regfile_masters [lsearch -all -inline $macro_masters fakeregfile_*]
set macro_strap_pitch [expr {$grid_m5_pitch / 2}]

define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid rams -layer M5 -width $grid_m5_width -spacing 0.072 -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells $regfile_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid regfiles -layer M5 -width $grid_m5_width -spacing 0.072 \
  -pitch $macro_strap_pitch -offset 1.0
add_pdn_stripe -grid regfiles -layer M7 -width $grid_m7_width -spacing 0.544 \
  -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid regfiles -layers {M7 M8}

pdngen
