set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PARTITIONS BY QUERY
set partitions [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $design(partition)} continue
    if {![regexp $design(partition_key) [$inst getName] -> index]} {
        fail "partition [$inst getName] does not match $design(partition_key)"
    }
    dict set partitions $index [$inst getName]
}
set rows 2
if {[dict size $partitions] != $design(columns) * $rows} {
    fail "expected [expr {$design(columns) * $rows}] partitions, found [dict size $partitions]"
}
set master [[ord::get_db] findMaster $design(partition)]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# OUTLINE
# Every strip, band and channel is rounded to the partition's grid of
# 2.16 um, a whole number of rows and sites, so the partitions' own rows and
# tracks continue at the top.
set grid 2.16
proc snap {value} {
    global grid
    return [expr {round($value / $grid) * $grid}]
}
set channel [expr {floor($design(channel) / $grid) * $grid}]
set west [snap $design(west_strip)]
set east [snap $design(east_strip)]
set north [snap $design(north_band)]
set south [snap $design(south_band)]
set margin $grid
set core_width [expr {$west + $design(columns) * $width + ($design(columns) - 1) * $channel + $east}]
set core_height [expr {$south + $rows * $height + ($rows - 1) * $channel + $north}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
puts [format "floorplan: core %.2f by %.2f um (%.2f:1), channels %.2f um" \
    $core_width $core_height [expr {$core_width / $core_height}] $channel]

initialize_floorplan -site $tech(site) \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tech(tracks)

# PARTITION ARRAY
# Index i stands in column i mod 4 from the west and in the south row for
# 0 to 3. Every copy keeps R0, so its inputs face the ingress strip and its
# outputs the egress strip.
dict for {index name} $partitions {
    set column [expr {$index % $design(columns)}]
    set row [expr {$index / $design(columns)}]
    set x [expr {$core_x0 + $west + $column * ($width + $channel)}]
    set y [expr {$core_y0 + $south + $row * ($height + $channel)}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    [$block findInst $name] setPlacementStatus FIRM
}

# PLACEMENT BLOCKAGES
# Top-level cells stand only in the channels, strips and bands.
dict for {index name} $partitions {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# PINS
# Each edge stretch holds its groups in order, each group on a length in
# proportion to its pin count. The clock and resets sit at the middle of the
# north edge, where the clock trunk starts.
proc pin_groups {patterns_list} {
    global block
    set groups {}
    foreach patterns $patterns_list {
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
            fail "pin group '$patterns' matches no port"
        }
        lappend groups [lsort -dictionary $names]
    }
    return $groups
}

proc constrain_stretch {side groups start end descending} {
    set gap 1.0
    set total 0
    foreach names $groups {
        incr total [llength $names]
    }
    set length [expr {abs($end - $start) - $gap * ([llength $groups] - 1)}]
    set position $start
    set stretches {}
    foreach names $groups {
        set span [expr {$length * [llength $names] / $total}]
        if {$descending} {
            set low [expr {$position - $span}]
            set high $position
            set position [expr {$low - $gap}]
        } else {
            set low $position
            set high [expr {$position + $span}]
            set position [expr {$high + $gap}]
        }
        set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $side $low $high]
        lappend stretches $low $high $names
    }
    return $stretches
}

set edge_margin 4.32
constrain_stretch left [pin_groups $design(pins,west)] [expr {$core_y1 - $edge_margin}] [expr {$core_y0 + $edge_margin}] 1
set east_stretches [constrain_stretch right [pin_groups $design(pins,east)] [expr {$core_y1 - $edge_margin}] [expr {$core_y0 + $edge_margin}] 1]

set middle [snap [expr {($core_x0 + $core_x1) / 2}]]
set centre_half 8.64
constrain_stretch top [pin_groups [list $design(pins,north_centre)]] [expr {$middle - $centre_half}] [expr {$middle + $centre_half}] 0
constrain_stretch top [pin_groups $design(pins,north_west)] [expr {$core_x0 + $edge_margin}] [expr {$middle - $centre_half - 2.16}] 0
constrain_stretch top [pin_groups $design(pins,north_east)] [expr {$middle + $centre_half + 2.16}] [expr {$core_x1 - $edge_margin}] 0

set placed [concat {*}$design(pins,west) {*}$design(pins,east) $design(pins,north_centre) {*}$design(pins,north_west) {*}$design(pins,north_east)]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set found 0
    foreach pattern $placed {
        if {[string match $pattern $name]} { set found 1 }
    }
    if {!$found} {
        fail "port $name belongs to no pin group"
    }
}

place_pins -hor_layers [lindex $design(pin_layers) 0] -ver_layers [lindex $design(pin_layers) 1] -min_distance 0.096

# EAST PINS
# The output ports are spread evenly over their groups' stretches, in name
# order. Packed by the pin placer at two tracks, the response outputs stood
# in 60 um, the egress band was centred on them, and all eight partitions'
# response buses converged on M6 over the fourth column (run "Home slice
# global route, designed tree").
set layer [[ord::get_db_tech] findLayer [lindex $design(pin_layers) 0]]
set track_grid [$block findTrackGrid $layer]
set track_ys [$track_grid getGridY]
set track_origin [lindex $track_ys 0]
set track_step [expr {[lindex $track_ys 1] - $track_origin}]
set moved 0
foreach {low high names} $east_stretches {
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    set index 0
    foreach name $names {
        set bterm [$block findBTerm $name]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
        set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
        set wanted [expr {round(($high - ($index + 0.5) * $step) * $dbu)}]
        set best [expr {$track_origin + round(double($wanted - $track_origin) / $track_step) * $track_step}]
        place_pin -pin_name $name -layer [$layer getName] -force_to_die_boundary \
            -location [list [expr {$core_x1 + $margin - $width / 2}] [expr {double($best) / $dbu}]] \
            -pin_size [list $width $height]
        incr moved
        incr index
    }
}
set east_ys [lsort -integer [lmap bterm [$block getBTerms] {
    set box [$bterm getBBox]
    expr {[$box xMin] > round(($core_x1 - 1.0) * $dbu) ? [$box yCenter] : [continue]}
}]]
set closest [expr {[lindex $east_ys end] - [lindex $east_ys 0]}]
foreach a [lrange $east_ys 0 end-1] b [lrange $east_ys 1 end] {
    set closest [expr {min($closest, $b - $a)}]
}
if {$closest < round(0.096 * $dbu)} {
    fail [format "east pins stand %.3f um apart after spreading" [expr {double($closest) / $dbu}]]
}
puts [format "floorplan: %d east pins spread, at least %.3f um apart" $moved [expr {double($closest) / $dbu}]]
