# DESIGNED TREE
# The tree builder alone left 320 to 430 ps between the top's registers in
# every setting tried (run "Home slice on the routed partition's views"):
# the registers stand only in the strips and bands at the ends of an 880 um
# sink region. A trunk runs from the clock port down the channel nearest it
# and along the channel between the partition rows, with taps in the strips
# and bands and the partitions' clock pins driven from it their insertion
# delay early.

proc pin_location {pin} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc centroid {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_location $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Pins grouped from south to north, each group within radius um of its
# first pin
proc clusters {pins radius} {
    set pending [lsort -real -index 1 [lmap pin $pins {list $pin {*}[lrange [pin_location $pin] 1 1]}]]
    set groups {}
    while {[llength $pending]} {
        lassign [pin_location [lindex $pending 0 0]] x0 y0
        set group {}
        set rest {}
        foreach entry $pending {
            lassign [pin_location [lindex $entry 0]] x y
            if {abs($x - $x0) + abs($y - $y0) < $radius} {
                lappend group [lindex $entry 0]
            } else {
                lappend rest $entry
            }
        }
        lappend groups $group
        set pending $rest
    }
    return $groups
}

# Pins along the longer side of their box in runs that span at most span
# um and hold at most count pins
proc leaf_groups {pins span count} {
    set points [lmap pin $pins {list $pin {*}[pin_location $pin]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width > $height ? 1 : 2}]
    set groups {}
    set group {}
    foreach point [lsort -real -index $axis $points] {
        set position [lindex $point $axis]
        if {[llength $group] && ($position - $start > $span || [llength $group] >= $count)} {
            lappend groups $group
            set group {}
        }
        if {![llength $group]} {
            set start $position
        }
        lappend group [lindex $point 0]
    }
    lappend groups $group
    return $groups
}

# One buffer in front of the given loads, which must share a net
proc insert_clock_buffer {name cell loads x y} {
    if {[llength $loads] == 1} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    } else {
        set net [get_nets -of_objects [lindex $loads 0]]
        set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    }
    return [get_pins -of_objects $buffer -filter "direction == input"]
}

# Repeaters from a driver at (x0 y0) to the loads at (x1 y1), evenly on the
# path that runs along x first, at most spacing um apart
proc insert_repeaters {name cell loads x0 y0 x1 y1 spacing} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil($length / $spacing)) - 1}]
    for {set i $count} {$i >= 1} {incr i -1} {
        set along [expr {$length * $i / ($count + 1)}]
        if {$along <= abs($x1 - $x0)} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set rest [expr {$along - abs($x1 - $x0)}]
            set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
        }
        set loads [insert_clock_buffer ${name}_$i $cell $loads $x $y]
    }
    return $loads
}

# Clock pins reached from a net through buffers alone, stopping at the pins
# in stops. The tree builder's dummy loads are buffers whose output is on
# no net.
proc clock_loads {net stops} {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[lsearch -exact $stops [get_full_name $pin]] < 0 && [get_property $cell is_buffer]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set next [get_nets -of_objects $output]
            if {$next ne "NULL"} {
                lappend loads {*}[clock_loads $next $stops]
            }
        } else {
            lappend loads $pin
        }
    }
    return $loads
}

# Buffers that the clock reaches from a net through buffers alone
proc clock_buffers {net} {
    set found {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_buffer]} continue
        set next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {$next in {"" NULL}} continue
        lappend found $cell {*}[clock_buffers $next]
    }
    return $found
}

# Mean of the rising clock tree delays that a partition's Liberty view
# gives for its clock pin
proc partition_insertion {liberty pin_name} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin_name\")" $text]
    set sum 0.0
    foreach arc_type {min_clock_tree_path max_clock_tree_path} {
        set arc [string first "timing_type : $arc_type;" $text $start]
        if {$start < 0 || $arc < 0 ||
            ![regexp -start $arc {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay]} {
            fail "$liberty gives no $arc_type for $pin_name"
        }
        set sum [expr {$sum + $delay}]
    }
    return [expr {$sum / 2}]
}

