# ----------------------------------------------------------------------------
# global_place.tcl  Slice sites and global placement
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/lib/common.tcl

read_db $build_dir/2_floorplan.odb
source $::env(FLOW_DIR)/lib/design_setup.tcl
read_sdc $func_sdc

# Scan enable is left free, so that repair buffers its fanout for shift mode
# as well and its paths are timed.
unset_case_analysis [get_ports $flow_free_ports]

source scripts/slice_place.tcl

global_placement -timing_driven -routability_driven \
    -density $place_density -pad_left $place_pad_left -pad_right $place_pad_right

source $::env(FLOW_DIR)/lib/scan_stitch.tcl
source $::env(FLOW_DIR)/lib/tie_share.tcl

# Buffers added by repair take their supplies here
global_connect

write_db $build_dir/3_1_global.odb
