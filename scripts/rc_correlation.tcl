set level $::env(CHECK_LEVEL)
set root $::env(CHECK_ROOT)
set out $::env(CHECK_OUT)
set phase $::env(CHECK_PHASE)
set estimates $out/rc_estimate.txt

proc finish {failures} {
    if {[llength $failures]} {
        puts "rc-correlation: FAIL ([join $failures {, }])"
        exit 1
    }
    puts "rc-correlation: PASS"
    exit 0
}

# INPUTS
# Both phases look for every file, so that a problem stops the check before
# the long estimate session. The extraction before the ECO is made from the
# routed database of the same build as the global route.
set problems {}
foreach file [list build/tech/asap7.tcl flow/$level/setup.tcl $root/$level/groute.odb \
        $root/$level/route.odb $root/$level/eco_before.spef] {
    if {![file exists $file]} { lappend problems "$file missing" }
}
if {[llength $problems]} { finish $problems }
source scripts/stamp_chain.tcl
set problems [stamp_chain_problems $root/$level {groute route eco}]
if {[llength $problems]} { finish $problems }

# The flow's own procedures load libraries and set the wire estimates.
set ::env(FLOW_LEVEL) $level
set ::env(FLOW_BUILD) $root/$level
set ::env(FLOW_TECH) build/tech/asap7.tcl
source flow/common.tcl

# Limits given on the command line may only tighten the specification's
set cap_limit 5.0
set slack_limit 15.0
foreach {name variable} {cap_limit RC_CAP_LIMIT_PCT slack_limit RC_SLACK_LIMIT_PS} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        if {![string is double -strict $::env($variable)]} { finish [list "$variable '$::env($variable)' is no number"] }
        set $name [expr {min([set $name], $::env($variable))}]
    }
}
set endpoint_count 200
set min_length 20.0

# Functional mode at the slow corner, with the scan controls held by the
# SDC's own case analysis.
proc constrain {} {
    global design
    set ::clock_tree_built 1
    read_sdc $design(sdc)
    set_propagated_clock [all_clocks]
}

# Routed length of a net in database units, summed over the segments
# between the points of each path. A junction or short starts a new path.
# One decoder serves every net. With one created and deleted for each net,
# openroad crashed.
set decoder [odb::dbWireDecoder]
proc routed_length {wire} {
    global decoder
    set length 0
    set anchored 0
    $decoder begin $wire
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set anchored 0
        } elseif {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [expr {$code == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
            if {$anchored} {
                incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
            }
            set last_x $x
            set last_y $y
            set anchored 1
        }
    }
    return $length
}

# Capacitance of every signal net in fF with its routed length in um (zero
# before detailed routing), and the setup slack of every constrained
# endpoint in ps.
proc measure {} {
    set scene [sta::cmd_scene]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set nets {}
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] in {POWER GROUND}} continue
        set wire [$db_net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : double([routed_length $wire]) / $dbu}]
        dict set nets [get_full_name $net] [list [expr {1e15 * [$net capacitance $scene max]}] \
            [expr {1e15 * [$net wire_capacitance $scene max]}] $length]
    }
    set slacks {}
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            dict set slacks [get_full_name $pin] $slack
        }
    }
    return [list $nets $slacks]
}

# ESTIMATE PHASE
# Global-route estimates as the groute stage makes them. The database keeps
# the global routes. The guides file is not read, because estimates after
# read_guides no longer come from the routes (GRT-0008).
#
# The SDC is read after the estimates, as the extracted phase reads it after
# the SPEF. Its port budgets refer to the register nearest the mean clock
# arrival at the time they are read, which on unloaded wires was another
# register. Read before, the partition had 129 endpoints over the limit,
# and 41 after (run "Sub-bank, channel blockages").
if {$phase eq "estimate"} {
    file delete $estimates
    load_libraries SS
    read_db $build/groute.odb
    if {![grt::have_routes]} { finish [list "$build/groute.odb holds no global routes"] }
    set_parasitic_estimates
    estimate_parasitics -global_routing
    constrain
    lassign [measure] nets slacks
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend masters [$inst getName] [[$inst getMaster] getName]
    }
    file mkdir $out
    set channel [open $estimates w]
    puts $channel [list nets $nets]
    puts $channel [list slacks $slacks]
    puts $channel [list masters $masters]
    puts $channel complete
    close $channel
    puts "estimate: [dict size $nets] nets and [dict size $slacks] endpoints written to $estimates"
    exit 0
}

# EXTRACTED PHASE
if {![file exists $estimates]} { finish [list "$estimates missing, the estimate phase did not run"] }
set channel [open $estimates]
set lines [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $lines] != 4 || [lindex $lines 3] ne "complete"} { finish [list "$estimates is incomplete"] }
set estimated_nets [lindex $lines 0 1]
set estimated_slacks [lindex $lines 1 1]
set estimated_masters [lindex $lines 2 1]

load_libraries SS
read_db $build/route.odb

