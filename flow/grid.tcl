source flow/common.tcl

load_stage floorplan
set block [ord::get_db_block]

# LEVEL GRID
source flow/$level/grid.tcl
global_connect

# SUPPLY PINS
# Every supply pin of every instance must sit on a supply net.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "grid: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            incr open
        }
    }
}
if {$open} {
    fail "$open supply pins are on no net"
}

# SRAM SUPPLY VIAS
# Count the vias that land on each macro's supply bars, net by net.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macro_vias [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
                set bottom [[$wire getTechVia] getBottomLayer]
            } else {
                set bottom [$via getBottomLayer]
            }
            if {[$bottom getName] ne "M4"} continue
            set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
            set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
            foreach entry $macro_boxes {
                lassign $entry name x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    dict incr macro_vias "$name $net_name M4"
                }
            }
        }
    }
}
set channel [open $build/reports/grid_macros.txt w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach net_name {VDD VSS} {
        set key "[$inst getName] $net_name M4"
        set count [expr {[dict exists $macro_vias $key] ? [dict get $macro_vias $key] : 0}]
        puts $channel "$key $count"
        if {!$count} {
            fail "[$inst getName] has no via from the grid on its $net_name pins"
        }
    }
}
close $channel

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}

write_stage grid
