# ----------------------------------------------------------------------------
# clock.tcl  Westbury-ZDR clock tree settings
# ----------------------------------------------------------------------------

# clk and aclk each get a tree of their own, built to the same insertion
# delay, because paths between the two clocks are timed as synchronous.
set tree_clocks          {clk aclk}

# The kit's Liberty limits every net to a fanout of 8, the tree included
set tree_buffers         {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set tree_root_buffer     sg13g2_buf_16
set tree_sink_cluster    8
set tree_buffer_distance 100
