# Run in openroad with FLOW_LEVEL, FLOW_BUILD and FLOW_TECH set. Holds the
# floorplan and placed databases and the flow's settings to the floorplan and
# scan targets. Prints one line per check and exits 1 on any failure.

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source $::env(FLOW_TECH)
source flow/$level/setup.tcl
set stage $::env(CHECK_STAGE)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/$stage.odb"}]
set failures 0

proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

if {![file exists $database]} {
    puts "FAIL inputs: $database missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# UTILIZATION AND OUTLINE
if {$stage eq "floorplan"} {
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {$used / $core_area}]
    result [expr {abs($utilization - $design(utilization)) <= 0.02}] utilization \
        [format "%.3f of the core at floorplan, target %.2f within 0.02" $utilization $design(utilization)]
    result [expr {[$core dx] == [$core dy]}] square_core \
        [format "core %.2f by %.2f um" [um [$core dx]] [um [$core dy]]]
    puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
    exit [expr {$failures ? 1 : 0}]
}

# MACROS
set data {}
set tags {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $design(data_ram)} { lappend data $inst }
    if {$master eq $design(tag_ram)} { lappend tags $inst }
}
result [expr {[llength $data] == 8 && [llength $tags] == 2}] macro_count "[llength $data] data and [llength $tags] tag SRAMs"

# Data SRAMs: one row flush with the core top, orientations alternating MY
# and R0 from west to east, each MY copy facing the R0 copy east of it.
set row_ok 1
set detail ""
set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $data]
set top [$core yMax]
foreach inst $sorted index {0 1 2 3 4 5 6 7} {
    set box [$inst getBBox]
    set want [expr {$index % 2 ? "R0" : "MY"}]
    if {[$box yMax] != $top || [$inst getOrient] ne $want} {
        set row_ok 0
        append detail "[$inst getName] at y [um [$box yMin]] [$inst getOrient], wanted $want; "
    }
}
if {$row_ok} {
    set channels {}
    foreach {west east} $sorted {
        lappend channels [format %.2f [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]]
    }
    set detail "flush with the core top, pin channels $channels um"
}
result $row_ok data_sram_row $detail

set tag_ok 1
set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tags]
foreach inst $sorted want {MY R0} {
    if {[[$inst getBBox] yMin] != [$core yMin] || [$inst getOrient] ne $want} { set tag_ok 0 }
}
result $tag_ok tag_srams "on the south edge, pins facing each other (MY, R0)"

# KEEP-OUTS
# No row and no standard cell within the halo of any SRAM.
set halo [expr {round($design(macro_halo) * $dbu)}]
set intruders 0
foreach macro [concat $data $tags] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} { incr intruders }
    }
}
result [expr {$intruders == 0}] keep_outs "$intruders rows inside a $design(macro_halo) um SRAM halo"

# PIN SIDES
set row_bottom [tcl::mathfunc::min {*}[lmap inst $data {[$inst getBBox] yMin}]]
set misplaced {}
foreach edge {west east} {
    foreach patterns $design(pins,$edge) {
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            set match 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set match 1 }
            }
            if {!$match} continue
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
                set on_edge [expr {$edge eq "west" ? [$box xMin] == $x : [$box xMax] == $x}]
                if {!$on_edge || [$box yMax] > $row_bottom} { lappend misplaced $name }
            }
        }
    }
}
result [expr {[llength $misplaced] == 0}] pin_sides \
    "[llength $misplaced] pins off their edge or above the SRAM row [lrange $misplaced 0 4]"

# SCAN
# An enable counts as on the scan enable when only buffers and pairs of
# inverters lie between them.
proc source_net {net} {
    set inversions 0
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return [expr {$inversions % 2 ? "NULL" : $net}]
}
set plain 0
set scan 0
set enable_net [[$block findBTerm $design(scan_enable)] getNet]
set off_enable 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQ* $master]} { incr plain }
    if {[string match SDFH* $master]} {
        incr scan
        if {[source_net [[$inst findITerm SE] getNet]] ne $enable_net} { incr off_enable }
    }
}
result [expr {$plain == 0 && $scan > 0 && $off_enable == 0}] scan_flops \
    "$scan scan flops, $plain plain flops, $off_enable scan enables off $design(scan_enable)"
set chain_ports [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] {scan_in*}]]
result [expr {$chain_ports == $design(scan_chains)}] scan_chains "$chain_ports scan_in ports for $design(scan_chains) chains (not stitched before placement)"

# VT MIX
set capped 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    if {[string match *_ASAP7_75t_$tech(vt_capped) [$master getName]]} { incr capped }
}
set share [expr {100.0 * $capped / max($cells, 1)}]
result [expr {$share <= $tech(vt_capped_pct)}] vt_mix [format "%.1f%% of %d cells in %sVT, at most %d%%" $share $cells $tech(vt_capped) $tech(vt_capped_pct)]

# LAYERS
set limit [[[ord::get_db_tech] findLayer $tech(supply_layer,$level)] getRoutingLevel]
set signal_limit [[[ord::get_db_tech] findLayer [lindex $tech(signal_layers,$level) end]] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[[$wire getTechLayer] getRoutingLevel] > $limit} { incr high }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set bound [expr {[$bterm getSigType] in {POWER GROUND} ? $limit : $signal_limit}]
            if {[[$box getTechLayer] getRoutingLevel] > $bound} { incr high }
        }
    }
}
result [expr {$high == 0}] layers \
    "$high shapes above the level's layers (signals $tech(signal_layers,$level), supply $tech(supply_layer,$level))"

puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
