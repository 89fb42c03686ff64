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

# PIN CHANNEL STRAPS
# The rows in a data SRAM pin channel stop at the halos. Where no M5 strap of
# the pitch above falls between them, their rails are fed only by one M3
# strap from the rows south of the SRAMs, 86 um away. Each channel gets an
# M5 pair of its own, a quarter pitch (2.7 um) from the M3 and M5 straps:
# beside an M3 strap of the other net, pdngen drops the pair's via stacks
# and then the pair.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set ram_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $design(data_ram)} continue
    set box [$inst getBBox]
    lappend ram_spans [list [$box xMin] [$box xMax]]
}
set ram_spans [lsort -integer -index 0 $ram_spans]

foreach west [lrange $ram_spans 0 end-1] east [lrange $ram_spans 1 end] {
    if {[lindex $east 0] <= [lindex $west 1]} continue
    set middle [expr {double([lindex $west 1] + [lindex $east 0]) / 2 / $dbu - $core_x0}]
    set offset [expr {4.86 + 5.4 * round(($middle - 4.86) / 5.4)}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset $offset -number_of_straps 1
}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across their full width, reached by
# vias from the M5 straps above.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells [list $design(data_ram) $design(tag_ram)] -halo 2.0
add_pdn_connect -grid rams -layers {M4 M5}

pdngen
