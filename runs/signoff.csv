name,figure,value
r2c,bench_fetch_cycles,3
r2c,bench_page_cycles,293
r2c,cell_area_um2,10433.6
r2c,core_area_um2,43584.7
r2c,die_area_um2,44510.3
r2c,excepted_endpoints,612
r2c,exceptions,9
r2c,hold_slack_ns,0.011142
r2c,max_delays_ns,11.176
r2c,period_ns,1.176
r2c,power_mw,81.2522
r2c,setup_slack_ns,0.066171
r2c,synth_cells,53913
r2c,timed_endpoints,64510
r2c,wire_length_um,921549
r2c_1g,bench_fetch_cycles,3
r2c_1g,bench_page_cycles,293
r2c_1g,cell_area_um2,10622.7
r2c_1g,core_area_um2,43584.7
r2c_1g,die_area_um2,44510.3
r2c_1g,excepted_endpoints,852
r2c_1g,exceptions,12
r2c_1g,hold_slack_ns,0.008161
r2c_1g,max_delays_ns,11
r2c_1g,period_ns,1
r2c_1g,power_mw,95.0062
r2c_1g,setup_slack_ns,0.040928
r2c_1g,synth_cells,54832
r2c_1g,timed_endpoints,64518
r2c_1g,wire_length_um,911823
r2c_balance,bench_fetch_cycles,3
r2c_balance,bench_page_cycles,293
r2c_balance,cell_area_um2,10716.5
r2c_balance,core_area_um2,36700.6
r2c_balance,die_area_um2,37550.4
r2c_balance,excepted_endpoints,681
r2c_balance,exceptions,9
r2c_balance,hold_slack_ns,0.00273
r2c_balance,max_delays_ns,11.176
r2c_balance,period_ns,1.176
r2c_balance,power_mw,58.812
r2c_balance,setup_slack_ns,0.075178
r2c_balance,synth_cells,53792
r2c_balance,timed_endpoints,64595
r2c_balance,wire_length_um,1.05296e+06
r2c_compact,bench_fetch_cycles,3
r2c_compact,bench_page_cycles,293
r2c_compact,cell_area_um2,10859.5
r2c_compact,core_area_um2,36700.6
r2c_compact,die_area_um2,37550.4
r2c_compact,excepted_endpoints,681
r2c_compact,exceptions,9
r2c_compact,hold_slack_ns,0.005855
r2c_compact,max_delays_ns,11.176
r2c_compact,period_ns,1.176
r2c_compact,power_mw,58.7046
r2c_compact,setup_slack_ns,0.08072
r2c_compact,synth_cells,53882
r2c_compact,timed_endpoints,64595
r2c_compact,wire_length_um,1.03349e+06
r2c_eco,bench_fetch_cycles,3
r2c_eco,bench_page_cycles,293
r2c_eco,cell_area_um2,10441.5
r2c_eco,core_area_um2,43584.7
r2c_eco,die_area_um2,44510.3
r2c_eco,excepted_endpoints,612
r2c_eco,exceptions,9
r2c_eco,hold_slack_ns,0.011142
r2c_eco,max_delays_ns,11.176
r2c_eco,period_ns,1.176
r2c_eco,power_mw,81.2559
r2c_eco,setup_slack_ns,0.066356
r2c_eco,synth_cells,54220
r2c_eco,timed_endpoints,64518
r2c_eco,wire_length_um,922365
r2c_lp,bench_fetch_cycles,3
r2c_lp,bench_page_cycles,293
r2c_lp,cell_area_um2,10622.9
r2c_lp,core_area_um2,43584.7
r2c_lp,die_area_um2,44510.3
r2c_lp,excepted_endpoints,681
r2c_lp,exceptions,9
r2c_lp,hold_slack_ns,0.00308
r2c_lp,max_delays_ns,11.176
r2c_lp,period_ns,1.176
r2c_lp,power_mw,58.2
r2c_lp,setup_slack_ns,0.111768
r2c_lp,synth_cells,53882
r2c_lp,timed_endpoints,64595
r2c_lp,wire_length_um,952250
r2c_metal,bench_fetch_cycles,3
r2c_metal,bench_page_cycles,293
r2c_metal,cell_area_um2,10641.5
r2c_metal,core_area_um2,43584.7
r2c_metal,die_area_um2,44510.3
r2c_metal,excepted_endpoints,612
r2c_metal,exceptions,9
r2c_metal,hold_slack_ns,0.002781
r2c_metal,max_delays_ns,11.176
r2c_metal,period_ns,1.176
r2c_metal,power_mw,81.5349
r2c_metal,setup_slack_ns,0.036254
r2c_metal,synth_cells,53835
r2c_metal,timed_endpoints,64526
r2c_metal,wire_length_um,951510
r2c_spare,bench_fetch_cycles,3
r2c_spare,bench_page_cycles,293
r2c_spare,cell_area_um2,10641.5
r2c_spare,core_area_um2,43584.7
r2c_spare,die_area_um2,44510.3
r2c_spare,excepted_endpoints,612
r2c_spare,exceptions,9
r2c_spare,hold_slack_ns,0.002781
r2c_spare,max_delays_ns,11.176
r2c_spare,period_ns,1.176
r2c_spare,power_mw,81.5312
r2c_spare,setup_slack_ns,0.086013
r2c_spare,synth_cells,54220
r2c_spare,timed_endpoints,64518
r2c_spare,wire_length_um,949640
