source flow/common.tcl

load_stage grid
set block [ord::get_db_block]
set_dont_use_cells
set_parasitic_estimates
read_constraints

# UNCONSTRAINED ENDPOINTS
# Scan inputs are open until the chains are stitched, so those are let pass.
# So is an endpoint driven straight from a partition pin without a timing arc
# in the abstract. The partitions tie such pins (scan outputs until their own
# chains are stitched, and constant flit bits), so nothing arrives there.
# A partition's scan inputs are let pass as well, because the functional SDC
# makes every path from the scan ports false and gives the reason.
proc arcless_macro_driver {block pin} {
    if {[string first / $pin] < 0} {
        set bterm [$block findBTerm $pin]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
        set iterm [$block findITerm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} { return 0 }
        set driver [get_pins -quiet [list [$inst getName]/[[$iterm getMTerm] getName]]]
        return [expr {[llength $driver] == 1 && ![llength [get_timing_edges -to $driver]]}]
    }
    return 0
}

check_setup -verbose -unconstrained_endpoints > $build/reports/place_check_setup.txt
set channel [open $build/reports/place_check_setup.txt]
set open_scan 0
set scan_through 0
set tied {}
set unconstrained {}
foreach line [split [read $channel] "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning:* $pin]} continue
    set iterm [$block findITerm $pin]
    if {[string match */SI $pin] && $iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        incr open_scan
    } elseif {[arcless_macro_driver $block $pin]} {
        lappend tied $pin
    } elseif {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        incr scan_through
    } else {
        lappend unconstrained $pin
    }
}
close $channel
puts "place: $open_scan open scan inputs, $scan_through partition scan inputs under the scan ports' false path, [llength $tied] endpoints on tied partition pins"
set channel [open $build/reports/place_tied_endpoints.txt w]
puts $channel [join $tied "\n"]
close $channel
if {[llength $unconstrained]} {
    puts [join [lrange $unconstrained 0 19] "\n"]
    fail "[llength $unconstrained] endpoints are unconstrained, see $build/reports/place_check_setup.txt"
}

# LEVEL SET-UP
# A level's own placement file is sourced here. It may define
# after_global_placement, which runs before repair and legalization.
if {[file exists flow/$level/place.tcl]} {
    source flow/$level/place.tcl
}

# GLOBAL PLACEMENT
set placement_options {-routability_driven}
if {![info exists design(place_timing_driven)] || $design(place_timing_driven)} {
    lappend placement_options -timing_driven
}
global_placement -density $design(place_density) {*}$placement_options
if {[llength [info procs after_global_placement]]} {
    after_global_placement
}

# TIE CELLS
# Each constant load gets a tie cell beside it, rather than one net that
# crosses the level.
foreach tie [list $tech(tie_low) $tech(tie_high)] {
    lassign $tie cell pin
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$pin
}

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design

legalize
check_placement

# SETUP REPAIR
# In functional mode, because the scan controls are timed in shift mode
# and their buffer trees would draw the repair away from real paths.
set_case_analysis 0 [get_ports $design(scan_enable)]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100
legalize
check_placement
unset_case_analysis [get_ports $design(scan_enable)]
unset_case_analysis [get_ports test_mode]

# TIMING AT THE SLOW CORNER
# Reported in functional mode, with the scan controls held low again.
set_case_analysis 0 [get_ports $design(scan_enable)]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $build/reports/place_setup.txt
report_checks -path_delay max -group_path_count 200 -format end > $build/reports/place_setup_ends.txt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_design_area
set channel [open $build/reports/place_summary.txt w]
puts $channel [format "setup_wns_ps %.1f" [sta::time_sta_ui $wns]]
puts $channel [format "setup_tns_ps %.1f" [sta::time_sta_ui $tns]]
puts $channel [format "hold_wns_ps %.1f" [sta::time_sta_ui $hold]]
puts $channel "cells [llength [$block getInsts]]"
close $channel
puts "place: worst setup slack [sta::time_sta_ui $wns] ps, total [sta::time_sta_ui $tns] ps, worst hold [sta::time_sta_ui $hold] ps"

write_stage place
