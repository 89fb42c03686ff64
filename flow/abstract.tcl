source flow/common.tcl

set stage $::env(FLOW_STAGE)
if {![regexp {^abstract_([a-z]+)$} $stage -> corner]} {
    fail "abstract stage $stage names no corner"
}
set corner [string toupper $corner]
set source $::env(FLOW_ABSTRACT_SOURCE)
set out_dir $build/abstract
file mkdir $out_dir

# DATABASE
# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output and hides hold at the top. The top's views
# take each partition at the same corner.
load_corners [list $corner]
read_db $build/$source.odb
set block [ord::get_db_block]

# CONSTRAINTS
# The functional SDC without set_driving_cell. A driving cell on the clock
# port is counted into every arc of the model, and the top drives the
# partition's inputs with its own cells.
set channel [open $design(sdc)]
set text [read $channel]
close $channel
set kept {}
set dropped 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {!$dropped} {
    fail "$design(sdc) sets no driving cell, so the model SDC would equal it"
}
set model_sdc $out_dir/${level}_model.sdc
set channel [open $model_sdc w]
puts $channel [join $kept "\n"]
close $channel
# Once the tree stands, the port budgets count from its mean arrival
set clocked [expr {$source in {cts groute route final}}]
if {$clocked} {
    set ::clock_tree_built 1
}
read_sdc $model_sdc
if {$clocked} {
    set_propagated_clock [all_clocks]
}

# A model arc needs a clock on a port, so the registers of a clock made
# inside the block would get none. Each such clock is removed, and the port
# clock then reaches those registers through its gate, so their arcs count
# from that port.
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        puts "abstract: [get_name $clock] removed, its registers are timed from $design(clock_port)"
        delete_generated_clock $clock
    }
}

# WIRES
# Placed cells get estimated wires. Before placement the model rests on
# ideal wires, so every figure drawn from it is an estimate.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
    puts "abstract: $unplaced instances unplaced in $source.odb, wires are ideal"
} elseif {[file exists $build/$source.spef]} {
    read_spef $build/$source.spef
} else {
    set_parasitic_estimates
    estimate_parasitics -placement
}

# TIMING VIEW
set lib_file $out_dir/${level}_[string tolower $corner].lib
write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level $lib_file

# LEF VIEW
# Every layer that the partition occupies is closed over its whole area, so
# the top can cross it only above M5.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}

# SUPPLY PINS
# The model lists the supply ports as plain inputs, which the top would read
# as undriven signal pins. They are removed and stay in the LEF alone.
set channel [open $lib_file]
set text [read $channel]
close $channel
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set name [$bterm getName]
    if {![regsub "\n\[ \t\]*pin\\(\"$name\"\\) *\\{\[^{}\]*\\}" $text "" text]} {
        fail "supply pin $name not found in $lib_file"
    }
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel

# REPORT
set pins [regexp -all {\n\s*pin\s*\(} $text]
set arcs [regexp -all {\n\s*timing\s*\(} $text]
set report [open $build/reports/abstract_[string tolower $corner].txt w]
puts $report "source $source"
puts $report "corner $corner"
puts $report "unplaced_instances $unplaced"
puts $report "liberty_pins $pins"
puts $report "liberty_arcs $arcs"
close $report
if {!$arcs} {
    fail "$lib_file has no timing arcs"
}