# Least delay that the registers below a balance point still need
proc delay_needed {name target arrival_var children_var} {
    upvar $arrival_var arrival $children_var children
    set need 1e9
    if {[info exists arrival($name)]} {
        set need [expr {$target - $arrival($name)}]
    }
    foreach child $children($name) {
        set need [expr {min($need, [delay_needed $child $target arrival children])}]
    }
    return $need
}

# Delay buffers in front of a balance point for what its registers still
# need beyond the delay added above it, then the same for the points below.
# A point with points below it rounds down and leaves the rest to them.
proc insert_delay {name parent_delay target step arrival_var children_var} {
    upvar $arrival_var arrival $children_var children
    global tech
    set delay [expr {[delay_needed $name $target arrival children] - $parent_delay}]
    if {[llength $children($name)]} {
        set count [expr {max(0, int(floor($delay / $step)))}]
    } else {
        set count [expr {max(0, int(round($delay / $step)))}]
    }
    set pin [get_pins $name]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $tech(hold_buffers) -load_pins $pin -location [pin_location $pin] \
            -buffer_name clock_delay -net_name clock_delay_net
    }
    set inserted $count
    foreach child $children($name) {
        incr inserted [insert_delay $child [expr {$parent_delay + $count * $step}] $target $step arrival children]
    }
    return $inserted
}

# Delay buffers of each chain in front of a balance point, in a line from
# the point toward the chain's driver, spacing um apart. Stacked at the
# point, the 24 buffers in front of the channel region's driver and the
# driver itself set the top's worst static drop (2.087% on VSS in run
# "Release 1.1"). Spread over the whole line to a distant driver, a chain
# runs slower than its steps and the balance target rises.
proc spread_delay_chains {stops spacing} {
    global block
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set moved 0
    foreach name $stops {
        set pin [get_pins $name]
        set chain {}
        set net [get_nets -of_objects $pin]
        while 1 {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} break
            set cell [get_cells -of_objects $driver]
            if {![string match clock_delay* [get_full_name $cell]]} break
            lappend chain $cell
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        }
        if {[llength $chain] < 2 || [llength $driver] != 1} continue

        lassign [pin_location $pin] x0 y0
        lassign [pin_location $driver] x1 y1
        set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
        if {$length < $spacing} {
            set unit_x 0.0
            set unit_y 1.0
        } else {
            set unit_x [expr {($x1 - $x0) / $length}]
            set unit_y [expr {($y1 - $y0) / $length}]
        }
        set index 1
        foreach cell $chain {
            set x [expr {$x0 + $unit_x * $spacing * $index}]
            set y [expr {$y0 + $unit_y * $spacing * $index}]
            set x [expr {min(max($x * $dbu, [$core xMin]), [$core xMax])}]
            set y [expr {min(max($y * $dbu, [$core yMin]), [$core yMax])}]
            set db_cell [sta::sta_to_db_inst $cell]
            $db_cell setLocation [expr {round($x)}] [expr {round($y)}]
            $db_cell setPlacementStatus PLACED
            incr index
            incr moved
        }
    }
    return $moved
}

