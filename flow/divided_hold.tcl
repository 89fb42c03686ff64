source flow/common.tcl

# One corner a session, so that the divided clock's latency is that
# corner's own. The two-corner repair leaves these paths out (see
# drop_divided_clock_hold).
set corner $::env(HOLD_CORNER)
set database $build/$::env(FLOW_STAGE).odb
load_corners [list $corner]
read_db $database
set block [ord::get_db_block]
set_dont_use_cells
set_parasitic_estimates
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
drop_scan_control_paths
set_propagated_clock [all_clocks]

# PATHS FROM THE MASTERS TO THEIR GENERATED CLOCKS
set generated [lmap clock [all_clocks] {expr {[get_property $clock is_generated] ? $clock : [continue]}}]
set masters [lmap clock [all_clocks] {expr {[get_property $clock is_generated] ? [continue] : $clock}}]
if {![llength $generated] || ![llength $masters]} {
    fail "no generated clock and master in $design(sdc)"
}
set_false_path -hold -from [all_clocks] -to $masters
set_false_path -hold -from $generated -to $generated
estimate_parasitics -placement
set before [worst_slack -min]
set cells_before [llength [$block getInsts]]

# REPAIR
repair_hold $design(cts_hold_margin_ps) 10
legalize
check_placement
estimate_parasitics -placement
set after [worst_slack -min]
set added [expr {[llength [$block getInsts]] - $cells_before}]

report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $build/reports/$::env(FLOW_STAGE)_divided_hold_[string tolower $corner].txt
set channel [open $build/reports/$::env(FLOW_STAGE)_divided_hold_[string tolower $corner]_summary.txt w]
puts $channel [format "hold_before_ps %.1f" $before]
puts $channel [format "hold_after_ps %.1f" $after]
puts $channel "cells_added $added"
close $channel
puts [format "divided hold at %s: worst %.1f ps before, %.1f ps after, %d cells added" $corner $before $after $added]
write_db $database
