source flow/common.tcl

load_corners {SS FF}
read_db $build/stitch.odb
set block [ord::get_db_block]
set_dont_use_cells
set_parasitic_estimates
read_constraints
drop_scan_control_paths

# PORT BUFFERS
# Every port that switches gets a buffer of its own, the scan outputs too,
# which the stitch stage joined straight to their last flops.
buffer_ports -inputs -outputs
detailed_placement

# TREE
# The SRAMs stay on the tree builder's macro tree. Moved onto the leaves of
# the register tree after the build, they needed more hold buffers on their
# inputs (run "Sub-bank clock tree, first trials").
# The root nets get no wider rule: with one, the router's incremental
# update after repair stopped on them (GRT-0183).
clock_tree_synthesis -root_buf $tech(clock_root) -buf_list $tech(clock_buffers) \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none

# REPAIR
# Hold is repaired at the fast corner with a margin kept for the difference
# between estimated and extracted wires.
set_propagated_clock [all_clocks]
read_constraints_after_tree
estimate_parasitics -placement
repair_clock_nets
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $design(cts_setup_margin_ps)
repair_timing -hold -hold_margin $design(cts_hold_margin_ps) -max_buffer_percent 30
detailed_placement
check_placement
estimate_parasitics -placement

write_stage cts
report_stage_timing cts
