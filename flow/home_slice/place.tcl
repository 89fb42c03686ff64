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

proc is_port {object} {
    return [string match *dbBTerm $object]
}

proc is_partition {inst} {
    return [[$inst getMaster] isBlock]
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

proc driver_registers {nets} {
    set registers {}
    foreach found [trace_back $nets] {
        if {[is_port $found] || [is_partition [$found getInst]]} continue
        lappend registers [$found getInst]
    }
    return [lsort -unique $registers]
}

# EDGES
# Partition pins by edge and direction, and the ports of each edge
set partition_index [dict create]
set edge_pins [dict create west,in {} west,out {} east,in {} east,out {}]
foreach inst [$block getInsts] {
    if {![is_partition $inst]} continue
    if {![regexp $design(partition_key) [$inst getName] -> index]} {
        fail "partition [$inst getName] does not match $design(partition_key)"
    }
    dict set partition_index $inst $index
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set direction [expr {[$iterm isInputSignal] ? "in" : [$iterm isOutputSignal] ? "out" : ""}]
        if {$direction eq ""} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} {
            dict lappend edge_pins west,$direction $iterm
        } elseif {[$pin xMax] == [$box xMax]} {
            dict lappend edge_pins east,$direction $iterm
        }
    }
}

proc edge_ports {patterns_list direction} {
    global block
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne $direction} continue
        foreach patterns $patterns_list {
            foreach pattern $patterns {
                if {[string match $pattern [$bterm getName]]} {
                    lappend ports $bterm
                }
            }
        }
    }
    return [lsort -unique $ports]
}

# STRIP REGISTERS
# Only cells clocked by the core clock alone can join a strip. The AXI4-Lite
# configuration registers on lite_clk feed the ingress almost alone, and
# would otherwise be drawn into the west strip with their clock gate.
set core_clock {}
foreach clock [all_clocks] {
    if {[lsearch -exact [lmap source [get_property $clock sources] {get_full_name $source}] $design(clock_port)] >= 0} {
        set core_clock [get_full_name $clock]
    }
}
if {$core_clock eq ""} {
    fail "no clock is defined on port $design(clock_port)"
}
proc core_clocked {inst} {
    global core_clock
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} continue
        foreach clock [get_property $pin clocks] {
            if {[get_full_name $clock] ne $core_clock} { return 0 }
        }
    }
    return 1
}

# Candidates are the registers and clock gates up to three stages before the
# seeds. A candidate that feeds more logic outside the strip than inside it
# (reset, configuration, the other strip) is dropped, until every remaining
# one feeds mainly the strip, its own edge pins and ports. A register's
# load on itself does not count, and the registers of the other strip are
# never candidates.
proc strip_registers {seeds allowed taken} {
    set members [dict create]
    foreach inst $seeds {
        dict set members $inst 1
    }
    set frontier $seeds
    for {set stage 0} {$stage < 3} {incr stage} {
        set nets {}
        foreach inst $frontier {
            lappend nets {*}[input_nets $inst]
        }
        set frontier {}
        foreach inst [driver_registers $nets] {
            if {[dict exists $members $inst] || [dict exists $taken $inst] || ![core_clocked $inst]} continue
            dict set members $inst 1
            lappend frontier $inst
        }
    }

    set loads [dict create]
    foreach inst [dict keys $members] {
        dict set loads $inst [trace_forward [output_nets $inst]]
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [dict keys $members] {
            set inside 0
            set outside 0
            foreach load [dict get $loads $inst] {
                if {[dict exists $allowed $load]} {
                    incr inside
                } elseif {[is_port $load]} {
                    incr outside
                } elseif {[$load getInst] eq $inst} {
                    continue
                } elseif {[dict exists $members [$load getInst]]} {
                    incr inside
                } else {
                    incr outside
                }
            }
            if {$outside > $inside} {
                dict unset members $inst
                dict unset loads $inst
                set changed 1
            }
        }
    }
    return $loads
}

proc is_gate {inst loads} {
    set clocks 0
    foreach load [dict get $loads $inst] {
        if {![is_port $load] && [$load isClocked]} { incr clocks }
    }
    return [expr {$clocks > 0 && $clocks == [llength [dict get $loads $inst]]}]
}

