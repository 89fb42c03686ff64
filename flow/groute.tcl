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
# A few overflows beside the west pins are left to the detailed router, and
# the congestion report counts them.
global_route -congestion_iterations 15 -verbose -allow_congestion \
    -congestion_report_file $build/reports/groute_congestion.rpt

# ROUTED-WIRE REPAIR
# None in this stage. Repair on global-route parasitics reroutes each change
# incrementally, and the router stopped there twice: on a clock root net
# (GRT-0183) and on congestion that the full route had allowed (GRT-0232).
# Remaining misses are left to the ECO stage after detailed routing.
write_guides $build/route.guide
estimate_parasitics -global_routing
report_stage_timing groute
write_stage groute
