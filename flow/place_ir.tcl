source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement

# early estimate with one toggle in five cycles and the macros at their figures for IR analysis
set_power_activity -global -activity 0.2
set macro_power [dict create fakeram_256x128 2.5e-3 fakeram_256x64 1.8e-3 fakeram7_256x32 1.2e-3]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

set report $::env(REPORTS_DIR)/3_place_ir.rpt
report_power -corner slow > $report
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0

# fed over the M9 straps, as the block pins are
foreach net {VDD VSS} {
  tee -append -file $report [list analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -voltage_file $::env(REPORTS_DIR)/3_place_ir_$net.csv]
}