# STRIP ROWS
# Each strip holds the row segments between the partitions and the core
# edge, kept south to north with a map of the sites already taken.
set core [$block getCoreArea]
set partition_west [$core xMax]
set partition_east [$core xMin]
dict for {inst index} $partition_index {
    set partition_west [expr {min($partition_west, [[$inst getBBox] xMin])}]
    set partition_east [expr {max($partition_east, [[$inst getBBox] xMax])}]
}

set strips [dict create]
foreach side {west east} {
    set rows {}
    set x0 [$core xMin]
    set x1 [$core xMax]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$side eq "east" && [$box xMax] == [$core xMax]} {
            if {[$box xMin] > $partition_east} { set x0 [expr {max($x0, [$box xMin])}] }
        } elseif {$side eq "west" && [$box xMin] == [$core xMin]} {
            if {[$box xMax] < $partition_west} { set x1 [expr {min($x1, [$box xMax])}] }
        } else {
            continue
        }
        lappend rows [list [$box yMin] $row]
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
    set site [[lindex $rows 0] getSite]
    set sites [expr {($x1 - $x0) / [$site getWidth]}]
    dict set strips $side [dict create rows $rows x0 $x0 sites $sites \
        y0 [[[lindex $rows 0] getBBox] yMin] \
        occupied [lrepeat [llength $rows] [string repeat 0 $sites]]]
}
set site_width [[[lindex [dict get $strips east rows] 0] getSite] getWidth]
set row_height [[[lindex [dict get $strips east rows] 0] getSite] getHeight]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc take {side row_index first count} {
    global strips
    set occupied [dict get $strips $side occupied]
    set line [lindex $occupied $row_index]
    lset occupied $row_index [string replace $line $first [expr {$first + $count - 1}] [string repeat 1 $count]]
    dict set strips $side occupied $occupied
}

# Sites taken by the tap cells
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [is_partition $inst]} continue
    set box [$inst getBBox]
    foreach side {west east} {
        set x0 [dict get $strips $side x0]
        set sites [dict get $strips $side sites]
        set first [expr {max(0, ([$box xMin] - $x0) / $site_width)}]
        set last [expr {min($sites, ([$box xMax] - $x0 + $site_width - 1) / $site_width)}]
        if {$last <= $first} continue
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            take $side [expr {($y - [dict get $strips $side y0]) / $row_height}] $first [expr {$last - $first}]
        }
    }
}

proc row_of {side y} {
    global strips row_height
    set index [expr {round(double($y - [dict get $strips $side y0]) / $row_height)}]
    return [expr {min([llength [dict get $strips $side rows]] - 1, max(0, $index))}]
}

proc site_of {side x} {
    global strips site_width
    set index [expr {round(double($x - [dict get $strips $side x0]) / $site_width)}]
    return [expr {min([dict get $strips $side sites] - 1, max(0, $index))}]
}

# Free sites nearest to a wanted row and site, no further than reach sites
# along a row, with a margin of free sites on either side so that the logic
# between registers has room
set held {}
proc place_near {side inst row_index site margin reach} {
    global strips site_width held
    set rows [dict get $strips $side rows]
    set sites [dict get $strips $side sites]
    set width [expr {[[$inst getMaster] getWidth] / $site_width}]
    set span [expr {$width + 2 * $margin}]
    for {set distance 0} {$distance < [llength $rows]} {incr distance} {
        foreach candidate [lsort -unique [list [expr {$row_index - $distance}] [expr {$row_index + $distance}]]] {
            if {$candidate < 0 || $candidate >= [llength $rows]} continue
            set line [lindex [dict get $strips $side occupied] $candidate]
            for {set offset 0} {$offset <= $reach} {incr offset} {
                foreach start [lsort -unique [list [expr {$site - $margin - $offset}] [expr {$site - $margin + $offset}]]] {
                    if {$start < 0 || $start + $span > $sites} continue
                    if {[string first 1 [string range $line $start [expr {$start + $span - 1}]]] >= 0} continue
                    take $side $candidate [expr {$start + $margin}] $width
                    set row [lindex $rows $candidate]
                    $inst setOrient [$row getOrient]
                    $inst setLocation [expr {[dict get $strips $side x0] + ($start + $margin) * $site_width}] [[$row getBBox] yMin]
                    $inst setPlacementStatus FIRM
                    lappend held $inst
                    return
                }
            }
        }
    }
    fail "no room in the $side strip for [$inst getName]"
}

