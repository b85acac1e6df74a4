# ------------------------------------------------------------------------------
# westbury_zdr_func.sdc  Functional mode constraints
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period 7.2727  [get_ports clk]
create_clock -name aclk -period 14.5454 -waveform {0 7.2727} [get_ports aclk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The chip may deliver clk and aclk up to 150 ps apart, so paths between the
# two clocks carry that skew on top of the common uncertainty.
set_clock_uncertainty -from clk  -to aclk -setup 0.37
set_clock_uncertainty -from aclk -to clk  -setup 0.37
set_clock_uncertainty -from clk  -to aclk -hold  0.20
set_clock_uncertainty -from aclk -to clk  -hold  0.20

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
# Scan enable and test mode are tied inactive by the chip in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports {clk aclk}]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {m_focus_valid m_focus_code* m_focus_depth*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival aclk]

# ------------------------------------------------------------------------------
# Stream input (clk), transform block adjacent on the west edge
# ------------------------------------------------------------------------------
set stream_inputs  [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata* s_axis_tuser*}]
set stream_outputs [get_ports s_axis_tready]

set_input_delay  {*}$core_outside -max 2.9 $stream_inputs
set_input_delay  {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 2.9 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# ------------------------------------------------------------------------------
# Focus link (clk), DAC interface across the die on the east edge
# ------------------------------------------------------------------------------
set focus_inputs  [get_ports m_focus_ready]
set focus_outputs [get_ports {m_focus_valid m_focus_code* m_focus_depth*}]

set_input_delay  {*}$core_outside -max 4.0 $focus_inputs
set_input_delay  {*}$core_outside -min 0.0 $focus_inputs
set_output_delay {*}$core_outside -max 4.0 $focus_outputs
set_output_delay {*}$core_outside -min 0.0 $focus_outputs

# ------------------------------------------------------------------------------
# AXI4-Lite (aclk), north edge
# ------------------------------------------------------------------------------
set axil_inputs  [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]

set_input_delay  {*}$axil_outside -max 7.3 $axil_inputs
set_input_delay  {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 7.3 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# ------------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------------
# Chains 0 to 6 run on clk and chain 7 on aclk; the budget is 40% of the period.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max 2.91 $scan_core_inputs
set_input_delay  {*}$core_outside -min 0.0  $scan_core_inputs
set_output_delay {*}$core_outside -max 2.91 $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0  $scan_core_outputs

set_input_delay  {*}$axil_outside -max 5.82 [get_ports {scan_in[7]}]
set_input_delay  {*}$axil_outside -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$axil_outside -max 5.82 [get_ports {scan_out[7]}]
set_output_delay {*}$axil_outside -min 0.0  [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Each reset is sampled by a two-flop synchronizer of its own clock, so only
# a bound on the wire to the first stage is kept and hold is not checked.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
