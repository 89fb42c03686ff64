# Usage: tclsh flow/stage.tcl LEVEL STAGE
# Runs one stage of one level when the content of its scripts or inputs has
# changed since its last good run, and fails on the messages listed below.

lassign $argv level stage
set build build/$level
set tech_file build/tech/asap7.tcl
set threads [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 8}]

proc fail {message} {
    puts stderr "stage: $message"
    exit 1
}

if {![file exists flow/$level/setup.tcl]} { fail "no level $level" }
if {![file exists $tech_file]} { fail "$tech_file missing, run the tech target first" }

# Level settings, read in a child interpreter because only the file lists are needed here
set settings [interp create]
$settings eval [list source $tech_file]
$settings eval [list source flow/$level/setup.tcl]
set rtl [$settings eval {set design(rtl)}]
set sdc [$settings eval {set design(sdc)}]
set views [$settings eval {expr {[info exists design(views)] ? $design(views) : {}}}]   ;# partition views read by every stage
set stream_lefs [$settings eval {concat [list $tech(tech_lef)] $tech(cell_lefs) $tech(macro_lefs)}]
set stream_gds [$settings eval {concat $tech(cell_gds) [expr {[info exists design(partition_gds)] ? $design(partition_gds) : {}}]}]
set klayout_tech [$settings eval {set tech(klayout_tech)}]
set top [$settings eval {set design(top)}]
interp delete $settings

# STAGES
# name: tool, entry script, scripts it sources, inputs, output
set stages [dict create \
    synth     [list yosys    flow/synth.tcl     {}                                        $rtl                         synth.v] \
    scan      [list openroad flow/scan.tcl      {flow/common.tcl}                         [list $build/synth.v]       scan.odb] \
    floorplan [list openroad flow/floorplan.tcl [list flow/common.tcl flow/$level/floorplan.tcl] [list $build/scan.odb] floorplan.odb] \
    grid      [list openroad flow/grid.tcl      [list flow/common.tcl flow/$level/grid.tcl] [list $build/floorplan.odb] grid.odb] \
    place     [list openroad flow/place.tcl     {flow/common.tcl}                         [list $build/grid.odb $sdc] place.odb] \
    stitch    [list openroad flow/stitch.tcl    {flow/common.tcl}                         [list $build/place.odb]     stitch.odb] \
    cts       [list openroad flow/cts.tcl       {flow/common.tcl flow/divided_hold.tcl}   [list $build/stitch.odb $sdc] cts.odb] \
    groute    [list openroad flow/groute.tcl    {flow/common.tcl}                         [list $build/cts.odb $sdc]  groute.odb] \
    route     [list openroad flow/route.tcl     {flow/common.tcl}                         [list $build/groute.odb $sdc] route.odb] \
    eco       [list openroad flow/eco.tcl       {flow/common.tcl flow/extract.tcl}        [list $build/route.odb $sdc] eco.odb] \
    final     [list openroad flow/finish.tcl    {flow/common.tcl}                         [list $build/eco.odb $sdc]   final.odb] \
    gds       [list klayout  flow/gds.py        {}                                        [concat [list $build/final.def] $stream_gds] final.gds] \
]

# Partition views, one corner a session, from the stage named by
# ABSTRACT_SOURCE (place unless given)
set abstract_source [expr {[info exists env(ABSTRACT_SOURCE)] ? $env(ABSTRACT_SOURCE) : "place"}]
foreach corner {ss tt ff} {
    set abstract_inputs [list $build/$abstract_source.odb $sdc]
    if {$abstract_source eq "final"} {
        lappend abstract_inputs $build/final.spef
    }
    dict set stages abstract_$corner [list openroad flow/abstract.tcl {flow/common.tcl} $abstract_inputs abstract/${level}_$corner.lib]
}

if {![dict exists $stages $stage]} { fail "unknown stage $stage" }
lassign [dict get $stages $stage] tool entry sourced inputs output
lappend inputs {*}$views
# A level's own file for a stage is sourced by the stage's entry script
set stage_base [regsub {_(ss|tt|ff)$} $stage {}]
if {[file exists flow/$level/$stage_base.tcl] && "flow/$level/$stage_base.tcl" ni $sourced} {
    lappend sourced flow/$level/$stage_base.tcl
}
set scripts [concat [list $entry] $sourced]

# Messages that fail a stage even when the tool carries on
set fatal {
    {\[ERROR}
    {FLOW-ERROR}
    {\[WARNING STA-\d+\].*not found}
    {\[WARNING STA-\d+\].*matches nothing}
    {ERROR:}
}

# STAMP
set files [concat [list flow/stage.tcl flow/$level/setup.tcl $tech_file] $scripts $inputs]
foreach file $files {
    if {![file exists $file]} { fail "input $file missing" }
}
switch $tool {
    yosys { set version [exec yosys -V] }
    klayout { set version [exec klayout -v] }
    default { set version [exec openroad -version] }
}
set lines [list "tool $version" "threads $threads"]
foreach {sum name} [exec sha256sum {*}$files] {
    lappend lines "$sum $name"
}
set stamp [join $lines "\n"]
set stamp_file $build/$stage.stamp
if {[file exists $stamp_file] && [file exists $build/$output]} {
    set channel [open $stamp_file]
    set old [read $channel]
    close $channel
    if {$old eq $stamp} {
        puts "stage: $level $stage is up to date"
        exit 0
    }
}
file delete $stamp_file

# RUN
file mkdir $build/logs
set log $build/logs/$stage.log
set env(FLOW_LEVEL) $level
set env(FLOW_BUILD) $build
set env(FLOW_TECH) $tech_file
set env(FLOW_THREADS) $threads
set env(FLOW_STAGE) $stage
set env(FLOW_ABSTRACT_SOURCE) $abstract_source
puts "stage: $level $stage (log in $log)"
set start [clock seconds]
switch $tool {
    yosys {
        set command [list yosys -c $entry]
    }
    klayout {
        # The SRAM models have no layout, so their cells may stay empty
        set command [list klayout -b -r $entry -rd tech_file=$klayout_tech -rd def_file=$build/final.def \
            -rd out=$build/final.gds -rd top=$top -rd lefs=[join $stream_lefs] -rd gds=[join $stream_gds] \
            -rd empty=fakeram.*]
    }
    default {
        set command [list openroad -no_init -no_splash -threads $threads -exit $entry]
    }
}
set status [catch {exec {*}$command > $log 2>@1} result]
set seconds [expr {[clock seconds] - $start}]
if {$status} {
    fail "$level $stage failed after $seconds s, see $log"
}

set channel [open $log]
set text [read $channel]
close $channel
foreach pattern $fatal {
    set hits [regexp -all -inline -line "^.*$pattern.*\$" $text]
    if {[llength $hits]} {
        puts stderr [join [lrange $hits 0 9] "\n"]
        fail "$level $stage: [llength $hits] lines match '$pattern' in $log"
    }
}
if {![file exists $build/$output]} { fail "$level $stage wrote no $output" }

set channel [open $stamp_file w]
puts -nonewline $channel $stamp
close $channel
puts "stage: $level $stage done in $seconds s"