# Clock gates sit level with the middle of the registers that they clock
proc place_gates {side gates loads} {
    global site_width
    foreach inst $gates {
        set x 0
        set y 0
        set count 0
        foreach load [dict get $loads $inst] {
            set box [[$load getInst] getBBox]
            incr x [$box xMin]
            incr y [$box yMin]
            incr count
        }
        place_near $side $inst [row_of $side [expr {$y / $count}]] [site_of $side [expr {$x / $count}]] 4 40
    }
}

# EGRESS
# Each east output port is driven by one register or by a constant. The
# output registers, the credit registers and whatever feeds mainly them make
# up the egress.
set output_port [dict create]
set egress_allowed [dict create]
set seeds {}
set constant_ports 0
foreach bterm [edge_ports $design(pins,east) OUTPUT] {
    set drivers [trace_back [list [$bterm getNet]]]
    if {![llength $drivers]} {
        incr constant_ports
        continue
    }
    if {[llength $drivers] > 1 || [is_port $drivers] || [is_partition [$drivers getInst]]} {
        fail "east port [$bterm getName] is not driven by exactly one register"
    }
    dict set output_port [$drivers getInst] $bterm
    dict set egress_allowed $bterm 1
    lappend seeds [$drivers getInst]
}
foreach iterm [dict get $edge_pins east,in] {
    dict set egress_allowed $iterm 1
    lappend seeds {*}[driver_registers [list [$iterm getNet]]]
}
set egress_loads [strip_registers [lsort -unique $seeds] $egress_allowed {}]

# INGRESS
# The broadcast registers drive the partitions' west edges and the credit
# registers the west output ports. They and whatever feeds mainly them make
# up the ingress.
set ingress_allowed [dict create]
set seeds {}
foreach iterm [dict get $edge_pins west,in] {
    dict set ingress_allowed $iterm 1
    lappend seeds {*}[driver_registers [list [$iterm getNet]]]
}
foreach bterm [edge_ports $design(pins,west) OUTPUT] {
    dict set ingress_allowed $bterm 1
    lappend seeds {*}[driver_registers [list [$bterm getNet]]]
}
set ingress_loads [strip_registers [lsort -unique $seeds] $ingress_allowed $egress_loads]

# A register that feeds both strips is held by neither. The ingress ready
# flag is one, and held in the east it took its own loop across the slice
# twice.
foreach pair {{egress_loads ingress_loads} {ingress_loads egress_loads}} {
    lassign $pair own other
    foreach inst [dict keys [set $own]] {
        foreach load [dict get [set $own] $inst] {
            if {![is_port $load] && [dict exists [set $other] [$load getInst]]} {
                dict unset $own $inst
                break
            }
        }
    }
}
dict for {inst port} $output_port {
    if {![dict exists $egress_loads $inst]} {
        fail "output register [$inst getName] of [$port getName] also feeds logic outside the egress"
    }
}

# A landing register is loaded from one partition and feeds few output
# registers. Arbiters, counters and the landed flags feed many or none.
set landing [dict create]
set control {}
set gates {}
dict for {inst loads_of} $egress_loads {
    if {[dict exists $output_port $inst]} continue
    if {[is_gate $inst $egress_loads]} {
        lappend gates $inst
        continue
    }
    set outputs {}
    foreach load $loads_of {
        if {![is_port $load] && [dict exists $output_port [$load getInst]]} {
            lappend outputs [$load getInst]
        }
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
    } else {
        lappend control $inst
    }
}

