source flow/common.tcl

set mode $::env(HANDOFF_MODE)
set corner [string toupper $::env(HANDOFF_CORNER)]
set out_dir $::env(HANDOFF_DIR)
set sdc constraints/${level}_$mode.sdc
file mkdir $out_dir

# DATABASE
# One corner a session, because with several loaded a divided clock's
# latency mixes the corners.
load_corners [list $corner]
read_db $build/final.odb
read_spef $build/final.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SCAN CONTROLS
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# high, so in shift mode the gated registers would drop out of the mean.
# The scan controls are freed while the references are measured, because
# sign-off counts those registers in both modes.
unset_case_analysis [get_ports [list $design(scan_enable) test_mode]]

# PORT BUDGET REFERENCES
# The SDC finds its reference registers with the sign-off command's own
# procedure. The hand-off copy names the registers chosen at SS instead, so
# that the level above can read it with the netlist alone.
set channel [open $sdc]
set text [read $channel]
close $channel
set lines {}
set sourced 0
set references {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        incr sourced
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        set words [at_mean_arrival $clock]
        if {[llength $words] != 4} {
            fail "$clock reaches no register with a built tree, so its budgets have no reference"
        }
        set pin [get_full_name [lindex $words 3]]
        set mean [format %.1f [mean_clock_arrival $clock]]
        lappend lines "# Mean $clock arrival at the registers at $corner, $mean ps"
        lappend lines [list set $name [list -clock $clock -reference_pin $pin]]
        lappend references "$mode $corner $clock mean $mean ps, nearest register $pin"
        continue
    }
    lappend lines $line
}
if {$sourced != 1 || ![llength $references]} {
    fail "$sdc: $sourced lines source the arrival procedures and [llength $references] set a reference"
}
if {$corner eq "SS"} {
    set channel [open $out_dir/${level}_$mode.sdc w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
}

# REPORT
set report [open $build/reports/handoff_${mode}_[string tolower $corner].txt w]
foreach reference $references {
    puts $report $reference
    puts "handoff: $reference"
}
close $report
