# memory clock pins back onto the register tree
# Each memory gets a buffer of its own at its pin, fed from the net that drives the nearest leaf
# buffer. The memory is then clocked at the depth of the registers around it, and its 25 fF pin and
# wire stay off the leaf nets, whose register clock pins must keep their slew. Only leaves whose path
# from the clock port holds no clock gate are taken, so that nothing can stop a memory clock.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc free_path {net port} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        return 0
      }
      return [free_path [[$inst findITerm A] getNet] $port]
    }
  }
  set driver [$net get1stBTerm]
  return [expr {$driver ne "NULL" && [$driver getName] eq $port}]
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves $driver
  }
}

set index 0
set gates 0
set memory_gates {}
foreach entry $::memory_clock_pins {
  lassign $entry iterm port memory_pin
  set memory [[$memory_pin getInst] getName]
  lassign [$memory_pin getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    set parent [[$leaf findITerm A] getNet]
    if {[free_path $parent $port]} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the $port tree without a clock gate for $memory"
  }
  set parent [[$best findITerm A] getNet]
  if {$iterm ne $memory_pin && [info exists ::env(MEMORY_GATE_FEED_UP)]} {
    # trial option of the area-recovery level (run record compact_trials), used by no level: the
    # memory's gate fed this many buffer levels above the leaf's net, so that the gate's delay does
    # not put the memory's clock behind its write data registers'
    for {set up 0} {$up < $::env(MEMORY_GATE_FEED_UP)} {incr up} {
      set driver ""
      foreach candidate [$parent getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set parent [[$driver findITerm A] getNet]
    }
  }
  $iterm connect $parent
  if {$iterm ne $memory_pin} {
    # the memory's own clock gate takes the place of its buffer, beside the leaf whose net feeds it
    # The gate is sized up to the buffer's drive, since the smallest gate adds about 100 ps to the
    # memory's clock at the slow corner. Placed at the memory's pin, the gate hung a branch of up to
    # 60 um on the tree net, and the memories' inputs took some 300 more hold buffers than with the
    # gate beside the leaf (run record lp_levers), where that wire is the gate's own output with the
    # memory as its only load.
    set gate [$iterm getInst]
    $gate swapMaster [[ord::get_db] findMaster $::env(MEMORY_GATE_CELL)]
    lassign [$best getLocation] leaf_x leaf_y
    $gate setLocation $leaf_x $leaf_y
    $gate setPlacementStatus PLACED
    lappend memory_gates [list $iterm $memory]
    puts [format "cts: %s fed from %s beside %s, %.1f um away, through its clock gate %s" $memory \
      [$parent getName] [$best getName] [expr {$best_distance / double($dbu)}] [$gate getName]]
    incr gates
    continue
  }
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins $memory/clk] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name memory_clock_$index -net_name memory_clock_$index
  puts [format "cts: %s fed from %s beside %s, %.1f um away" $memory [$parent getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr index
}
if {$gates > 0} {
  puts "cts: $gates memories fed through their own clock gates"
}

# scan chains again, a leaf buffer at a time
set ::scan_by_leaf 1
source [file join [file dirname [info script]] scan_stitch.tcl]
detailed_placement

# constraints again, now that the port budgets can count from the mean arrival
set ::clock_tree_built 1
source $::env(R2C_FLOW_SDC)

# scan_en is left free in the flow, so that the shift paths get their hold repair here too.
# Its own paths are not timed, because it is static in both modes and its reg_clk budget would
# otherwise be read against the core_clk crossing bound.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# memory gates balanced against their registers
# A gate fed beside its leaf puts its delay on the memory's clock, which then trails the registers
# that write the memory by 30 to 45 ps at FF and draws hold buffers onto the write data. Each gate
# is moved up the buffer chain above its leaf, at most four levels, to the latest net whose arrival
# plus the gate's own delay is not later than the mean clock arrival of the registers that launch
# into the memory and capture from it.
if {[info exists ::env(MEMORY_GATE_BALANCE)] && $::env(MEMORY_GATE_BALANCE)} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  proc register_clock {pin} {
    if {[get_property $pin is_port]} {
      return ""
    }
    foreach candidate [get_pins -of_objects [get_property $pin instance]] {
      if {[get_property $candidate is_register_clock]} {
        return $candidate
      }
    }
    return ""
  }
  proc net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }
  set moves {}
  foreach entry $memory_gates {
    lassign $entry gate_pin memory
    set pattern [string map {\[ \\[ \] \\]} $memory]
    set inputs [get_pins -quiet $pattern/* -filter "direction == input"]
    set outputs [get_pins -quiet $pattern/* -filter "direction == output"]
    set clocks {}
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
      set clock [register_clock $pin]
      if {$clock ne ""} {
        dict set clocks [get_full_name $clock] [get_property $clock arrival_max_rise]
      }
    }
    if {[dict size $clocks] == 0} {
      error "no register launches into or captures from memory $memory"
    }
    set target [expr {[tcl::mathop::+ {*}[dict values $clocks]] / double([dict size $clocks])}]
    set arrival [get_property [get_pins $pattern/clk] arrival_max_rise]
    set net [$gate_pin getNet]
    set driver [net_driver $net]
    set gate_delay [expr {$arrival - [get_property [get_pins [string map {\[ \\[ \] \\]} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]] arrival_max_rise]}]
    set chosen $net
    set estimate $arrival
    set level 0
    for {set up 1} {$up <= 4 && $estimate > $target} {incr up} {
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set chosen [[$inst findITerm A] getNet]
      set driver [net_driver $chosen]
      if {$driver eq ""} {
        set estimate [expr {[get_property [get_pins [string map {\[ \\[ \] \\]} "[$inst getName]/A"]] arrival_max_rise] + $gate_delay}]
      } else {
        set estimate [expr {[get_property [get_pins [string map {\[ \\[ \] \\]} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]] arrival_max_rise] + $gate_delay}]
      }
      set level $up
      if {$driver eq ""} {
        break
      }
    }
    if {$level > 0} {
      $gate_pin disconnect
      $gate_pin connect $chosen
    }
    lappend moves [list $memory $level $arrival $target $estimate [dict size $clocks]]
  }
  estimate_parasitics -placement
  foreach move $moves {
    lassign $move memory level arrival target estimate registers
    set pattern [string map {\[ \\[ \] \\]} $memory]
    puts [format "cts: memory %s gate %d levels up, clock %.1f ps against %.1f at %d registers, estimated %.1f, now %.1f" \
      $memory $level $arrival $target $registers $estimate [get_property [get_pins $pattern/clk] arrival_max_rise]]
  }
}

# hold margin
# The memories' input hold times come from their typical-only view, so only paths into a memory get
# 15 ps of repair margin on top of the 10 ps hold uncertainty. Every other endpoint is repaired to
# the sign-off uncertainty alone.
set memory_clocks [lmap entry $::memory_clock_pins {
  get_pins [string map {\[ \\[ \] \\]} "[[[lindex $entry 2] getInst] getName]/clk"]
}]
set_clock_uncertainty -hold 25 $memory_clocks

# the kit's delay cells, which the platform bars with every *xp* cell, serve hold repair
unset_dont_use [get_lib_cells {*/HB*}]

estimate_parasitics -placement
source [file join [file dirname [info script]] hold_repair.tcl]
repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_ports [bare_ports]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
