source flow/common.tcl
source flow/$level/eco.tcl

load_corners {SS FF}
read_db $build/route.odb
set block [ord::get_db_block]
set_dont_use_cells
set_parasitic_estimates
read_constraints_after_tree

# EXTRACTED TIMING
# The repair works on the routed wires. Nets that it changes get placement
# estimates until they are routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $build/eco_before.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/eco_before.spef
}
est::set_parasitics_src placement
report_stage_timing eco_before

# Instances and their places before the repair, to find what it changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
set_routing_layers -signal [join $tech(signal_layers,$level) -] -clock [join $tech(clock_layers,$level) -]
foreach {layer adjustment} $design(route_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $design(eco_setup_margin_ps)
repair_timing -hold -hold_margin $design(eco_hold_margin_ps) -max_buffer_percent 10

# Cells that the repair left alone are locked while the new and resized ones
# are legalized, so that only those move and the rest keep the timing that
# was measured.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Every signal wire is taken up and the design is routed again on new
# guides. Rerouting only the nets of changed cells stopped in the detailed
# router on untouched nets (DRT-1231, a pin without an access point). When
# the repair changed nothing, the routed database is only filled again.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr changed
    }
}
set rerouted 0
if {$changed} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco: $changed cells changed, $rerouted nets routed again"
    global_route -congestion_iterations 15 -allow_congestion \
        -congestion_report_file $build/reports/eco_congestion.rpt
    detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
} else {
    puts "eco: no cell changed, the route stands"
    file copy -force $build/reports/route_drc.rpt $build/reports/eco_drc.rpt
}
check_antennas -report_file $build/reports/eco_antennas.txt
fill_rows
global_connect

set violations [router_violations $build/reports/eco_drc.rpt]
set channel [open $build/reports/eco_summary.txt w]
puts $channel "changed_cells $changed"
puts $channel "rerouted_nets $rerouted"
puts $channel "drc_violations $violations"
close $channel
puts "eco: $violations violations left by the detailed router"
write_stage eco
