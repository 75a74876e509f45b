source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
