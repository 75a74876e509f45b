for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 15} {
        set outside $core_outside
        set budget [expr {0.4 * $core_period}]
    } else {
        set outside $reg_outside
        set budget [expr {0.4 * $reg_period}]
    }
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# scan_en reaches flops and clock gates of both domains
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]
