# Ginan-GC top level power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails and M5 straps where the top has rows, an M6 and M7 mesh
# over the whole die, M7 straps as the block's supply pins
lassign [dict get $strap_layers M5] m5_width m5_spacing m5_pitch m5_offset
lassign [dict get $strap_layers M6] m6_width m6_spacing m6_pitch m6_offset
lassign [dict get $strap_layers M7] m7_width m7_spacing m7_pitch m7_offset
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core_grid -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core_grid -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Space the M6 to M7 cuts apart, because the default array puts them closer
# than the via spacing rule allows.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $m7_cut_pitch

# Slices: each slice's M5 supply straps meet the M6 mesh in vias
define_pdn_grid -name slice_grid -voltage_domains CORE -macro -cells ginan_slice \
  -orient {R0 MX} -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slice_grid -layers {M5 M6}

# Heap SRAMs: M5 straps over each SRAM's M4 supply pins, tied into the M6 mesh
define_pdn_grid -name heap_grid -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY MX R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid heap_grid -layer M5 -width $macro_strap_width -spacing $m5_spacing -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid heap_grid -layers {M4 M5}
add_pdn_connect -grid heap_grid -layers {M5 M6}

pdngen
