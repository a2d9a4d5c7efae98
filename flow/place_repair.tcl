# setup repair after placement
# The stock flow leaves setup to the clock tree stage. Late paths are repaired here with ideal
# clocks, and hold is left for after the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
utl::info FLW 903 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_repair.rpt
report_worst_slack -max -digits 2 > $report
report_tns -digits 2 >> $report
report_worst_slack -min -digits 2 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 2 >> $report

source $::env(PROJECT_ROOT)/flow/cell_report.tcl
cell_report $::env(REPORTS_DIR)/3_cells.txt place