# Each pin group of the east edge makes a band. A control register or gate
# joins the band that most of its neighbours are in. Two passes reach the
# credit registers, which see the bands only through other control
# registers.
set band_of [dict create]
set band 0
foreach patterns $design(pins,east) {
    foreach bterm [edge_ports [list $patterns] OUTPUT] {
        dict for {inst port} $output_port {
            if {$port eq $bterm} { dict set band_of $inst $band }
        }
    }
    incr band
}
dict for {inst entry} $landing {
    dict set band_of $inst [dict get $band_of [lindex $entry 1 0]]
}
set neighbours [dict create]
foreach inst [concat $control $gates] {
    set list {}
    foreach found [concat [dict get $egress_loads $inst] [trace_back [input_nets $inst]]] {
        if {![is_port $found] && [dict exists $egress_loads [$found getInst]]} {
            lappend list [$found getInst]
        }
    }
    dict set neighbours $inst $list
}
foreach pass {1 2} {
    foreach inst [concat $control $gates] {
        set votes [dict create]
        foreach neighbour [dict get $neighbours $inst] {
            if {[dict exists $band_of $neighbour]} {
                dict incr votes [dict get $band_of $neighbour]
            }
        }
        set best 0
        set most 0
        dict for {candidate count} $votes {
            if {$count > $most} {
                set best $candidate
                set most $count
            }
        }
        dict set band_of $inst $best
    }
}

# EGRESS BANDS
# Each band has one row for every output bit, with that bit's landing
# registers in the same row, one column a partition from west to east and
# the output register at the east end. The bits keep the north to south
# order of their pins. A band is centred on its pins and has free rows in
# its middle for the arbiter, the counters and the clock gates. Bits stand
# east_row_step rows apart, so that the response band covers most
# of the strip's height: one row a bit put it in 158 um, and all eight
# partitions' response buses converged on it over the fourth column.
set gap_rows 16
set east_step $design(east_row_step)
set column_margin [expr {round(0.5 * $dbu / $site_width)}]
set east_sites [dict get $strips east sites]
set east_rows [llength [dict get $strips east rows]]
set flop_sites [expr {[tcl::mathfunc::max {*}[lmap inst [dict keys $output_port] {[$inst getMaster] getWidth}]] / $site_width}]
set output_site [expr {$east_sites - $column_margin - $flop_sites}]
set column_pitch [expr {double($output_site - $column_margin) / [dict size $partition_index]}]

proc slot_row {slot top split gap} {
    global east_step
    expr {$top - $east_step * ($slot + ($slot >= $split ? $gap : 0))}
}

set previous_bottom -1
set band_rows {}
foreach patterns $design(pins,east) {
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
        lassign $entry source fed
        set slots_fed [lmap load $fed {
            expr {[dict exists $slot_of $load] ? [dict get $slot_of $load] : [continue]}
        }]
        set mean [expr {[tcl::mathop::+ {*}$slots_fed] / double([llength $slots_fed])}]
        dict lappend columns $source [list $mean $inst]
    }
    set slots [llength $outputs]
    dict for {source list} $columns {
        set slots [expr {max($slots, [llength $list])}]
    }

    set total [expr {($slots + $gap_rows) * $east_step}]
    set centre [row_of east [expr {$pin_sum / [llength $outputs]}]]
    set top [expr {min($east_rows - 1, max($centre + $total / 2, $total - 1))}]
    if {$previous_bottom >= 0 && $top > $previous_bottom - 2} {
        set top [expr {$previous_bottom - 2}]
    }
    if {$top - $total + 1 < 0} {
        fail "east band $patterns does not fit south of the one before"
    }
    set previous_bottom [expr {$top - $total + 1}]
    set split [expr {$slots / 2}]
    set gap_row [expr {$top - $east_step * ($split + $gap_rows / 2)}]
    lappend band_rows [list $top $previous_bottom $gap_row]

    set index 0
    foreach inst $outputs {
        set slot [expr {round($index * double($slots) / [llength $outputs])}]
        place_near east $inst [slot_row $slot $top $split $gap_rows] $output_site 0 $east_sites
        incr index
    }
    dict for {source list} $columns {
        set index 0
        set site [expr {round($column_margin + $source * $column_pitch)}]
        foreach entry [lsort -real -index 0 $list] {
            set slot [expr {round($index * double($slots) / [llength $list])}]
            place_near east [lindex $entry 1] [slot_row $slot $top $split $gap_rows] $site 0 $east_sites
            incr index
        }
    }
    foreach inst $control {
        if {[dict get $band_of $inst] != $band} continue
        place_near east $inst $gap_row [expr {$east_sites / 2}] 10 100
    }
}
place_gates east $gates $egress_loads

