# SESSION
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source $::env(FLOW_TECH)
source flow/$level/setup.tcl

file mkdir $build/reports

proc fail {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

# A net named like an instance makes the SPEF name map ambiguous: the reader
# takes the net's node NAME:N for a pin of the instance, warns (STA-1652) and
# drops the node, so such nets take a suffix. A net named like a port that
# it does not carry is the same wire as that port in the written netlist,
# so it is renamed too.
proc rename_nets_apart {block} {
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getNet] ne $net} {
            set suffix _source
        } elseif {$port eq "NULL" && [$block findInst $name] ne "NULL"} {
            set suffix _net
        } else {
            continue
        }
        if {[$block findNet $name$suffix] ne "NULL" || ![$net rename $name$suffix]} {
            fail "net $name cannot be renamed apart from the instance or port of its name"
        }
        incr renamed
    }
    return $renamed
}

# Libraries of one corner, cells first so that ps and fF are the session's units.
proc load_libraries {corner} {
    global tech
    suppress_message STA 1212
    foreach lib $tech(libs,$corner) {
        read_liberty $lib
    }
    foreach lib $tech(macro_libs) {
        read_liberty $lib
    }
}

proc load_lefs {} {
    global tech design build
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
        if {[info exists design(partition_open_layers)] && $lef eq [lindex $design(views) 0]} {
            set lef [open_partition_layers $lef $design(partition_open_layers) $build/$design(partition)_route.lef]
        }
        read_lef $lef
    }
}

# A copy of a partition's abstract without its obstruction on the given
# layers. The global router halves the capacity of the layer above a
# macro's highest obstruction, so the top reads this copy and blocks the
# same layers with routing blockages of its own (grid stage).
proc open_partition_layers {lef layers out} {
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set obs_start [string first "\n  OBS\n" $text]
    if {$obs_start < 0} { fail "$lef has no OBS section" }
    set head [string range $text 0 $obs_start]
    set obs [string range $text [expr {$obs_start + 1}] end]
    foreach layer $layers {
        set count [regsub -all "    LAYER $layer ;\n(     RECT \[^\n\]*\n)+" $obs {} obs]
        if {$count == 0} { fail "$lef has no $layer obstruction" }
    }
    set channel [open $out w]
    puts -nonewline $channel "$head$obs"
    close $channel
    return $out
}

proc load_stage {stage} {
    global build
    load_libraries SS
    read_db $build/$stage.odb
}

