# ----------------------------------------------------------------------------
# eco.tcl  Westbury-ZDR ECO settings
# ----------------------------------------------------------------------------

# An ECO works on the frozen routed database and leaves it unchanged
set eco_base_db  6_final.odb
set eco_patches  {}
