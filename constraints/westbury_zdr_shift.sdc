# ------------------------------------------------------------------------------
# westbury_zdr_shift.sdc  Scan shift mode constraints
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# Both clocks shift at 20 MHz from the tester, in phase.
create_clock -name clk  -period 50.0 [get_ports clk]
create_clock -name aclk -period 50.0 [get_ports aclk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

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
# Shift holds scan enable and test mode high and both resets inactive; test
# mode takes each domain's reset from its port, so the port is held here.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports aresetn]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports {clk aclk}]

set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival aclk]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
set core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max 10.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

set_input_delay  {*}$axil_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$axil_outside -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$axil_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axil_outside -min 0.0  [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Functional ports during shift
# ------------------------------------------------------------------------------
set core_data_inputs  [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata* s_axis_tuser* m_focus_ready}]
set core_data_outputs [get_ports {s_axis_tready m_focus_valid m_focus_code* m_focus_depth*}]
set axil_inputs       [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_outputs      [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]

set_input_delay  {*}$core_outside -max 10.0 $core_data_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_data_inputs
set_output_delay {*}$core_outside -max 10.0 $core_data_outputs
set_output_delay {*}$core_outside -min 0.0  $core_data_outputs

set_input_delay  {*}$axil_outside -max 10.0 $axil_inputs
set_input_delay  {*}$axil_outside -min 0.0  $axil_inputs
set_output_delay {*}$axil_outside -max 10.0 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0  $axil_outputs
