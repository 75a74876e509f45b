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

# arrangement (widths in um; c a channel, b the 4 um between two macro backs, g the gap of the
# south pins, e the channel at the east edge)
#   south row, from the west: page store even low MY | c | even high R0 | b | odd low MY | c |
#     odd high R0 | g | columns 4 and 5 MY | c | columns 6 and 7 R0 | b | validity MY | c |
#     variable-length R0 at the east edge
#   north-east row: column 0 R0 | b | column 1 MY | c | column 2 R0 | b | column 3 MY | e
# The rows leave a band between them from the north-west area to the east edge. Column 0 faces the
# north-west area itself, column 3 faces the channel at the east edge, and the chunk pins take the
# east edge from the variable-length macro's top to the die's north corner. The validity macro is
# half as wide as the others and stands on top, with its back to the stack of columns 6 and 7, so
# that the east edge below the band holds no pocket of rows.
set channel $::env(MACRO_CHANNEL_UM)
set east_channel $::env(MACRO_EAST_CHANNEL_UM)
set back_gap [expr {2.0 * $::env(MACRO_ROWS_HALO_X)}]
set wide [expr {[[[lindex $page_store 0] getMaster] getWidth] / double($dbu)}]
set narrow [expr {[[[lindex $validity 0] getMaster] getWidth] / double($dbu)}]
set column_height [expr {[[[lindex $columns 0] getMaster] getHeight] / double($dbu)}]
set spare [expr {$core_right - $core_left - 7 * $wide - $narrow - 5 * $channel - 2 * $back_gap}]
if {$spare < -0.1} {
  error [format "macro_place: the south row is %.2f um too wide for a gap of a channel's width" [expr {-$spare}]]
}
if {$::env(SPARE_WIDTH_TO) eq "gap"} {
  set gap [expr {$channel + $spare}]
  set stack_channel $channel
} else {
  set gap $channel
  set stack_channel [expr {$channel + $spare}]
}
if {$::env(NORTH_ROW) eq "pairs"} {
  set north_width [expr {4 * $wide + 2 * $channel + $back_gap + $east_channel}]
} else {
  set north_width [expr {4 * $wide + $channel + 2 * $back_gap + $east_channel}]
}
puts [format "macro_place: channels %.2f um, stack channel %.2f um, gap %.2f um, east channel %.2f um, backs %.2f um, north-east row %.2f um" \
  $channel $stack_channel $gap $east_channel $back_gap $north_width]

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
set upper [row_above [expr {$core_bottom + $column_height}]]

# page store, south-west
set x $core_left
foreach bank {0 1} {
  place_on_grid [dict get $bank_macros $bank 0] $x $core_bottom MY
  set x [expr {$x + $wide + $channel}]
  place_on_grid [dict get $bank_macros $bank 1] $x $core_bottom R0
  set x [expr {$x + $wide + $back_gap}]
}
set x [expr {$x - $back_gap + $gap}]

# south-east: two stacks, validity on top, variable-length at the east edge
place_on_grid [dict get $column_macros 4] $x $core_bottom MY
place_on_grid [dict get $column_macros 5] $x $upper MY
set x [expr {$x + $wide + $stack_channel}]
place_on_grid [dict get $column_macros 6] $x $core_bottom R0
place_on_grid [dict get $column_macros 7] $x $upper R0
set x [expr {$x + $wide + $back_gap}]
place_on_grid [lindex $validity 0] $x $upper MY
set x [expr {$x + $narrow + $channel}]
place_on_grid [lindex $varlen 0] $x $core_bottom R0

# north-east row under the core's north edge
set x [expr {$core_right - $north_width}]
set y [expr {$core_top - $column_height}]
if {$::env(NORTH_ROW) eq "pairs"} {
  place_on_grid [dict get $column_macros 0] $x $y MY
  set x [expr {$x + $wide + $channel}]
  place_on_grid [dict get $column_macros 1] $x $y R0
  set x [expr {$x + $wide + $back_gap}]
  place_on_grid [dict get $column_macros 2] $x $y MY
  set x [expr {$x + $wide + $channel}]
  place_on_grid [dict get $column_macros 3] $x $y R0
} else {
  place_on_grid [dict get $column_macros 0] $x $y R0
  set x [expr {$x + $wide + $back_gap}]
  place_on_grid [dict get $column_macros 1] $x $y MY
  set x [expr {$x + $wide + $channel}]
  place_on_grid [dict get $column_macros 2] $x $y R0
  set x [expr {$x + $wide + $back_gap}]
  place_on_grid [dict get $column_macros 3] $x $y MY
}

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
# wires (a soft blockage, as in flow/macro_place.tcl)
set mouth_depth 8.0
foreach {left right} [list \
    [dict get $bank_macros 0 0] [dict get $bank_macros 0 1] \
    [dict get $bank_macros 1 0] [dict get $bank_macros 1 1] \
    [dict get $column_macros 5] [dict get $column_macros 7] \
    [lindex $validity 0] [lindex $varlen 0]] {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set x1 [expr {[$left_box xMax] / double($dbu)}]
  set x2 [expr {[$right_box xMin] / double($dbu)}]
  if {[$left_box yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set y2 [expr {[$left_box yMin] / double($dbu)}]
    set y1 [expr {$y2 - $mouth_depth}]
  } else {
    set y1 [expr {max([$left_box yMax], [$right_box yMax]) / double($dbu)}]
    set y2 [expr {$y1 + $mouth_depth}]
  }
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

# the north-east row's channels open south onto the band
set north_pairs [expr {$::env(NORTH_ROW) eq "pairs" ? [list 0 1 2 3] : [list 1 2]}]
foreach {left right} $north_pairs {
  set left_box [[dict get $column_macros $left] getBBox]
  set right_box [[dict get $column_macros $right] getBBox]
  set y2 [expr {[$left_box yMin] / double($dbu)}]
  create_blockage -region [list [expr {[$left_box xMax] / double($dbu)}] [expr {$y2 - $mouth_depth}] \
    [expr {[$right_box xMin] / double($dbu)}] $y2] -soft
}

# the lower part of the channel between the validity and variable-length memories, with the rows
# below the validity memory, is kept free in global placement below CHANNEL_FREE_BELOW_UM, so that
# the drain does not settle there with its inputs from the column stacks crossing them on M6
if {$::env(CHANNEL_FREE_BELOW_UM) > 0} {
  set stack_right [expr {[[[dict get $column_macros 7] getBBox] xMax] / double($dbu)}]
  set varlen_left [expr {[[[lindex $varlen 0] getBBox] xMin] / double($dbu)}]
  create_blockage -region [list $stack_right $core_bottom $varlen_left [expr {$core_bottom + $::env(CHANNEL_FREE_BELOW_UM)}]] -soft
}

# the gap of the south pins holds the register port by the pins and nothing else, so global
# placement keeps it free above GAP_FREE_ABOVE_UM
if {$::env(GAP_FREE_ABOVE_UM) > 0} {
  set page_right [expr {[[[dict get $bank_macros 1 1] getBBox] xMax] / double($dbu)}]
  set stack_left [expr {[[[dict get $column_macros 4] getBBox] xMin] / double($dbu)}]
  create_blockage -region [list $page_right [expr {$core_bottom + $::env(GAP_FREE_ABOVE_UM)}] $stack_left \
    [expr {[[[dict get $column_macros 5] getBBox] yMax] / double($dbu)}]] -soft
}

