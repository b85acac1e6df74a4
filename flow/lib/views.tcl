# ----------------------------------------------------------------------------
# views.tcl  Hand-off abstract and timing view of one corner
# ----------------------------------------------------------------------------
# One corner is loaded a session. With several loaded, the fast view takes
# the slow corner's clock-to-output and hides hold misses at the chip level.
set corner $::env(CORNER)
set ::stage_corners [list $corner]
source $::env(FLOW_DIR)/lib/common.tcl

read_db $build_dir/6_final.odb
source $::env(FLOW_DIR)/lib/design_setup.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef -corner $corner $build_dir/6_final.spef

# The chip's own drivers are timed at the chip level, so the view carries
# none of the SDC's driving cells.
set_drive 0 [all_inputs]

set views $build_dir/views
file mkdir $views
write_timing_model -scene $corner -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
