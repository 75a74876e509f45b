source constraints/r2c_func.sdc
set_input_delay 100 -clock core_clk [get_ports page_tkeep]
