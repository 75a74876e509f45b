# one corner a session, because with several loaded every model takes the slow clock-to-output
read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# the constraints without set_driving_cell, which would count the clock port's driver into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# extraction before any database is written would drop the router's patches, so none is written here
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name r2c_$::env(VIEW_CORNER) -cell_name r2c $::env(VIEW_LIB)
