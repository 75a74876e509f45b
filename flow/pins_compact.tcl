# pins of the area-recovery level (floorplan document, section "Area recovery")
# Each signal pin keeps the edge, layer, shape and order along its edge that it has in the DEF named
# by R2C_PIN_ORDER_DEF (release 1.0's placed design, whose pins releases 1.1 to 2.0 keep), and the
# pins of an edge are spread evenly over the range that this level's macros leave free on it, each
# on a track of its layer:
#   west, page stream: north of the page store to the die's north corner
#   east, chunk stream: the longest stretch of the east edge that no macro stands at
#   south, register port, test, clocks and resets: the gap between the page store and the east block,
#   or channel 2 of the page store (SOUTH_PINS = channel2)
# A south pin leaves on M5 into the core, so no south pin takes a track under an M5 strap of the grid.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set clearance [expr {2 * $dbu}]

# the free range of each edge, from the placed macros
set page_top [$die yMin]
set page_right [$die xMin]
set bank1_low_right [$die xMin]
set bank1_high_left [$die xMax]
set east_spans {}
set east_left [$die xMax]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match "u_page_store*" [$inst getName]]} {
    set page_top [expr {max($page_top, [$box yMax])}]
    set page_right [expr {max($page_right, [$box xMax])}]
    set name [string map {\\ ""} [$inst getName]]
    if {[string match {*bank?1?*low*} $name]} {
      set bank1_low_right [$box xMax]
    } elseif {[string match {*bank?1?*high*} $name]} {
      set bank1_high_left [$box xMin]
    }
  } else {
    if {[$box yMin] <= [$core yMin] + $dbu} {
      set east_left [expr {min($east_left, [$box xMin])}]
    }
    if {[$box xMax] >= [$core xMax] - $dbu} {
      lappend east_spans [list [$box yMin] [$box yMax]]
    }
  }
}
if {$::env(SOUTH_PINS) eq "channel2"} {
  if {$bank1_high_left <= $bank1_low_right} {
    error "pins: channel 2 of the page store is not found"
  }
  set south [list [expr {$bank1_low_right + $clearance}] [expr {$bank1_high_left - $clearance}]]
} else {
  set south [list [expr {$page_right + $clearance}] [expr {$east_left - $clearance}]]
}

# the chunk pins take the longest stretch of the east edge that no macro stands at
set east_free {}
set from [$die yMin]
foreach span [concat [lsort -integer -index 0 $east_spans] [list [list [$die yMax] [$die yMax]]]] {
  lassign $span low high
  if {$east_free eq {} || $low - $from > [lindex $east_free 1] - [lindex $east_free 0]} {
    set east_free [list $from $low]
  }
  set from [expr {max($from, $high)}]
}
set ranges [dict create \
  W [list [expr {$page_top + $clearance}] [expr {[$die yMax] - $clearance}]] \
  E [list [expr {[lindex $east_free 0] + $clearance}] [expr {[lindex $east_free 1] - $clearance}]] \
  S $south]

