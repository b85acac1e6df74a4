# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed database
# ----------------------------------------------------------------------------
# Runs in a session of its own, because extraction drops the router's patches
# from the wires in memory, and a later detailed route cannot read them.
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$design/eco.tcl

read_db $::env(EXTRACT_DB)
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
