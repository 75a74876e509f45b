# macros of the area-recovery level, found by master and by their place in the hierarchy as in
# flow/macro_place.tcl, and arranged for its outline (floorplan document, section "Area recovery")
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set page_store {}
set columns {}
set varlen {}
set validity {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match "u_page_store*" $name] && $master eq "fakeram_256x128"} {
    lappend page_store $inst
  } elseif {[string match "u_column_store*" $name] && $master eq "fakeram_256x64"} {
    lappend columns $inst
  } elseif {[string match "u_column_store*" $name] && $master eq "fakeram_256x128"} {
    lappend varlen $inst
  } elseif {[string match "u_column_store*" $name] && $master eq "fakeram7_256x32"} {
    lappend validity $inst
  } else {
    error "macro $name ($master) belongs to no floorplan region"
  }
}
if {[llength $page_store] != 4 || [llength $columns] != 8 || [llength $varlen] != 1 || [llength $validity] != 1} {
  error "expected 4 page store, 8 column, 1 variable-length and 1 validity macro"
}

# page store banks: even or odd line, then low or high half
set bank_macros [dict create]
foreach inst $page_store {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp -nocase {even|bank[^0-9.]*\[?0\]?[._]} $name]} {
    set bank 0
  } elseif {[regexp -nocase {odd|bank[^0-9.]*\[?1\]?[._]} $name]} {
    set bank 1
  } else {
    error "page store macro $name names no bank"
  }
  if {[regexp -nocase {low|_lo\M} $name]} {
    set half 0
  } elseif {[regexp -nocase {high|_hi\M} $name]} {
    set half 1
  } else {
    error "page store macro $name names no half"
  }
  dict set bank_macros $bank $half $inst
}

# column macros by the last index in the name
set column_macros [dict create]
foreach inst $columns {
  if {![regexp {.*[\[_]([0-7])\]?[^0-9]*$} [string map {\\ ""} [$inst getName]] -> index]} {
    error "column macro [$inst getName] has no index"
  }
  dict set column_macros $index $inst
}
if {[dict size $column_macros] != 8} {
  error "column macro indices are not 0 to 7"
}

# arrangement, west to east along the south edge (widths in um; c a channel, b the 4 um between two
# macro backs):
#   page store: even low MY | c | even high R0 | b | odd low MY | c | odd high R0
#   the south pins' gap g (SOUTH_PINS = gap) or a back, with the south pins under channel 2
#   (SOUTH_PINS = channel2)
#   east block of three-high stacks: stack A MY | channel 3 | stack B R0 | b | stack C MY | c | variable-length R0
# stack A holds columns 0, 1, 2 from the south, stack B columns 3, 4, 5 and stack C columns 6 and 7
# with the validity macro on top, its back on stack B's back, so that the channel beside it widens
# by its missing half. COLUMN2_PINS = west turns column 2 to face the rows west of stack A. The
# variable-length macro stands at the east edge on the south, and the east edge above it is free for
# the chunk pins and the drain. Eight macro widths fill the core width with the channels and backs.
set channel $::env(MACRO_CHANNEL_UM)
set back_gap [expr {2.0 * $::env(MACRO_ROWS_HALO_X)}]
set wide [expr {[[[lindex $page_store 0] getMaster] getWidth] / double($dbu)}]
set narrow [expr {[[[lindex $validity 0] getMaster] getWidth] / double($dbu)}]
set column_height [expr {[[[lindex $columns 0] getMaster] getHeight] / double($dbu)}]
set spare_width [expr {$core_right - $core_left - 8 * $wide - 3 * $channel - 2 * $back_gap}]
switch $::env(SOUTH_PINS) {
  gap {
    set channel3 $channel
    set gap [expr {$spare_width - $channel3}]
  }
  channel2 {
    set gap $back_gap
    set channel3 [expr {$spare_width - $gap}]
  }
  default {
    error "macro_place: SOUTH_PINS is gap or channel2, not $::env(SOUTH_PINS)"
  }
}
if {$gap < $back_gap - 1e-6 || $channel3 < $channel - 0.1} {
  error [format "macro_place: channel 3 of %.2f um and a gap of %.2f um do not fit" $channel3 $gap]
}
set column2 [expr {$::env(COLUMN2_PINS) eq "west" ? "R0" : "MY"}]
puts [format "macro_place: channels %.2f um, channel 3 %.2f um, gap %.2f um, backs %.2f um, column 2 %s" \
  $channel $channel3 $gap $back_gap $column2]

set placed {}
proc place_on_grid {inst x y orientation} {
  upvar site_width site_width row_height row_height placed placed
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {floor($y / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lappend placed $inst
}
proc row_above {y} {
  upvar row_height row_height
  expr {ceil($y / $row_height - 1e-6) * $row_height}
}

# page store, south-west: even low, channel, even high, odd low, channel, odd high
set x $core_left
foreach bank {0 1} {
  place_on_grid [dict get $bank_macros $bank 0] $x $core_bottom MY
  set x [expr {$x + $wide + $channel}]
  place_on_grid [dict get $bank_macros $bank 1] $x $core_bottom R0
  set x [expr {$x + $wide + $back_gap}]
}
set x [expr {$x - $back_gap + $gap}]

# east block: three stacks of three 42 um macros and the variable-length macro
proc place_stack {stack x orientation} {
  upvar core_bottom core_bottom column_height column_height
  set y $core_bottom
  foreach inst $stack {
    uplevel 1 [list place_on_grid $inst $x $y $orientation]
    set y [uplevel 1 [list row_above [expr {$y + $column_height}]]]
  }
}
place_stack [list [dict get $column_macros 0] [dict get $column_macros 1]] $x MY
place_on_grid [dict get $column_macros 2] $x [row_above [expr {$core_bottom + 2 * $column_height + 0.1}]] $column2
set x [expr {$x + $wide + $channel3}]
place_stack [list [dict get $column_macros 3] [dict get $column_macros 4] [dict get $column_macros 5]] $x R0
set x [expr {$x + $wide + $back_gap}]
place_stack [list [dict get $column_macros 6] [dict get $column_macros 7] [lindex $validity 0]] $x MY
set x [expr {$x + $wide + $channel}]
place_on_grid [lindex $varlen 0] $x $core_bottom R0

foreach inst [concat $page_store $columns $varlen $validity] {
  $inst setPlacementStatus FIRM
}
set right 0
foreach inst $placed {
  set box [$inst getBBox]
  set right [expr {max($right, [$box xMax] / double($dbu))}]
  puts [format "macro %-48s %8.3f %8.3f %8.3f %8.3f %s" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}
if {$right > $core_right + 1e-6} {
  error [format "macro_place: the east block ends at %.3f um, beyond the core's %.3f um" $right $core_right]
}

# channel mouths
# global placement keeps an area 8 um deep in front of each channel's open end free for the macro
# wires (a soft blockage, as in flow/macro_place.tcl): the page store's channels open north, the east
# block's channels open north over the stacks
set mouth_depth 8.0
foreach {left right} [list \
    [dict get $bank_macros 0 0] [dict get $bank_macros 0 1] \
    [dict get $bank_macros 1 0] [dict get $bank_macros 1 1] \
    [dict get $column_macros 2] [dict get $column_macros 5] \
    [lindex $validity 0] [lindex $varlen 0]] {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set x1 [expr {[$left_box xMax] / double($dbu)}]
  set x2 [expr {[$right_box xMin] / double($dbu)}]
  set y1 [expr {max([$left_box yMax], [$right_box yMax]) / double($dbu)}]
  set y2 [expr {$y1 + $mouth_depth}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}
