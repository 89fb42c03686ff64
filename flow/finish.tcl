source flow/common.tcl

load_corners {SS FF}
read_db $build/eco.odb
set block [ord::get_db_block]

# Cells added after the grid stage have their supply pins tied here.
global_connect

# HAND-OFF
# Written before extraction, which drops the router's patches.
write_verilog $build/final.v
write_def $build/final.def
report_design_area > $build/reports/final_area.txt

# A level that routed over its partitions with a copy of their abstract
# (design(partition_open_layers)) reads its final database back from the
# DEF with the hand-off abstract, so that sign-off and the level's own views
# see each partition as it is delivered.
if {[info exists design(partition_open_layers)]} {
    set handoff_db [odb::dbDatabase_create]
    odb::read_lef $handoff_db $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
        odb::read_lef $handoff_db $lef
    }
    odb::read_def [$handoff_db getTech] $build/final.def
    odb::write_db $handoff_db $build/final.odb
} else {
    write_stage final
}

# EXTRACTION
# The kit has one set of rules, so both corners take the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $build/final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/final.spef
}
read_constraints_after_tree
report_stage_timing final
