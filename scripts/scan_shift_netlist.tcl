# Run in openroad with SCAN_DB and SCAN_NETLIST set.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Taps, fillers and other cells without signal pins have no model
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? 1 : [continue]}}]
    if {![llength $signals]} {
        lappend physical [$master getName]
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
