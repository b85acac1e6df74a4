# ----------------------------------------------------------------------------
# floorplan.tcl  Netlist to floorplan with scan flops and power grid
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/lib/common.tcl

read_verilog $build_dir/1_synth.v
link_design $design
source $::env(FLOW_DIR)/lib/design_setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
# ABC's buffers go before placement, and repair rebuilds what the placed
# wires need. There is no clock tree yet for this to strip.
remove_buffers

source $::env(FLOW_DIR)/lib/scan_swap.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

puts [format "Cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# The platform's tracks miss the cells' pin grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Macros, keep-outs and pins
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/$design/floorplan.tcl

# Rows under the banks go, so that no rail or filler crosses a bank's own
# Metal1
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/lib/grid.tcl

report_design_area
write_db $build_dir/2_floorplan.odb