puts [format "place: egress of %d output, %d landing and %d control registers and %d clock gates held in the east strip" \
    [dict size $output_port] [dict size $landing] [llength $control] [llength $gates]]
foreach rows $band_rows patterns $design(pins,east) {
    lassign $rows top bottom gap
    set rows_east [dict get $strips east rows]
    puts [format "place: band %s from %.2f to %.2f um, gap at %.2f um" $patterns \
        [expr {[[[lindex $rows_east $bottom] getBBox] yMin] / double($dbu)}] \
        [expr {[[[lindex $rows_east $top] getBBox] yMax] / double($dbu)}] \
        [expr {[[[lindex $rows_east $gap] getBBox] yMin] / double($dbu)}]]
}

# INGRESS PLACEMENT
# An input register sits level with its port on the west side of the strip,
# a broadcast register level with the partition pins that it drives on the
# east side. Every other register goes between them, level with the input
# and broadcast registers that it exchanges data with. Registers with many
# such neighbours (pointers, credit counters) keep a margin.
set west_sites [dict get $strips west sites]
set west_margin [expr {round(0.5 * $dbu / $site_width)}]
set target [dict create]
set inputs {}
set broadcasts {}
set gates {}
set others {}
dict for {inst loads_of} $ingress_loads {
    if {[is_gate $inst $ingress_loads]} {
        lappend gates $inst
        continue
    }
    set ports [lmap found [trace_back [input_nets $inst]] {
        expr {[is_port $found] ? $found : [continue]}
    }]
    set pins [lmap load $loads_of {
        expr {[dict exists $ingress_allowed $load] && ![is_port $load] ? $load : [continue]}
    }]
    if {[llength $ports] == 1} {
        dict set target $inst [[[lindex $ports 0] getBBox] yCenter]
        lappend inputs $inst
    } elseif {[llength $pins]} {
        set y 0
        foreach pin $pins {
            incr y [[$pin getBBox] yCenter]
        }
        dict set target $inst [expr {$y / [llength $pins]}]
        lappend broadcasts $inst
    } else {
        lappend others $inst
    }
}
set ingress_neighbours [dict create]
foreach inst $others {
    set list {}
    foreach found [concat [dict get $ingress_loads $inst] [trace_back [input_nets $inst]]] {
        if {![is_port $found] && [dict exists $ingress_loads [$found getInst]]} {
            lappend list [$found getInst]
        }
    }
    dict set ingress_neighbours $inst [lsort -unique $list]
}
set busy {}
foreach pass {1 2 3} {
    foreach inst $others {
        if {[dict exists $target $inst]} continue
        set known [lmap neighbour [dict get $ingress_neighbours $inst] {
            expr {[dict exists $target $neighbour] ? [dict get $target $neighbour] : [continue]}
        }]
        if {![llength $known]} continue
        dict set target $inst [expr {[tcl::mathop::+ {*}$known] / [llength $known]}]
        if {[llength $known] > 16} { lappend busy $inst }
    }
}
set unplaced [lmap inst $others {expr {[dict exists $target $inst] ? [continue] : $inst}}]
if {[llength $unplaced]} {
    fail "[llength $unplaced] ingress registers exchange no data with an input or broadcast register"
}

foreach inst $inputs {
    place_near west $inst [row_of west [dict get $target $inst]] $west_margin 0 $west_sites
}
foreach inst $broadcasts {
    place_near west $inst [row_of west [dict get $target $inst]] [expr {$west_sites - $west_margin - $flop_sites}] 0 $west_sites
}