proc set_dont_use_cells {} {
    global tech
    foreach pattern $tech(dont_use) {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

# Layer RC of the kit, then the level's estimate values, and wire estimates
# from this level's own layers or from the layers that a level names for its
# long wires.
#
# The kit's values go to the database, where the drop analysis reads layer
# resistance and the extraction reads cut resistance. The level's values
# are given per scene, because set_layer_rc without -corner would write them
# to the database too.
proc set_parasitic_estimates {} {
    global tech level design
    foreach entry $tech(layer_rc) {
        set_layer_rc {*}$entry
    }
    set signal_layers $tech(signal_layers,$level)
    set clock_layers $tech(clock_layers,$level)
    if {[info exists design(estimate_layers)]} {
        set signal_layers $design(estimate_layers)
        set clock_layers $design(estimate_layers)
    }
    foreach scene [sta::scenes] {
        foreach entry $tech(estimate_rc,$level) {
            set_layer_rc {*}$entry -corner $scene
        }
        set_wire_rc -signal -layers $signal_layers -corner $scene
        set_wire_rc -clock -layers $clock_layers -corner $scene
    }
}

# The functional SDC, with the scan controls freed so that the flow also
# sees and repairs the shift paths.
proc read_constraints {} {
    global design
    read_sdc $design(sdc)
    unset_case_analysis [get_ports $design(scan_enable)]
    unset_case_analysis [get_ports test_mode]
}

# The scan controls themselves are timed in shift mode only, at 10 ns. At
# the functional period their buffer trees fail by a whole cycle and would
# draw timing repair away from real paths, so repair stages drop them.
proc drop_scan_control_paths {} {
    global design
    set_false_path -from [get_ports [list $design(scan_enable) test_mode]]
}

# With the slow and fast corners in one session, a divided clock takes the
# slow corner's latency up to its gate at the fast corner, and the fast
# corner's at the slow. Paths from its master then read hold misses at FF
# that a session with FF alone does not show (lite_clk: -225.9 ps against
# +9.4 ps, run "Home slice, reset copies"), and hold repair chased them with
# about 2,000 buffers. Repair in such a session leaves their hold out, and
# the tree stage repairs them in sessions of one corner each
# (flow/divided_hold.tcl).
#
# Paths to the master read too short at SS in the same way (-385.7 ps on
# scan hops from lite_clk, run "Home slice, delay cells"), but they keep
# their hold check. Their real miss is about 100 ps (-107.8 ps at SS in
# sign-off when left out of repair, run "Home slice, hold across the divided
# clock"). With the surplus delay that repair gave them, sign-off read no
# hold miss on them and setup met (run "Home slice, split leaves").
proc drop_divided_clock_hold {} {
    set generated {}
    set masters {}
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            lappend generated $clock
        } else {
            lappend masters $clock
        }
    }
    if {[llength $generated] && [llength $masters]} {
        set_false_path -hold -from $masters -to $generated
    }
}

# The functional SDC drops every path from the scan inputs, so repair never
# saw the hold of a scan input at the first register of a chain, which
# sign-off times in shift mode (scan_in[35] to _64294_/SI, -75.3 ps at SS in
# run "Home slice, deciding registers together"). Where a level asks for it,
# those paths keep their hold check during hold repair, up to the level's
# own registers. A partition's scan inputs are left out, as its view's hold
# check there read 417 ps below sign-off's in shift mode.
proc keep_scan_input_hold {} {
    set scan_inputs [get_ports scan_in*]
    unset_path_exceptions -from $scan_inputs
    set_false_path -setup -from $scan_inputs
    set_false_path -hold -from $scan_inputs -to [get_cells -filter is_macro]
    return $scan_inputs
}

# Hold repair before routing. A level's delay cells in design(hold_delay_cells)
# are let in for it; the kit bars every cell with "xp" in its name, the delay
# cells among them.
#
# Repair buffers the first net of a path that it may change, so a delay on
# an input port's net reaches every load of the port. At the top three
# HB4xp67 on req_in_data[37] cost its hash path 280 ps at SS (run "Home
# slice, delay cells"). A level that sets design(hold_port_nets_kept) holds
# the nets from its input ports to the port buffers, and the delay goes
# behind the port buffer to the short paths alone.
proc repair_hold {margin buffer_percent} {
    global design
    set scan_inputs {}
    if {[info exists design(scan_in_hold)] && $design(scan_in_hold)} {
        set scan_inputs [keep_scan_input_hold]
    }
    set port_nets {}
    if {[info exists design(hold_port_nets_kept)] && $design(hold_port_nets_kept)} {
        set block [ord::get_db_block]
        foreach port [all_inputs -no_clocks] {
            set net [[$block findBTerm [get_full_name $port]] getNet]
            if {$net ne "NULL"} {
                lappend port_nets [get_nets [$net getName]]
            }
        }
        set_dont_touch $port_nets
    }
    set delay_cells {}
    if {[info exists design(hold_delay_cells)]} {
        set delay_cells [get_lib_cells [lmap cell $design(hold_delay_cells) { string cat */ $cell }]]
        unset_dont_use $delay_cells
    }
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
    if {[llength $delay_cells]} {
        set_dont_use $delay_cells
    }
    if {[llength $port_nets]} {
        unset_dont_touch $port_nets
    }
    if {[llength $scan_inputs]} {
        unset_path_exceptions -from $scan_inputs
        set_false_path -from $scan_inputs
    }
}

