# test case for scripts/check_handoff_sdc.tcl, which must fail on it: the func hand-off at corner SS
# without the lines that name its generator and layout
set_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a single timing view, characterised at typical, so they take 10% each way.
set_timing_derate -early 0.9 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.1 -cell_delay [get_lib_cells {*/fakeram*}]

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

# functional mode
# scan_en is tied low in the system, which keeps every scan mux on its data input and every clock
# gate under its own enable.
set_case_analysis 0 [get_ports scan_en]

# Port delays count from the mean clock arrival at the registers, which is resolved here for corner SS
# from the register nearest the mean. Input delays add its late arrival to -max and its early arrival to
# -min, and output delays take its early arrival from -max and its late arrival from -min. An output path
# loses the reconvergence credit for the clock path that its register shares with that one, so output
# slacks are slightly pessimistic.
# core_clk arrives at g_lane[1].u_lane.u_window.g_slot[0].data[149]$_DFF_P_/CLK 238.54 to 279.448 ps after its edge.
# reg_clk arrives at u_reg_port.request_addr[4]$_DFFE_PP_/CLK 142.523 to 164.763 ps after its edge.

# page stream
set_input_delay -clock core_clk -max 809.448 [get_ports {page_tdata[*] page_tvalid page_tlast page_tuser}]
set_input_delay -clock core_clk -min 238.54 [get_ports {page_tdata[*] page_tvalid page_tlast page_tuser}]
set_output_delay -clock core_clk -max 231.46 [get_ports page_tready]
set_output_delay -clock core_clk -min -279.448 [get_ports page_tready]

# chunk stream
set_output_delay -clock core_clk -max 406.46 [get_ports {chunk_tdata[*] chunk_tvalid chunk_tlast}]
set_output_delay -clock core_clk -min -279.448 [get_ports {chunk_tdata[*] chunk_tvalid chunk_tlast}]
set_input_delay -clock core_clk -max 869.448 [get_ports chunk_tready]
set_input_delay -clock core_clk -min 238.54 [get_ports chunk_tready]

# register port
set_input_delay -clock reg_clk -max 5164.763 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay -clock reg_clk -min 142.523 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay -clock reg_clk -max 4857.477 [get_ports {reg_rdata[*] reg_ack reg_err reg_irq}]
set_output_delay -clock reg_clk -min -164.763 [get_ports {reg_rdata[*] reg_ack reg_err reg_irq}]

