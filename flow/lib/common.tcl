# ----------------------------------------------------------------------------
# common.tcl  Block settings and kit views for OpenROAD
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}

