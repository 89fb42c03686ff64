yosys -import

# SESSION
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source $::env(FLOW_TECH)
source flow/$level/setup.tcl
file mkdir $build/reports

set map_libs {}
foreach lib $tech(libs,SS) {
    if {[string match *_$tech(vt_free)VT_* [file tail $lib]]} {
        lappend map_libs $lib
    }
}
set lib_args {}
foreach lib $map_libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $tech(synth_dont_use) {
    lappend dont_use_args -dont_use $pattern
}

# READ
foreach lib $map_libs {
    read_liberty -lib $lib
}
foreach lib $tech(macro_libs) {
    read_liberty -lib $lib
}
read_slang -D SYNTHESIS --ignore-assertions --top $design(top) {*}$design(rtl)
hierarchy -check -top $design(top)

# GENERIC SYNTHESIS
synth -top $design(top) -flatten -run :fine

# FLOPS TO BITS
# Queues and landing buffers are mapped to flops, and every flop is split to
# single bits, so that the gate threshold below counts bits, not words.
memory_map
opt -full
techmap
opt -fast

# Clock gating drops the enable of every flop it gates. A flop whose
# synchronous reset overrides its enable would then miss a reset while its
# gate is closed, so such flops become plain enabled flops first.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_P??_} 01 -cell {$_DFFE_PP_} 01 -cell {$_DFFE_P??P_} 01 -cell {$_SDFF_P??_} 01 -cell {$_SDFFCE_P??P_} 01

# Enables of eight or more flops become clock gates. SE is tied low here and
# moved to test_mode by the scan stage.
clockgate -pos ICGx1_ASAP7_75t_$tech(vt_free) ENA:CLK:GCLK -tie_lo SE -min_net_size 8

synth -top $design(top) -run fine: -noabc
chformal -remove
opt -purge

# MAPPING
dfflibmap {*}$lib_args {*}$dont_use_args
opt
abc {*}$lib_args {*}$dont_use_args -D 1250
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)
insbuf -buf BUFx2_ASAP7_75t_$tech(vt_free) A Y
check -assert -mapped

# REPORTS
tee -o $build/reports/synth_stat.txt stat {*}$lib_args

# Cell counts: all cells, and logic cells without buffers, inverters and ties
set all 0
set buffers 0
set macros 0
set flops 0
set channel [open $build/reports/synth_stat.txt]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+(\d+)\s+(?:[-\d.E+]+\s+)?(\S+_ASAP7_75t_\S+|fakeram\S+)$} $line -> count type]} continue
    incr all $count
    if {[regexp {^(BUF|INV|HB|TIE)} $type]} { incr buffers $count }
    if {[string match fakeram* $type]} { incr macros $count }
    if {[regexp {^(DFF|SDF)} $type]} { incr flops $count }
}
close $channel
set channel [open $build/reports/synth_cells.txt w]
puts $channel "cells_all $all"
puts $channel "cells_logic [expr {$all - $buffers - $macros}]"
puts $channel "cells_buffer_inverter_tie $buffers"
puts $channel "flops $flops"
puts $channel "macros $macros"
close $channel
if {$all == 0} {
    error "no cells counted in synth_stat.txt"
}

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
