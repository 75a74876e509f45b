set_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memory macros have a single timing view, characterised at typical, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# clock domain crossings
# The two clocks are asynchronous. Paths between them only reach the request, acknowledge and
# interrupt synchronisers and the holding registers behind them, so each is bounded by 1176 ps, the
# functional core_clk period in both modes, which lets held data settle before the flag is seen on
# the other side.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] 1176
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] 1176
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# asynchronous resets
# Each reset input goes only to the first stage of its own reset synchroniser. The path is bounded by
# 1176 ps so that the synchroniser keeps its resolution time.
# A zero input delay gives each reset a start point on its own clock, so that the bound below is
# timed and the synchroniser's first stage is not left unconstrained.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] 1176
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
