# ------------------------------------------------------------------------------
# chip_wrapper.sdc  Functional mode constraints of the read-back wrapper
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The source runs at twice the core clock. clk and aclk are divided from it
# by registers of one type, so aclk rises with every other clk edge.
create_clock -name source -period 3.63635 [get_ports source_clk]
create_generated_clock -name clk  -source [get_ports source_clk] -divide_by 2 [get_pins clk_divider/Q]
create_generated_clock -name aclk -source [get_ports source_clk] -divide_by 4 [get_pins aclk_divider/Q]
set_propagated_clock [all_clocks]

# The wrapper's real skew between clk and aclk is propagated, so the block's
# 150 ps allowance between the two is not added here.
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan enable and test mode are held inactive in functional mode
set_case_analysis 0 [get_pins {launch_scan_en/Q launch_test_mode/Q}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Each reset is sampled by a two-flop synchronizer inside the block, so only
# a bound on the wire to the first stage is kept and hold is not checked.
set_max_delay 5.0 -ignore_clock_latency -from [get_pins {launch_rst_n/CLK launch_aresetn/CLK}]
set_false_path -hold -from [get_pins {launch_rst_n/CLK launch_aresetn/CLK}]

