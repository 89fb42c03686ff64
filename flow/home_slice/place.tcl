# TRACES
# Registers, clock gates and partitions end a trace. The clock, scan enable
# and test mode nets are never followed.
set trace_ends [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set trace_ends $inst 1
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
            dict set trace_ends $inst 1
            break
        }
    }
}

set untraced [dict create]
foreach port [list $design(clock_port) $design(scan_enable) test_mode] {
    dict set untraced [[$block findBTerm $port] getNet] 1
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Driving pins of trace ends and input ports in the fan-in of the nets
proc trace_back {nets} {
    global trace_ends untraced
    set found [dict create]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lreplace $nets end end]
        if {[dict exists $seen $net] || [dict exists $untraced $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                dict set found $bterm 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $trace_ends $inst]} {
                dict set found $iterm 1
            } else {
                lappend nets {*}[input_nets $inst]
            }
        }
    }
    return [dict keys $found]
}

# Load pins of trace ends and output ports in the fan-out of the nets
proc trace_forward {nets} {
    global trace_ends
    set found [dict create]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lreplace $nets end end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set found $bterm 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $trace_ends $inst]} {
                dict set found $iterm 1
            } else {
                lappend nets {*}[output_nets $inst]
            }
        }
    }
    return [dict keys $found]
}

proc is_port {object} {
    return [string match *dbBTerm $object]
}

proc is_partition {inst} {
    return [[$inst getMaster] isBlock]
}

# OUTPUT REGISTERS
# Each east output port is driven by one register or by a constant. Its pin
# group decides the band that the register and its landing registers are
# placed in.
set constant_ports 0
set bands {}
set output_port [dict create]
set east_ports [dict create]
set band_of [dict create]
foreach patterns $design(pins,east) {
    set band [llength $bands]
    lappend bands $patterns
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set match 1 }
        }
        if {!$match} continue
        set drivers [trace_back [list [$bterm getNet]]]
        if {![llength $drivers]} {
            incr constant_ports
            continue
        }
        if {[llength $drivers] > 1 || [is_port $drivers] || [is_partition [$drivers getInst]]} {
            fail "east port $name is not driven by exactly one register"
        }
        set inst [$drivers getInst]
        dict set output_port $inst $bterm
        dict set east_ports $bterm 1
        dict set band_of $inst $band
    }
}

# Partition input pins on the east edge take the credits back
set east_pins [dict create]
foreach inst [$block getInsts] {
    if {![is_partition $inst]} continue
    set edge [[$inst getBBox] xMax]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getBBox] xMax] == $edge} {
            dict set east_pins $iterm 1
        }
    }
}

# EGRESS REGISTERS
# Candidates are the registers and clock gates up to three stages before the
# output registers and the credit pins. Any candidate that also feeds
# logic elsewhere (reset, configuration, ingress) is dropped, until every
# remaining one feeds only the egress.
set egress [dict create]
dict for {inst port} $output_port {
    dict set egress $inst 1
}
set frontier [concat [dict keys $egress] [lmap iterm [dict keys $east_pins] {$iterm getInst}]]
set frontier_nets [lmap iterm [dict keys $east_pins] {$iterm getNet}]
foreach inst [dict keys $egress] {
    lappend frontier_nets {*}[input_nets $inst]
}
for {set stage 0} {$stage < 3} {incr stage} {
    set next {}
    foreach found [trace_back $frontier_nets] {
        if {[is_port $found]} continue
        set inst [$found getInst]
        if {[is_partition $inst] || [dict exists $egress $inst]} continue
        dict set egress $inst 1
        lappend next $inst
    }
    set frontier_nets {}
    foreach inst $next {
        lappend frontier_nets {*}[input_nets $inst]
    }
}

set loads [dict create]
foreach inst [dict keys $egress] {
    dict set loads $inst [trace_forward [output_nets $inst]]
}
set changed 1
while {$changed} {
    set changed 0
    foreach inst [dict keys $egress] {
        if {[dict exists $output_port $inst]} continue
        foreach load [dict get $loads $inst] {
            if {[is_port $load]} {
                set inside [dict exists $east_ports $load]
            } elseif {[dict exists $east_pins $load]} {
                set inside 1
            } else {
                set inside [dict exists $egress [$load getInst]]
            }
            if {!$inside} {
                dict unset egress $inst
                set changed 1
                break
            }
        }
    }
}

# EGRESS CLASSES
# A landing register is loaded from a partition and feeds few output
# registers. Arbiters, credit counters and the landed flags feed many or
# none, and clock gates are found by their output clocking the egress.
set partition_index [dict create]
foreach inst [$block getInsts] {
    if {![is_partition $inst]} continue
    if {![regexp $design(partition_key) [$inst getName] -> index]} {
        fail "partition [$inst getName] does not match $design(partition_key)"
    }
    dict set partition_index $inst $index
}

