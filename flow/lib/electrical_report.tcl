# ----------------------------------------------------------------------------
# electrical_report.tcl  Worst extracted loads and slews at one corner
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/$::env(DESIGN)/eco.tcl
set corner $::env(CORNER)
set ::stage_corners [list $corner]
source $::env(FLOW_DIR)/lib/common.tcl

read_db $::env(REPORT_DB)
source $::env(FLOW_DIR)/lib/design_setup.tcl
set ::clock_tree_built 1
read_sdc $func_sdc

source $::env(FLOW_DIR)/lib/parasitics.tcl
read_corner_spefs $::env(REPORT_SPEF) $build_dir/electrical

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
set rows_shown 15
set report [open $::env(REPORT_FILE) w]
puts $report "Extracted loads and slews at the $corner corner ([file tail $::env(REPORT_DB)], [file tail $::env(REPORT_SPEF)] scaled by [dict get $capacitance_scale $corner])"

foreach {check unit scale} {max_capacitance fF 1000 max_slew ns 1} {
    set rows [limit_checks $check $corner 100000]
    set over 0
    foreach row $rows {
        if {[lindex $row 3] < 0} {
            incr over
        }
    }
    puts $report ""
    puts $report "$check: $over pins over their limit"
    puts $report [format "%-56s %10s %10s %10s" pin "limit $unit" "value $unit" "slack $unit"]
    foreach row [lrange $rows 0 [expr {$rows_shown - 1}]] {
        lassign $row pin limit value slack
        puts $report [format "%-56s %10.3f %10.3f %10.3f" $pin [expr {$limit * $scale}] \
            [expr {$value * $scale}] [expr {$slack * $scale}]]
    }
    if {$check eq "max_capacitance"} {
        foreach row $rows {
            if {[string match */A_DOUT* [lindex $row 0]]} {
                lassign $row pin limit value slack
                puts $report [format "worst SRAM data output: %s %.1f fF against %.1f fF" $pin \
                    [expr {$value * 1000}] [expr {$limit * 1000}]]
                break
            }
        }
    }
}
puts $report ""
puts $report "Ten worst setup paths, func"
close $report
sta::redirect_file_append_begin $::env(REPORT_FILE)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary -digits 3
sta::redirect_file_end
puts "Written $::env(REPORT_FILE)"
