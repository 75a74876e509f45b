# estimates from the kit's extraction rules
if {[info exists ::env(ESTIMATE_RULES_FROM_CTS)] && $::env(ESTIMATE_RULES_FROM_CTS)} {
  source [file join [file dirname [info script]] layer_rc_estimate.tcl]
}

# signal layers M2 to M7, clocks from M4, nothing above M7
set_routing_layers -signal M2-M7 -clock M4-M7

# The upper layers keep a smaller reserve, because the M5 straps and the M7 stripes already enter
# the router as obstructions and these layers run at about 30% of their tracks.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# the kit's delay cells serve hold repair here too, as after the tree
unset_dont_use [get_lib_cells {*/HB*}]

# hold repair of the level
source [file join [file dirname [info script]] hold_repair.tcl]