set landing [dict create]
set control {}
set gates {}
foreach inst [dict keys $egress] {
    if {[dict exists $output_port $inst]} continue
    set outputs {}
    set clocks 0
    foreach load [dict get $loads $inst] {
        if {[is_port $load]} continue
        if {[$load isClocked]} { incr clocks }
        if {[dict exists $output_port [$load getInst]]} {
            lappend outputs [$load getInst]
        }
    }
    if {$clocks && $clocks == [llength [dict get $loads $inst]]} {
        lappend gates $inst
        continue
    }
    set sources {}
    foreach found [trace_back [input_nets $inst]] {
        if {![is_port $found] && [is_partition [$found getInst]]} {
            lappend sources [dict get $partition_index [$found getInst]]
        }
    }
    set sources [lsort -unique $sources]
    if {[llength $sources] == 1 && [llength $outputs] > 0 && [llength $outputs] < 16} {
        dict set landing $inst [list $sources $outputs]
        dict set band_of $inst [dict get $band_of [lindex $outputs 0]]
    } else {
        lappend control $inst
    }
}

# A control register or gate joins the band that most of its loads and
# drivers are in. Two passes reach the credit registers, which see the
# bands only through other control registers.
proc majority_band {inst neighbours} {
    global band_of
    set votes [dict create]
    foreach neighbour $neighbours {
        if {[dict exists $band_of $neighbour]} {
            dict incr votes [dict get $band_of $neighbour]
        }
    }
    set best 0
    set most 0
    dict for {band count} $votes {
        if {$count > $most} {
            set best $band
            set most $count
        }
    }
    return $best
}

set neighbours [dict create]
foreach inst [concat $control $gates] {
    set list {}
    foreach found [concat [dict get $loads $inst] [trace_back [input_nets $inst]]] {
        if {![is_port $found] && [dict exists $egress [$found getInst]]} {
            lappend list [$found getInst]
        }
    }
    dict set neighbours $inst $list
}
foreach pass {1 2} {
    foreach inst [concat $control $gates] {
        dict set band_of $inst [majority_band $inst [dict get $neighbours $inst]]
    }
}

# STRIP ROWS
# The strip holds the row segments east of the partitions, south to north.
set partition_edge 0
dict for {inst index} $partition_index {
    set partition_edge [expr {max($partition_edge, [[$inst getBBox] xMax])}]
}
set core [$block getCoreArea]
set strip_x0 [$core xMax]
set strip_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] != [$core xMax]} continue
    if {[$box xMin] > $partition_edge} {
        set strip_x0 [expr {min($strip_x0, [$box xMin])}]
    }
    lappend strip_rows [list [$box yMin] $row]
}
set strip_rows [lmap entry [lsort -integer -index 0 $strip_rows] {lindex $entry 1}]
set strip_x1 [$core xMax]
set site_width [[[lindex $strip_rows 0] getSite] getWidth]
set row_height [[[lindex $strip_rows 0] getSite] getHeight]
set strip_sites [expr {($strip_x1 - $strip_x0) / $site_width}]

# Sites taken by the tap cells
set occupied {}
foreach row $strip_rows {
    lappend occupied [string repeat 0 $strip_sites]
}
proc take {row_index first count} {
    global occupied
    set line [lindex $occupied $row_index]
    set line [string replace $line $first [expr {$first + $count - 1}] [string repeat 1 $count]]
    lset occupied $row_index $line
}
set strip_y0 [[[lindex $strip_rows 0] getBBox] yMin]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [is_partition $inst]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $strip_x0} continue
    set first [expr {max(0, ([$box xMin] - $strip_x0) / $site_width)}]
    set last [expr {min($strip_sites, ([$box xMax] - $strip_x0 + $site_width - 1) / $site_width)}]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        take [expr {($y - $strip_y0) / $row_height}] $first [expr {$last - $first}]
    }
}

# Free sites nearest to a wanted row and site, no further than reach sites
# along a row, with a margin of free sites on either side so that the logic
# between registers has room
proc place_near {inst row_index site margin reach} {
    global occupied strip_rows strip_sites strip_x0 site_width held
    set width [expr {[[$inst getMaster] getWidth] / $site_width}]
    set span [expr {$width + 2 * $margin}]
    for {set distance 0} {$distance < [llength $strip_rows]} {incr distance} {
        foreach candidate [lsort -unique [list [expr {$row_index - $distance}] [expr {$row_index + $distance}]]] {
            if {$candidate < 0 || $candidate >= [llength $strip_rows]} continue
            set line [lindex $occupied $candidate]
            for {set offset 0} {$offset <= $reach} {incr offset} {
                foreach start [lsort -unique [list [expr {$site - $margin - $offset}] [expr {$site - $margin + $offset}]]] {
                    if {$start < 0 || $start + $span > $strip_sites} continue
                    if {[string first 1 [string range $line $start [expr {$start + $span - 1}]]] >= 0} continue
                    take $candidate [expr {$start + $margin}] $width
                    set row [lindex $strip_rows $candidate]
                    $inst setOrient [$row getOrient]
                    $inst setLocation [expr {$strip_x0 + ($start + $margin) * $site_width}] [[$row getBBox] yMin]
                    $inst setPlacementStatus FIRM
                    lappend held $inst
                    return
                }
            }
        }
    }
    fail "no room in the east strip for [$inst getName]"
}

