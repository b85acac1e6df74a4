# ----------------------------------------------------------------------------
# readback_time.tcl  Port slacks of the chip-level wrapper at one corner
# ----------------------------------------------------------------------------
# VIEW is liberty (the block's abstract and timing views, in OpenROAD) or
# flat (its final netlist and parasitics, in sta). Writes the worst setup
# and hold slack of every wrapper register to SLACKS.
set view   $::env(VIEW)
set corner $::env(CORNER)
set views  $::env(VIEWS_DIR)
set design $::env(DESIGN)
source $::env(FLOW_DIR)/$design/setup.tcl
source $::env(FLOW_DIR)/$design/eco.tcl
if {[info commands set_thread_count] ne ""} {
    set_thread_count $::env(THREADS)
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
read_liberty [set ${corner}_cell_lib]
if {$view eq "liberty"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $views/$design.lef
    set block_lib [expr {[info exists ::env(BLOCK_LIB)] ? $::env(BLOCK_LIB) : "$views/${design}_$corner.lib"}]
    read_liberty -max $block_lib
    read_liberty -min [file rootname $block_lib]_min.lib
    read_verilog $::env(WRAPPER)
    link_design chip_wrapper
} elseif {$view eq "flat"} {
    foreach lib [set ${corner}_macro_libs] {
        read_liberty $lib
    }
    read_verilog $views/$design.v
    read_verilog $::env(WRAPPER)
    link_design chip_wrapper
    read_spef -path u_block $views/${design}_$corner.spef
    read_spef $::env(WRAPPER_SPEF)
} else {
    error "readback_time: VIEW must be liberty or flat, not $view"
}
read_sdc $::env(WRAPPER_SDC)

# ----------------------------------------------------------------------------
# Whole wrapper
# ----------------------------------------------------------------------------
# Outputs that the block ties have no timed path in either view, and the
# comparison lists them, so unconstrained endpoints are left to it here.
check_setup -verbose -no_clock -multiple_clock -no_input_delay -no_output_delay -loops -generated_clocks
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Launch registers reach the block's inputs alone, and capture registers are
# reached from its outputs alone, so each one's worst path is its port's.
proc worst_path {side args} {
    set worst ""
    set slack ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set value [sta::time_sta_ui [$path slack]]
        if {$slack eq "" || $value < $slack} {
            set slack $value
            set worst [get_full_name [$path pin]]
        }
    }
    if {$slack eq ""} {
        return {- -}
    }
    return [list [format %.4f $slack] $worst]
}

set out [open $::env(SLACKS) w]
puts $out "register\tsetup_ns\thold_ns\tsetup_endpoint"
set timed 0
foreach inst [lsort [lmap cell [get_cells {launch_* capture_*}] {get_full_name $cell}]] {
    if {[string match launch_* $inst]} {
        set select [list -from [get_pins $inst/CLK]]
    } else {
        set select [list -to [get_pins $inst/D]]
    }
    lassign [worst_path max {*}$select] setup endpoint
    lassign [worst_path min {*}$select] hold
    puts $out "$inst\t$setup\t$hold\t$endpoint"
    if {$setup ne "-"} {
        incr timed
    }
}
close $out
puts "readback_time: $view view at $corner, $timed port registers timed, slacks in $::env(SLACKS)"
