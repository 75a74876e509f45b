# scan chains
# The chains are first stitched by location after the first global placement, so that placement sees
# short chain wires. Once the tree is built they are stitched again with the flops of each leaf
# buffer next to one another, because a hop between two leaves sees their skew and every such hop
# needs hold repair (::scan_by_leaf, set by the post-tree hook).
set block [ord::get_db_block]
set core_chains 15
set by_leaf [expr {[info exists ::scan_by_leaf] && $::scan_by_leaf}]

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

# spare flops (the floorplan document, section "Spare cells") stay off the chains, their scan inputs tied
proc scan_spare {inst} {
  return [expr {[info exists ::env(SPARE_PREFIX)] && [string match $::env(SPARE_PREFIX)* [$inst getName]]}]
}

# units of one flop, or of both stages of a synchroniser, which keep the register names of
# r2c_sync and r2c_reset_sync: {x y leaf flop ...}
set units [dict create core_clk {} reg_clk {}]
set pairs [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [scan_spare $inst]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_port $clock_net]
  if {![dict exists $units $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  set name [$inst getName]
  if {[regexp {^(.*)[./]stage([12])(_n)?(_reg)?($|[^A-Za-z0-9_])} $name -> parent stage]} {
    dict set pairs $clock $parent $stage $inst
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $x $y [$clock_net getName] $inst]
}

# a synchroniser goes in first stage first, at its first stage
dict for {clock parents} $pairs {
  dict for {parent stages} $parents {
    if {![dict exists $stages 1] || ![dict exists $stages 2]} {
      error "synchroniser $parent lacks a stage"
    }
    set first [dict get $stages 1]
    lassign [$first getLocation] x y
    dict lappend units $clock [list $x $y [[[$first findITerm CLK] getNet] getName] $first [dict get $stages 2]]
  }
}

# serpentine order over strips of rows, with odd strips run backwards
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc serpentine {units strip {reverse 0}} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {$y / $strip}]
    set along [expr {($band + $reverse) % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
}

# after the tree, the leaves in serpentine order of their centres over strips of 30 rows (about the
# size of a leaf cluster), and the flops of each leaf in serpentine order within it
proc leaf_order {units row_height} {
  set leaves [dict create]
  foreach unit $units {
    dict lappend leaves [lindex $unit 2] $unit
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach unit $members {
      incr sum_x [lindex $unit 0]
      incr sum_y [lindex $unit 1]
    }
    set count [llength $members]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
  }
  set strip [expr {30 * $row_height}]
  set ordered {}
  foreach centre [serpentine $centres $strip] {
    set band [expr {[lindex $centre 1] / $strip}]
    lappend ordered {*}[serpentine [dict get $leaves [lindex $centre 2]] [expr {10 * $row_height}] [expr {$band % 2}]]
  }
  return $ordered
}

proc order_units {units by_leaf row_height} {
  if {$by_leaf} {
    return [leaf_order $units $row_height]
  }
  return [serpentine $units [expr {10 * $row_height}]]
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [expr {[llength $unit] - 3}]
  }
  return $count
}

# chains 0 to 14 share the core_clk flops evenly, chain 15 takes the reg_clk flops
set ordered [order_units [dict get $units core_clk] $by_leaf $row_height]
set total [flop_count $ordered]
set chains {}
set start 0
set taken 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set target [expr {round(($chain + 1) * $total / double($core_chains))}]
  set end $start
  while {$end < [llength $ordered] && $taken < $target} {
    incr taken [expr {[llength [lindex $ordered $end]] - 3}]
    incr end
  }
  lappend chains [list core_clk [lrange $ordered $start [expr {$end - 1}]]]
  set start $end
}
lappend chains [list reg_clk [order_units [dict get $units reg_clk] $by_leaf $row_height]]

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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the net that feeds the first scan input, behind the buffers and inverter pairs that repair put
# on the port
proc chain_head {block port} {
  set net [port_net $block $port]
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set stages {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master] && !$inverted} {
        return $net
      }
      if {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
        lappend stages [$iterm getInst]
      }
    }
    if {[llength $stages] != 1} {
      break
    }
    set stage [lindex $stages 0]
    set inverted [expr {$inverted ^ [string match INV* [[$stage getMaster] getName]]}]
    set net [[$stage findITerm Y] getNet]
  }
  error "$port reaches no scan input through buffers and inverter pairs alone"
}

# the pin that takes the last scan output: the port, or the input of the last buffer or inverter pair
# before the port whose output serves the port alone
proc chain_tail {block port} {
  set bterm [$block findBTerm $port]
  set load $bterm
  set best $bterm
  set net [$bterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    if {!$inverted} {
      set best $load
    }
    set driver [driver_of $net]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$driver eq "" || $loads > 1} {
      return $best
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return $best
    }
    set inverted [expr {$inverted ^ [string match INV* $master]}]
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  error "$port is driven through more than 16 buffers and inverters"
}

# buffers and inverters left without loads, and the nets behind them
proc remove_dead {block nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach driver $drivers {
      if {![regexp {^(BUF|INV|HB|TIE)} [[$driver getMaster] getName]]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
          $iterm disconnect
          lappend nets $input
        }
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# ends of the chains as they stand, and every scan input free
set heads {}
set tails {}
set loose {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  if {$by_leaf} {
    lappend heads [chain_head $block "scan_in\[$chain\]"]
    lappend tails [chain_tail $block "scan_out\[$chain\]"]
  } else {
    lappend heads [port_net $block "scan_in\[$chain\]"]
    lappend tails [$block findBTerm "scan_out\[$chain\]"]
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![scan_spare $inst]} {
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      lappend loose $net
    }
  }
}

set listing_name [expr {$by_leaf ? "4_cts_scan_chains.txt" : "scan_chains.txt"}]
set listing [open $::env(RESULTS_DIR)/$listing_name w]
puts $listing "# chain clock position flop (scan data enters on SI and leaves inverted on QN)"
set chain 0
set hops 0
foreach entry $chains {
  lassign $entry clock units

  # a chain never ends on a synchroniser
  set last [lindex $units end]
  if {[llength $last] > 4} {
    set index [expr {[llength $units] - 2}]
    while {$index >= 0 && [llength [lindex $units $index]] > 4} {
      incr index -1
    }
    if {$index < 0} {
      error "chain $chain holds synchronisers only"
    }
    set units [concat [lreplace $units $index $index] [list [lindex $units $index]]]
  }

  set flops {}
  set leaf ""
  foreach unit $units {
    lappend flops {*}[lrange $unit 3 end]
    if {[lindex $unit 2] ne $leaf} {
      incr hops
      set leaf [lindex $unit 2]
    }
  }

  set previous [lindex $heads $chain]
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
    puts $listing "$chain $clock $position [$flop getName]"
    incr position
  }

  # the last flop drives the port or its buffer
  set tail [lindex $tails $chain]
  set old [$tail getNet]
  $tail disconnect
  $tail connect $previous
  if {$old ne "NULL"} {
    lappend loose $old
  }
  puts "scan: chain $chain on $clock, [llength $flops] flops"
  incr chain
}
close $listing
puts "scan: [remove_dead $block $loose] buffers left without loads removed, $hops changes of clock net along the chains"
