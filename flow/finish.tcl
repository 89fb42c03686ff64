source flow/common.tcl

load_corners {SS FF}
read_db $build/eco.odb
set block [ord::get_db_block]
read_constraints_after_tree

# Cells added after the grid stage have their supply pins tied here.
global_connect

# HAND-OFF
# Written before extraction, which drops the router's patches.
write_verilog $build/final.v
write_def $build/final.def
report_design_area > $build/reports/final_area.txt
write_stage final

# EXTRACTION
# The kit has one set of rules, so both corners take the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $build/final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/final.spef
}
report_stage_timing final
