source flow/common.tcl
source flow/$level/eco.tcl

load_corners {SS FF}
read_db $build/route.odb
set block [ord::get_db_block]

# NET NAMES
# The scan stage renames nets named like an instance; nets that the tree and
# repair added since are caught here.
puts "eco: [rename_nets_apart $block] nets renamed apart from instances and ports"
set_dont_use_cells
set_parasitic_estimates

# EXTRACTED TIMING
# The repair works on the routed wires. Nets that it changes get placement
# estimates until they are routed again.
#
# Extraction drops the router's patches from the database in memory, and
# the ECO database is written from this session, so the routed wires are
# extracted in a session of its own (flow/extract.tcl). With the extraction
# here, the top lost its minimum-area patches (29,956 Min_Area errors on M2
# in sign-off's routing check, run "Home slice, short via stacks").
if {[catch {exec openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr} message]} {
    fail "extraction of the routed wires stopped: $message"
}
foreach corner {SS FF} {
    read_spef -corner $corner $build/eco_before.spef
}
read_constraints_after_tree
est::set_parasitics_src placement
report_stage_timing eco_before

# Cell and place of every instance, Vt aside, and the pins of every net
proc footprints {block} {
    set found [dict create]
    foreach inst [$block getInsts] {
        set cell [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]
        dict set found [$inst getName] [list $cell {*}[$inst getLocation] [$inst getOrient]]
    }
    return $found
}

proc net_pins {block} {
    set found [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Wire entries of every routed signal net, to find nets that the router
# touched beyond the ones taken up
proc wire_entries {block} {
    set found [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set found [$net getName] [list [$wire length] [$wire count]]
        }
    }
    return $found
}

set cells_before [footprints $block]
set pins_before [net_pins $block]
remove_fillers

# METAL-NEUTRAL REPAIR
# A swap to a faster Vt keeps the cell's layout apart from its implant, so
# the routed wires stand. Every LVT or RVT cell on a path within the margin
# takes its SLVT twin, in rounds until no path has one left. The resizer's
# own Vt-swap-only repair stopped on a segmentation fault here.
set_case_analysis 0 [get_ports $design(scan_enable)]
set_case_analysis 0 [get_ports test_mode]
set swaps 0
for {set round 1} {$round <= 8} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $design(eco_setup_margin_ps)]
    set swapped 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin_name [get_full_name [get_property $point pin]]
            set slash [string last / $pin_name]
            if {$slash < 0} continue
            set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL" || ![regexp {^(.*)_(L|R)$} [[$inst getMaster] getName] -> stem]} continue
            set faster [[ord::get_db] findMaster ${stem}_$tech(vt_capped)]
            if {$faster eq "NULL"} continue
            $inst swapMaster $faster
            incr swapped
        }
    }
    incr swaps $swapped
    puts [format "eco: round %d, %d paths within the margin, %d cells swapped, setup %.1f ps" \
        $round [llength $paths] $swapped [worst_slack -max -scene SS]]
    if {!$swapped} break
}
unset_case_analysis [get_ports $design(scan_enable)]
unset_case_analysis [get_ports test_mode]

# REPAIR ON THE ROUTED WIRES
# The global router follows every change from here on, with the routed
# wires of the other nets as its blockages.
set_routing_layers -signal [join $tech(signal_layers,$level) -] -clock [join $tech(clock_layers,$level) -]
foreach {layer adjustment} $design(route_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# SLEW AND CAPACITANCE
# A level can leave out buffering here. At the top the pins over the limit
# are on channel stages that cross a whole partition, where no cell can
# stand, so its buffers were legalized up to 132 um away into the channels
# and 6,736 nets had to be routed again (run "Home slice, deciding registers
# together").
if {![info exists design(eco_buffer_slew)] || $design(eco_buffer_slew)} {
    repair_design -slew_margin $design(eco_slew_margin_pct)
}

# repair_design sizes its buffering by estimated wires, which on some long
# write-data nets are a third of the routed ones (response_line[328] of run
# "Sub-bank, routed ECO": 7.5 fF estimated, 25.3 fF extracted), and it left
# them over the limit. The driver of every pin that still reads over the
# limit on the extracted wires takes the next stronger cell of its kind.
proc stronger_master {master} {
    global tech design
    set pattern {^(.*)x(\d+)(p\d+)?f?(_[^x]*)$}
    if {![regexp $pattern [$master getName] -> stem size fraction suffix]} {
        return NULL
    }
    set strength [expr {$size + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
    if {[info exists design(eco_upsize_below)] && $strength >= $design(eco_upsize_below)} {
        return NULL
    }
    set best NULL
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp $pattern $name -> other_stem other_size other_fraction other_suffix]} continue
            if {$other_stem ne $stem || $other_suffix ne $suffix} continue
            set other [expr {$other_size + ($other_fraction eq "" ? 0 : "0.[string range $other_fraction 1 end]")}]
            if {$other <= $strength} continue
            set barred 0
            foreach dont_use $tech(dont_use) {
                if {[string match $dont_use $name]} { set barred 1 }
            }
            if {!$barred && ($best eq "NULL" || $other < $best_strength)} {
                set best $candidate
                set best_strength $other
            }
        }
    }
    return $best
}

