set root $::env(CHECK_ROOT)
set out $::env(CHECK_OUT)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set scene ${mode}_[string tolower $corner]
set top home_slice
set partition home_subbank
set copies 8

proc finish {failures} {
    global scene
    if {[llength $failures]} {
        puts "flat-timing $scene: FAIL ([join $failures {, }])"
        exit 1
    }
    puts "flat-timing $scene: PASS"
    exit 0
}

# Runs a command and echoes what it reported, but for the placeholders of
# physical cells. Returns the other lines that name something not found,
# which would leave part of the design untimed.
proc reading {command} {
    global physical
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {module (\S+) not found} $line -> cell] && [regsub {_ASAP7_75t_[A-Z]+$} $cell {}] in $physical} continue
        if {$line ne ""} { puts $line }
        if {[regexp {^Warning.*not found} $line]} { lappend found $line }
    }
    if {$status} {
        puts $message
        finish [list "[lindex $command 0] stopped: $message"]
    }
    return $found
}

# True when a driver's net reaches a leaf input or an output port
proc loaded {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { return 1 }
    set found 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            set found 1
            break
        }
    }
    $pins finish
    return $found
}

source build/tech/asap7.tcl
file mkdir $out
set libs [concat $tech(libs,$corner) $tech(macro_libs)]

# LIBRARIES AND NETLISTS
# Fill, decap and tap cells of every threshold flavor have no Liberty view
# and stay empty boxes. Any other cell or module that is not found fails the
# check, and each partition instance must be linked to the partition's
# netlist rather than left empty.
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}
set physical [lmap cell [concat $tech(fill_cells) [list $tech(tap_cell)]] {regsub {_ASAP7_75t_[A-Z]+$} $cell {}}]
set problems {}
lappend problems {*}[reading [list read_verilog $root/$top/final.v]]
lappend problems {*}[reading [list read_verilog $root/$partition/final.v]]
lappend problems {*}[reading [list link_design $top]]
set linked 0
for {set index 0} {$index < $copies} {incr index} {
    set cell [get_cells -quiet u_subbank_$index]
    if {[llength $cell] == 1 && [get_property $cell ref_name] eq $partition && [get_property $cell is_hierarchical]} {
        incr linked
    }
}
puts "partition_instances $linked of $copies linked to the $partition netlist"
if {$linked != $copies} { lappend problems "$linked of $copies partition instances linked" }
if {[llength $problems]} {
    finish [list "[llength $problems] netlist problems, first: [lindex $problems 0]"]
}

# PARASITICS
# The top's own nets, then each partition copy under its instance, all in
# one set that the scene names.
foreach level [list $top $partition] {
    set channel [open $root/$level/final.spef]
    set header [read $channel 2000]
    close $channel
    if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider($level)]} {
        finish [list "no *DIVIDER in $root/$level/final.spef"]
    }
}
sta::set_path_divider $divider($top)
lappend problems {*}[reading [list read_spef -name flat $root/$top/final.spef]]
sta::set_path_divider $divider($partition)
for {set index 0} {$index < $copies} {incr index} {
    lappend problems {*}[reading [list read_spef -name flat -path u_subbank_$index $root/$partition/final.spef]]
}
sta::set_path_divider /
define_scene $scene -liberty $libs -spef flat

# Drivers without parasitics are allowed only where nothing is loaded, as
# on the dummy loads of the clock tree.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated 0
foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[loaded $name]} {
        if {$unannotated < 10} { puts "no parasitics: $name" }
        incr unannotated
    }
}
puts "unannotated_loaded_drivers $unannotated"
if {$unannotated} { lappend problems "$unannotated loaded drivers without parasitics" }
if {[llength $problems]} {
    finish [list "[llength $problems] parasitics problems, first: [lindex $problems 0]"]
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/${top}_$mode.sdc
set_propagated_clock [all_clocks]

# In shift mode test_mode holds the lite clock gate open. With a constant on
# the gate's SE pin, OpenSTA passes no edge of clk through the gate to the
# generated clock: lite_clk then starts at the gate's output with no source
# latency, and no common clock path with clk is credited on the hops between
# them (flat hold -46.0 ps where sign-off reads +46.4 ps on the same hop, run
# "Home slice, lite_clk balanced"). This scene therefore lifts the case on
# test_mode. Every arc in its fanout is then timed at either value, which
# contains the paths of shift mode, and lite_clk takes its latency through
# the gate.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
    sta::find_timing_cmd 1
    set gate [get_pins u_clock_reset.u_lite_gate.u_icg/GCLK]
    set late [get_property $gate arrival_max_rise]
    set early [get_property $gate arrival_min_rise]
    puts [format "lite_clk source latency %.1f ps early, %.1f ps late, test_mode not held" $early $late]
    if {!($early > 0 && $late >= $early)} {
        finish [list "no source latency for lite_clk at the gate ($early, $late)"]
    }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# SLACK
# Port budgets are judged by the signoff command at each level, against that
# level's mean clock arrival. In this flat session the SDC's mean also counts
# the partitions' registers, so paths from or to a port are reported here
# but not judged.
# Setup before hold, because sta 3.1.0 crashed on a max search after a min
# search in a session with several scenes.
proc port_path {path} {
    foreach side {startpoint endpoint} {
        if {[[get_property $path $side] is_top_level_port]} { return 1 }
    }
    return 0
}

set searched 10000
set options {-format full_clock_expanded -fields {fanout capacitance slew} -digits 1}
sta::parse_report_path_options report_checks options full 0
set failures {}
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count $searched \
        -endpoint_path_count 1 -sort_by_slack]
    set internal {}
    set ports {}
    foreach path $paths {
        if {[port_path $path]} {
            lappend ports $path
        } else {
            lappend internal $path
        }
    }
    if {[llength $ports]} {
        puts [format "%s port paths (not judged) worst slack %.1f ps at %s" $check \
            [get_property [lindex $ports 0] slack] [get_full_name [get_property [lindex $ports 0] endpoint]]]
    }
    if {![llength $internal]} {
        puts "$check: no register path among the [llength $paths] worst endpoints"
        lappend failures "no $check register path"
        continue
    }
    set worst [get_property [lindex $internal 0] slack]
    set endpoint [get_full_name [get_property [lindex $internal 0] endpoint]]
    puts [format "%s worst slack %.1f ps at %s" $check $worst $endpoint]
    sta::redirect_file_begin $out/${scene}_$check.txt
    sta::report_path_ends [lrange $internal 0 9]
    puts "PORT PATHS (not judged)"
    sta::report_path_ends [lrange $ports 0 4]
    sta::redirect_file_end
    if {$worst < 0} {
        lappend failures [format "%s %.1f ps" $check $worst]
    }
}
finish $failures
