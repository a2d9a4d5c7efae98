# cell counts after global routing and its repair
source $::env(PROJECT_ROOT)/flow/cell_report.tcl
cell_report $::env(REPORTS_DIR)/5_1_cells.txt grt
