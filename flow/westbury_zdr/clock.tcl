# ----------------------------------------------------------------------------
# clock.tcl  Westbury-ZDR clock tree settings
# ----------------------------------------------------------------------------

# clk and aclk each get a tree of their own, built to the same insertion
# delay, because paths between the two clocks are timed as synchronous.
set tree_clocks          {clk aclk}
set tree_reference_clock clk
set tree_balance_buffer  sg13g2_buf_8
set tree_balance_window  0.040

# The kit's Liberty limits every net to a fanout of 8, the tree included
set tree_buffers         {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set tree_root_buffer     sg13g2_buf_16
# A leaf drives at most 8 sinks within 60 um. The builder took sg13g2_buf_16
# for 197 of them in run R17, and sg13g2_buf_8 gave 5,100 um2 less area and an
# earlier tree at the tree stage.
set tree_sink_buffer     sg13g2_buf_8
set tree_sink_cluster    8
set tree_sink_diameter   60
set tree_buffer_distance 100
set tree_max_fanout      8

# ----------------------------------------------------------------------------
# Cells in the built tree
# ----------------------------------------------------------------------------
set tree_buffer_pattern  {^sg13g2_(buf|dlygate)}
set tree_load_pattern    {^sg13g2_inv_}
set register_pattern     {^sg13g2_s?df}

# The SRAM clock pins are taken off the clock net for the tree build and
# given a buffer each on the ungated register tree after it, because the
# tree builder gives macros a tree of their own.
set tree_macro_clock_pin A_CLK
set tree_macro_buffer    sg13g2_buf_8

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# Pad cells with a first guess of their slow-corner delay. Once a pad of a
# master is placed, the balance uses the delay that it measures.
set tree_pad_cells {
    sg13g2_dlygate4sd1_1 0.300
    sg13g2_buf_2         0.070
}
set tree_leaf_buffer     sg13g2_buf_8
set tree_leaf_sizes      {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set tree_pad_window      0.020
set tree_tap_range       0.300
set tree_tap_distance    150
set tree_balance_rounds  8
set tree_touch_rounds    8

# Once routed and extracted, aclk's mean arrival read 0.13 ns earlier against
# clk's than at the tree stage (run R9), because its gates hang near the root
# on long wires that the placement estimate reads slow. aclk is aimed that
# much later on the legal placement.
set tree_routed_offsets  {aclk 0.12}

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
set repair_setup_margin  0.05
set repair_hold_margin   0.05