# SAME CELLS
# The routed design is taken as extracted before the ECO repairs it
# (eco_before.spef, of route.odb), since the ECO adds and resizes cells. Vt
# swaps made there are taken back, so that both sides time one netlist. Any
# other difference fails the check.
proc footprint {master} {
    return [regsub {_(L|R|SL)$} $master {}]
}
set block [ord::get_db_block]
set restored 0
set differences {}
dict for {name master} $estimated_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend differences "$name missing"
        continue
    }
    set routed [[$inst getMaster] getName]
    if {$routed eq $master} continue
    if {[footprint $routed] ne [footprint $master]} {
        lappend differences "$name is $routed, was $master"
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
}
foreach inst [$block getInsts] {
    if {[dict exists $estimated_masters [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend differences "[$inst getName] added"
            break
        }
    }
}
if {[llength $differences]} {
    finish [list "route.odb differs from groute.odb in [llength $differences] cells ([join [lrange $differences 0 4] {, }])"]
}

read_spef $build/eco_before.spef
constrain
lassign [measure] nets slacks

# NETS OVER THE LENGTH
# The requirement is read as the sum over those nets, pin and wire
# capacitance together. The wire part alone and the spread per net are
# printed beside it.
set failures {}
set long 0
set unmatched 0
set bare 0
set estimated_total 0.0
set extracted_total 0.0
set estimated_wire 0.0
set extracted_wire 0.0
set errors {}
dict for {name figures} $nets {
    lassign $figures extracted extracted_wire_only length
    if {$length <= $min_length} continue
    incr long
    if {![dict exists $estimated_nets $name]} {
        incr unmatched
        continue
    }
    lassign [dict get $estimated_nets $name] estimated estimated_wire_only
    if {$extracted_wire_only <= 0.0 || $estimated_wire_only <= 0.0} {
        incr bare
        continue
    }
    set estimated_total [expr {$estimated_total + $estimated}]
    set extracted_total [expr {$extracted_total + $extracted}]
    set estimated_wire [expr {$estimated_wire + $estimated_wire_only}]
    set extracted_wire [expr {$extracted_wire + $extracted_wire_only}]
    lappend errors [list [expr {100.0 * ($estimated - $extracted) / $extracted}] $name]
}

puts "estimates $build/groute.odb, extraction $build/eco_before.spef, SS, [file tail $design(sdc)]"
puts "cells_restored $restored (Vt swaps taken back on the extracted side)"
puts "nets_over_20um $long ($unmatched missing from the estimates, $bare without wire capacitance on one side)"
if {$unmatched} { lappend failures "$unmatched long nets missing from the estimates" }
if {$bare} { lappend failures "$bare long nets without wire capacitance on one side" }
if {$long == 0 || $extracted_total <= 0.0 || $extracted_wire <= 0.0} {
    lappend failures "no extracted net over $min_length um"
} else {
    set total_error [expr {100.0 * ($estimated_total - $extracted_total) / $extracted_total}]
    set wire_error [expr {100.0 * ($estimated_wire - $extracted_wire) / $extracted_wire}]
    puts [format "total_cap_ff estimated %.1f, extracted %.1f" $estimated_total $extracted_total]
    puts [format "total_cap_error_pct %+.2f (limit %g, sum over the nets)" $total_error $cap_limit]
    puts [format "wire_cap_error_pct %+.2f (wire alone, estimated %.1f fF, extracted %.1f fF, not judged)" \
        $wire_error $estimated_wire $extracted_wire]
    if {abs($total_error) > $cap_limit} {
        lappend failures [format "total capacitance %+.2f%%, limit %g%%" $total_error $cap_limit]
    }
    set sorted [lsort -real -index 0 $errors]
    set last [expr {[llength $sorted] - 1}]
    set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $sorted {list [expr {abs([lindex $entry 0])}] [lindex $entry 1]}]] 0]
    puts [format "per_net_error_pct 5th percentile %+.1f, median %+.1f, 95th percentile %+.1f, largest %.1f at %s (not judged)" \
        [lindex $sorted [expr {round(0.05 * $last)}] 0] [lindex $sorted [expr {round(0.5 * $last)}] 0] \
        [lindex $sorted [expr {round(0.95 * $last)}] 0] {*}$worst]
}

# WORST ENDPOINTS
# The 200 worst of each side are compared, so that a path that only one
# side sees as critical is caught too.
proc worst {slacks count} {
    return [lrange [lsort -real -index 1 [lmap {pin slack} $slacks {list $pin $slack}]] 0 [expr {$count - 1}]]
}
set compared [lsort -unique [lmap entry [concat [worst $estimated_slacks $endpoint_count] [worst $slacks $endpoint_count]] {lindex $entry 0}]]
set over 0
set lost 0
set largest {-1 {} 0 0}
foreach pin $compared {
    if {![dict exists $slacks $pin] || ![dict exists $estimated_slacks $pin]} {
        incr lost
        continue
    }
    set difference [expr {[dict get $estimated_slacks $pin] - [dict get $slacks $pin]}]
    if {abs($difference) > $slack_limit} { incr over }
    if {abs($difference) > [lindex $largest 0]} {
        set largest [list [expr {abs($difference)}] $pin [dict get $estimated_slacks $pin] [dict get $slacks $pin]]
    }
}
if {[dict size $slacks] == 0 || [dict size $estimated_slacks] == 0} {
    lappend failures "no constrained endpoint"
} else {
    puts [format "setup_wns_ps estimated %.1f, extracted %.1f" \
        [lindex [worst $estimated_slacks 1] 0 1] [lindex [worst $slacks 1] 0 1]]
}
puts "endpoints_compared [llength $compared] (the $endpoint_count worst of each side, $lost timed on one side only)"
if {[llength $compared]} {
    lassign $largest difference pin estimated extracted
    puts [format "endpoint_slack_largest_difference_ps %.1f at %s (estimated %.1f, extracted %.1f)" $difference $pin $estimated $extracted]
}
puts "endpoints_over_limit $over (limit $slack_limit ps each)"
if {$lost} { lappend failures "$lost endpoints timed on one side only" }
if {$over} { lappend failures "$over endpoints differ by more than $slack_limit ps" }
finish $failures
