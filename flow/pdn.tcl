source flow/settings/pdn.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $mesh_m5 width pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset $offset
lassign $mesh_m6 width pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset
lassign $straps_m7 width pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# SRAM GRID
# M5 straps cross each SRAM's M4 supply bars and join the core's M6 mesh above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {1.0 1.0 1.0 1.0}
lassign $macro_m5 width pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