# Pointers, credit counters and flags take the strip's reset, and with the
# queue heads' steering fields they make every send decision. They stand
# together in the middle of the strip, three to a row. Spread over the
# strip's height with the queue entries, one decision ran 1.1 mm up and down
# the strip (run "Home slice, reset stages placed").
set reset_stage [$block findInst [dict get $design(strip_resets) west]]
set deciding {}
foreach inst $others {
    foreach found [trace_back [input_nets $inst]] {
        if {![is_port $found] && [$found getInst] eq $reset_stage} {
            lappend deciding $inst
            break
        }
    }
}
set steering {}
foreach inst $others {
    if {$inst in $deciding} continue
    foreach load [dict get $ingress_loads $inst] {
        if {![is_port $load] && [$load getInst] in $deciding} {
            lappend steering $inst
            break
        }
    }
}
set deciding [concat $deciding $steering]
set middle_row [expr {[llength [dict get $strips west rows]] / 2}]
set index 0
foreach entry [lsort -integer -index 0 [lmap inst $deciding {list [dict get $target $inst] $inst}]] {
    set row [expr {$middle_row + $index / 3 - [llength $deciding] / 6}]
    place_near west [lindex $entry 1] $row [expr {$west_sites / 2}] 10 100
    incr index
}
set others [lmap inst $others {expr {$inst in $deciding ? [continue] : $inst}}]
# The others keep the order of their targets but are spread evenly over
# the height of the input and broadcast registers, because most of the
# queue entries would otherwise aim at the same few rows between the two
# partition rows.
set anchors [lmap inst [concat $inputs $broadcasts] {dict get $target $inst}]
set low [row_of west [tcl::mathfunc::min {*}$anchors]]
set high [row_of west [tcl::mathfunc::max {*}$anchors]]
set middle [expr {$west_sites / 2}]
set index 0
foreach entry [lsort -integer -index 0 [lmap inst $others {list [dict get $target $inst] $inst}]] {
    set inst [lindex $entry 1]
    set row [expr {$low + round(($index + 0.5) * ($high - $low) / [llength $others])}]
    if {$inst in $busy} {
        place_near west $inst $row $middle 10 100
    } else {
        place_near west $inst $row $middle 0 $west_sites
    }
    incr index
}
place_gates west $gates $ingress_loads

puts [format "place: ingress of %d input, %d broadcast, %d deciding and %d other registers and %d clock gates held in the west strip" \
    [llength $inputs] [llength $broadcasts] [llength $deciding] [llength $others] [llength $gates]]

# STRIP RESETS
# Each strip's copy of the core reset's second stage stands in the middle of
# its strip. Taken for one of the ingress registers, the west copy went to
# the strip's north end, 230 um from the middle of its loads.
foreach {side name} $design(strip_resets) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no reset stage $name"
    }
    set held [lsearch -all -inline -not -exact $held $inst]
    $inst setPlacementStatus PLACED
    set sites [dict get $strips $side sites]
    place_near $side $inst [expr {[llength [dict get $strips $side rows]] / 2}] [expr {$sites / 2}] 0 $sites
}

# The strips hold every register whose paths cross the slice, and the
# buffers of timing-driven placement would be removed again below.
set design(place_timing_driven) 0

# CHANNEL REPEATERS
# Top-level cells can stand only in the strips, bands and channels, so a bus
# bit that crosses partitions is repeated once in every channel it crosses,
# about 200 um apart. A repeater drives the partition pins beside it and the
# next repeater, and one beside a partition's output pin takes over from the
# partition's small port buffer. Only nets that run one way from their
# driver get them, and repair_design buffers the rest.
set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
if {$repeater_master eq "NULL"} {
    fail "no channel repeater cell"
}
set channel_x {}
set column_edges [lsort -integer -unique [concat \
    [lmap inst [dict keys $partition_index] {[$inst getBBox] xMin}] \
    [lmap inst [dict keys $partition_index] {[$inst getBBox] xMax}]]]
foreach {east_edge west_edge} [lrange $column_edges 1 end-1] {
    lappend channel_x [expr {($east_edge + $west_edge) / 2}]
}
if {[llength $channel_x] != $design(columns) - 1} {
    fail "found [llength $channel_x] channels between [expr {[llength $column_edges] / 2}] columns"
}

