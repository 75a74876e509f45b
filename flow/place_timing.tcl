source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACE_STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement

# setup is worst at the slow corner, hold at the fast one
set report $::env(REPORTS_DIR)/$::env(PLACE_STAGE)_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# worst paths, one to an endpoint, for the RTL owners
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 \
  -format end -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 1 -digits 1 >> $report
