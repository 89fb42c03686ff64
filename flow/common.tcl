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
    global tech
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
        read_lef $lef
    }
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

# Layer RC of the kit, then wire estimates from this level's own layers.
proc set_parasitic_estimates {} {
    global tech level
    foreach entry $tech(layer_rc) {
        set_layer_rc {*}$entry
    }
    set_wire_rc -signal -layers $tech(signal_layers,$level)
    set_wire_rc -clock -layers $tech(clock_layers,$level)
}

# The functional SDC, with the scan controls freed so that the flow also
# sees and repairs the shift paths.
proc read_constraints {} {
    global design
    read_sdc $design(sdc)
    unset_case_analysis [get_ports $design(scan_enable)]
    unset_case_analysis [get_ports test_mode]
}

proc write_stage {stage} {
    global build
    write_db $build/$stage.odb
}
