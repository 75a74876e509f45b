# setup and hold slack at the change's registers and its new scan hops, one mode and corner a session,
# on sign-off's parasitics
read_db $::env(ENDPOINT_ODB)
foreach library $::env(ENDPOINT_LIBS) {
  read_liberty $library
}
read_sdc $::env(ENDPOINT_SDC)
read_spef $::env(ENDPOINT_SPEF)
set_propagated_clock [all_clocks]

set pins {}
set file [open $::env(ENDPOINT_LIST)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] inst pin what
  set found [get_pins -quiet [string map {[ \\[ ] \\]} $inst]/$pin]
  if {[llength $found] != 1} {
    error "endpoints: no pin $inst/$pin"
  }
  lappend pins $found
  set reason([get_full_name $found]) $what
}
close $file

foreach check {setup hold} {
  set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
  foreach pin $pins {
    set name [get_full_name $pin]
    puts [format "endpoint %s %s %s %s %.1f %s" $::env(ENDPOINT_MODE) $::env(ENDPOINT_CORNER) $check $name \
      [expr {[get_property $pin $property] * 1.0}] [string map {" " _} $reason($name)]]
  }
  report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -to $pins -format end -digits 1 \
    -group_path_count 10 -endpoint_path_count 1
}
