# delay and slew of the change's longest routed connections at one corner, on sign-off's parasitics:
# the latest arrival at each load less that at the driver's output
read_db $::env(CONNECTION_ODB)
foreach library $::env(CONNECTION_LIBS) {
  read_liberty $library
}
read_sdc $::env(CONNECTION_SDC)
read_spef $::env(CONNECTION_SPEF)
set_propagated_clock [all_clocks]

set file [open $::env(CONNECTION_LIST)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] net length
  set net_object [get_nets -quiet [string map {[ \\[ ] \\]} $net]]
  if {[llength $net_object] != 1} {
    error "connections: no net $net"
  }
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects $net_object] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  if {$driver eq ""} {
    error "connections: net $net has no driver"
  }
  foreach load $loads {
    set arrival [get_property $load arrival_max]
    set start [get_property $driver arrival_max]
    if {$arrival eq "" || $start eq ""} {
      puts "connection $net [get_full_name $load] has no arrival"
      continue
    }
    puts [format "connection %s %.1f um %s -> %s wire %.1f ps slew %.1f ps" $net $length [get_full_name $driver] \
      [get_full_name $load] [expr {$arrival - $start}] [get_property $load slew_max]]
  }
}
