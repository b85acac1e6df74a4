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

# Stages from the clock tree on repair at the slow and the fast corner
# together, in one session. Earlier stages time the slow corner alone.
if {[info exists ::stage_corners]} {
    define_corners {*}$::stage_corners
    foreach corner $::stage_corners {
        foreach lib [concat [set ${corner}_cell_lib] [set ${corner}_macro_libs]] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    read_liberty $slow_cell_lib
    foreach lib $slow_macro_libs {
        read_liberty $lib
    }
}