# the M5 straps, with a track's spacing on each side
set m5 [$tech findLayer M5]
set strap_spans {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m5 && [$wire getDY] > [$wire getDX]} {
        lappend strap_spans [list [expr {[$wire xMin] - [$m5 getSpacing]}] [expr {[$wire xMax] + [$m5 getSpacing]}]]
      }
    }
  }
}
if {$strap_spans eq {}} {
  error "pins: no M5 strap found, so the south pins cannot keep off them"
}
proc under_strap {x} {
  upvar strap_spans strap_spans
  foreach span $strap_spans {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# the reference pins: name, layer, shape relative to the pin's point, edge and place along the edge
set def_file [open $::env(R2C_PIN_ORDER_DEF)]
set def_text [read $def_file]
close $def_file
if {![regexp -line {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $def_text -> ref_width ref_height]} {
  error "pins: $::env(R2C_PIN_ORDER_DEF) has no die area from the origin"
}
set reference [dict create W {} E {} S {} N {}]
set in_pins 0
set pin ""
foreach line [split $def_text "\n"] {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {!$in_pins} {
    continue
  } elseif {[regexp {^\s*- (\S+) \+ NET \S+ (.*)$} $line -> name rest]} {
    set pin [expr {[string match {*SPECIAL*} $rest] ? "" : $name}]
    set shape {}
  } elseif {$pin ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    set shape [list $layer $x1 $y1 $x2 $y2]
  } elseif {$pin ne "" && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} {
    if {$shape eq {}} {
      error "pins: $pin of $::env(R2C_PIN_ORDER_DEF) has no shape"
    }
    # the pin's point keeps its distance from the edge, so that its shape ends on the edge as before
    if {$x < $dbu} {
      set edge W; set along $y; set inset $x
    } elseif {$x > $ref_width - $dbu} {
      set edge E; set along $y; set inset [expr {$ref_width - $x}]
    } elseif {$y < $dbu} {
      set edge S; set along $x; set inset $y
    } else {
      set edge N; set along $x; set inset [expr {$ref_height - $y}]
    }
    dict lappend reference $edge [list $along $pin $shape $inset]
    set pin ""
  } elseif {$pin ne "" && [regexp {\+ (PLACED|FIXED) } $line]} {
    error "pins: $pin of $::env(R2C_PIN_ORDER_DEF) has an orientation other than N: $line"
  }
}
if {[llength [dict get $reference N]] > 0} {
  error "pins: $::env(R2C_PIN_ORDER_DEF) has pins on the north edge"
}

# tracks of a layer across an edge: y for the west and east edges, x for the south edge
proc tracks {layer edge low high} {
  upvar block block tech tech
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set positions [expr {$edge eq "S" ? [$grid getGridX] : [$grid getGridY]}]
  set inside {}
  foreach position $positions {
    if {$position >= $low && $position <= $high} {
      lappend inside $position
    }
  }
  return $inside
}

set taken 0
foreach edge {W E S} {
  set pins [lsort -integer -index 0 [dict get $reference $edge]]
  set count [llength $pins]
  lassign [dict get $ranges $edge] low high
  if {$count < 2 || $high <= $low} {
    error "pins: the $edge edge has $count pins and a range of [expr {($high - $low) / double($dbu)}] um"
  }
  set step [expr {($high - $low) / double($count - 1)}]
  set used [dict create]
  set last -1
  set index 0

  # the south pins, all on M5, take evenly spaced tracks of those clear of the straps
  if {$edge eq "S"} {
    set layers [lsort -unique [lmap item $pins {lindex $item 2 0}]]
    if {[llength $layers] != 1} {
      error "pins: the south pins are on $layers, not on one layer"
    }
    set free {}
    foreach track [tracks [lindex $layers 0] S $low $high] {
      if {![under_strap $track]} {
        lappend free $track
      }
    }
    if {[llength $free] < 2 * $count - 1} {
      error "pins: [llength $free] free [lindex $layers 0] tracks for $count south pins, two tracks a pin wanted"
    }
  }
  foreach item $pins {
    lassign $item along name shape inset
    lassign $shape layer x1 y1 x2 y2
    set want [expr {$low + $index * $step}]
    set best ""
    if {$edge eq "S"} {
      set best [lindex $free [expr {round($index * ([llength $free] - 1) / double($count - 1))}]]
    }
    foreach track [expr {$edge eq "S" ? {} : [tracks $layer $edge [expr {round($want - $step)}] [expr {round($want + $step)}]]}] {
      if {$track <= $last || [dict exists $used $layer,$track]} {
        continue
      }
      if {$best eq "" || abs($track - $want) < abs($best - $want)} {
        set best $track
      }
    }
    if {$best eq ""} {
      error "pins: no free $layer track for $name near [expr {$want / double($dbu)}] um on the $edge edge"
    }
    dict set used $layer,$best 1
    set last $best
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name of $::env(R2C_PIN_ORDER_DEF) is not a port of this block"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    switch $edge {
      W { set x [expr {[$die xMin] + $inset}]; set y $best }
      E { set x [expr {[$die xMax] - $inset}]; set y $best }
      S { set x $best; set y [expr {[$die yMin] + $inset}] }
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus FIRM
    incr taken
    incr index
  }
  puts [format "pins: %s edge, %d pins from %.3f to %.3f um, %.3f um apart on average" $edge $count \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [expr {$step / double($dbu)}]]
}

set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr signals
    if {[llength [$bterm getBPins]] != 1 || [[lindex [$bterm getBPins] 0] getPlacementStatus] ne "FIRM"} {
      error "pins: port [$bterm getName] is not among the pins of $::env(R2C_PIN_ORDER_DEF)"
    }
  }
}
puts "pins: $taken of $signals signal pins placed in the order of $::env(R2C_PIN_ORDER_DEF)"
