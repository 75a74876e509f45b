# timing on the global routes, both corners
set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