proc build_clock_tree {} {
    global block design tech

    # FLOORPLAN BY QUERY
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_y1 [expr {double([$core yMax]) / $dbu}]
    set column_x0 {}
    set column_x1 {}
    set row_y0 {}
    set row_y1 {}
    foreach partition [get_cells -filter is_macro] {
        set box [[sta::sta_to_db_inst $partition] getBBox]
        lappend column_x0 [expr {double([$box xMin]) / $dbu}]
        lappend column_x1 [expr {double([$box xMax]) / $dbu}]
        lappend row_y0 [expr {double([$box yMin]) / $dbu}]
        lappend row_y1 [expr {double([$box yMax]) / $dbu}]
    }
    set column_x0 [lsort -real -unique $column_x0]
    set column_x1 [lsort -real -unique $column_x1]
    set row_y0 [lsort -real -unique $row_y0]
    set row_y1 [lsort -real -unique $row_y1]
    set west_edge [lindex $column_x0 0]
    set east_edge [lindex $column_x1 end]
    set north_edge [lindex $row_y1 end]
    set channel_y [expr {([lindex $row_y1 0] + [lindex $row_y0 1]) / 2}]
    set channel_x {}
    foreach x1 [lrange $column_x1 0 end-1] x0 [lrange $column_x0 1 end] {
        lappend channel_x [expr {($x1 + $x0) / 2}]
    }
    set west_x [expr {$west_edge - 6.0}]             ;# west strip entry, beside the column 0 clock pins
    set east_x [expr {$east_edge + 10.0}]            ;# east strip entry
    set north_y [expr {($north_edge + $core_y1) / 2}]

    # CLOCK SINKS BY REGION
    set port [$block findBTerm $design(clock_port)]
    set clock_net [get_nets [[$port getNet] getName]]
    set port_box [$port getBBox]
    set port_x [expr {double([$port_box xCenter]) / $dbu}]
    foreach region {west east north channel} {
        set registers($region) {}
        set gates($region) {}
    }
    set partition_pins {}
    foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        lassign [pin_location $pin] x y
        if {[get_property $cell is_macro]} {
            lappend partition_pins $pin
            continue
        }
        if {$x < $west_edge} {
            set region west
        } elseif {$x > $east_edge} {
            set region east
        } elseif {$y > $north_edge} {
            set region north
        } else {
            set region channel
        }
        if {[get_property $cell is_clock_gate]} {
            lappend gates($region) $pin
        } else {
            lappend registers($region) $pin
        }
    }

    # PARTITION DRIVERS
    set clock_buffer [lindex $tech(clock_buffers) 1]     ;# BUFx8
    set strong_buffer [lindex $tech(clock_buffers) 2]    ;# BUFx12f
    set root_buffer $tech(clock_root)
    set partition_drivers {}
    foreach pin $partition_pins {
        lassign [pin_location $pin] x y
        set name clock_partition_[get_full_name [get_cells -of_objects $pin]]
        lappend partition_drivers [insert_clock_buffer $name $strong_buffer $pin [expr {$x - 3.0}] $y]
    }

    # TAPS
    # Clock gates within 20 um of each other share a tap. Registers that
    # the clock reaches ungated share a tap within 80 um, under which the
    # tree builder adds its own tree. The register taps are BUFx10, a size
    # outside the builder's list, because it skips a net whose driver is one
    # of its own buffers placed by timing repair (CTS-0105).
    set tap_buffer BUFx10_ASAP7_75t_L
    foreach region {west east north channel} {
        set region_taps($region) {}
        set index 0
        foreach cluster [clusters $gates($region) 20.0] {
            lappend region_taps($region) [insert_clock_buffer clock_gate_tap_${region}_$index $clock_buffer $cluster {*}[centroid $cluster]]
            incr index
        }
        set index 0
        foreach cluster [clusters $registers($region) 80.0] {
            lappend region_taps($region) [insert_clock_buffer clock_register_tap_${region}_$index $tap_buffer $cluster {*}[centroid $cluster]]
            incr index
        }
    }

    # The lite_clk gate drives registers and two more gates. Its registers
    # get a tap of their own, so that the gates behind it can be balanced
    # against them.
    set gated_nets {}
    foreach gate [get_cells -filter is_clock_gate] {
        set output [get_pins -of_objects $gate -filter "direction == output"]
        lappend gated_nets [get_nets -of_objects $output]
    }
    foreach net $gated_nets {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set inner_gates {}
        set inner_registers {}
        foreach pin $loads {
            if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
                lappend inner_gates $pin
            } else {
                lappend inner_registers $pin
            }
        }
        if {[llength $inner_gates] && [llength $inner_registers]} {
            insert_clock_buffer clock_register_tap_[get_full_name $net] $tap_buffer $inner_registers {*}[centroid $inner_registers]
        }
    }

    # REGION ROOTS
    foreach region {west east north channel} {
        set loads $region_taps($region)
        switch $region {
            west { set location [list $west_x $channel_y] }
            east { set location [list $east_x $channel_y] }
            default { set location [centroid $loads] }
        }
        set region_root($region) [insert_clock_buffer clock_region_$region $strong_buffer $loads {*}$location]
    }

    # BRANCHES
    # A branch runs along the channel between the partition rows from each
    # strip to the crossing with the vertical channel nearest the clock
    # port. It stops at every vertical channel to drive the clock pins of
    # the partitions to its east.
    set stop_x [list $west_x {*}$channel_x $east_x]
    foreach x $stop_x {
        set stop_loads($x) {}
    }
    lappend stop_loads($west_x) $region_root(west)
    lappend stop_loads($east_x) $region_root(east)
    foreach driver $partition_drivers {
        lassign [pin_location $driver] x y
        set nearest [lindex $stop_x 0]
        foreach candidate $stop_x {
            if {abs($candidate - $x) < abs($nearest - $x)} {
                set nearest $candidate
            }
        }
        lappend stop_loads($nearest) $driver
    }
    set centre_x [lindex $channel_x 0]
    foreach x $channel_x {
        if {abs($x - $port_x) < abs($centre_x - $port_x)} {
            set centre_x $x
        }
    }
    lappend stop_loads($centre_x) $region_root(channel)
    # The extraction lumps each wire segment's capacitance at its far end, so
    # a trunk segment of 200 um read 110 ps and 380 ps of slew at SS (run
    # "Home slice, clean checkout"), three times its estimate, and the
    # partitions fed by short delay chains came out 170 ps early. At 60 um a
    # segment's wire delay is a few ps and the trunk's delay is that of its
    # buffers, which the estimate and every corner follow alike.
    set spacing $design(clock_repeater_spacing)
    foreach side {west east} {
        set stops [lsort -real -increasing $stop_x]
        if {$side eq "east"} {
            set stops [lreverse $stops]
        }
        set loads {}
        set previous_x {}
        foreach x $stops {
            if {$x == $centre_x} break
            if {[llength $loads]} {
                set loads [insert_repeaters clock_${side}_[format %.0f $x] $root_buffer $loads $x $channel_y $previous_x $channel_y $spacing]
            }
            set loads [insert_clock_buffer clock_${side}_stop_[format %.0f $x] $root_buffer [concat $loads $stop_loads($x)] $x $channel_y]
            set previous_x $x
        }
        set loads [insert_repeaters clock_${side}_[format %.0f $centre_x] $root_buffer $loads $centre_x $channel_y $previous_x $channel_y $spacing]
        lappend stop_loads($centre_x) {*}$loads
    }

    # TRUNK
    set centre [insert_clock_buffer clock_centre $root_buffer $stop_loads($centre_x) $centre_x $channel_y]
    set trunk [insert_repeaters clock_trunk $root_buffer $centre $port_x $north_y $centre_x $channel_y $spacing]
    insert_clock_buffer clock_root $root_buffer [concat $trunk $region_root(north)] $port_x $north_y

    # LEAF TREES
    # Only nets that drive registers alone get a tree. With -clk_nets the
    # builder balances each net on its own, so the arrivals behind the clock
    # gates are matched below. The gated register banks stand in single
    # columns up to 160 um tall, and with the default clustering diameter a
    # leaf net ran the whole column at 70 ps of slew at SS.
    set leaf_nets {}
    foreach net [concat $gated_nets [get_nets clock_register_tap_*]] {
        set registers_only 1
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
                set registers_only 0
            }
        }
        if {$registers_only} {
            lappend leaf_nets [get_full_name $net]
        }
    }
    # The builder runs without its own long-wire repair. Its repeater on a
    # leaf net made the leaf look like an inner net to the split below, so a
    # west strip leaf of 31 registers over 356 um stayed whole, and repair
    # chained three BUFx16f along it (224 ps of clock slew at TT in run
    # "Home slice, per-request standing"). Long nets are repeated after the
    # split instead.
    clock_tree_synthesis -clk_nets $leaf_nets -root_buf $strong_buffer -buf_list $tech(clock_buffers) \
        -sink_clustering_enable -sink_clustering_max_diameter 30 -apply_ndr none
    legalize

    # LONG LEAVES
    # In the strips the builder's clusters do not keep to the diameter. A
    # leaf buffer in the west strip drove 31 registers over 300 um at 207 ps
    # of slew at TT (run "Home slice, deciding registers together"). Each
    # leaf net whose registers spread further than leaf_span is split into
    # groups of at most leaf_span and leaf_fanout. The group nearest the
    # leaf buffer keeps it, and every other group gets a twin of it beside
    # the group, driven from the same net, so that no level is added.
    set split_leaves 0
    set twins 0
    foreach leaf_buffer [get_cells clkbuf_*] {
        set output [get_pins -of_objects $leaf_buffer -filter "direction == output"]
        set leaf_net [get_nets -of_objects $output]
        if {$leaf_net eq ""} continue
        # The builder's dummy loads are buffers and inverters whose output
        # is on no net, and they stay on the leaf buffer.
        set loads {}
        set registers_only 1
        foreach pin [get_pins -of_objects $leaf_net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            if {$next in {"" NULL}} continue
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set registers_only 0
            } else {
                lappend loads $pin
            }
        }
        if {!$registers_only || ![llength $loads]} continue
        set groups [leaf_groups $loads $design(leaf_span) $design(leaf_fanout)]
        if {[llength $groups] < 2} continue
        lassign [pin_location [get_pins -of_objects $leaf_buffer -filter "direction == input"]] buffer_x buffer_y
        set distances [lmap group $groups {
            lassign [centroid $group] x y
            expr {abs($x - $buffer_x) + abs($y - $buffer_y)}
        }]
        set nearest [lindex [lsort -real -indices $distances] 0]
        set db_buffer [sta::sta_to_db_inst $leaf_buffer]
        set master [$db_buffer getMaster]
        set input_net [[$db_buffer findITerm A] getNet]
        set index 0
        foreach group $groups {
            lassign [centroid $group] x y
            if {$index == $nearest} {
                $db_buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            } else {
                set name [get_full_name $leaf_buffer]_twin_$index
                set twin [odb::dbInst_create $block $master $name]
                set twin_net [odb::dbNet_create $block ${name}_net]
                $twin_net setSigType CLOCK
                [$twin findITerm A] connect $input_net
                [$twin findITerm Y] connect $twin_net
                foreach pin $group {
                    set iterm [sta::sta_to_db_pin $pin]
                    $iterm disconnect
                    $iterm connect $twin_net
                }
                $twin setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $twin setPlacementStatus PLACED
                incr twins
            }
            incr index
        }
        incr split_leaves
    }
    puts "clock tree: $split_leaves leaf nets split, $twins leaf buffers added"
    legalize

    # LONG CLOCK NETS
    # Repeaters on the long nets of the designed tree go in ahead of the
    # balance, so that it counts them. Added after it by the stage's repair,
    # two BUFx16f on the channel region's net put its registers about 85 ps
    # behind the lite_clk registers at SS (run "Home slice, hold across the
    # divided clock"), and the scan hops between the two failed hold.
    estimate_parasitics -placement
    repair_clock_nets
    legalize

    # CHANNEL DRIVERS ON THE STRAPS
    # The rows of a channel between partition columns reach its one or two
    # pairs of M5 supply straps only along their M1 and M2 rails. The tree's
    # strong buffers in a channel are moved onto the nearest pair. The
    # channel region's BUFx12f and a BUFx16f repeater beside it stood 4.5 um
    # east of the only pair and set the top's worst static drop, 6.1 mV of
    # it along the rail (2.052% on VSS in run "Home slice, per-request
    # standing").
    set m5 [[ord::get_db_tech] findLayer M5]
    foreach net_name {VDD VSS} {
        set lengths [dict create]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $m5} continue
                dict incr lengths [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire getDY]
            }
        }
        # Straps that run the length of a channel, not only across a crossing
        set straps($net_name) {}
        dict for {x length} $lengths {
            if {$length > 100 * $dbu} {
                lappend straps($net_name) $x
            }
        }
    }
    set pairs {}
    foreach x $straps(VSS) {
        set beside [lindex [lsort -real -index 1 [lmap other $straps(VDD) {list $other [expr {abs($other - $x)}]}]] 0 0]
        lappend pairs [expr {($x + $beside) / 2.0 / $dbu}]
    }
    set moved 0
    foreach cell [lsort -unique [clock_buffers $clock_net]] {
        if {![regexp {^BUFx(\d+)} [get_property $cell ref_name] -> drive] || $drive < 12} continue
        set db_cell [sta::sta_to_db_inst $cell]
        set box [$db_cell getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        foreach x1 [lrange $column_x1 0 end-1] x0 [lrange $column_x0 1 end] {
            if {$x < $x1 || $x > $x0} continue
            set inside [lmap pair $pairs {expr {$pair > $x1 && $pair < $x0 ? [list $pair [expr {abs($pair - $x)}]] : [continue]}}]
            if {![llength $inside]} {
                fail "no supply strap pair on M5 between $x1 and $x0 um"
            }
            set strap [lindex [lsort -real -index 1 $inside] 0 0]
            $db_cell setLocation [expr {round($strap * $dbu - [$box getDX] / 2.0)}] [$box yMin]
            incr moved
        }
    }
    puts "clock tree: $moved strong buffers moved onto the channel straps"
    legalize

    # BALANCE
    # Delay buffers go in front of the partition drivers, region roots, taps
    # and clock gates, at each as much as every group of registers below it
    # still needs to reach the latest group's mean arrival. A partition's
    # pin is due its mean insertion delay at SS before the top's registers.
    # Arrivals are the latest over the corners, which are those at SS.
    # Each pass aims at the latest group of that pass. A chain of delay
    # buffers runs slower than its count of steps, and with the first pass's
    # target kept, the latest group ended at 961.6 ps against 912.4 (run
    # "Home slice, delay cells"). In sign-off the scan hops from clk to
    # lite_clk registers then failed hold by up to 41.6 ps at SS (run "Home
    # slice, split leaves").
    set insertion [partition_insertion [lindex $design(views) 1] [get_property [lindex $partition_pins 0] lib_pin_name]]
    set_propagated_clock [all_clocks]
    set points [concat $partition_drivers [get_pins clock_region_*/A] [get_pins clock_gate_tap_*/A] \
        [get_pins clock_register_tap_*/A] [get_pins -of_objects [get_cells -filter is_clock_gate] -filter "direction == input && is_clock"]]
    set stops {}
    foreach pin $points {
        lappend stops [get_full_name $pin]
    }
    set step 19.0                                    ;# one BUFx2 at SS, ps
    for {set pass 0} {$pass < 4} {incr pass} {
        estimate_parasitics -placement
        set latest 0.0
        foreach pin $points {
            set name [get_full_name $pin]
            set cell [get_cells -of_objects $pin]
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set children($name) {}
            set sum 0.0
            set count 0
            foreach load [clock_loads [get_nets -of_objects $output] $stops] {
                if {[lsearch -exact $stops [get_full_name $load]] >= 0} {
                    lappend children($name) [get_full_name $load]
                    continue
                }
                set sink_arrival [get_property $load arrival_max_rise]
                if {[get_property [get_cells -of_objects $load] is_macro]} {
                    set sink_arrival [expr {$sink_arrival + $insertion}]
                }
                set sum [expr {$sum + $sink_arrival}]
                incr count
            }
            if {$count} {
                set arrival($name) [expr {$sum / $count}]
                set latest [expr {max($latest, $arrival($name))}]
            } else {
                unset -nocomplain arrival($name)
            }
        }
        set target $latest
        set tops $stops
        foreach name $stops {
            foreach child $children($name) {
                set tops [lsearch -all -inline -not -exact $tops $child]
            }
        }
        set inserted 0
        foreach name $tops {
            incr inserted [insert_delay $name 0.0 $target $step arrival children]
        }
        puts [format "clock tree: pass %d, latest group %.1f ps, target %.1f ps, %d delay buffers" \
            $pass $latest $target $inserted]
        if {!$inserted} break
        puts "clock tree: [spread_delay_chains $stops 0.54] delay buffers spread along their chains"
        legalize
    }
}
