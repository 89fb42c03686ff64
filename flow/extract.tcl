source flow/common.tcl

# The routed design before the ECO, unless the ECO names its own
set source_db [expr {[info exists env(EXTRACT_DB)] ? $env(EXTRACT_DB) : "$build/route.odb"}]
set spef_file [expr {[info exists env(EXTRACT_SPEF)] ? $env(EXTRACT_SPEF) : "$build/eco_before.spef"}]

read_db $source_db
rename_nets_apart [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $spef_file
