# ----------------------------------------------------------------------------
# views_spef.tcl  Corner parasitics of the hand-off views
# ----------------------------------------------------------------------------
# Usage: tclsh scripts/views_spef.tcl NOMINAL_SPEF OUTPUT_PREFIX
# Writes OUTPUT_PREFIX_CORNER.spef for the slow, typical and fast corners.

lassign $argv nominal prefix
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/eco.tcl
source $::env(FLOW_DIR)/lib/parasitics.tcl

foreach corner $eco_corners {
    scale_spef $nominal ${prefix}_$corner.spef [dict get $capacitance_scale $corner]
    if {[file size ${prefix}_$corner.spef] == 0} {
        error "views_spef: ${prefix}_$corner.spef is empty"
    }
    puts [format "%-5s capacitance x %.2f, %s" $corner [dict get $capacitance_scale $corner] ${prefix}_$corner.spef]
}
