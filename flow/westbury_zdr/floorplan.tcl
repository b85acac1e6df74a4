# ----------------------------------------------------------------------------
# floorplan.tcl  Westbury-ZDR bank columns, keep-outs and pin edges
# ----------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die     [$block getDieArea]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Bank columns
# ----------------------------------------------------------------------------
# Banks 0 to 3 stand against the west edge and 4 to 7 against the east edge,
# as two pairs per column. The SRAM pins are on its bottom edge, so the R0
# bank above and the MX bank below both face their pair's pin channel.
set sram_master [[ord::get_db] findMaster $sram_cell]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

set pair_height [expr {2 * $sram_height + $bank_channel}]
set column_gap  [expr {($core_y1 - $core_y0 - 2 * $pair_height) / 3.0}]
set halo        [expr {round($macro_halo * $dbu)}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} {
        continue
    }
    regexp $bank_pattern [string map {\\ {}} [$inst getName]] -> bank

    set column [expr {$bank / 4}]
    set pair   [expr {($bank % 4) / 2}]
    set lower  [expr {$bank % 2}]

    set pair_top [expr {$core_y1 - $column_gap - $pair * ($pair_height + $column_gap)}]
    set upper_y  [expr {$core_y0 + floor(($pair_top - $sram_height - $core_y0) / $row_height) * $row_height}]

    if {$lower} {
        set y      [expr {$upper_y - $bank_channel - $sram_height}]
        set orient MX
    } else {
        set y      $upper_y
        set orient R0
    }
    if {$column == 0} {
        set x $core_x0
    } else {
        set x [expr {$core_x1 - $sram_width}]
    }

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM

    # Keep-out: halo and a hard placement blockage of the same size
    $inst setHalo $halo $halo $halo $halo 0
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The stream and focus pins sit above the top bank of their column, next to
# the stream unit and the servo. AXI4-Lite takes the middle of the north edge
# over the register file, and clocks, resets and scan the middle of the south
# edge.
set column_top [expr {$core_y1 - $column_gap + $macro_halo}]
set lane_x0    [expr {$core_x0 + $sram_width + $macro_halo}]
set lane_x1    [expr {$core_x1 - $sram_width - $macro_halo}]
set lane_width [expr {$lane_x1 - $lane_x0}]

set pin_regions [dict create \
    west  [format "left:%.2f-%.2f"   $column_top [expr {$die_y1 - 40}]] \
    east  [format "right:%.2f-%.2f"  $column_top [expr {$die_y1 - 40}]] \
    north [format "top:%.2f-%.2f"    [expr {$lane_x0 + 0.25 * $lane_width}] [expr {$lane_x1 - 0.25 * $lane_width}]] \
    south [format "bottom:%.2f-%.2f" [expr {$lane_x0 + 0.35 * $lane_width}] [expr {$lane_x1 - 0.35 * $lane_width}]]]

foreach {edge patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    set_io_pin_constraint -group -order -pin_names [lsort -dictionary $names] -region [dict get $pin_regions $edge]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
