set core_period 1176
set reg_period 10000
source [file join [file dirname [info script]] r2c_common.sdc]

# functional mode
# scan_en is tied low in the system, which keeps every scan mux on its data input and every clock
# gate under its own enable.
set_case_analysis 0 [get_ports scan_en]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# page stream
set page_inputs [get_ports {page_tdata[*] page_tvalid page_tlast page_tuser}]
set_input_delay {*}$core_outside -max 530 $page_inputs
set_input_delay {*}$core_outside -min 0 $page_inputs
set_output_delay {*}$core_outside -max 470 [get_ports page_tready]
set_output_delay {*}$core_outside -min 0 [get_ports page_tready]

# chunk stream
set chunk_outputs [get_ports {chunk_tdata[*] chunk_tvalid chunk_tlast}]
set_output_delay {*}$core_outside -max 645 $chunk_outputs
set_output_delay {*}$core_outside -min 0 $chunk_outputs
set_input_delay {*}$core_outside -max 590 [get_ports chunk_tready]
set_input_delay {*}$core_outside -min 0 [get_ports chunk_tready]

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack reg_err reg_irq}]
set_input_delay {*}$reg_outside -max 5000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# scan ports, chains 0 to 14 on core_clk and 15 on reg_clk
source [file join [file dirname [info script]] r2c_scan.sdc]