# scan ports, chains 0 to 14 on core_clk and 15 on reg_clk
set_input_delay -clock core_clk -max 749.848 [get_ports {scan_in[0]}]
set_input_delay -clock core_clk -min 238.54 [get_ports {scan_in[0]}]
set_output_delay -clock core_clk -max 231.86 [get_ports {scan_out[0]}]
set_output_delay -clock core_clk -min -279.448 [get_ports {scan_out[0]}]
set_input_delay -clock core_clk -max 749.848 [get_ports {scan_in[1]}]
set_input_delay -clock core_clk -min 238.54 [get_ports {scan_in[1]}]
set_output_delay -clock core_clk -max 231.86 [get_ports {scan_out[1]}]
set_output_delay -clock core_clk -min -279.448 [get_ports {scan_out[1]}]
set_input_delay -clock core_clk -max 749.848 [get_ports {scan_in[2]}]
set_input_delay -clock core_clk -min 238.54 [get_ports {scan_in[2]}]
set_output_delay -clock core_clk -max 231.86 [get_ports {scan_out[2]}]
set_output_delay -clock core_clk -min -279.448 [get_ports {scan_out[2]}]
set_input_delay -clock core_clk -max 749.848 [get_ports {scan_in[3]}]
set_input_delay -clock core_clk -min 238.54 [get_ports {scan_in[3]}]
set_output_delay -clock core_clk -max 231.86 [get_ports {scan_out[3]}]
set_output_delay -clock core_clk -min -279.448 [get_ports {scan_out[3]}]
set_input_delay -clock core_clk -max 749.848 [get_ports {scan_in[4]}]
set_input_delay -clock core_clk -min 238.54 [get_ports {scan_in[4]}]
set_output_delay -clock core_clk -max 231.86 [get_ports {scan_out[4]}]
set_output_delay -clock core_clk -min -279.448 [get_ports {scan_out[4]}]
set_input_delay -clock core_clk -max 749.848 [get_ports {scan_in[5]}]
set_input_delay -clock core_clk -min 238.54 [get_ports {scan_in[5]}]
set_output_delay -clock core_clk -max 231.86 [get_ports {scan_out[5]}]
set_output_delay -clock core_clk -min -279.448 [get_ports {scan_out[5]}]
set_input_delay -clock core_clk -max 749.848 [get_ports {scan_in[6]}]
set_input_delay -clock core_clk -min 238.54 [get_ports {scan_in[6]}]
set_output_delay -clock core_clk -max 231.86 [get_ports {scan_out[6]}]
set_output_delay -clock core_clk -min -279.448 [get_ports {scan_out[6]}]
set_input_delay -clock core_clk -max 749.848 [get_ports {scan_in[7]}]
set_input_delay -clock core_clk -min 238.54 [get_ports {scan_in[7]}]
set_output_delay -clock core_clk -max 231.86 [get_ports {scan_out[7]}]
set_output_delay -clock core_clk -min -279.448 [get_ports {scan_out[7]}]
set_input_delay -clock core_clk -max 749.848 [get_ports {scan_in[8]}]
set_input_delay -clock core_clk -min 238.54 [get_ports {scan_in[8]}]
set_output_delay -clock core_clk -max 231.86 [get_ports {scan_out[8]}]
set_output_delay -clock core_clk -min -279.448 [get_ports {scan_out[8]}]
set_input_delay -clock core_clk -max 749.848 [get_ports {scan_in[9]}]
set_input_delay -clock core_clk -min 238.54 [get_ports {scan_in[9]}]
set_output_delay -clock core_clk -max 231.86 [get_ports {scan_out[9]}]
set_output_delay -clock core_clk -min -279.448 [get_ports {scan_out[9]}]
set_input_delay -clock core_clk -max 749.848 [get_ports {scan_in[10]}]
set_input_delay -clock core_clk -min 238.54 [get_ports {scan_in[10]}]
set_output_delay -clock core_clk -max 231.86 [get_ports {scan_out[10]}]
set_output_delay -clock core_clk -min -279.448 [get_ports {scan_out[10]}]
set_input_delay -clock core_clk -max 749.848 [get_ports {scan_in[11]}]
set_input_delay -clock core_clk -min 238.54 [get_ports {scan_in[11]}]
set_output_delay -clock core_clk -max 231.86 [get_ports {scan_out[11]}]
set_output_delay -clock core_clk -min -279.448 [get_ports {scan_out[11]}]
set_input_delay -clock core_clk -max 749.848 [get_ports {scan_in[12]}]
set_input_delay -clock core_clk -min 238.54 [get_ports {scan_in[12]}]
set_output_delay -clock core_clk -max 231.86 [get_ports {scan_out[12]}]
set_output_delay -clock core_clk -min -279.448 [get_ports {scan_out[12]}]
set_input_delay -clock core_clk -max 749.848 [get_ports {scan_in[13]}]
set_input_delay -clock core_clk -min 238.54 [get_ports {scan_in[13]}]
set_output_delay -clock core_clk -max 231.86 [get_ports {scan_out[13]}]
set_output_delay -clock core_clk -min -279.448 [get_ports {scan_out[13]}]
set_input_delay -clock core_clk -max 749.848 [get_ports {scan_in[14]}]
set_input_delay -clock core_clk -min 238.54 [get_ports {scan_in[14]}]
set_output_delay -clock core_clk -max 231.86 [get_ports {scan_out[14]}]
set_output_delay -clock core_clk -min -279.448 [get_ports {scan_out[14]}]
set_input_delay -clock reg_clk -max 4164.763 [get_ports {scan_in[15]}]
set_input_delay -clock reg_clk -min 142.523 [get_ports {scan_in[15]}]
set_output_delay -clock reg_clk -max 3857.477 [get_ports {scan_out[15]}]
set_output_delay -clock reg_clk -min -164.763 [get_ports {scan_out[15]}]

# scan_en reaches flops and clock gates of both domains
set_input_delay -clock core_clk -max 749.848 [get_ports scan_en]
set_input_delay -clock core_clk -min 238.54 [get_ports scan_en]
set_input_delay -clock reg_clk -max 4164.763 -add_delay [get_ports scan_en]
set_input_delay -clock reg_clk -min 142.523 -add_delay [get_ports scan_en]
