# slack at the registers that the ECO changed and at the scan inputs around its new flops, one corner
# and mode a session, on sign-off's parasitics
read_db $::env(ENDPOINT_ODB)
foreach library $::env(ENDPOINT_LIBS) {
  read_liberty $library
}
read_sdc $::env(ENDPOINT_SDC)
read_spef $::env(ENDPOINT_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# registers by their RTL names, as the ECO stage listed them
set pins {}
set registers [open $::env(ENDPOINT_REGISTERS)]
foreach line [split [read $registers] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set name [string map {[ \\[ ] \\]} [lindex [split $line "\t"] 0]]
  set found 0
  foreach inst [$block getInsts] {
    if {[string first "$name\$_" [$inst getName]] == 0} {
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == SI"]
      incr found
    }
  }
  if {$found != 1} {
    error "endpoints: $found instances for $name"
  }
}

# the flops that now follow a new flop on its chain
set summary [open $::env(ENDPOINT_SUMMARY)]
foreach line [split [read $summary] "\n"] {
  if {[regexp {^scan (\S+) before (\S+)$} $line -> new next]} {
    lappend pins [get_pins -of_objects [get_cells $next] -filter "name == SI"]
  }
}

set pins [lsort -unique $pins]
set check $::env(ENDPOINT_CHECK)
set delay [expr {$check eq "setup" ? "max" : "min"}]
foreach pin $pins {
  set slack [get_property $pin [expr {$check eq "setup" ? "slack_max" : "slack_min"}]]
  puts [format "endpoint %s %s %s %s %.1f" $::env(ENDPOINT_MODE) $::env(ENDPOINT_CORNER) $check [get_full_name $pin] \
    [expr {$slack * 1.0}]]
}
report_checks -path_delay $delay -to $pins -format end -digits 1 -group_path_count 10 -endpoint_path_count 1
