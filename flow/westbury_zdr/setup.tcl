# ----------------------------------------------------------------------------
# setup.tcl  Westbury-ZDR block settings for every flow stage
# ----------------------------------------------------------------------------

set design westbury_zdr

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# Technology and cell views are the platform's, the same files that sign-off
# reads, so that vias and cell abstracts match its checks.
set platform_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell       RM_IHPSG13_1P_256x48_c2_bm_bist

set tech_lef        $platform_dir/lef/sg13g2_tech.lef
set cell_lef        $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs      [list $sram_dir/lef/$sram_cell.lef]

set slow_cell_lib   $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set slow_macro_libs [list $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib]
set fast_cell_lib   $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set fast_macro_libs [list $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set dont_use_cells       {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# Delay cells are left for hold repair
set synth_dont_use_cells {sg13g2_dlygate* sg13g2_antennanp}

# Registers that synthesis must not merge: the per-lane copies of the live
# bin, each placed in its own lane's column
set synth_keep_registers {u_stream_in.lane_*_q}

set flop_cell            sg13g2_dfrbpq_1
set flop_dont_use_args   {-dont_use sg13g2_dfrbp_1 -dont_use sg13g2_dfrbpq_2 -dont_use sg13g2_sdf* -dont_use sg13g2_dl*}

set tie_high_cell        {sg13g2_tiehi L_HI}
set tie_low_cell         {sg13g2_tielo L_LO}

# Tied pins share a tie after global placement
set tie_max_fanout       8
set tie_max_distance     40.0

# Logic budget between flops: the 7.27 ns clock less clock-to-output, setup,
# uncertainty, derate and about 0.8 ns of placed wire
set abc_delay_ps         5000
set abc_driver_cell      sg13g2_buf_4
set abc_load_ff          6

# Area-recovering mapping (&nf) under the delay target, then ABC's buffering
# and gate sizing. The buffers go at the floorplan and placement rebuffers on
# placed wires. The old delay-driven map (map -B 0.9) took 22,800 um2 more
# logic at placement. The sizing keeps the peak fit's divider step within
# reach of the repair after the clock tree (-0.20 ns at placement, -0.41 ns
# without it).
set abc_script           "+strash;&get -n;&dch -f;&nf {D};&put;topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D}"

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site                 CoreSite
set site_width           0.48
set row_height           3.78

# The outline is fixed at RTL freeze: 56% utilization at 1.5:1 of the
# routed cell area and the SRAM area of run R6, on the site and row grid
set target_utilization   0.56
set core_aspect          1.5
set core_width           1780.32
set core_height          1186.92

# The core ring sits in this margin. Its offset, two 5 um rings and the 2 um
# gap take 16.5 um. The margins put the core's corner on the site, row and
# track grids.
set core_margin_x        20.16
set core_margin_y        22.68

# Scan twins, swapped in before the grid is built
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable_port     scan_en

# Chains per clock, in scan port order: scan_in[0] to [6] on clk, [7] on aclk
set scan_chains          {clk 7 aclk 1}
set scan_chain_leaders   {*first_stage_q *second_stage_q}
set scan_band            20.0
set scan_balance         0.10
set clock_gate_cell      sg13g2_slgcp_1
set clock_gate_clock_pin CLK

# Banks
set bank_pattern         {g_bank\[([0-9]+)\]\..*u_sram$}
set bank_channel         90.0
set macro_halo           10.0

# Pins, by port pattern and edge
set pin_groups {
    west  {s_axis_*}
    east  {m_focus_*}
    north {s_axil_*}
    south {clk aclk rst_n aresetn scan_* test_mode}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal4

# Routing layers and tracks
set min_routing_layer    Metal2
set max_routing_layer    Metal5
set track_layers         {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x        0.48
set track_pitch_y        0.42

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set power_net            VDD
set ground_net           VSS

set ring_layers          {Metal5 TopMetal1}
set ring_width           5.0
set ring_spacing         2.0
set ring_offset          4.5

set rail_width           0.44
set strap_layer_low      Metal5
set strap_layer_high     TopMetal1
set strap_width_low      1.6
set strap_width_high     2.2
set strap_pitch          75.6

# The SRAM supply pins run upright on Metal4. Metal5 straps cross them every
# 10 um, so both the periphery (VDD!) and the array (VDDARRAY!) are met.
set sram_strap_width     2.0
set sram_strap_pitch     20.0
set sram_strap_offset    4.0

# ----------------------------------------------------------------------------
# Slice placement
# ----------------------------------------------------------------------------
# Tiers run top to bottom in pipeline order. Each entry gives the register's
# name, with %k for the lane, and the bit stride of one lane in that register
# (0 where the register belongs to the lane alone). An entry may add its slot
# in the tier and its first row, where several registers share a slot.
set slice_tiers {
    {
        {u_rotate.lane_word_q        48}
        {u_stream_in.lane_real_q     12}
        {u_stream_in.lane_imag_q     12}
        {g_lane[%k].u_lane.bin_valid 0  3 0}
        {g_lane[%k].u_lane.bin_odd   0  3 1}
        {g_lane[%k].u_lane.bin_first 0  3 2}
        {g_lane[%k].u_lane.bin_last  0  3 3}
    }
    {
        {g_lane[%k].u_lane.partial_sum_q   0}
        {g_lane[%k].u_lane.partial_carry_q 0}
        {g_lane[%k].u_lane.product_q       0}
    }
    {
        {g_lane[%k].u_lane.accumulator_q 0}
        {g_lane[%k].u_lane.score_q       0}
    }
}
set slice_flop_width     16.8
set bank_data_pin        A_DOUT
set bank_register_cells  {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set slice_top_fraction   0.70
set slice_tier_gap_rows  24
set slice_tolerance      5.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density        0.62
set place_pad_left       0
set place_pad_right      0

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Capacity held back per layer. Keeping Metal2 and Metal3 light shortens
# detailed routing on this kit. With 80 um channels the mouth of the west
# upper channel overflowed at 0.50 on Metal3 (run R1) and at 0.35 (run R2).
set routing_adjustments {
    Metal2 0.50
    Metal3 0.30
    Metal4 0.10
    Metal5 0.10
}

# Repair at global route works to the Liberty limits on the corner-scaled
# estimate. Versions 1.1 and 1.2 raised the capacitance by 1.24 (the median
# ratio of extracted to estimated capacitance, run R7) and kept 15% margins.
# Routed and extracted without them (run R14), 5 pins were over their
# capacitance limit at the slow corner and none over slew, which the ECO's
# size-up on extracted wires mends for far less than the 5,400 um2 of buffers
# that the factor and margins had cost.
set grt_capacitance_factor 1.0
set grt_cap_margin         0
set grt_slew_margin        0

# ----------------------------------------------------------------------------
# Antennas, fill and stream-out
# ----------------------------------------------------------------------------
set antenna_diode        sg13g2_antennanp

# No decap in the fill
set filler_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set klayout_tech         $platform_dir/sg13g2.lyt
set klayout_layer_map    $platform_dir/sg13g2.map
set cell_gds             $platform_dir/gds/sg13g2_stdcell.gds
set macro_gds            [list $sram_dir/gds/$sram_cell.gds]
set extraction_rules     $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Per-layer values from the platform's correlation for IHP SG13G2. Metal1's
# fitted capacitance is negative, so a token positive value stands in for it.
set layer_rc {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
}
set via_resistance {
    Via1    2.0E-3
    Via2    2.0E-3
    Via3    2.0E-3
    Via4    2.0E-3
    TopVia1 0.4E-3
    TopVia2 0.22E-3
}
set signal_wire_rc {2.07259E-03 1.73072E-04}
set clock_wire_rc  {2.48603E-03 1.44812E-04}

# Wire capacitance at each corner against the nominal values, as sign-off's
# maximum and minimum RC scale it
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set func_sdc             constraints/westbury_zdr_func.sdc
set flow_free_ports      {scan_en}
set repair_free_ports    {test_mode}
