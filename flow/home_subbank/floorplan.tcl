set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# OUTLINE
# The core side is fixed at RTL freeze. It is a multiple of 2.16 um, which is
# a whole number of rows, sites and M3 to M5 tracks, so every edge below
# lands on all of them. The measured utilization is printed for the record.
set grid 2.16
set side $design(core_side)
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set margin $grid
set die [expr {$side + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core side %.2f um, utilization %.3f" \
    $cell_area $macro_area $side [expr {($cell_area + $macro_area) / ($side * $side)}]]

initialize_floorplan -site $tech(site) \
    -die_area [list 0 0 $die $die] \
    -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $tech(tracks)

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $side}]
set core_y1 [expr {$margin + $side}]

# DATA SRAM ROW
# Group g and quarter q of a line: the two groups of one quarter face each
# other across a shared pin channel, group 0 mirrored on the west side. The
# pairs run west to east in quarter order and stand back to back.
set data_rams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $design(data_ram)} continue
    if {![regexp $design(data_ram_key) [string map {\\ {}} [$inst getName]] -> group quarter]} {
        fail "data SRAM [$inst getName] does not match $design(data_ram_key)"
    }
    dict set data_rams $quarter $group [$inst getName]
}
if {[dict size $data_rams] != 4} {
    fail "expected four quarters of data SRAMs, found [dict size $data_rams]"
}

set ram_master [[ord::get_db] findMaster $design(data_ram)]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set channel [expr {($side - 8 * $ram_width) / 4}]
set row_y [expr {$core_y1 - $ram_height}]
puts [format "floorplan: SRAM row at y %.3f, pin channels %.3f um" $row_y $channel]

foreach quarter [lsort -integer [dict keys $data_rams]] {
    set pair_x [expr {$core_x0 + $quarter * (2 * $ram_width + $channel)}]
    place_macro -macro_name [dict get $data_rams $quarter 0] \
        -location [list $pair_x $row_y] -orientation MY
    place_macro -macro_name [dict get $data_rams $quarter 1] \
        -location [list [expr {$pair_x + $ram_width + $channel}] $row_y] -orientation R0
}

# TAG SRAMS
# A facing pair at the middle of the south edge, with a pin channel as wide
# as the data SRAMs' between them. Back to back, each half of the band
# compared its own ways, and the logic that joins the halves went round the
# pair on detours of about 150 um (run "Sub-bank global route, repair").
set tag_rams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $design(tag_ram)} continue
    if {![regexp $design(tag_ram_key) [string map {\\ {}} [$inst getName]] -> index]} {
        fail "tag SRAM [$inst getName] does not match $design(tag_ram_key)"
    }
    dict set tag_rams $index [$inst getName]
}
if {[dict size $tag_rams] != 2} {
    fail "expected two tag SRAMs, found [dict size $tag_rams]"
}
set tag_master [[ord::get_db] findMaster $design(tag_ram)]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set middle [expr {round(($core_x0 + $core_x1) / 2 / $grid) * $grid}]
set tag_channel [expr {2 * ceil($channel / 2 / $grid) * $grid}]
place_macro -macro_name [dict get $tag_rams 0] \
    -location [list [expr {$middle - $tag_channel / 2 - $tag_width}] $core_y0] -orientation MY
place_macro -macro_name [dict get $tag_rams 1] \
    -location [list [expr {$middle + $tag_channel / 2}] $core_y0] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# PIN CHANNELS
# Global placement keeps logic out of the data SRAMs' pin channels. It had
# put write-data inverters for later quarters into the first channel, and
# their nets crossed an SRAM, where only M5 runs, so the router found no
# horizontal track there. The blockages are soft, so buffers from repair and
# legalization can still stand beside the pins.
foreach quarter [lsort -integer [dict keys $data_rams]] {
    set channel_x [expr {$core_x0 + $quarter * (2 * $ram_width + $channel) + $ram_width}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($channel_x * $dbu)}] [expr {round($row_y * $dbu)}] \
        [expr {round(($channel_x + $channel) * $dbu)}] [expr {round($core_y1 * $dbu)}]]
    $blockage setSoft
}

# PINS
# Each edge holds its groups from north to south inside the band below the
# SRAM row, each group on a stretch in proportion to its pin count.
set band_top [expr {$row_y - $design(macro_halo)}]
set band_bottom [expr {$core_y0 + $design(macro_halo)}]
set gap 1.0

foreach edge {west east} side_name {left right} {
    set groups {}
    set total 0
    foreach patterns $design(pins,$edge) {
        set names {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend names $name
                    break
                }
            }
        }
        if {![llength $names]} {
            fail "pin group '$patterns' on the $edge edge matches no port"
        }
        lappend groups [lsort -dictionary $names]
        incr total [llength $names]
    }
    set length [expr {$band_top - $band_bottom - $gap * ([llength $groups] - 1)}]
    set top $band_top
    if {$length < $design(pin_min_distance) * $total} {
        fail [format "the %s edge holds %d pins in %.2f um, less than %.3f um a pin" \
            $edge $total $length $design(pin_min_distance)]
    }
    foreach names $groups {
        set bottom [expr {$top - $length * [llength $names] / $total}]
        set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $side_name $bottom $top]
        set top [expr {$bottom - $gap}]
    }
}

set placed {}
foreach edge {west east} {
    foreach patterns $design(pins,$edge) {
        lappend placed {*}$patterns
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set found 0
    foreach pattern $placed {
        if {[string match $pattern $name]} { set found 1 }
    }
    if {!$found} {
        fail "port $name belongs to no pin group"
    }
}

place_pins -hor_layers [lindex $design(pin_layers) 0] -ver_layers [lindex $design(pin_layers) 1] \
    -min_distance $design(pin_min_distance)