# Eastbound bits take one more repeater just inside the east strip. The
# last stage used to run from the third channel over the fourth column and
# then up or down the strip to its landing row, and read up to 360 ps of
# wire and 1.1 ns of slew at SS (run "Home slice, clean checkout").
set strip_x [expr {[lindex $column_edges end] + round(3.0 * $dbu)}]

proc pin_location {object} {
    set box [$object getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc snap_to_row {x y} {
    global block site_width row_height
    set core [$block getCoreArea]
    set row [expr {round(double($y - [$core yMin]) / $row_height)}]
    set site [expr {round(double($x - [$core xMin]) / $site_width)}]
    return [list [expr {[$core xMin] + $site * $site_width}] [expr {[$core yMin] + $row * $row_height}]]
}

proc insert_channel_repeaters {} {
    global block channel_x strip_x repeater_master untraced dbu
    set clear [expr {round(2.0 * $dbu)}]   ;# a channel this close to the driver is left out
    set count 0
    set nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $untraced $net]} continue
        set driver {}
        set loads {}
        set partition_pins 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { incr partition_pins }
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver $bterm
            } else {
                lappend loads $bterm
            }
        }
        if {!$partition_pins || $driver eq "" || ![llength $loads]} continue

        # Direction from the driver, and the channels crossed on the way
        lassign [pin_location $driver] x0 y0
        set xs [lmap load $loads {lindex [pin_location $load] 0}]
        if {[tcl::mathfunc::min {*}$xs] > $x0} {
            set sign 1
        } elseif {[tcl::mathfunc::max {*}$xs] < $x0} {
            set sign -1
        } else {
            continue
        }
        set far [expr {$sign > 0 ? [tcl::mathfunc::max {*}$xs] : [tcl::mathfunc::min {*}$xs]}]
        set crossed {}
        set stops $channel_x
        if {$sign > 0} {
            lappend stops $strip_x
        }
        foreach x $stops {
            if {$sign * ($x - $x0) > $clear && $sign * ($far - $x) > 0} {
                lappend crossed $x
            }
        }
        if {$sign < 0} {
            set crossed [lreverse $crossed]
        }
        if {![llength $crossed]} continue

        # Each load goes to the last stage before it
        set stage_loads [lrepeat [expr {[llength $crossed] + 1}] {}]
        foreach load $loads x $xs {
            set stage 0
            foreach channel $crossed {
                if {$sign * ($x - $channel) < 0} break
                incr stage
            }
            lset stage_loads $stage [concat [lindex $stage_loads $stage] [list $load]]
        }

        # Repeaters from the far end back, each on the straight line from the
        # driver to the mean place of every load beyond it. A bus then climbs
        # to its landing rows on M7 over the partitions, spread along its
        # way, rather than all in the channel next to its source.
        set downstream NULL
        for {set stage [llength $crossed]} {$stage >= 1} {incr stage -1} {
            set beyond [concat {*}[lrange $stage_loads $stage end]]
            set x_sum 0
            set y_sum 0
            foreach load $beyond {
                lassign [pin_location $load] load_x load_y
                incr x_sum $load_x
                incr y_sum $load_y
            }
            set x_mean [expr {double($x_sum) / [llength $beyond]}]
            set y_mean [expr {double($y_sum) / [llength $beyond]}]
            set channel [lindex $crossed [expr {$stage - 1}]]
            set share [expr {min(1.0, ($channel - $x0) / ($x_mean - $x0))}]
            set y [expr {round($y0 + $share * ($y_mean - $y0))}]
            set buffer [odb::dbInst_create $block $repeater_master channel_repeater_$count]
            set output [odb::dbNet_create $block channel_net_$count]
            incr count
            [$buffer findITerm Y] connect $output
            foreach load [lindex $stage_loads $stage] {
                $load disconnect
                $load connect $output
            }
            if {$downstream ne "NULL"} {
                $downstream connect $output
            }
            set x [expr {$channel - [$repeater_master getWidth] / 2}]
            $buffer setLocation {*}[snap_to_row $x $y]
            $buffer setPlacementStatus PLACED
            set downstream [$buffer findITerm A]
        }
        $downstream connect $net
        incr nets

        # An output port keeps a net of its own name, or the written
        # netlist joins the port to the partition pin behind the repeaters.
        set port [$block findBTerm [$net getName]]
        if {$port ne "NULL" && [$port getNet] ne $net} {
            set name [$net getName]
            set port_net [$port getNet]
            if {![$net rename ${name}_source] || ![$port_net rename $name]} {
                fail "the net of port $name cannot be renamed"
            }
        }
    }
    puts "place: $count channel repeaters on $nets nets"
}

