source flow/common.tcl

# NETLIST
load_libraries SS
load_lefs
read_verilog $build/synth.v
link_design $design(top)

set block [ord::get_db_block]
set db [ord::get_db]
puts "scan: [rename_nets_apart $block] nets renamed apart from instances and ports"

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "port $name has no net"
    }
    return [$bterm getNet]
}
set enable_net [port_net $block $design(scan_enable)]
set test_net [port_net $block test_mode]

# FLOP SWAP
# SDFH has the plain flop's CLK, D and QN, so the swap keeps every function
# and adds SE on the scan enable. SI stays open until the chains are stitched
# by location after placement.
set swaps [dict create {*}$tech(scan_flops)]
set swapped [dict create]
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $swaps $old_master]} continue
    set new_master [$db findMaster [dict get $swaps $old_master]]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $enable_net
    dict incr swapped $old_master
}

# CLOCK GATES
# Synthesis tied each gate's test enable low. Test mode holds the gates open
# so that every flop shifts.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    $iterm disconnect
    $iterm connect $test_net
    incr gates
}

# Tie cells left without a load are removed
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set pin [lindex $tech(tie_low) 1]
    if {[string match TIEHI* [[$inst getMaster] getName]]} {
        set pin [lindex $tech(tie_high) 1]
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
    }
}

# CHECKS
set left 0
foreach inst [$block getInsts] {
    if {[string match DFFHQ* [[$inst getMaster] getName]]} { incr left }
}
set channel [open $build/reports/scan.txt w]
dict for {master count} $swapped {
    puts $channel "swapped $master $count"
}
puts $channel "unswapped_flops $left"
puts $channel "clock_gates_on_test_mode $gates"
close $channel
if {$left} {
    fail "$left flops have no scan equivalent"
}
if {![dict size $swapped]} {
    fail "no flops found to swap"
}

write_stage scan
