source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_routed.odb 6_routed.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# patch list: eco_nets, eco_cells, eco_flops, eco_sinks
source $::env(ECO_PATCH)

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

# each net's pins and their places, to find the wires that the patch breaks
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before [net_pins]

remove_fillers
global_route -start_incremental

# nets of the patch: new ones, and the existing nets at the cone inputs
set patch_nets [dict create]
foreach name $eco_nets {
  dict set patch_nets $name [odb::dbNet_create $block $name]
}
proc patch_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      return [dict get $::patch_nets $name]
    }
    old {
      set net [[[find_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: cone input $name/$pin has no net"
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm [escaped $name]]
      if {$bterm eq "NULL"} {
        error "eco: cone input port $name not found"
      }
      return [$bterm getNet]
    }
  }
  error "eco: unknown reference $reference"
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

# cone gates
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst [odb::dbInst_create $block [master $master_name] $name]
  foreach pin $pins {
    lassign $pin pin_name reference
    [$inst findITerm $pin_name] connect [patch_net $reference]
  }
  lappend added $inst
}

# new registers, as scan flops like every other register
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master_name data output_pin output peer
  if {![regsub {^DFFHQNx([0-9])_} $master_name {SDFHx\1_} scan_master]} {
    error "eco: $name is a $master_name, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [master $scan_master] [escaped $name]]
  [$inst findITerm D] connect [patch_net $data]
  [$inst findITerm $output_pin] connect [patch_net $output]
  lappend added $inst
  lappend new_flops [list $inst [find_inst $peer]]
}

# changed registers take their new cone
set cut_nets {}
foreach sink $eco_sinks {
  lassign $sink name pin data
  set iterm [[find_inst $name] findITerm $pin]
  lappend cut_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [patch_net $data]
}

# dead gates: drivers of nets that lost their last load, back through their inputs
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set removed {}
set queue $cut_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [loads $net] > 0 || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fakeram)} $master_name] || [$inst isFixed]} {
      continue
    }
    set dead 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [loads [$output getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [[$input getNet] getName]
      }
    }
    lappend removed "[$inst getName] $master_name"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $added] cells added, [llength $removed] dead cells removed"
set is_added [dict create]
foreach inst $added {
  dict set is_added [$inst getName] 1
}

# first places: each new cell at the middle of the placed cells that it connects, a few rounds so
# that chains of new gates spread between their inputs and loads
proc neighbour_middle {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set place [neighbour_middle $inst]
    if {$place ne {}} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}

# clock: the nearest leaf of the tree that clocks the peer register, traced through buffers up to
# the same clock gate or port
proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$driver getMaster] getName]]} {
        return [clock_source [[$driver findITerm A] getNet]]
      }
      return "cell [$driver getName]"
    }
  }
  return ""
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set chain_file [open $::env(ECO_CHAINS_IN)]
set chain_lines [split [string trimright [read $chain_file] "\n"] "\n"]
close $chain_file
set chained [dict create]
foreach line $chain_lines {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line " "] chain clock position flop
  dict set chained $flop [list $chain $clock]
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_added [$inst getName]]} {
    lappend leaves [[$inst findITerm CLK] getNet]
  }
}
set leaves [lsort -unique $leaves]

set insertions {}
foreach pair $new_flops {
  lassign $pair inst peer
  set source [clock_source [[$peer findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set best ""
  foreach net $leaves {
    set driver [leaf_driver $net]
    if {$driver eq "" || [clock_source $net] ne $source} {
      continue
    }
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "eco: no leaf on $source for [$inst getName]"
  }
  set leaf [lindex $best 1]
  [$inst findITerm CLK] connect $leaf

  # scan: in front of the nearest chained flop of that leaf on a core_clk chain, so that the new
  # flop is never a chain's last and its hop to the next flop stays inside one leaf
  set next ""
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![dict exists $chained [$other getName]]
        || [lindex [dict get $chained [$other getName]] 1] ne "core_clk"} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$next eq "" || $distance < [lindex $next 0]} {
      set next [list $distance $other]
    }
  }
  if {$next eq ""} {
    error "eco: leaf [$leaf getName] has no flop of a core_clk chain"
  }
  set next [lindex $next 1]
  set scan_in [[$next findITerm SI] getNet]
  [$inst findITerm SI] connect $scan_in
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  lappend insertions [list [$inst getName] [$next getName]]
  puts "eco: [$inst getName] on leaf [$leaf getName], scan in front of [$next getName]"
}

# only new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_added [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# the renewed chain listing
set chain_file [open $::env(ECO_CHAINS_OUT) w]
set position 0
set current ""
foreach line $chain_lines {
  if {[string match "#*" $line]} {
    puts $chain_file $line
    continue
  }
  lassign [split $line " "] chain clock old_position flop
  if {$chain ne $current} {
    set current $chain
    set position 0
  }
  foreach insertion $insertions {
    if {[lindex $insertion 1] eq $flop} {
      puts $chain_file "$chain $clock $position [lindex $insertion 0]"
      incr position
    }
  }
  puts $chain_file "$chain $clock $position $flop"
  incr position
}
close $chain_file

# wires of every net whose pins changed or moved are routed again
set changed 0
dict for {name pins} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets to route"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas

# what moved, for the record
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && [lindex [dict get $released $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
set report [open $::env(ECO_SUMMARY) w]
puts $report "added [llength $added]"
foreach inst $added {
  puts $report "  [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $report "removed [llength $removed]"
foreach entry $removed {
  puts $report "  $entry"
}
puts $report "moved $moved"
puts $report "nets_routed $changed"
foreach insertion $insertions {
  puts $report "scan [lindex $insertion 0] before [lindex $insertion 1]"
}
close $report
puts "eco: [llength $added] added, [llength $removed] removed, $moved moved, $changed nets routed"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
