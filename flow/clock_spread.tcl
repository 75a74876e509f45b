# the registers' clock arrival on one stage's database at one corner, for each clock: the number of
# register clock pins, the earliest, latest and mean late arrival, their spread, and the spread of the middle 98%,
# so that the stage where the skew grows can be found between the tree and the final layout
# Parasitics are the platform's estimate from the placement, the same for every stage and level, or
# a SPEF (SPREAD_SPEF). One corner a session, as for the views. A missing input, a database without
# registers or a register without a clock arrival fails the trace.
foreach var {SPREAD_ODB SPREAD_LIBS SPREAD_SDC SPREAD_STAGE SPREAD_CORNER} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    puts "clock_spread: FAIL, $var is not set"
    exit 1
  }
}
set inputs [list $::env(SPREAD_ODB) $::env(SPREAD_SDC) {*}$::env(SPREAD_LIBS)]
if {[info exists ::env(SPREAD_SPEF)] && $::env(SPREAD_SPEF) ne ""} {
  lappend inputs $::env(SPREAD_SPEF)
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "clock_spread: FAIL, $file is missing"
    exit 1
  }
}

read_db $::env(SPREAD_ODB)
foreach lib $::env(SPREAD_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SPREAD_SDC)
if {[info exists ::env(SPREAD_SPEF)] && $::env(SPREAD_SPEF) ne ""} {
  read_spef $::env(SPREAD_SPEF)
  set parasitics "spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement"
}
set_propagated_clock [all_clocks]

# flip-flops only, by clock: the memories' clock pins are traced by the memory hold trace
set groups [dict create]
set registers {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6 || [llength $clocks] != 1} {
    puts "clock_spread: FAIL, [get_full_name $pin] has no clock arrival of one clock"
    exit 1
  }
  dict lappend groups [get_name $clocks] $arrival
  lappend registers [list [get_full_name $pin] [get_name $clocks] $arrival [sta::sta_to_db_pin $pin]]
}
if {[dict size $groups] == 0} {
  puts "clock_spread: FAIL, no register in $::env(SPREAD_ODB)"
  exit 1
}
foreach clock [lsort [dict keys $groups]] {
  set sorted [lsort -real [dict get $groups $clock]]
  set count [llength $sorted]
  set sum 0.0
  foreach arrival $sorted {
    set sum [expr {$sum + $arrival}]
  }
  set low [lindex $sorted [expr {int(0.01 * $count)}]]
  set high [lindex $sorted [expr {$count - 1 - int(0.01 * $count)}]]
  puts [format "clock_spread: %s %s %s %s registers %d earliest %.1f latest %.1f mean %.1f spread %.1f middle98 %.1f ps" \
    $::env(SPREAD_STAGE) $::env(SPREAD_CORNER) $parasitics $clock $count [lindex $sorted 0] [lindex $sorted end] \
    [expr {$sum / $count}] [expr {[lindex $sorted end] - [lindex $sorted 0]}] [expr {$high - $low}]]
}

# with SPREAD_DUMP, every register's arrival and the clock nets above it, from its own net up to the
# root, and each of those nets' routed length and fanout, for scripts/clock_spread_compare.py
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact {A CLK} [[$iterm getMTerm] getName]] >= 0} {
      return $iterm
    }
  }
  return ""
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
if {[info exists ::env(SPREAD_DUMP)] && $::env(SPREAD_DUMP) ne ""} {
  set out [open $::env(SPREAD_DUMP) w]
  set above [dict create]
  set nets [dict create]
  foreach register $registers {
    lassign $register name clock arrival iterm
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set net_name [$net getName]
      if {[dict exists $above $net_name]} {
        lappend chain {*}[dict get $above $net_name]
        break
      }
      lappend chain $net_name
      if {![dict exists $nets $net_name]} {
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        dict set nets $net_name [list $length [expr {[llength [$net getITerms]] - 1}]]
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set input [clock_input $driver]
      if {$input eq ""} {
        break
      }
      set net [$input getNet]
    }
    for {set i 0} {$i < [llength $chain]} {incr i} {
      if {![dict exists $above [lindex $chain $i]]} {
        dict set above [lindex $chain $i] [lrange $chain $i end]
      }
    }
    puts $out [format "register %s %s %.2f %s" $name $clock $arrival [join $chain ,]]
  }
  dict for {net_name figures} $nets {
    puts $out [format "net %s %.1f %d" $net_name {*}$figures]
  }
  close $out
  puts "clock_spread: $::env(SPREAD_STAGE) [llength $registers] registers written to $::env(SPREAD_DUMP)"
}