proc upsize_slew_drivers {} {
    global build
    set block [ord::get_db_block]
    set upsized {}
    for {set round 1} {$round <= 3} {incr round} {
        report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_limits.txt
        set channel [open $build/reports/eco_limits.txt]
        set report [read $channel]
        close $channel
        set drivers [dict create]
        foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $report] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                dict set drivers [[$driver getInst] getName] 1
            }
        }
        set swapped 0
        foreach name [dict keys $drivers] {
            set inst [$block findInst $name]
            set master [stronger_master [$inst getMaster]]
            if {$master ne "NULL" && [$inst swapMaster $master]} {
                lappend upsized $name
                incr swapped
            }
        }
        if {!$swapped} break
    }
    return [lsort -unique $upsized]
}

# A level can keep its drivers at their size
set upsize [expr {![info exists design(eco_upsize)] || $design(eco_upsize)}]
set upsized 0
if {$upsize} {
    set upsized [llength [upsize_slew_drivers]]
}
puts "eco: $upsized drivers upsized for slew on the extracted wires"

# HOLD
# Hold takes delay cells as well as buffers. The kit bars every cell with
# "xp" in its name from the flow, the delay cells among them, so they are
# let in for this repair alone.
#
# Write-data nets run up to 100 um side by side into the SRAM pin channels,
# and rerouting one of them changes its neighbours' coupling. In the first
# trial of run "Sub-bank, routed ECO", write-data endpoints that the repair
# had not touched lost up to 23 ps of hold (wd_in[89] of the third pair,
# 31.5 to 8.4 ps), register endpoints at most 12 ps. A level can therefore give its SRAM clock pins a
# hold uncertainty of their own for this repair. It replaces the clock's
# uncertainty there rather than adding to it.
set delay_cells [get_lib_cells [lmap cell $design(eco_delay_cells) { string cat */ $cell }]]
set macro_clocks {}
if {[info exists design(eco_macro_hold_uncertainty_ps)]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $tech(macros)} {
            lappend macro_clocks [get_pins [$inst getName]/$tech(macro_clock_pin)]
        }
    }
    set_clock_uncertainty -hold $design(eco_macro_hold_uncertainty_ps) $macro_clocks
}
unset_dont_use $delay_cells

# The flow times the shift paths with the functional clock and the scan
# inputs' 1000 ps budget, while sign-off times them only in shift mode at
# 100 MHz. Their setup is left out here at both levels, so that their hold
# can be repaired. On run "Sub-bank, request records" the route read -50.2
# ps of hold from scan_in[1] to _52702_/SI with +48.6 ps of such setup.
keep_scan_input_hold
repair_timing -hold -hold_margin $design(eco_hold_margin_ps) -max_buffer_percent 10
set_dont_use $delay_cells
if {[llength $macro_clocks]} {
    unset_clock_uncertainty -hold $macro_clocks
}

# SETUP
# The incremental global router stopped this repair in its first iteration
# with GRT-0703 (no routed segment reaches a pin) on run "Sub-bank, request
# records", at +1.3 ps on a first build and at -37.7 ps on the second, also
# after the nets of the hold repair had been routed. The repair is then
# left out with its figure printed, and sign-off judges the setup.
est::set_parasitics_src placement
if {[catch {repair_timing -setup -repair_tns 100 -setup_margin $design(eco_setup_margin_ps)} message]} {
    puts [format "eco: setup repair stopped at %.1f ps and left out: %s" [worst_slack -max -scene SS] $message]
}

