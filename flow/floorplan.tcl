source flow/common.tcl

load_stage scan
set block [ord::get_db_block]

# LEVEL FLOORPLAN
# Outline, tracks, macros and pins
source flow/$level/floorplan.tcl

# ROWS AND TAPS
cut_rows -halo_width_x $design(macro_halo) -halo_width_y $design(macro_halo)
tapcell -distance 25 -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell)

# MACRO CHECKS
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "macro $name is not placed and fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    set grid [[$block getTech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            fail "macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
    fail "no macros placed"
}

# UNPLACED PINS
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "pin [$bterm getName] is not placed"
    }
}

report_design_area
write_stage floorplan
