# scan chains stitched by location after the first global placement
set block [ord::get_db_block]
set core_chains 15

# clock domain of each scan flop, traced back through buffers and clock gates to a port
set port_of_net [dict create]
proc clock_port {net} {
  upvar port_of_net port_of_net
  if {[dict exists $port_of_net $net]} {
    return [dict get $port_of_net $net]
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set port [clock_port [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set port [clock_port [[$driver findITerm A] getNet]]
      }
    }
  }
  dict set port_of_net $net $port
  return $port
}

# synchroniser stages keep the register names of r2c_sync and r2c_reset_sync
set units [dict create core_clk {} reg_clk {}]
set pairs [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $units $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  set name [$inst getName]
  if {[regexp {^(.*)[./]stage([12])(_n)?(_reg)?($|[^A-Za-z0-9_])} $name -> parent stage]} {
    dict set pairs $clock $parent $stage $inst
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $x $y $inst]
}

# each synchroniser goes in as one unit, first stage first, at its first stage
dict for {clock parents} $pairs {
  dict for {parent stages} $parents {
    if {![dict exists $stages 1] || ![dict exists $stages 2]} {
      error "synchroniser $parent lacks a stage"
    }
    lassign [[dict get $stages 1] getLocation] x y
    dict lappend units $clock [list $x $y [dict get $stages 1] [dict get $stages 2]]
  }
}

# serpentine order over strips of ten rows
set strip [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine {units strip} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {$y / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [expr {[llength $unit] - 2}]
  }
  return $count
}

# chains 0 to 14 share the core_clk flops evenly, chain 15 takes the reg_clk flops
set ordered [serpentine [dict get $units core_clk] $strip]
set total [flop_count $ordered]
set chains {}
set start 0
set taken 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set target [expr {round(($chain + 1) * $total / double($core_chains))}]
  set end $start
  while {$end < [llength $ordered] && $taken < $target} {
    incr taken [expr {[llength [lindex $ordered $end]] - 2}]
    incr end
  }
  lappend chains [list core_clk [lrange $ordered $start [expr {$end - 1}]]]
  set start $end
}
lappend chains [list reg_clk [serpentine [dict get $units reg_clk] $strip]]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain clock position flop (scan data enters on SI and leaves inverted on QN)"
set chain 0
foreach entry $chains {
  lassign $entry clock units

  # a chain never ends on a synchroniser
  set last [lindex $units end]
  if {[llength $last] > 3} {
    set index [expr {[llength $units] - 2}]
    while {$index >= 0 && [llength [lindex $units $index]] > 3} {
      incr index -1
    }
    if {$index < 0} {
      error "chain $chain holds synchronisers only"
    }
    set units [concat [lreplace $units $index $index] [list [lindex $units $index]]]
  }

  set flops {}
  foreach unit $units {
    lappend flops {*}[lrange $unit 2 end]
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
    puts $listing "$chain $clock $position [$flop getName]"
    incr position
  }

  # scan_out is tied low in the netlist, so its tie and buffer go and the last flop drives the port
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  if {$old ne "NULL"} {
    set dead [list $old]
    while {[llength $dead] > 0} {
      set net [lindex $dead 0]
      set dead [lrange $dead 1 end]
      set loads 0
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach driver $drivers {
        foreach iterm [$driver getITerms] {
          set input [$iterm getNet]
          if {[$iterm isInputSignal] && $input ne "NULL"} {
            $iterm disconnect
            lappend dead $input
          }
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $net
    }
  }
  puts "scan: chain $chain on $clock, [llength $flops] flops"
  incr chain
}
close $listing
