# hold buffers in front of each memory's write data, traced to the clock: for every macro, the write
# data pins, the hold buffers between them and their first other driver, the mean distance from that
# driver to the pin, and at one corner (the views' parasitics and the model SDC of the mode) the
# memory clock pin's late arrival, the early clock arrival at the launching register of the worst
# hold path into the write data, their gap and that path's slack
# One corner a session, as for the views. A memory without write data pins, a path without a register
# start or an input that is missing fails the trace.
foreach var {TRACE_ODB TRACE_LIBS TRACE_SDC TRACE_SPEF TRACE_CORNER} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    puts "memory_hold_trace: FAIL, $var is not set"
    exit 1
  }
}
foreach file [list $::env(TRACE_ODB) $::env(TRACE_SDC) $::env(TRACE_SPEF) {*}$::env(TRACE_LIBS)] {
  if {![file exists $file]} {
    puts "memory_hold_trace: FAIL, $file is missing"
    exit 1
  }
}

read_db $::env(TRACE_ODB)
foreach lib $::env(TRACE_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
read_spef $::env(TRACE_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the number of hold buffers in front of an input, and the first driver that is not one
proc upstream {iterm} {
  set net [$iterm getNet]
  set count 0
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list $count ""]
    }
    set inst [$driver getInst]
    if {![string match hold* [$inst getName]]} {
      return [list $count $driver]
    }
    incr count
    set net NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set net [$candidate getNet]
      }
    }
  }
  return [list $count ""]
}

set macros 0
set total_buffers 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set pins 0
  set buffers 0
  set distance 0.0
  foreach iterm [$inst getITerms] {
    if {![string match wd_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [upstream $iterm] count driver
    if {$driver eq ""} {
      puts "memory_hold_trace: FAIL, $name/[[$iterm getMTerm] getName] has no driver"
      exit 1
    }
    incr pins
    incr buffers $count
    lassign [$driver getAvgXY] ok x y
    set box [$iterm getBBox]
    set distance [expr {$distance + (abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
  }
  if {$pins == 0} {
    puts "memory_hold_trace: FAIL, $name has no connected write data pin"
    exit 1
  }
  incr total_buffers $buffers

  set clock_pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/clk"]
  if {[llength $clock_pin] != 1} {
    puts "memory_hold_trace: FAIL, $name has no clock pin clk"
    exit 1
  }
  set path [find_timing_paths -path_delay min -to [get_pins "[string map {[ \\[ ] \\]} $name]/wd_in*"] -group_path_count 1]
  if {[llength $path] != 1} {
    puts "memory_hold_trace: FAIL, no hold path into the write data of $name"
    exit 1
  }
  set start_pin [get_property $path startpoint]
  set start ""
  if {![get_property $start_pin is_port]} {
    foreach pin [get_pins -of_objects [get_property $start_pin instance]] {
      if {[get_property $pin is_register_clock]} {
        set start $pin
      }
    }
  }
  if {$start eq ""} {
    puts "memory_hold_trace: FAIL, the worst hold path into $name starts at [get_full_name $start_pin], which is no register"
    exit 1
  }
  set memory_clock [get_property $clock_pin arrival_max_rise]
  set launch_clock [get_property $start arrival_min_rise]
  puts [format "memory_hold_trace: %s wd_in pins %d hold_buffers %d mean_distance %.1f um %s clock %.1f launch %.1f gap %.1f ps slack %.1f ps from %s" \
    $name $pins $buffers [expr {$distance / $pins}] $::env(TRACE_CORNER) $memory_clock $launch_clock \
    [expr {$memory_clock - $launch_clock}] [get_property $path slack] [get_full_name $start]]
}
if {$macros == 0} {
  puts "memory_hold_trace: FAIL, no macro in $::env(TRACE_ODB)"
  exit 1
}
puts "memory_hold_trace: $macros memories, $total_buffers hold buffers in front of their write data"
