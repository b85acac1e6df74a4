# ----------------------------------------------------------------------------
# readback_sdc.tcl  Hand-off SDC read alone on the block's netlist
# ----------------------------------------------------------------------------
# Run in sta with MODE and CORNER set. The session reads only the kit's
# Liberty, the hand-off netlist, parasitics and SDC, so a reference to a
# file of the sign-off installation or a name that matches nothing fails.
set mode   $::env(MODE)
set corner $::env(CORNER)
set views  $::env(VIEWS_DIR)
set design $::env(DESIGN)
source $::env(FLOW_DIR)/$design/setup.tcl
source $::env(FLOW_DIR)/$design/eco.tcl

read_liberty [set ${corner}_cell_lib]
foreach lib [set ${corner}_macro_libs] {
    read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef

set sdc $views/${design}_$mode.sdc
set in [open $sdc]
set text [read $in]
close $in
if {[regexp -line {^\s*[^#\s].*(/signoff/|at_mean_arrival|mean_clock_arrival).*$|^\s*source\s.*$} $text line]} {
    error "readback_sdc: $sdc still depends on the sign-off installation: $line"
}
read_sdc $sdc

# The resets carry no input delay by design: a max delay bounds them
check_setup -verbose -no_clock -multiple_clock -no_output_delay -loops -generated_clocks
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts "readback_sdc: $mode mode at $corner read"
