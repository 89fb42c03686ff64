source flow/common.tcl

load_corners {SS FF}
read_db $build/cts.odb
set block [ord::get_db_block]
set_dont_use_cells
set_parasitic_estimates
estimate_parasitics -placement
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
# Overflow-removal iterations: 15 unless the level sets design(groute_iterations)
set iterations [expr {[info exists design(groute_iterations)] ? $design(groute_iterations) : 15}]

# Timing-critical nets, where a level names a share of them, are routed
# first and on the layers of least resistance.
set route_options {}
if {[info exists design(groute_critical_pct)]} {
    lappend route_options -critical_nets_percentage $design(groute_critical_pct) -resistance_aware
}
global_route -congestion_iterations $iterations -verbose -allow_congestion {*}$route_options \
    -congestion_report_file $build/reports/groute_before_repair_congestion.rpt

# ROUTED-WIRE REPAIR
# Placement estimates missed the global routes by up to 500 ps on the tag
# read paths, so setup and hold are repaired again on the routed wires.
# Nets that the repair changes get placement estimates: rerouting each
# change at once had not finished a first pass after ten minutes. The whole
# design is routed again afterwards.
#
# Where design(groute_incremental) is set, only the nets that the repair
# and legalization touch are routed again, with the rest of the routes kept:
# at the top a whole second route took as long as the first (over two hours).
estimate_parasitics -global_routing
report_stage_timing groute_before_repair
est::set_parasitics_src placement
set incremental [expr {[info exists design(groute_incremental)] && $design(groute_incremental)}]
if {$incremental} {
    global_route -start_incremental
}
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $design(cts_setup_margin_ps)
repair_hold $design(cts_hold_margin_ps) 10
legalize
check_placement
if {$incremental} {
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/groute_congestion.rpt
} else {
    global_route -congestion_iterations $iterations -allow_congestion {*}$route_options \
        -congestion_report_file $build/reports/groute_congestion.rpt
}

# SLEW ON THE GLOBAL ROUTES
# The repair above judges the nets that it makes by placement estimates,
# and the global routes of some of them are far longer. wire18107, which
# it put in to drive 16 flops 50 um north of the tag SRAM channel, read
# 75 ps of slew by placement and 483 ps on its global route, and those
# flops were the worst 16 endpoints, down to -112.7 ps (run "Sub-bank,
# per-request standing"). Every pin over its limit on the global routes is
# repaired on them, and the changed nets are routed again, in up to three
# rounds. A level can leave this out with design(groute_buffer_slew).
proc limit_violations {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set channel [open $report]
    set count [llength [regexp -all -inline -line {\(VIOLATED\)$} [read $channel]]]
    close $channel
    return $count
}

set rounds [expr {![info exists design(groute_buffer_slew)] || $design(groute_buffer_slew) ? 4 : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    set violations [limit_violations $build/reports/groute_limits.txt]
    puts "groute: $violations pins over their slew or capacitance limit on the global routes"
    if {!$violations || $round == $rounds} break
    global_route -start_incremental
    repair_design
    legalize
    global_route -end_incremental -allow_congestion -congestion_iterations $iterations \
        -congestion_report_file $build/reports/groute_congestion.rpt
}

write_guides $build/route.guide
report_stage_timing groute
write_stage groute
