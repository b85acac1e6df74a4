# ----------------------------------------------------------------------------
# clock.tcl  Westbury-ZDR clock tree settings
# ----------------------------------------------------------------------------

# clk and aclk each get a tree of their own, built to the same insertion
# delay, because paths between the two clocks are timed as synchronous.
set tree_clocks          {clk aclk}
set tree_reference_clock clk
set tree_balance_buffer  sg13g2_buf_8
set tree_balance_delay   sg13g2_dlygate4sd1_1
set tree_balance_window  0.040

# The kit's Liberty limits every net to a fanout of 8, the tree included
set tree_buffers         {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set tree_root_buffer     sg13g2_buf_16
set tree_sink_cluster    8
set tree_sink_diameter   60
set tree_buffer_distance 100

# The SRAM clock pins are taken off the clock net for the tree build and
# hung on the nearest ungated leaf of the register tree after it, because
# the tree builder gives macros a tree of their own.
set tree_macro_clock_pin A_CLK
set tree_max_fanout      8

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
set repair_setup_margin  0.05
set repair_hold_margin   0.05
