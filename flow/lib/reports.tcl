# ----------------------------------------------------------------------------
# reports.tcl  Timing reports shared by the stages after the tree
# ----------------------------------------------------------------------------

proc report_stage_timing {report} {
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
    foreach corner $::stage_corners {
        puts "Corner $corner"
        report_checks -path_delay max -scenes $corner -format slack_only -digits 3
        report_checks -path_delay min -scenes $corner -format slack_only -digits 3
    }
    report_tns -digits 3
    report_design_area
}
