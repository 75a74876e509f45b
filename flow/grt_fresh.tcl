# a fresh global route of the database that detailed routing starts from
# The stage's own figure comes from its last incremental route after repair. This route starts
# again from nothing on the same placement, with the same layers and settings and without timing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] grt_setup.tcl]

global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(GRT_FRESH_REPORT)