# BANDS
# Each band has one row for every output bit, with that bit's landing
# registers in the same row, one column a partition from west to east and
# the output register at the east end. The bits keep the north to south
# order of their pins. The band is centred on its pins and has free rows in
# its middle for the arbiter, the counters and the clock gates.
set gap_rows 16
set column_margin 0.5
set held {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set flop_width [tcl::mathfunc::max {*}[lmap inst [dict keys $output_port] {[$inst getMaster] getWidth}]]
set column_first [expr {round($column_margin * $dbu / $site_width)}]
set output_site [expr {$strip_sites - $column_first - $flop_width / $site_width}]
set column_pitch [expr {double($output_site - $column_first) / [dict size $partition_index]}]

proc slot_row {slot top split gap} {
    expr {$top - $slot - ($slot >= $split ? $gap : 0)}
}

set previous_bottom -1
set band_rows {}
foreach patterns $bands {
    set band [llength $band_rows]
    set outputs {}
    set pin_sum 0
    dict for {inst bterm} $output_port {
        if {[dict get $band_of $inst] != $band} continue
        set pin_y [[$bterm getBBox] yCenter]
        lappend outputs [list $pin_y $inst]
        incr pin_sum $pin_y
    }
    set outputs [lmap entry [lsort -integer -decreasing -index 0 $outputs] {lindex $entry 1}]
    set slot_of [dict create]
    set index 0
    foreach inst $outputs {
        dict set slot_of $inst $index
        incr index
    }

    set columns [dict create]
    dict for {inst entry} $landing {
        if {[dict get $band_of $inst] != $band} continue
        lassign $entry source loads_out
        set slots_fed [lmap load $loads_out {
            expr {[dict exists $slot_of $load] ? [dict get $slot_of $load] : [continue]}
        }]
        set mean [expr {[tcl::mathop::+ {*}$slots_fed] / double([llength $slots_fed])}]
        dict lappend columns $source [list $mean $inst]
    }
    set slots [llength $outputs]
    dict for {source list} $columns {
        set slots [expr {max($slots, [llength $list])}]
    }

    set total [expr {$slots + $gap_rows}]
    set centre [expr {(double($pin_sum) / [llength $outputs] - $strip_y0) / $row_height}]
    set top [expr {round($centre + $total / 2.0)}]
    set top [expr {min([llength $strip_rows] - 1, max($top, $total - 1))}]
    if {$previous_bottom >= 0 && $top > $previous_bottom - 2} {
        set top [expr {$previous_bottom - 2}]
    }
    if {$top - $total + 1 < 0} {
        fail "band $band of [llength $outputs] outputs does not fit south of the one before"
    }
    set previous_bottom [expr {$top - $total + 1}]
    set split [expr {$slots / 2}]
    set gap_row [expr {$top - $split - $gap_rows / 2}]
    lappend band_rows [list $top [expr {$top - $total + 1}] $gap_row]

    set index 0
    foreach inst $outputs {
        place_near $inst [slot_row [expr {round($index * double($slots) / [llength $outputs])}] $top $split $gap_rows] $output_site 0 $strip_sites
        incr index
    }
    dict for {source list} $columns {
        set index 0
        set site [expr {round($column_first + $source * $column_pitch)}]
        foreach entry [lsort -real -index 0 $list] {
            place_near [lindex $entry 1] [slot_row [expr {round($index * double($slots) / [llength $list])}] $top $split $gap_rows] $site 0 $strip_sites
            incr index
        }
    }
    foreach inst $control {
        if {[dict get $band_of $inst] != $band} continue
        place_near $inst $gap_row [expr {$strip_sites / 2}] 10 100
    }
}

# Clock gates sit in their band's gap, level with the middle of the
# registers that they clock
foreach inst $gates {
    set sum 0
    set count 0
    foreach load [dict get $loads $inst] {
        incr sum [[[$load getInst] getBBox] xMin]
        incr count
    }
    set site [expr {($sum / $count - $strip_x0) / $site_width}]
    place_near $inst [lindex $band_rows [dict get $band_of $inst] 2] $site 4 40
}

puts [format "place: %d output, %d landing and %d control registers and %d clock gates held in the east strip" \
    [dict size $output_port] [dict size $landing] [llength $control] [llength $gates]]
foreach rows $band_rows patterns $bands {
    lassign $rows top bottom gap
    puts [format "place: band %s from %.2f to %.2f um, gap at %.2f um" $patterns \
        [expr {[[[lindex $strip_rows $bottom] getBBox] yMin] / double($dbu)}] \
        [expr {[[[lindex $strip_rows $top] getBBox] yMax] / double($dbu)}] \
        [expr {[[[lindex $strip_rows $gap] getBBox] yMin] / double($dbu)}]]
}

# Held through global placement only, so that repair and legalization can
# still move them a little
proc after_global_placement {} {
    global held
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    puts "place: [llength $held] egress cells released"
}
