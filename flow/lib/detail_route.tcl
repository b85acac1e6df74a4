# ----------------------------------------------------------------------------
# detail_route.tcl  Filler cells and detailed routing
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/lib/common.tcl

read_db $build_dir/5_1_grt.odb
source $::env(FLOW_DIR)/lib/design_setup.tcl

# Fillers go in ahead of the router, which then routes clean around them.
# The kit's decap cells are left out of the fill.
filler_placement $filler_cells
global_connect
check_placement -verbose

set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build_dir/5_2_route_first.odb

# ----------------------------------------------------------------------------
# Antennas left by the router
# ----------------------------------------------------------------------------
# Diodes need free sites, so the fill is taken out for the repair and put
# back before the router mends the changed nets.
check_antennas -report_file $build_dir/5_2_route_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    remove_fillers
    repair_antennas $antenna_diode -iterations 1 -ratio_margin 20
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $build_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $build_dir/5_2_route_antenna.rpt
}
global_connect

write_db $build_dir/5_route.odb
