# timing on the extracted layout, one SPEF read for each corner
# The stock report reads the SPEF once, which leaves fast-corner hold a few ps off sign-off.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_worst_slack -max -digits 2 > $report
report_tns -max -digits 2 >> $report
report_worst_slack -min -digits 2 >> $report
report_tns -min -digits 2 >> $report
foreach corner $::env(CORNERS) {
    report_checks -scenes $corner -path_delay min_max -group_path_count 1 -format slack_only >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 3 -digits 2 >> $report
report_checks -path_delay min -group_path_count 3 -digits 2 >> $report
report_clock_latency -digits 2 >> $report

source $::env(PROJECT_ROOT)/flow/cell_report.tcl
cell_report $::env(REPORTS_DIR)/6_cells.txt final
