# release 3.1's grid over the memories (POST_PDN_TCL of the balanced level, PDN_PIN_EDGE_UM = 5.5):
# the via stacks from the M5 straps to M8, with their M6 pads, come off a 5.5 um strip along each
# memory's pin edge
# Each stack's M6 pad closes horizontal M6 tracks where an M5 strap crosses an M8 strap, and gcell
# edges over the reserve at global routing lay at such pads over the memories' pins. Every memory
# keeps a stack on each supply beyond the strip, which the end of the script checks, and its M4 pins
# keep their vias to the M5 straps. Without PDN_PIN_EDGE_UM the stacks come off the whole memory,
# which the area-recovery level's trials (run record compact_trials) ruled out on static IR drop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the whole memory, or with PDN_PIN_EDGE_UM its strip of that width along its pin edge, the side
# where its signal pins lie
set reach ""
if {[info exists ::env(PDN_PIN_EDGE_UM)] && $::env(PDN_PIN_EDGE_UM) ne ""} {
  set reach [expr {round($::env(PDN_PIN_EDGE_UM) * $dbu)}]
}
set macros {}
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend memories [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$reach eq ""} {
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      incr sum $x
      incr count
    }
  }
  if {$count == 0} {
    error "pdn_over_macros: [$inst getName] has no signal pin"
  }
  if {$sum / $count < ([$box xMin] + [$box xMax]) / 2} {
    lappend macros [list [$box xMin] [$box yMin] [expr {[$box xMin] + $reach}] [$box yMax]]
  } else {
    lappend macros [list [expr {[$box xMax] - $reach}] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $macros] == 0} {
  error "pdn_over_macros: no memory in the design"
}

proc via_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  if {$via eq "NULL"} {
    return {}
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set removed [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set layers [via_layers $sbox]
        if {[lindex $layers 0] ni {M5 M6 M7}} {
          continue
        }
        set kind [join $layers -]
      } else {
        # the stacks' pads: the grid has no M6 or M7 straps of its own
        set kind [[$sbox getTechLayer] getName]
        if {$kind ni {M6 M7}} {
          continue
        }
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          dict incr removed $kind
          odb::dbSBox_destroy $sbox
          break
        }
      }
    }
  }
}
if {[dict size $removed] == 0} {
  error "pdn_over_macros: no via of the grid over a memory"
}
puts "pdn_over_macros: grid vias and pads taken off [llength $macros] memories: [lsort -stride 2 -index 0 $removed]"

# every memory keeps a stack on each supply
# A strip wider than the straps' pitch would take a supply's last stacks off a narrow memory, whose
# current would then run along the M5 straps from the rows beside it.
if {$reach ne ""} {
  foreach memory $memories {
    lassign $memory name x0 y0 x1 y1
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      set stacks 0
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia] || [via_layers $sbox] ne {M7 M8}} {
            continue
          }
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            incr stacks
          }
        }
      }
      if {$stacks == 0} {
        error "pdn_over_macros: $name keeps no grid stack of [$net getName] outside its $::env(PDN_PIN_EDGE_UM) um pin strip"
      }
    }
  }
}
