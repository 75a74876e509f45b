source constraints/r2c_shift.sdc
set_case_analysis 1 [get_ports scan_en]