# PIN CONTACTS ON GCELL EDGES
# A routed wire that meets a pin on the pin's own layer exactly on a gcell
# edge stops the detailed router (DRT-1231, a pin without access point): a
# worker whose box ends there sees the wire's end on the pin but none of the
# pin's access points. A plain detailed_route on the unchanged routed
# partition stopped so on _41624_/D, whose M2 wire ends on the pin's M2 at
# x = 115.71 um. Such nets are taken up with the changed ones.
proc pin_shapes {iterm} {
    set inst [$iterm getInst]
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set width [expr {[$bbox xMax] - $x0}]
    set height [expr {[$bbox yMax] - $y0}]
    set orient [$inst getOrient]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] left right bottom top
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
            }
            lappend shapes [list [$layer getName] [expr {$x0 + $left}] [expr {$y0 + $bottom}] \
                [expr {$x0 + $right}] [expr {$y0 + $top}]]
        }
    }
    return $shapes
}

proc edge_contacts {block skipped} {
    set grid [$block getGCellGrid]
    foreach x [$grid getGridX] { set edge_x($x) 1 }
    foreach y [$grid getGridY] { set edge_y($y) 1 }
    set decoder [odb::dbWireDecoder]
    set found {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [dict exists $skipped [$net getName]]} continue
        set points {}
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
            lassign [$decoder getPoint] x y
            if {[info exists edge_x($x)] || [info exists edge_y($y)]} {
                lappend points [list [[$decoder getLayer] getName] $x $y]
            }
        }
        if {![llength $points]} continue
        foreach iterm [$net getITerms] {
            foreach shape [pin_shapes $iterm] {
                lassign $shape layer left bottom right top
                foreach point $points {
                    lassign $point point_layer x y
                    if {$point_layer eq $layer && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                        lappend found [$net getName]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

# ROUTE THE CHANGED NETS
# The router's messages go to a log of their own, so that a DRT-1231 stop,
# which is mended here, is not taken for a failure of the stage. The wires
# of the net named in it are taken up too, and the route runs again. Any
# other error fails the stage.
proc route_changed_nets {} {
    global build design
    set block [ord::get_db_block]
    set iterations [expr {[info exists design(route_iterations)] ? $design(route_iterations) : 24}]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set log $build/logs/eco_route_$attempt.log
        utl::redirectFileBegin $log
        set status [catch {
            detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1 -droute_end_iter $iterations
        } message]
        utl::redirectFileEnd
        set channel [open $log]
        set text [read $channel]
        close $channel
        foreach line [regexp -all -inline -line {^.*(?:DRT-0195|DRT-0199).*$} $text] {
            puts $line
        }
        if {!$status} {
            return $attempt
        }
        if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
            fail "detailed route stopped: $message, see $log"
        }
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
            fail "detailed route stopped on $pin (DRT-1231), whose net has no wires to take up"
        }
        puts "eco: the detailed router found no access point on $pin (DRT-1231), its net [[$iterm getNet] getName] is routed again"
        odb::dbWire_destroy [[$iterm getNet] getWire]
    }
    fail "detailed route stopped on DRT-1231 in four attempts"
}

# The incremental global route takes the level's bound on congestion
# iterations, as the global route stage does. Unbounded it runs 50, and at
# the top it had not ended after half an hour on one thread.
proc groute_iterations {} {
    global design
    return [expr {[info exists design(groute_iterations)] ? $design(groute_iterations) : 15}]
}

# CHANGED CELLS, ROUTED AGAIN
# Cells that the repair left alone are locked while the new and resized
# ones are legalized, so that only those move. A net is routed again when its
# pins changed or one of its cells is new, resized or moved. Vt swaps keep
# the pins where they were.
proc route_changes {cells_before pins_before} {
    global build
    set block [ord::get_db_block]
    set locked {}
    set cells_now [footprints $block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict get $cells_before $name] ne [dict get $cells_now $name]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    set changed_cells {}
    dict for {name entry} [footprints $block] {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $entry} {
            lappend changed_cells $name
        }
    }
    set reroute [dict create]
    dict for {name pins} [net_pins $block] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set reroute $name 1
        }
    }
    foreach name $changed_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set reroute [$net getName] 1
            }
        }
    }
    puts "eco: [llength $changed_cells] cells new, resized or moved, [dict size $reroute] nets to route again"

    set touched 0
    set attempts 0
    if {[dict size $reroute]} {
        set contacts [edge_contacts $block $reroute]
        foreach name $contacts {
            dict set reroute $name 1
        }
        puts "eco: [llength $contacts] more nets meet a pin on a gcell edge"
        foreach name [dict keys $reroute] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental -allow_congestion -congestion_iterations [groute_iterations] \
            -congestion_report_file $build/reports/eco_congestion.rpt
        set wires_before [wire_entries $block]
        set attempts [route_changed_nets]
        dict for {name entry} [wire_entries $block] {
            if {[dict exists $wires_before $name] && [dict get $wires_before $name] ne $entry} {
                incr touched
            }
        }
        puts "eco: the detailed router changed the wires of $touched nets that were not taken up"
    } else {
        global_route -end_incremental -allow_congestion -congestion_iterations [groute_iterations]
        puts "eco: no cell moved or changed its layout, the route stands"
    }
    return [dict create changed_cells [llength $changed_cells] rerouted_nets [dict size $reroute] \
        other_nets_touched $touched route_attempts $attempts]
}

