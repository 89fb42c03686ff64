# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under every row, M3 straps to stiffen the rails, and M5
# straps that cross the SRAMs and are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.09 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 7.56
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across their full width, reached by
# vias from the M5 straps above.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells [list $design(data_ram) $design(tag_ram)] -halo 2.0
add_pdn_connect -grid rams -layers {M4 M5}

pdngen
