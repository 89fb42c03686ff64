# Usage: tclsh flow/tech/asap7.tcl OUTPUT_DIR
# Writes OUTPUT_DIR/asap7.tcl and unpacked Liberty under OUTPUT_DIR/lib from the installed kit.

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh asap7.tcl OUTPUT_DIR"
    exit 2
}
set out_dir [file normalize [lindex $argv 0]]
if {![info exists env(FLOW_HOME)]} {
    puts stderr "FLOW_HOME is not set"
    exit 1
}
set kit [file join $env(FLOW_HOME) platforms asap7]
foreach path [list $kit/lef $kit/lib/NLDM $kit/setRC.tcl $kit/openRoad/make_tracks.tcl] {
    if {![file exists $path]} {
        puts stderr "kit file missing: $path"
        exit 1
    }
}

# CHOICES
set vt_free L                                   ;# LVT, no limit
set vt_capped SL                                ;# SLVT, at most 32% of cells
set vt_capped_pct 32
set macros {fakeram_256x128 fakeram7_64x256}
set macro_clock_pin clk
set corners {SS TT FF}

# Kit defaults first, then ours. DFFHQx4 has no scan twin, and the scan and
# clock-gate cells are added only by the flow after synthesis.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set dont_use [concat $kit_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}]
set synth_dont_use [concat $dont_use {SDF* ICG* DFFL* DHL* DLL* *_ASAP7_75t_SL}]

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
set hold_buffers {BUFx2_ASAP7_75t_L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
set scan_flops {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}

# Routing range per level: signal layers, clock layers, top supply layer
set levels {
    home_subbank {M2 M5} {M4 M5} M5
    home_slice   {M2 M7} {M4 M7} M9
}
set kit_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set kit_signal_range {M2 M7}

# M8 and M9 carry no resistance in the kit's table, which stops drop
# analysis, so they take the extraction rules' sheet values.
set upper_rc {M8 8.4e-3 M9 8.9e-3}

# Wire estimates, per level: a factor on the kit's resistance of M1 to M7
# and on the capacitance of the layers listed. They are fitted to the
# extraction in "Correlation and margin record", RC derivation.
set estimate_factors {
    home_subbank 1.2 {}
    home_slice   1.2 {M2 0.96 M3 1.12 M4 1.13 M5 1.19 M6 1.11 M7 1.19}
}

# CHECKS AGAINST THE KIT
proc fail {message} {
    puts stderr "tech: $message"
    exit 1
}

proc lef_macros {file} {
    set names {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} { lappend names $name }
    }
    close $channel
    return $names
}

set cell_lefs {}
set kit_cells {}
foreach vt [list $vt_free $vt_capped] {
    set lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    if {![file exists $lef]} { fail "no cell LEF for $vt" }
    lappend cell_lefs $lef
    lappend kit_cells {*}[lef_macros $lef]
}
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
    set lef $kit/lef/$macro.lef
    set lib $kit/lib/NLDM/$macro.lib
    if {![file exists $lef] || ![file exists $lib]} { fail "no LEF or Liberty for $macro" }
    if {[lef_macros $lef] ne [list $macro]} { fail "$lef does not define $macro alone" }
    lappend macro_lefs $lef
    lappend macro_libs $lib
}

foreach cell [concat $clock_buffers [list $clock_root] $hold_buffers [lindex $tie_high 0] [lindex $tie_low 0] [list $tap_cell] $fill_cells $scan_flops] {
    if {$cell ni $kit_cells} { fail "$cell is not a cell of the kit" }
}
foreach pattern $kit_dont_use {
    if {$pattern ni $dont_use} { fail "kit don't-use $pattern dropped" }
}
foreach cell [concat $clock_buffers $hold_buffers [list $clock_root]] {
    foreach pattern $dont_use {
        if {[string match $pattern $cell]} { fail "$cell is listed for use but matches don't-use $pattern" }
    }
}
foreach {level signal clock supply} $levels {
    lassign $kit_signal_range kit_low kit_high
    foreach layer [concat $signal $clock] {
        set index [lsearch $kit_layers $layer]
        if {$index < [lsearch $kit_layers $kit_low] || $index > [lsearch $kit_layers $kit_high]} {
            fail "$level routes on $layer, outside the kit's $kit_low to $kit_high"
        }
    }
    if {[lsearch $kit_layers $supply] < 0} { fail "$level supply layer $supply unknown" }
}

# LIBERTY BY CORNER
file mkdir $out_dir/lib
set libs [dict create]
foreach corner $corners {
    foreach vt [list $vt_free $vt_capped] {
        set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*]
        set found [lsearch -all -inline -regexp $found {_(AO|INVBUF|OA|SEQ|SIMPLE)_}]
        if {[llength $found] != 5} { fail "expected 5 Liberty files for ${vt}VT $corner, found [llength $found]" }
        foreach source [lsort $found] {
            set target $out_dir/lib/[file rootname [file tail $source]]
            if {[file extension $source] ne ".gz"} { set target $out_dir/lib/[file tail $source] }
            if {![file exists $target] || [file mtime $target] < [file mtime $source]} {
                if {[file extension $source] eq ".gz"} {
                    exec gzip -dc $source > $target.part
                } else {
                    file copy -force $source $target.part
                }
                file rename -force $target.part $target
            }
            dict lappend libs $corner $target
        }
    }
}

