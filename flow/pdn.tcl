# Power grid: M1 and M2 rails, M5, M6 and M7 straps over cells and macros,
# M4 supply pins of the macros joined to M5, block pins on M7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The block's pins are the M7 straps, the top routing layer, so that the
# chip reaches them from M8 through the abstract's M1 to M7 obstructions
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Vias between the M6 and M7 straps at 80 nm, since the deck wants 45 nm
# between V6 cuts and the default array packs them at 34
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.08 0.08}

# The drop peaked at the two table macros, which the core's M5 straps cross
# only once or twice: give them M5 straps of their own
define_pdn_grid -name table_grid -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $table_grid_halo $table_grid_halo $table_grid_halo $table_grid_halo]
add_pdn_stripe -grid table_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid table_grid -layers {M4 M5}
add_pdn_connect -grid table_grid -layers {M5 M6}

define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macro_grid -layers {M4 M5}

# The grid leaves M6 free over obstructions, so the bus bands are held by
# obstructions while it is built and freed again for signal routes
set band_obstructions {}
foreach band $bus_bands {
  lappend band_obstructions [create_obstruction -region $band -layer M6]
}
pdngen
foreach obstruction $band_obstructions {
  odb::dbObstruction_destroy $obstruction
}
