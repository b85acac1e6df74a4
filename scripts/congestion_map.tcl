# ----------------------------------------------------------------------------
# congestion_map.tcl  Global-route congestion picture of a database
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/lib/common.tcl
read_db $::env(MAP_DB)
source $::env(FLOW_DIR)/lib/design_setup.tcl

# Same layers and adjustments as the flow's global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion -verbose

save_image -resolution 2.0 \
    -display_option [list "Heat Maps/Routing Congestion" true] \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(MAP_IMAGE)