# LAYER RC
set layer_rc {}
set channel [open $kit/setRC.tcl]
while {[gets $channel line] >= 0} {
    if {[regexp {^set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
        lappend layer_rc [list -layer $layer -resistance $resistance -capacitance $capacitance]
    } elseif {[regexp {^set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> via resistance]} {
        lappend layer_rc [list -via $via -resistance $resistance]
    }
}
close $channel
if {[llength $layer_rc] < 14} { fail "setRC.tcl gave [llength $layer_rc] layer entries" }
foreach {layer resistance} $upper_rc {
    lappend layer_rc [list -layer $layer -resistance $resistance]
}

# Estimate values by level. M1 carries the pin stubs of the global-route
# estimate.
set estimate_rc [dict create]
set estimated_layers [lrange $kit_layers 0 [lsearch $kit_layers [lindex $kit_signal_range 1]]]
set level_names [lmap {level signal clock supply} $levels {set level}]
foreach {level resistance_factor capacitance_factors} $estimate_factors {
    if {$level ni $level_names} { fail "estimate factors for unknown level $level" }
    foreach factor [concat [list $resistance_factor] [dict values $capacitance_factors]] {
        if {![string is double -strict $factor] || $factor < 0.5 || $factor > 2.0} { fail "$level estimate factor $factor outside 0.5 to 2" }
    }
    foreach layer [dict keys $capacitance_factors] {
        if {$layer ni $estimated_layers} { fail "$level capacitance factor for $layer, which is not estimated" }
    }
    set entries {}
    foreach entry $layer_rc {
        set options [dict create {*}$entry]
        if {![dict exists $options -layer] || [dict get $options -layer] ni $estimated_layers} continue
        set layer [dict get $options -layer]
        set capacitance_factor [expr {[dict exists $capacitance_factors $layer] ? [dict get $capacitance_factors $layer] : 1.0}]
        lappend entries [list -layer $layer \
            -resistance [format %.6g [expr {[dict get $options -resistance] * $resistance_factor}]] \
            -capacitance [format %.6g [expr {[dict get $options -capacitance] * $capacitance_factor}]]]
    }
    if {[llength $entries] != [llength $estimated_layers]} { fail "$level has [llength $entries] estimated layers of [llength $estimated_layers]" }
    dict set estimate_rc $level $entries
}
foreach level $level_names {
    if {![dict exists $estimate_rc $level]} { fail "no estimate factors for $level" }
}

# EXTRACTION AND STREAM-OUT
# The SRAM models have no layout, so their cells stay empty in the GDS.
set rcx_rules $kit/rcx_patterns.rules
set cell_gds {}
foreach vt [list $vt_free $vt_capped] {
    lappend cell_gds $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set layer_props $kit/KLayout/asap7.lyp
set klayout_tech $kit/KLayout/asap7.lyt
foreach file [concat [list $rcx_rules $layer_props $klayout_tech] $cell_gds] {
    if {![file exists $file]} { fail "$file missing from the kit" }
}
foreach macro $macros {
    set lef $kit/lef/$macro.lef
    set channel [open $lef]
    set text [read $channel]
    close $channel
    if {![regexp [format {PIN %s\M} $macro_clock_pin] $text]} { fail "$macro has no pin $macro_clock_pin" }
}

# WRITE
set file $out_dir/asap7.tcl
set channel [open $file.part w]
puts $channel "set tech(kit) [list $kit]"
puts $channel "set tech(site) asap7sc7p5t"
puts $channel "set tech(tech_lef) [list $kit/lef/asap7_tech_1x_201209.lef]"
puts $channel "set tech(cell_lefs) [list $cell_lefs]"
puts $channel "set tech(macro_lefs) [list $macro_lefs]"
puts $channel "set tech(macro_libs) [list $macro_libs]"
puts $channel "set tech(macros) [list $macros]"
puts $channel "set tech(macro_clock_pin) $macro_clock_pin"
puts $channel "set tech(rcx_rules) [list $rcx_rules]"
puts $channel "set tech(cell_gds) [list $cell_gds]"
puts $channel "set tech(layer_props) [list $layer_props]"
puts $channel "set tech(klayout_tech) [list $klayout_tech]"
puts $channel "set tech(tracks) [list $kit/openRoad/make_tracks.tcl]"
foreach corner $corners {
    puts $channel "set tech(libs,$corner) [list [dict get $libs $corner]]"
}
puts $channel "set tech(vt_free) $vt_free"
puts $channel "set tech(vt_capped) $vt_capped"
puts $channel "set tech(vt_capped_pct) $vt_capped_pct"
puts $channel "set tech(dont_use) [list $dont_use]"
puts $channel "set tech(synth_dont_use) [list $synth_dont_use]"
puts $channel "set tech(clock_buffers) [list $clock_buffers]"
puts $channel "set tech(clock_root) $clock_root"
puts $channel "set tech(hold_buffers) [list $hold_buffers]"
puts $channel "set tech(tie_high) [list $tie_high]"
puts $channel "set tech(tie_low) [list $tie_low]"
puts $channel "set tech(tap_cell) $tap_cell"
puts $channel "set tech(fill_cells) [list $fill_cells]"
puts $channel "set tech(scan_flops) [list $scan_flops]"
foreach {level signal clock supply} $levels {
    puts $channel "set tech(signal_layers,$level) [list $signal]"
    puts $channel "set tech(clock_layers,$level) [list $clock]"
    puts $channel "set tech(supply_layer,$level) $supply"
}
puts $channel "set tech(layer_rc) [list $layer_rc]"
dict for {level entries} $estimate_rc {
    puts $channel "set tech(estimate_rc,$level) [list $entries]"
}
close $channel
file rename -force $file.part $file
puts "tech: wrote $file"
