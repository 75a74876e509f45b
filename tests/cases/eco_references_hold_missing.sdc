set_input_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.stored[102]$_DFF_P_/CLK}] [get_ports {page_tdata[0]}]
set_input_delay 0.530000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.stored[102]$_DFF_P_/CLK}] [get_ports {page_tdata[0]}]
