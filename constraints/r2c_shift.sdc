set core_period 10000
set reg_period 10000
source [file join [file dirname [info script]] r2c_common.sdc]

# scan shift mode
# Spare flops whose SE is tied low stay out of the constant. A spare flop that a metal change has
# put to use is on a chain and keeps it.
set tied_spares {}
foreach flop [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] {
    set name [get_property $flop full_name]
    if {![string match spare_* $name]} {
        continue
    }
    set enable_net [get_nets -of_objects [get_pins $name/SE]]
    set driver [get_pins -of_objects $enable_net -filter "direction == output"]
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        append tied_spares " && name != $name"
    }
}

# A netlist before scan insertion has no scan flop and nothing to hold here.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*$tied_spares"]
if {[llength $scan_flops] > 0} {
    # scan_en is high for the whole shift, so every scan flop takes its scan input and every clock
    # gate is open. The constant goes on the scan flops' SE pins and not on the port, because
    # OpenSTA passes no clock edge through a clock gate whose SE is held at 1, and every register
    # behind a gate would be left unclocked. The gates' SE pins stay free, and scan_en reaches them
    # as a timed input.
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# stream ports, 40% of the period
set core_inputs [get_ports {page_tdata[*] page_tvalid page_tlast page_tuser chunk_tready}]
set core_outputs [get_ports {page_tready chunk_tdata[*] chunk_tvalid chunk_tlast}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register port, 40% of the period
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack reg_err reg_irq}]
set_input_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# scan ports, chains 0 to 14 on core_clk and 15 on reg_clk
source [file join [file dirname [info script]] r2c_scan.sdc]

# scan_en to the clock gates
# scan_en has a budget against each clock, and only the clock gates of core_clk take it, at their
# test enables. The budget against reg_clk reaches them as a crossing, whose functional bound of
# 1176 ps would hold a 4 ns budget, so those paths take the shift period as their bound. The
# crossing bound is meant for the synchronisers' held data, both clocks run at the shift period,
# and the core_clk budget times the same enables against their own clock.
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to $gate_enables $core_period