# SELECT TREES
# The egress mux selects reach every one of the 576 response bits along the
# east strip. Left to repair_design they became chains of ten and more
# buffers along the strip, over 1 ns. Loads of such a net are split in
# halves along the longer side until a group is small enough, each group
# gets a buffer at its centre, and the buffers are grouped again in fours
# up to the driver.
set tree_master [[ord::get_db] findMaster $design(tree_buffer)]
if {$tree_master eq "NULL"} {
    fail "no tree buffer $design(tree_buffer)"
}

proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_groups [lrange $sorted $half end] $limit]]
}

proc insert_select_trees {} {
    global block design untraced tree_master
    set count 0
    set trees 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $untraced $net]} continue
        if {[$net getITermCount] <= $design(tree_min_loads)} continue
        set driver {}
        set items {}
        set skip [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$iterm isClocked]} {
                set skip 1
                break
            }
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend items [list $iterm {*}[pin_location $iterm]]
            }
        }
        if {$skip || $driver eq "" || [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        set xs [lmap item $items {lindex $item 1}]
        if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $design(tree_max_width) * [$block getDbUnitsPerMicron]} continue

        # Leaves first, then the levels above in fours
        set limit $design(tree_leaf_loads)
        while {[llength $items] > $design(tree_branches)} {
            set above {}
            foreach group [split_groups $items $limit] {
                set buffer [odb::dbInst_create $block $tree_master select_buffer_$count]
                set output [odb::dbNet_create $block select_net_$count]
                incr count
                [$buffer findITerm Y] connect $output
                set x_sum 0
                set y_sum 0
                foreach item $group {
                    lassign $item iterm x y
                    $iterm disconnect
                    $iterm connect $output
                    incr x_sum $x
                    incr y_sum $y
                }
                set x [expr {$x_sum / [llength $group] - [$tree_master getWidth] / 2}]
                set y [expr {$y_sum / [llength $group]}]
                $buffer setLocation {*}[snap_to_row $x $y]
                $buffer setPlacementStatus PLACED
                lappend above [list [$buffer findITerm A] {*}[snap_to_row $x $y]]
            }
            set items $above
            set limit $design(tree_branches)
        }
        foreach item $items {
            set iterm [lindex $item 0]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect $net
            }
        }
        incr trees
    }
    puts "place: $count select-tree buffers on $trees nets"
}

# Cells before global placement, so that its buffers can be told apart
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] 1
}

# The strip cells are held through global placement only, so that repair
# and legalization can still move them a little.
#
# The buffers that timing-driven global placement keeps are spread over the
# channels and strips out of order, and the repair then joined them into
# chains that crossed the slice up to three times. They are removed, and
# repair_design buffers the nets again along their own routes.
#
# The partition views carry no slew limit on their inputs, so repair left
# wires of several hundred um unbuffered in front of them. The design gets
# the cell libraries' own limit of 320 ps, after global placement so that
# the placer's own buffering is not steered by it.
proc after_global_placement {} {
    global held placed_before
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    puts "place: [llength $held] strip cells released"

    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $placed_before [$inst getName]]} continue
        set cell [get_cells [$inst getName]]
        if {[get_property [get_property $cell liberty_cell] is_buffer]} {
            lappend buffers [$inst getName]
        }
    }

    # Given no name, remove_buffers strips every buffer, so it is called
    # only with some, each as an argument of its own.
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    puts "place: [llength $buffers] buffers of global placement removed"

    insert_channel_repeaters
    insert_select_trees

    set_max_transition 320 [current_design]
}