# Legalization. Buffers that repair drops over a partition at the top stand
# up to half a partition from the nearest row, so a level can widen the
# search (um) to reach the channels.
proc legalize {} {
    global design
    if {[info exists design(place_displacement)]} {
        detailed_placement -max_displacement $design(place_displacement)
    } else {
        detailed_placement
    }
}

# Fill, with the SLVT fillers in rows next to SLVT cells
proc fill_rows {} {
    global tech
    set fill_cells $tech(fill_cells)
    foreach cell $tech(fill_cells) {
        lappend fill_cells [regsub {_L$} $cell _$tech(vt_capped)]
    }
    filler_placement $fill_cells
    check_placement
}

# Violations in a detailed router's report
proc router_violations {report} {
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $violations
}

proc write_stage {stage} {
    global build
    write_db $build/$stage.odb
}

# Libraries of several corners for the stages that repair setup and hold.
# A partition's view is taken for each corner from the file that names it.
proc load_corners {corners} {
    global tech
    suppress_message STA 1212
    define_corners {*}$corners
    foreach corner $corners {
        set suffix _[string tolower $corner].lib
        foreach lib $tech(libs,$corner) {
            read_liberty -corner $corner $lib
        }
        foreach lib $tech(macro_libs) {
            set view [regsub {_ss\.lib$} $lib $suffix]
            if {![file exists $view]} {
                set view $lib
            }
            read_liberty -corner $corner $view
        }
    }
}

# Clocks propagated through the built tree. The SDC is read again because
# its port budgets count from the mean arrival at the registers once the
# tree stands.
#
# The SDC picks the register nearest that mean as the budgets' reference
# pin when it is read, so the session's wires must be annotated or
# estimated first. Read on bare wires, it picked a register 19 ps early at
# SS on the routed partition: the flow then read the input paths 19 ps
# better than sign-off for setup and 16 ps worse at FF for hold, and hold
# repair put four surplus buffers on rsp_in_data[177], which then missed
# setup by 8.5 ps in sign-off (run "Sub-bank, per-request standing").
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    read_constraints
    drop_scan_control_paths
    drop_divided_clock_hold
    set_propagated_clock [all_clocks]
}

# Timing summary of one stage, setup at the slow corner and hold at the fast
proc report_stage_timing {stage} {
    global build design
    set_case_analysis 0 [get_ports $design(scan_enable)]
    set_case_analysis 0 [get_ports test_mode]
    report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $build/reports/${stage}_setup.txt
    report_checks -path_delay min -scenes FF -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $build/reports/${stage}_hold.txt
    report_checks -path_delay max -scenes SS -group_path_count 200 -format end > $build/reports/${stage}_setup_ends.txt
    report_checks -path_delay min -scenes FF -group_path_count 200 -format end > $build/reports/${stage}_hold_ends.txt
    report_clock_skew -setup -scenes SS > $build/reports/${stage}_skew.txt
    report_clock_skew -hold -scenes FF >> $build/reports/${stage}_skew.txt
    set wns [worst_slack -max -scene SS]
    set tns [total_negative_slack -max -scene SS]
    set hold [worst_slack -min -scene FF]
    set channel [open $build/reports/${stage}_summary.txt w]
    puts $channel [format "setup_wns_ps %.1f" $wns]
    puts $channel [format "setup_tns_ps %.1f" $tns]
    puts $channel [format "hold_wns_ps %.1f" $hold]
    puts $channel "cells [llength [[ord::get_db_block] getInsts]]"
    close $channel
    puts [format "%s: worst setup slack %.1f ps, total %.1f ps, worst hold %.1f ps" $stage $wns $tns $hold]
    unset_case_analysis [get_ports $design(scan_enable)]
    unset_case_analysis [get_ports test_mode]
}