set changes [route_changes $cells_before $pins_before]
if {![dict get $changes rerouted_nets]} {
    file copy -force $build/reports/route_drc.rpt $build/reports/eco_drc.rpt
}

# SLEW ON THE NEW WIRES
# A rerouted net, or the neighbour of one, can read over the limit once it
# is routed (response_line[353] of run "Sub-bank, estimates from
# extraction": 349 ps at SS from an INVx1 over 38 um, after the ECO route).
# The routed ECO is extracted in a session of its own, the driver of each
# pin still over the limit takes the next stronger cell, and its nets are
# routed again, in two rounds at most.
set late_upsized 0
for {set round 1} {$upsize && $round <= 2} {incr round} {
    rename_nets_apart $block
    write_db $build/eco_check.odb
    set env(EXTRACT_DB) $build/eco_check.odb
    set env(EXTRACT_SPEF) $build/eco_check.spef
    if {[catch {exec openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr} message]} {
        fail "extraction of the ECO route stopped: $message"
    }
    unset env(EXTRACT_DB) env(EXTRACT_SPEF)
    foreach corner {SS FF} {
        read_spef -corner $corner $build/eco_check.spef
    }
    report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_limits.txt
    set channel [open $build/reports/eco_limits.txt]
    set report [read $channel]
    close $channel
    if {![regexp -line {\(VIOLATED\)$} $report]} {
        puts "eco: round $round after the route, no pin over its slew or capacitance limit"
        break
    }
    set cells_before [footprints $block]
    set pins_before [net_pins $block]
    global_route -start_incremental
    set names [upsize_slew_drivers]
    puts "eco: round $round after the route, [llength $names] drivers upsized for slew"
    if {![llength $names]} {
        global_route -end_incremental -allow_congestion -congestion_iterations [groute_iterations]
        break
    }
    incr late_upsized [llength $names]
    set round_changes [route_changes $cells_before $pins_before]
    foreach key {changed_cells rerouted_nets other_nets_touched route_attempts} {
        dict incr changes $key [dict get $round_changes $key]
    }
}
file delete $build/eco_check.odb $build/eco_check.spef

check_antennas -report_file $build/reports/eco_antennas.txt
fill_rows
global_connect

report_stage_timing eco
set violations [router_violations $build/reports/eco_drc.rpt]
set channel [open $build/reports/eco_summary.txt w]
puts $channel "vt_swaps $swaps"
puts $channel "upsized_drivers $upsized"
puts $channel "upsized_after_route $late_upsized"
dict for {key value} $changes {
    puts $channel "$key $value"
}
puts $channel "drc_violations $violations"
close $channel
puts "eco: $violations violations left by the detailed router"
write_stage eco
