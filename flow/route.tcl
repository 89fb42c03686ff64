source flow/common.tcl

load_corners {SS FF}
read_db $build/groute.odb
set block [ord::get_db_block]
read_constraints_after_tree

# DETAILED ROUTE
# The guides of the global route are read back from the stage before.
set_routing_layers -signal [join $tech(signal_layers,$level) -] -clock [join $tech(clock_layers,$level) -]
read_guides $build/route.guide
# The router's iterations are bounded. On the partition the last few
# hundred violations sat in two or three regions for over 20 iterations of
# 3 to 6 minutes each, without falling (run "Sub-bank, tag SRAMs facing").
# A level may set its own bound in design(route_iterations).
set iterations [expr {[info exists design(route_iterations)] ? $design(route_iterations) : 24}]
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 -droute_end_iter $iterations
check_antennas -report_file $build/reports/route_antennas.txt

# The routed database is kept before fill, so that a fill problem costs no
# second detailed route.
write_db $build/route_unfilled.odb

# FILL
fill_rows

set violations [router_violations $build/reports/route_drc.rpt]
set channel [open $build/reports/route_summary.txt w]
puts $channel "drc_violations $violations"
close $channel
puts "route: $violations violations left by the detailed router"
write_stage route
