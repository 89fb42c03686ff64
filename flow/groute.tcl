source flow/common.tcl

load_corners {SS FF}
read_db $build/cts.odb
set block [ord::get_db_block]
set_dont_use_cells
set_parasitic_estimates
read_constraints_after_tree

# LAYERS
# M2 carries the cell pins' escape and is reduced most.
set_routing_layers -signal [join $tech(signal_layers,$level) -] -clock [join $tech(clock_layers,$level) -]
foreach {layer adjustment} $design(route_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $build/reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing groute_before_repair

# REPAIR ON ROUTED WIRES
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $design(cts_hold_margin_ps) -max_buffer_percent 30
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_final.rpt
write_guides $build/route.guide
check_placement

estimate_parasitics -global_routing
report_stage_timing groute
write_stage groute
