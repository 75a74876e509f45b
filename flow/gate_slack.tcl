# the clock gates' enable slack and the memories' clock arrival, one corner and mode a session, on
# sign-off's parasitics
read_db $::env(GATE_ODB)
foreach library $::env(GATE_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
read_spef $::env(GATE_SPEF)
set_propagated_clock [all_clocks]
set corner $::env(GATE_CORNER)
set mode $::env(GATE_MODE)

# each gate's enable, setup and hold
foreach pin [get_pins -hierarchical */ENA] {
  set cell [get_cells -of_objects $pin]
  set output [get_pins -of_objects $cell -filter "name == GCLK"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set kind [expr {[string match *u_macro/clk [get_full_name [lindex $loads 0]]] ? "memory" : "register"}]
  puts [format "gate %s %s %s %s setup %.1f hold %.1f" $mode $corner $kind [get_full_name $cell] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}

# each memory's clock arrival, early and late
foreach memory [get_cells -hierarchical *u_macro] {
  set clk [get_pins -of_objects $memory -filter "name == clk"]
  puts [format "memory %s %s %s arrival %.1f %.1f" $mode $corner [get_full_name $memory] \
    [get_property $clk arrival_min_rise] [get_property $clk arrival_max_rise]]
}
