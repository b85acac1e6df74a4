# ----------------------------------------------------------------------------
# global_route.tcl  Global routing, antenna repair and timing repair
# ----------------------------------------------------------------------------
set ::stage_corners {slow fast}
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$design/clock.tcl

read_db $build_dir/4_cts.odb
source $::env(FLOW_DIR)/lib/design_setup.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports $flow_free_ports]

# Wires at each corner's extracted capacitance
foreach corner $::stage_corners {
    set scale [expr {[dict get $capacitance_scale $corner] * $grt_capacitance_factor}]
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/5_1_grt_congestion.rpt

# ----------------------------------------------------------------------------
# Timing repair on routed parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Hold is left to the ECO on the routed database. Before the routed balance
# the clock skew reads up to 0.26 ns, and hold repair here put in 220 delay
# cells in run R16, 95 of them on scan data inputs between clock-gate
# branches.
global_route -start_incremental
repair_design -cap_margin $grt_cap_margin -slew_margin $grt_slew_margin
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_grt_incremental_congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_diode -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

write_db $build_dir/5_1_grt.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/lib/reports.tcl
report_stage_timing $build_dir/5_1_grt_timing.rpt
