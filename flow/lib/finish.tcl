# ----------------------------------------------------------------------------
# finish.tcl  Final database, netlist, parasitics and reports
# ----------------------------------------------------------------------------
set ::stage_corners {slow fast}
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$design/eco.tcl

read_db $build_dir/5_6_eco.odb
source $::env(FLOW_DIR)/lib/design_setup.tcl
set ::clock_tree_built 1
read_sdc $func_sdc

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $filler_cells $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
foreach corner $::stage_corners {
    read_spef -corner $corner $build_dir/6_final.spef
}
source $::env(FLOW_DIR)/lib/reports.tcl
report_stage_timing $build_dir/6_final_timing.rpt
report_clock_skew

save_image -resolution 1.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/6_final.png
