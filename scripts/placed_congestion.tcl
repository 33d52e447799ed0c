source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT).drc -verbose
