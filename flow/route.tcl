source flow/common.tcl

load_corners {SS FF}
read_db $build/groute.odb
set block [ord::get_db_block]
read_constraints_after_tree

# DETAILED ROUTE
# The guides of the global route are read back from the stage before.
set_routing_layers -signal [join $tech(signal_layers,$level) -] -clock [join $tech(clock_layers,$level) -]
read_guides $build/route.guide
detailed_route -output_drc $build/reports/route_drc.rpt \
    -bottom_routing_layer [lindex $tech(signal_layers,$level) 0] \
    -top_routing_layer [lindex $tech(signal_layers,$level) end] \
    -verbose 1
check_antennas -report_file $build/reports/route_antennas.txt

# FILL
filler_placement $tech(fill_cells)
check_placement

set channel [open $build/reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set channel [open $build/reports/route_summary.txt w]
puts $channel "drc_violations $violations"
close $channel
puts "route: $violations violations left by the detailed router"
write_stage route
