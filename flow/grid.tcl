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

# MACRO SUPPLY VIAS
# Count the vias that land on each macro's supply pins, net by net. The
# landing layer is read from the pins, so SRAMs (M4) and partitions (M5)
# are checked alike.
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set layers {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] ni $layers} {
                    lappend layers [$layer getName]
                }
            }
        }
    }
    if {![llength $layers]} {
        fail "[$inst getName] has no supply pin shapes"
    }
    set box [$inst getBBox]
    lappend macros [list [$inst getName] $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set macro_vias [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
                set bottom [[[$wire getTechVia] getBottomLayer] getName]
            } else {
                set bottom [[$via getBottomLayer] getName]
            }
            set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
            set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
            foreach entry $macros {
                lassign $entry name layers x0 y0 x1 y1
                if {$bottom in $layers && $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    dict incr macro_vias "$name $net_name $bottom"
                }
            }
        }
    }
}
set channel [open $build/reports/grid_macros.txt w]
foreach entry $macros {
    lassign $entry name layers
    foreach net_name {VDD VSS} {
        set count 0
        foreach layer $layers {
            set key "$name $net_name $layer"
            if {[dict exists $macro_vias $key]} {
                incr count [dict get $macro_vias $key]
            }
        }
        puts $channel "$name $net_name [join $layers ,] $count"
        if {!$count} {
            close $channel
            fail "$name has no via from the grid on its $net_name pins ([join $layers ,])"
        }
    }
}
close $channel

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}

write_stage grid
