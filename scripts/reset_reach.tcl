yosys -import
package require json

set scratch $::env(CHECK_OUT)/scratch
file mkdir $::env(CHECK_OUT)

# Names of the selected objects, without the module
proc objects {args} {
    select -write $::scratch {*}$args
    set channel [open $::scratch]
    set names [split [string trim [read $channel]] \n]
    close $channel
    lmap name $names {regsub {^[^/]*/} $name {}}
}

# Type, source line and connections of the selected cells
proc cells {args} {
    dump -o $::scratch {*}$args
    set result {}
    set cell {}
    set source {}
    set channel [open $::scratch]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*attribute \\src "(.*)"$} $line -> source]} continue
        if {[regexp {^\s*cell (\S+) (\S+)$} $line -> type name]} {
            set cell [string trimleft $name \\]
            dict set result $cell type [string trimleft $type \\]
            dict set result $cell src $source
        } elseif {$cell ne {} && [regexp {^\s*connect \\(\S+) (.*)$} $line -> port value]} {
            dict set result $cell $port $value
        } elseif {[regexp {^\s*end$} $line]} {
            set cell {}
            set source {}
        }
    }
    close $channel
    return $result
}

# Selection pattern for exactly one name
proc exact {name} {
    string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} [string trimleft $name \\]
}

# Selection terms for the union of several patterns
proc union {prefix patterns} {
    set terms [list $prefix[lindex $patterns 0]]
    foreach pattern [lrange $patterns 1 end] {
        lappend terms $prefix$pattern %u
    }
    return $terms
}

# Cells of a type that matches none of the patterns fail. They are removed,
# so that the steps after them see only cells they understand.
proc reject_unknown {patterns} {
    tee -q -o $::scratch stat -json
    set channel [open $::scratch]
    set statistics [json::json2dict [read $channel]]
    close $channel
    dict for {module data} [dict get $statistics modules] {
        foreach type [dict keys [dict get $data num_cells_by_type]] {
            set known 0
            foreach pattern $patterns {
                if {[string match $pattern $type]} {
                    set known 1
                }
            }
            if {$known} continue
            dict for {cell data} [cells t:[exact $type]] {
                lappend ::failures [list $cell "cell type $type not understood ([dict get $data src])"]
            }
            delete t:[exact $type]
        }
    }
}

