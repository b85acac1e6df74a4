# ----------------------------------------------------------------------------
# eco.tcl  Westbury-ZDR timing ECO and extraction settings
# ----------------------------------------------------------------------------

# The last setup and hold misses are repaired on the routed database with
# extracted parasitics, and only the nets that the repair touches are routed
# again. The ECO's own buffers and resized cells are timed by estimate until the
# next round extracts them. Run R7's last round read +0.125 ns where sign-off
# read -0.075 ns, so setup keeps 0.20 ns. Hold keeps the 0.05 ns target and a
# little more. At 0.08 ns the repair met shortfalls of a few picoseconds with
# whole delay cells (0.55 ns at the slow corner).
set eco_setup_margin  0.20
set eco_hold_margin   0.065

# The first round downsizes data-path cells whose paths keep the setup
# margin. Clock-tree cells, gates, delay cells, ties and flops keep their
# sizes, and a smaller cell must load its net to under 85% of its limit.
set eco_downsize_skip {^sg13g2_(slgcp|lgcp|dlygate|tie|fill|antenna|sdf|df|dl)}
set eco_downsize_load 0.85

# The first round also takes out data-path delay cells whose worst hold path
# keeps the hold margin and this guard without them, at every corner; the
# guard allows for the joined nets' wires, which the round reads as none.
# A cell stays where its loads would take the driver over the Liberty's
# fanout limit of 8.
set eco_recover_cells {^sg13g2_dlygate}
set eco_recover_guard 0.030
set eco_recover_fanout 8

# Drivers are sized up on their extracted wires with a margin, since the
# second round's routing moves a few wires again. The SRAM outputs' limit
# binds at the typical corner, which the ECO loads as well.
set eco_corners       {slow typ fast}
set eco_cap_margin    15
set eco_slew_margin   10
set typ_cell_lib      $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set typ_macro_libs    [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib]

# Extraction from the routed database uses the kit's rules, and the
# technology LEF's resistance per cut in ohms, which the estimate values of
# the earlier stages replace in the database. The rules are nominal, so the
# corners scale their capacitance by capacitance_scale (setup.tcl). Without
# the scaling the worst setup path read 0.35 ns better than sign-off's (run
# R3).
set extraction_rules  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistance {
    Cont    22.0
    Via1    20.0
    Via2    20.0
    Via3    20.0
    Via4    20.0
    TopVia1 4.0
    TopVia2 2.2
}

# ----------------------------------------------------------------------------
# Clock balance on the routed database (Specification 11.1)
# ----------------------------------------------------------------------------
# Every part of each tree, from a gate's branch down to one sink group, is
# brought within the window of one target arrival at the slow corner, with
# the fast corner's distance from its target weighted by the ratio of the
# corners' arrivals. The window leaves half the 0.15 ns skew limit for the
# moves of the wires routed again.
set clock_eco_window     0.035
# Sizes of the buffer that drives a group and of the buffers above it that
# serve it alone, fastest first
set clock_eco_leaf_sizes  {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_eco_chain_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Pads that the balance may put in front of a chain
set clock_eco_pad_cells  {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1}
# A pad's delay is measured on clock buffers whose load is this near, in um
set clock_eco_pad_reach  20
set clock_eco_steps      8
set clock_eco_min_gain   0.005
set clock_eco_max_slew   0.12
set clock_eco_chain_slew  0.25
set clock_eco_outside_weight 10.0
# Total move of a shared clock net's arrival that the edits of a round may
# cause through its load. In run R12 the pads put in on delaybuf_21's net for
# the SRAM leaves of banks 6 and 7 left bank 7's request gate, which hangs on
# the same net, 0.04 ns later once routed, and it set the next round's target.
set clock_eco_shared_shift 0.010
# A placed pad whose input slew exceeds its output slew by more than this
# at the start of a round repeats a wire, and stays
set clock_eco_repeater_slew 0.05
# Largest subtree that the balance moves as a whole: a gate's branch
set clock_eco_unit_sinks 500

# Last round, sizes only (clock_trim.tcl): a spread counts no lower than the
# goal; sinks within the band of either end of a spread count into the
# tie-break by their distance into it, times the weight. A change must lower
# the score by the gain, keep each spread within the cap or under its start,
# aclk's mean arrival within the match of clk's (Specification 11.1 allows
# 0.05 ns), and the slew at the sinks that it moves under the slew limit or
# their slew before.
# The goal is per corner. Specification 11.1 limits the spread to 0.15 ns
# at both; the fast corner is left free up to 0.12 ns, the 0.03 ns margin
# sought, so that the slow corner can go lower.
set clock_trim_goal         {slow 0.100 fast 0.120}
set clock_trim_max_slew     0.15
set clock_trim_band         0.015
set clock_trim_tail_weight  0.02
set clock_trim_min_gain     0.0005
set clock_trim_spread_cap   0.12
set clock_trim_match        0.035
set clock_trim_changes      60
