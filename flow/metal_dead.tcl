# load and power of the gates that the change left without a load, at one corner on sign-off's
# parasitics; activity is the tool's default, propagated from the registers
read_db $::env(DEAD_ODB)
foreach library $::env(DEAD_LIBS) {
  read_liberty $library
}
read_sdc $::env(DEAD_SDC)
read_spef $::env(DEAD_SPEF)
set_propagated_clock [all_clocks]

set names {}
set file [open $::env(DEAD_LIST)]
foreach line [split [read $file] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend names [lindex [split $line "\t"] 0]
  }
}
close $file
if {[llength $names] == 0} {
  error "metal_dead: $::env(DEAD_LIST) lists no gate"
}

set load 0.0
set sums {0 0 0 0}
foreach name $names {
  set inst [sta::find_instance $name]
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [get_name [get_property [lindex $drivers 0] instance]] in $names} {
      continue
    }
    set load [expr {$load + [get_property [get_property $pin liberty_port] capacitance]}]
  }
  set sums [lmap sum $sums power [sta::instance_power $inst [sta::cmd_scene]] {expr {$sum + $power}}]
}
lassign $sums internal switching leakage total
report_power -digits 6
puts [format "metal_dead: %s, %d gates, %.2f fF of input pins on live nets" $::env(DEAD_CORNER) [llength $names] $load]
puts [format "metal_dead: power %.3f uW (internal %.3f, switching %.3f, leakage %.4f)" [expr {$total * 1e6}] \
  [expr {$internal * 1e6}] [expr {$switching * 1e6}] [expr {$leakage * 1e6}]]
