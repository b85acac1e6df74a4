# ----------------------------------------------------------------------------
# grid.tcl  Core ring, rails, straps and SRAM grids
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The SRAM's array supply joins the core supply
add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $power_net  -pin_pattern {^VDD!$}
add_global_connection -net $power_net  -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_high

add_pdn_ring -grid core -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
# Metal5 straps run parallel to the rails, so each one sits in the middle of
# a row. Over a rail it would cut that rail off from every via to TopMetal1.
add_pdn_stripe -grid core -layer $strap_layer_low -width $strap_width_low \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 2 + $row_height / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer $strap_layer_high -width $strap_width_high \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_core_ring

add_pdn_connect -grid core -layers [list Metal1 $strap_layer_high]
add_pdn_connect -grid core -layers [list $strap_layer_low $strap_layer_high]

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells $sram_cell -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $strap_layer_high]

# The grid is built with the banks' halos a micron inside the keep-out, as
# in the signed-off version 1.3. This was meant to give the VDD rail under
# banks 1 and 5 its via stacks across the bank columns, on the reading that a
# stack whose pad crosses a halo is dropped. It does not: rebuilt on run
# R18's floorplan with halos of 0 to 9 um the rail stays without stacks,
# and only without the SRAM grids does it get them (Specification 9).
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set halo [expr {round(($macro_halo - 1.0) * $dbu)}]
        $inst setHalo $halo $halo $halo $halo 0
    }
}

pdngen

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set halo [expr {round($macro_halo * $dbu)}]
        $inst setHalo $halo $halo $halo $halo 0
    }
}

# ----------------------------------------------------------------------------
# Grid check
# ----------------------------------------------------------------------------
check_power_grid -net $power_net
check_power_grid -net $ground_net
