# ----------------------------------------------------------------------------
# detail_place.tcl  Electrical repair, legal placement and reports
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/lib/common.tcl

read_db $build_dir/3_1_global.odb
source $::env(FLOW_DIR)/lib/design_setup.tcl
read_sdc $func_sdc

# Scan enable is left free, so that repair buffers its fanout for shift mode
# as well and its paths are timed.
unset_case_analysis [get_ports $flow_free_ports]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# Repair skips nets that case analysis holds constant, so test mode is freed
# while the fanout of the clock gates' test enables is buffered. It is held
# again for timing, where freeing it would time the reset bypass.
estimate_parasitics -placement
unset_case_analysis [get_ports $repair_free_ports]
repair_design
set_case_analysis 0 [get_ports $repair_free_ports]

detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers added by repair take their supplies here
global_connect

write_db $build_dir/3_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set report $build_dir/3_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

# Congestion estimate from a global route that is not kept
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $build_dir/3_place_congestion.rpt

save_image -resolution 1.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/3_place.png