proc constant {value} {
    regexp {^\d+'[01]+$} $value
}

# DESIGN
set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set files [dict get $design files]

set resets {}
foreach reset [concat [list [dict get $design reset]] [dict get $design more_resets]] {
    lappend resets [dict get $reset port] [expr {[dict get $reset active] eq "low" ? "1'0" : "1'1"}]
}

set macros {}
set models {}
foreach macro [dict get $design macros] {
    if {[llength [dict get $macro model]]} {
        lappend macros [dict get $macro name]
        lappend models {*}[dict get $macro model]
    }
}

# A case module is read with the RTL and checked in place of the top
if {[info exists ::env(RESET_REACH_CASE)] && $::env(RESET_REACH_CASE) ne ""} {
    lappend files $::env(RESET_REACH_CASE)
    set top [file rootname [file tail $::env(RESET_REACH_CASE)]]
}

# READ
read_verilog -sv -lib tb/cell_models.sv {*}$models
read_slang --threads 1 -D SYNTHESIS --ignore-assertions --top $top {*}$files
hierarchy -check -top $top
yosys proc
flatten
opt_clean
memory_collect

# CELL CLASSES
set flop_cell DFFASRHQNx1_ASAP7_75t_L
set gate_cell ICGx1_ASAP7_75t_L
set word_comb {$not $pos $neg $and $or $xor $xnor $reduce_and $reduce_or $reduce_xor $reduce_xnor $reduce_bool
    $logic_not $logic_and $logic_or $shl $shr $sshl $sshr $shift $shiftx $lt $le $eq $ne $eqx $nex $ge $gt
    $add $sub $mul $mux $pmux $bmux $demux $bwmux}
set word_state [list {$dff} {$dffe} {$sdff} {$sdffe} {$sdffce} $flop_cell $gate_cell {*}$macros]
set bit_comb {$_BUF_ $_NOT_ $_AND_ $_NAND_ $_OR_ $_NOR_ $_XOR_ $_XNOR_ $_ANDNOT_ $_ORNOT_ $_MUX_ $_NMUX_}
set bit_flops [list {$_DFF_?_} {$_DFFE_??_} {$_SDFF_???_} {$_SDFFE_????_} {$_SDFFCE_????_} $flop_cell]
set bit_state [concat $bit_flops $gate_cell $macros]

set failures {}
set found {}

# Flops with an asynchronous clear or preset other than the kit cell, latches
# and unknown cells are not understood.
reject_unknown [concat $word_comb $word_state {$mem_v2}]

# REGION
# Everything that a source reaches, and the fan-in of every flop that it
# reaches, is kept and mapped to single bits, so that the cones below follow
# bits rather than words. A memory is crossed from read address to read data,
# and one that a source writes becomes flops.
set memory_write {WR_DATA D WR_EN EN WR_ADDR {write address}}
set memory_rule -\$mem_v2\[[join [dict keys $memory_write] ,]\]
set word_rule $memory_rule:-[join $word_state ,]
set clock_rule +$gate_cell\[CLK,GCLK\]
set starts [concat [union w: [lmap {port value} $resets {exact $port}]] t:$flop_cell %co:+\[QN\] w:* %i %u]
select -set reach {*}$starts %co*:$word_rule
select -set ends @reach %co {*}[union t: $word_state] %i
select -set ends @ends @ends t:$gate_cell %i %co:+\[GCLK\] %co*:$clock_rule:$word_rule %co:+\[CLK\] {*}[union t: $word_state] %i %u
select -set memories @reach %co:+\[[join [dict keys $memory_write] ,]\] t:\$mem_v2 %i
select -set ends @ends @memories %u
select -set region @reach @ends %u @ends %ci1 %ci*:$word_rule:-\$mem_v2 %u t:$flop_cell %u
delete t:* @region %d
memory_map @memories

# Most flops have lost their fan-out here. They and their outputs are kept,
# so that a register keeps its own name unless it drives an output port.
setattr -set keep 1 {*}[union t: $word_state]
setattr -set keep 1 {*}[union t: $word_state] %co:+\[Q\] w:* %i

# Undefined mux inputs are resolved as synthesis resolves them, so that the
# branch of a reset does not count as a data dependence.
opt_expr -mux_undef
opt_clean -purge
opt_dff
techmap t:\$mem_v2 %n
opt_clean
splitnets -ports
reject_unknown [concat $bit_comb $bit_state {$mem_v2}]

# SOURCES
# Net and asserted value of each reset input, and of the output of each kit
# flop whose clear or preset is driven
set sources {}
foreach {port value} $resets {
    if {[objects i:[exact $port]] eq ""} {
        lappend failures [list $port "reset input not found"]
    } else {
        lappend sources $port $value
    }
}
foreach {cell data} [cells t:$flop_cell] {
    set clear [dict get $data RESETN]
    set preset [dict get $data SETN]
    if {[constant $clear] && [constant $preset]} continue
    if {$preset eq "1'1"} {
        lappend sources [dict get $data QN] 1'1
    } elseif {$clear eq "1'1"} {
        lappend sources [dict get $data QN] 1'0
    } else {
        lappend failures [list $cell "clear and preset both driven, not understood"]
    }
}
design -save region

# PER SOURCE
set pin_classes {D D E EN R reset C clock RESETN reset SETN reset CLK clock}
set bit_comb_rule +[join $bit_comb ,]
set modified 1
foreach {net value} $sources {
    set source [string trimleft $net \\]
    if {$modified} {
        design -load region
        select -set flops {*}[union t: $bit_flops]
        set modified 0
    }

    # Reached pins
    if {[objects w:[exact $net]] eq ""} {
        lappend failures [list $source "source net not found"]
        continue
    }
    select -set cone w:[exact $net] %co*:$memory_rule:$bit_comb_rule,\$mem_v2
    set reached {}
    foreach {pin class} $pin_classes {
        foreach cell [objects @cone %co:+\[$pin\] @flops %i] {
            dict lappend reached $cell $class
        }
    }
    foreach cell [objects @cone %co {*}[union t: $macros] %i] {
        dict lappend reached $cell "macro pin"
    }
    foreach {pin class} $memory_write {
        foreach memory [objects @cone %co:+\[$pin\] t:\$mem_v2 %i] {
            dict lappend found [list $memory $source] $class
        }
    }
    foreach cell [objects @cone %co:+\[CLK\] t:$gate_cell %i] {
        dict lappend reached $cell clock
    }

    # Flops behind a reached clock gate
    set gates {}
    foreach gate [objects @cone %co:+\[ENA,SE\] t:$gate_cell %i] {
        foreach cell [objects c:[exact $gate] %co:+\[GCLK\] %co*:$clock_rule:$bit_comb_rule %co:+\[C,CLK\] @flops %i] {
            dict lappend reached $cell "clock gate"
            dict lappend gates $cell $gate
        }
    }
    puts "source $source, asserted $value, reaches [dict size $reached] cells"
    if {![dict size $reached]} continue

    # Next state with the source asserted, every other input unknown
    connect -set $net $value
    dffunmap
    opt_expr -keepdc
    set modified 1
    set state [cells {*}[union c: [lmap cell [concat [dict keys $reached] {*}[dict values $gates]] {exact $cell}]]]

    dict for {cell classes} $reached {
        set data [dict get $state $cell]
        set type [dict get $data type]
        set next {}
        if {$type eq $flop_cell} {
            set register $cell
            set clear [dict get $data RESETN]
            set preset [dict get $data SETN]
            set input [dict get $data D]
            if {$preset ne "1'1"} {
                lappend next 1'0
            }
            if {$preset ne "1'0" && $clear ne "1'1"} {
                lappend next 1'1
            }
            if {$preset ne "1'0" && $clear ne "1'0"} {
                lappend next [expr {$input eq "1'0" ? "1'1" : $input eq "1'1" ? "1'0" : "x"}]
            }
        } elseif {[string match {$_DFF_?_} $type]} {
            set register [regsub {\[\d+\]$} [string trimleft [dict get $data Q] \\] {}]
            lappend next [dict get $data D]
        } else {
            set register $cell
            lappend next x
        }
        foreach gate [expr {[dict exists $gates $cell] ? [dict get $gates $cell] : {}}] {
            if {[dict get $state $gate ENA] ne "1'1" && [dict get $state $gate SE] ne "1'1"} {
                lappend next x
            }
        }
        set next [lsort -unique $next]
        if {[llength $next] == 1 && [constant $next] && "clock" ni $classes && "macro pin" ni $classes} continue
        dict lappend found [list $register $source] {*}$classes
    }
}
file delete $scratch

# REPORT
dict for {key classes} $found {
    lassign $key register source
    lappend failures [list $register "[join [lsort -unique $classes] { and }] reached by $source"]
}
set names {}
foreach failure [lsort -index 0 $failures] {
    lassign $failure name text
    puts "$name: $text"
    lappend names $name
}
set names [lsort -unique $names]
if {[llength $names]} {
    puts "reset-reach: FAIL [join $names { }]"
} else {
    puts "reset-reach: PASS"
}
