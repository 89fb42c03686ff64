# Usage: tclsh scripts/scan_shift.tcl models OUT
#        tclsh scripts/scan_shift.tcl run LEVEL ROOT [BREAK]
# BREAK is a scan_in bit whose chain gets its middle scan input tied low in a
# copy of the netlist.

set simulator_jobs 4
set tail_bits 256                       ;# bits checked on the longest chain

proc fail {message} {
    puts "scan-shift: $message"
    exit 1
}

proc read_text {path} {
    if {![file exists $path]} {
        fail "$path missing"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Written only on a change, so that the simulator is not rebuilt for nothing
proc write_text {path text} {
    if {[file exists $path] && [read_text $path] eq $text} {
        return
    }
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# CELL MODELS
# Yosys writes a model of every kit cell from its Liberty function. The clock
# gate has none there, and the asynchronous reset flop takes the bench's own
# model, so both come from tb/cell_models.sv, copied for the SLVT names too.
proc write_models {out} {
    source build/tech/asap7.tcl
    set hand [read_text tb/cell_models.sv]
    set hand_names [regexp -all -inline -line {^module\s+(\w+)} $hand]
    set hand_names [lmap {line name} $hand_names {set name}]
    set hand_names [concat $hand_names [lmap name $hand_names {regsub {_L$} $name _SL}]]

    file mkdir [file dirname $out]
    set commands [lmap lib $tech(libs,TT) {list read_liberty -ignore_miss_func $lib}]
    lappend commands [list write_verilog -noattr $out.yosys]
    exec yosys -q -p [join $commands "; "] 2>@1

    set models {}
    set keep 1
    foreach line [split [read_text $out.yosys] "\n"] {
        if {[regexp {^module\s+(\w+)} $line -> name]} {
            set keep [expr {$name ni $hand_names}]
        }
        if {$keep && $line ne ""} {
            append models $line "\n"
        }
    }
    file delete $out.yosys
    append models $hand [regsub -all {(\w+)_ASAP7_75t_L\M} $hand {\1_ASAP7_75t_SL}]
    set channel [open $out w]
    puts -nonewline $channel $models
    close $channel
}

if {[lindex $argv 0] eq "models"} {
    write_models [lindex $argv 1]
    exit 0
}

lassign $argv command level root break_bit
# The stage whose database the netlists were written from
set stage [expr {[info exists ::env(SCAN_STAGE)] ? $::env(SCAN_STAGE) : "stitch"}]
if {$command ne "run" || $level eq "" || $root eq ""} {
    fail "usage: tclsh scripts/scan_shift.tcl run LEVEL ROOT \[BREAK\]"
}

# LEVEL SETTINGS
proc level_settings {level} {
    if {![file exists flow/$level/setup.tcl]} {
        fail "no level $level"
    }
    set settings [interp create]
    $settings eval [list source flow/$level/setup.tcl]
    set design [$settings eval {array get design}]
    interp delete $settings
    return $design
}
array set design [level_settings $level]
set levels [list $level]
if {[info exists design(partition)]} {
    lappend levels $design(partition)
}

# CHAIN LISTS
# One entry a chain: scan_in bit, scan_out bit, flops as {name master}
proc read_chains {path} {
    set chains {}
    set flops {}
    foreach line [split [read_text $path] "\n"] {
        if {$line eq ""} continue
        lassign [split $line " "] kind name master
        switch -- $kind {
            chain { set flops {} }
            scan_in { regexp {\[(\d+)\]} $name -> in_bit }
            flop { lappend flops [list $name $master] }
            scan_out {
                regexp {\[(\d+)\]} $name -> out_bit
                lappend chains [list $in_bit $out_bit $flops]
            }
            default { fail "$path: unparsed line '$line'" }
        }
    }
    if {![llength $chains]} {
        fail "$path lists no chain"
    }
    return $chains
}

# NETLISTS
# Instance names as the chain lists give them, that is without the escape
proc read_netlist {path} {
    set text [read_text $path]
    set instances [dict create]
    foreach {match master name} [regexp -all -inline -line {^\s+(\w+)\s+(\\\S+|\w+)\s*\(} $text] {
        dict set instances [string trimleft $name \\] $master
    }
    set ports [dict create]
    foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
        set width 1
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            set width [expr {$high - $low + 1}]
        }
        dict set ports $name [list $direction $width]
    }
    regexp {module\s+(\w+)} $text -> module
    return [list $module $ports $instances $text]
}

set out $root/$level/scan_shift
if {$break_bit ne ""} {
    set out $root/$level/scan_shift_break
}
file mkdir $out
foreach name $levels {
    set netlist($name) $root/$name/scan_shift/$stage.v
    lassign [read_netlist $netlist($name)] module($name) ports($name) instances($name) text($name)
    if {$module($name) ne $name} {
        fail "$netlist($name) holds module $module($name), not $name"
    }
    set chains($name) [read_chains $root/$name/reports/scan_chains.txt]
}
foreach port {scan_in scan_out} {
    if {![dict exists $ports($level) $port]} {
        fail "$netlist($level) has no $port port"
    }
}

# Every flop of the kit's scan family has only QN, so each one inverts. The
# netlist's cell counts, because a later stage may resize a flop.
proc chain_problem {flops instances} {
    foreach flop $flops {
        set name [lindex $flop 0]
        if {![dict exists $instances $name]} {
            return "flop $name is not in the netlist"
        }
        if {![string match SDF* [dict get $instances $name]]} {
            return "flop $name is a [dict get $instances $name] in the netlist, not a scan flop of the kit"
        }
    }
    return ""
}

# SIMULATED CHAINS
# label, scan_in bit, scan_out bit, length, inversion, owner level, flops
set simulated {}
set missing {}
foreach chain $chains($level) {
    lassign $chain in_bit out_bit flops
    set label "$level chain $in_bit"
    set problem [chain_problem $flops $instances($level)]
    if {$problem ne ""} {
        lappend missing "$label: $problem"
        continue
    }
    lappend simulated [list $label $in_bit $out_bit [llength $flops] [expr {[llength $flops] % 2}] $level $flops]
}

# A partition's chain c leaves the top at bit index * chains + c
if {[info exists design(partition)]} {
    set partition $design(partition)
    set per_partition [llength $chains($partition)]
    set found 0
    dict for {name master} $instances($level) {
        if {$master ne $partition} continue
        if {![regexp $design(partition_key) $name -> index]} {
            fail "partition instance $name does not match $design(partition_key)"
        }
        incr found
        foreach chain $chains($partition) {
            lassign $chain in_bit out_bit flops
            set label "$name chain $in_bit"
            set problem [chain_problem $flops $instances($partition)]
            if {$problem ne ""} {
                lappend missing "$label: $problem"
                continue
            }
            lappend simulated [list $label [expr {$index * $per_partition + $in_bit}] [expr {$index * $per_partition + $out_bit}] \
                [llength $flops] [expr {[llength $flops] % 2}] $partition $flops]
        }
    }
    if {!$found} {
        lappend missing "$level: no instance of $partition in the netlist"
    }
}
set expected [expr {[llength $simulated] + [llength $missing]}]

# BROKEN COPY
# The middle flop of the chain on scan_in[BREAK] gets its SI tied low
if {$break_bit ne ""} {
    set target ""
    foreach chain $simulated {
        if {[lindex $chain 1] == $break_bit} {
            set target $chain
        }
    }
    if {$target eq ""} {
        fail "no simulated chain on scan_in\[$break_bit\]"
    }
    lassign $target label in_bit out_bit length inverts owner flops
    set victim [lindex $flops [expr {$length / 2}] 0]
    set pattern "(\\n\\s+\\w+\\s+\\\\?[regsub -all {\W} $victim {\\&}]\\s*\\(\[^;\]*\\.SI\\()\[^)\]*(\\))"
    set broken [regsub $pattern $text($owner) {\11'b0\2} text($owner)]
    if {!$broken} {
        fail "flop $victim not found in $netlist($owner)"
    }
    set netlist($owner) $out/$owner.v
    write_text $netlist($owner) $text($owner)
    set shared [expr {$owner eq $level ? "" : ", so this chain breaks in every $owner instance"}]
    puts "scan-shift: SI of $victim ($label, flop [expr {$length / 2 + 1}] of $length) tied low in $netlist($owner)$shared"
}

# BENCH INCLUDES
set longest 0
foreach chain $simulated {
    set longest [expr {max($longest, [lindex $chain 3])}]
}
set width [lindex [dict get $ports($level) scan_in] 1]
set svh "localparam int CHAINS = [llength $simulated];\n"
append svh "localparam int SCAN_WIDTH = $width;\n"
append svh "localparam int CYCLES = [expr {$longest + $tail_bits}];\n"
foreach {function column type} {chain_in 1 int chain_out 2 int chain_length 3 int chain_inverts 4 bit chain_label 0 string} {
    append svh "\nfunction automatic $type ${function}(int chain);\n  case (chain)\n"
    set index 0
    foreach chain $simulated {
        set value [lindex $chain $column]
        if {$type eq "string"} {
            set value "\"$value\""
        }
        append svh "    $index: return $value;\n"
        incr index
    }
    append svh "    default: return [expr {$type eq "string" ? {""} : 0}];\n  endcase\nendfunction\n"
}
write_text $out/scan_chains.svh $svh

# Shift mode: the scan controls high, every active-low input (the resets)
# high, every other input low
set connections {}
dict for {name port} $ports($level) {
    lassign $port direction port_width
    if {$name eq $design(clock_port)} {
        set value clk
    } elseif {$name in {scan_in scan_out}} {
        set value $name
    } elseif {$direction eq "output"} {
        set value ""
    } elseif {$name in [list $design(scan_enable) test_mode] || [string match *_n $name]} {
        set value "'1"
    } else {
        set value "'0"
    }
    lappend connections "    .$name\($value\)"
}
write_text $out/scan_dut.svh "$level dut (\n[join $connections ",\n"]\n);\n"

# BUILD
# Verilator, rebuilt only when a source or the command changes
set sources [list $root/scan_shift/cell_models.v tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv]
foreach name $levels {
    lappend sources $netlist($name)
}
lappend sources tb/scan_shift_tb.sv
set build_command [list verilator --binary -j $simulator_jobs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --timing --timescale 1ns/1ps --top-module scan_shift_tb -I$out --Mdir $out/obj -o ../scan_shift_tb \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"]

# The partition is verilated once as its own block. Flattening its eight
# instances into the top took Verilator 16 minutes, against 2 this way.
if {[info exists design(partition)]} {
    write_text $out/partition.vlt "`verilator_config\nhier_block -module \"$design(partition)\"\n"
    lappend build_command --hierarchical
    lappend sources $out/partition.vlt
}
lappend build_command {*}$sources
set stamp [join [concat [list $build_command] [exec sha256sum {*}$sources $out/scan_chains.svh $out/scan_dut.svh]] "\n"]
if {![file exists $out/scan_shift_tb] || ![file exists $out/build.stamp] || [read_text $out/build.stamp] ne $stamp} {
    file delete $out/build.stamp
    puts "scan-shift: building the bench (log in $out/build.log)"
    set start [clock seconds]
    if {[catch {exec {*}$build_command > $out/build.log 2>@1}]} {
        puts [exec tail -n 20 $out/build.log]
        fail "bench build failed, see $out/build.log"
    }
    puts "scan-shift: built in [expr {[clock seconds] - $start}] s"
    write_text $out/build.stamp $stamp
}

# RUN
set start [clock milliseconds]
set status [catch {exec $out/scan_shift_tb > $out/run.log 2>@1}]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set passed 0
set failed 0
foreach line [split [read_text $out/run.log] "\n"] {
    if {[string match "pass *" $line]} {
        incr passed
        puts $line
    } elseif {[string match "FAIL *" $line]} {
        incr failed
        puts $line
    }
}
foreach problem $missing {
    puts "FAIL  $problem"
    incr failed
}

# A crash or a short log leaves chains without a line
set silent [expr {$expected - $passed - $failed}]
if {$status || $silent} {
    puts [exec tail -n 5 $out/run.log]
    puts "scan-shift: simulation exit status $status, $silent chains without a result"
    incr failed $silent
}
puts [format "scan-shift: simulation of %d cycles took %.2f s" [expr {$longest + $tail_bits}] $seconds]
puts "scan-shift: $passed chains passed, $failed failed"
exit [expr {$failed || $status ? 1 : 0}]
