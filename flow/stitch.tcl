source flow/common.tcl

load_stage place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS
# Every flop with a scan input joins a chain. The reset synchronizers and the
# AXI4-Lite output gate flop are cleared asynchronously, have no scan input
# and stay out.
set flops {}
set async_left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set async [expr {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"}]
    if {[$master findMTerm SI] eq "NULL"} {
        if {$async} {
            incr async_left_out
        }
        continue
    }
    set name [$inst getName]
    if {$async} {
        fail "$name ([$master getName]) has an asynchronous reset and would be put on a chain"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        fail "$name has its scan input connected before stitching"
    }
    if {![$inst isPlaced]} {
        fail "$name is not placed"
    }
    lappend flops [list $inst {*}[box_centre [$inst getBBox]]]
}
set count [llength $flops]
set chains $design(scan_chains)
if {$count < $chains} {
    fail "$count scan flops for $chains chains"
}

# PORTS
# Chain i runs from scan_in to scan_out at bit scan_first_port + i.
set ports {}
for {set i 0} {$i < $chains} {incr i} {
    set bit [expr {$design(scan_first_port) + $i}]
    set in_port [$block findBTerm "scan_in\[$bit\]"]
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        fail "no scan_in or scan_out port at bit $bit"
    }
    lappend ports [list $bit $in_port $out_port {*}[box_centre [$in_port getBBox]] {*}[box_centre [$out_port getBBox]]]
}

# ORDER
# The flops are cut by height into one stripe a chain, with equal counts, and
# the chain whose scan_in pin is lowest takes the lowest stripe. Each stripe is
# walked in upright bands from west to east, up one band and down the next. An
# odd band count ends every chain on the east side, where the scan outputs are.
proc serpentine {flops pin_y scale} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1)}]
    set y0 [tcl::mathfunc::min {*}$ys]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $y0, 1)}]
    set band_width [expr {$scale * sqrt(double($width) * $height / [llength $flops])}]
    set bands [expr {max(1, round($width / $band_width))}]
    if {$bands % 2 == 0} {
        incr bands
    }

    set members [lrepeat $bands {}]
    foreach flop $flops {
        set band [expr {min($bands - 1, ([lindex $flop 1] - $x0) * $bands / $width)}]
        lset members $band [concat [lindex $members $band] [list $flop]]
    }

    # The first band starts at the end nearer the scan_in pin
    set down_first [expr {$pin_y > $y0 + $height / 2}]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set direction [expr {($band % 2 == 0) == $down_first ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $direction -index 2 [lindex $members $band]]
    }
    return $order
}

proc distance {from to} {
    global dbu
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
}

proc walk_length {points} {
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + [distance $from $to]}]
    }
    return $length
}

# Flops cluster around the logic and leave the SRAMs clear, so no single band
# width suits every stripe. Widths around the mean flop spacing are tried, and
# the shortest walk is kept.
set flops [lsort -integer -index 2 $flops]
set ports [lsort -integer -index 4 $ports]
set chain_flops [dict create]
for {set stripe 0} {$stripe < $chains} {incr stripe} {
    lassign [lindex $ports $stripe] bit in_port out_port in_x in_y out_x out_y
    set first [expr {$stripe * $count / $chains}]
    set last [expr {($stripe + 1) * $count / $chains - 1}]
    set best_length Inf
    foreach scale {0.5 0.7 1.0 1.4 2.0} {
        set order [serpentine [lrange $flops $first $last] $in_y $scale]
        set points [concat [list [list $in_x $in_y]] [lmap flop $order {lrange $flop 1 2}] [list [list $out_x $out_y]]]
        set length [walk_length $points]
        if {$length < $best_length} {
            set best_length $length
            dict set chain_flops $bit $order
        }
    }
}

# CONSTANT SCAN OUTPUTS
# Synthesis drives each tied scan_out through a buffer from a shared tie cell.
# The buffers go, and the tie cell too once nothing else uses it.
proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc remove_constant_driver {port} {
    set port_net [$port getNet]
    set net $port_net
    set removed 0
    while {$net ne "NULL"} {
        set driver [output_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] - ($net eq $port_net)}]
        if {$others > 0} {
            if {$net eq $port_net} {
                fail "[$port getName] shares its net with other loads"
            }
            break
        }
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
            fail "[$port getName] is driven by [$inst getName] ($master), not by a constant"
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed
        if {$net ne $port_net} {
            odb::dbNet_destroy $net
        }
        set net $input
    }
    if {$net ne "NULL" && $net ne $port_net && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
    return $removed
}

# STITCH
proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

set removed 0
set summary {}
foreach port $ports {
    lassign $port bit in_port out_port pin_x pin_y out_x out_y
    set order [dict get $chain_flops $bit]
    if {![llength $order]} {
        fail "chain at bit $bit is empty"
    }

    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$in_port getName]]
        $in_port connect $net
    }
    set point [list $pin_x $pin_y]
    set wire 0.0
    set longest 0.0
    foreach flop $order {
        lassign $flop inst x y
        [$inst findITerm SI] connect $net
        set link [distance $point [list $x $y]]
        set wire [expr {$wire + $link}]
        set longest [expr {max($longest, $link)}]
        set net [output_net $block $inst]
        set point [list $x $y]
    }

    incr removed [remove_constant_driver $out_port]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
            odb::dbNet_destroy $old_net
        }
    }
    $out_port connect $net
    set link [distance $point [list $out_x $out_y]]
    set wire [expr {$wire + $link}]
    set longest [expr {max($longest, $link)}]
    lappend summary [list $bit [llength $order] $wire $longest]
}

# CHECKS
set open 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        incr open
    }
}
if {$open} {
    fail "$open scan flops are left with an open scan input"
}

# REPORTS
set channel [open $build/reports/stitch.txt w]
set total 0.0
foreach line [lsort -integer -index 0 $summary] {
    lassign $line bit length wire longest
    puts $channel [format "chain scan_in\[%d\] scan_out\[%d\] flops %d wire_um %.1f longest_link_um %.1f" $bit $bit $length $wire $longest]
    set total [expr {$total + $wire}]
}
puts $channel "flops $count"
puts $channel [format "wire_um %.1f" $total]
puts $channel "async_flops_left_out $async_left_out"
puts $channel "constant_drivers_removed $removed"
close $channel

set channel [open $build/reports/scan_chains.txt w]
foreach bit [lsort -integer [dict keys $chain_flops]] {
    puts $channel "chain $bit"
    puts $channel "scan_in scan_in\[$bit\]"
    foreach flop [dict get $chain_flops $bit] {
        set inst [lindex $flop 0]
        puts $channel "flop [$inst getName] [[$inst getMaster] getName]"
    }
    puts $channel "scan_out scan_out\[$bit\]"
}
close $channel
puts "stitch: $count flops on $chains chains, [format %.0f $total] um of scan wire, $removed constant drivers removed"

write_stage stitch
