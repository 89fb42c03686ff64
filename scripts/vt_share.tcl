set level $::env(CHECK_LEVEL)
set root $::env(CHECK_ROOT)
set database $root/$level/final.odb

proc finish {failures} {
    if {[llength $failures]} {
        puts "vt-share: FAIL ([join $failures {, }])"
        exit 1
    }
    puts "vt-share: PASS"
    exit 0
}

if {![file exists build/tech/asap7.tcl]} { finish {"build/tech/asap7.tcl missing"} }
if {![file exists $database]} { finish [list "$database missing"] }
source build/tech/asap7.tcl

# A limit given on the command line may only tighten the specification's
set limit $tech(vt_capped_pct)
if {[info exists ::env(VT_LIMIT_PCT)] && $::env(VT_LIMIT_PCT) ne ""} {
    if {![string is double -strict $::env(VT_LIMIT_PCT)]} { finish [list "VT_LIMIT_PCT '$::env(VT_LIMIT_PCT)' is no number"] }
    set limit [expr {min($limit, $::env(VT_LIMIT_PCT))}]
}

read_db $database

# COUNT
# Fill, decap and tap cells are told apart by their LEF class (spacer and
# well tap) in every threshold flavor.
set cells 0
set capped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    set name [$master getName]
    incr cells
    if {[string match *_$tech(vt_capped) $name]} { incr capped }
}

puts "database $database"
puts "standard_cells $cells (fill, tap, decap and macros left out)"
puts "slvt_cells $capped (names ending _$tech(vt_capped))"
if {$cells == 0} { finish {"no standard cell in the database"} }
set share [expr {100.0 * $capped / $cells}]
puts [format "slvt_share_pct %.2f (limit %g)" $share $limit]
if {$share > $limit} {
    finish [list [format "SLVT share %.2f%% over %g%%" $share $limit]]
}
finish {}
