lassign $argv level root
set failures {}

proc finish {} {
    global failures
    if {[llength $failures]} {
        puts "stage-margins: FAIL ([join $failures {, }])"
        exit 1
    }
    puts "stage-margins: PASS"
    exit 0
}

# MARGINS
set margins_file flow/$level/margins.tcl
if {![file exists $margins_file]} {
    lappend failures "$margins_file missing"
    finish
}
source $margins_file
foreach stage {place cts groute} {
    if {![info exists margin($stage)] || ![string is double -strict $margin($stage)] || $margin($stage) < 0} {
        lappend failures "no margin for $stage in $margins_file"
    }
}
if {[llength $failures]} { finish }

# SUMMARIES
# The routed result is timed on the extraction of the routed wires before
# the ECO repairs them (eco_before), since a move that the ECO's own repair
# makes is no error of an earlier stage's estimate.
foreach stage {place cts groute eco_before} {
    set file $root/$level/reports/${stage}_summary.txt
    if {![file exists $file]} {
        lappend failures "$file missing"
        continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^setup_wns_ps\s+(\S+)\s*$} $text -> value] || ![string is double -strict $value]} {
        lappend failures "no setup_wns_ps in $file"
        continue
    }
    set wns($stage) $value
}
if {[llength $failures]} { finish }

# Every summary is written with its stage's database, so the summaries
# belong to one build when the stamps chain from placement to the ECO.
source scripts/stamp_chain.tcl
lappend failures {*}[stamp_chain_problems $root/$level {place stitch cts groute route eco}]

# MOVES TO THE EXTRACTED RESULT
puts [format "routed setup WNS %.1f ps (SS, extracted, before the ECO)" $wns(eco_before)]
foreach stage {place cts groute} {
    set move [expr {$wns(eco_before) - $wns($stage)}]
    puts [format "%s: setup WNS %.1f ps, moved %+.1f ps to the routed result, margin %g ps" $stage $wns($stage) $move $margin($stage)]
    if {abs($move) > $margin($stage)} {
        lappend failures [format "%s moved %+.1f ps, margin %g ps" $stage $move $margin($stage)]
    }
}
finish
