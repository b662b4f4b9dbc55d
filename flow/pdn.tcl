# Power grid

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the core grid with block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $power_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $power_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $power_m5_width -pitch $power_m5_pitch -offset $power_m5_offset
add_pdn_stripe -grid core -layer M6 -width $power_m6_width -pitch $power_m6_pitch -offset $power_m6_offset
add_pdn_stripe -grid core -layer M7 -width $power_m7_width -pitch $power_m7_pitch -offset $power_m7_offset
add_pdn_stripe -grid core -layer M8 -width $power_m8_width -pitch $power_m8_pitch -offset $power_m8_offset
add_pdn_stripe -grid core -layer M9 -width $power_m9_width -pitch $power_m9_pitch -offset $power_m9_offset

# Space the V6 and V8 cuts wider than the generated via arrays, as the deck requires.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $power_m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $power_m8_m9_cut_pitch

# join the macros' M4 supply bars to the M5 straps
define_pdn_grid -name macros -macro -cells $macros_master -voltage_domains CORE \
  -halo "$macros_halo $macros_halo $macros_halo $macros_halo"
# The core straps run on over the macros and join above M5. Connects from M5
# upward in this grid stack vias on the thin M4 bars, which break V6 cut spacing.
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
