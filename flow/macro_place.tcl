# macros found by master and by their place in the hierarchy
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

# channels between facing pins
# a channel of 20 um keeps rows of 16 um inside the row halos, and a row under 14 um beside a macro gets no tap
# backs stand two row halos apart, so that no row is left between them
set channel 20.0
set back_gap [expr {2.0 * $::env(MACRO_ROWS_HALO_X)}]
set wide [expr {[[[lindex $page_store 0] getMaster] getWidth] / double($dbu)}]
set narrow [expr {[[[lindex $validity 0] getMaster] getWidth] / double($dbu)}]
set column_height [expr {[[[lindex $columns 0] getMaster] getHeight] / double($dbu)}]

set placed {}
proc place_on_grid {inst x y orientation} {
  upvar site_width site_width row_height row_height placed placed
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {floor($y / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lappend placed $inst
}

# page store, south-west: even low, channel, even high, odd low, channel, odd high
set x $core_left
foreach bank {0 1} {
  place_on_grid [dict get $bank_macros $bank 0] $x $core_bottom MY
  set x [expr {$x + $wide + $channel}]
  place_on_grid [dict get $bank_macros $bank 1] $x $core_bottom R0
  set x [expr {$x + $wide + $back_gap}]
}

# column macros 0 to 3, north-east, as two facing pairs
set x [expr {$core_right - 4 * $wide - 2 * $channel - $back_gap}]
set y [expr {$core_top - $column_height}]
foreach {left right} {0 1 2 3} {
  place_on_grid [dict get $column_macros $left] $x $y MY
  set x [expr {$x + $wide + $channel}]
  place_on_grid [dict get $column_macros $right] $x $y R0
  set x [expr {$x + $wide + $back_gap}]
}

# column macros 4 to 7, south-east, as facing two-high stacks, then the
# variable-length macro facing the validity macro at the east edge
set x [expr {$core_right - 3 * $wide - $narrow - 2 * $channel - $back_gap}]
place_on_grid [dict get $column_macros 4] $x $core_bottom MY
set upper [expr {ceil(($core_bottom + $column_height) / $row_height) * $row_height}]
place_on_grid [dict get $column_macros 5] $x $upper MY
set x [expr {$x + $wide + $channel}]
place_on_grid [dict get $column_macros 6] $x $core_bottom R0
place_on_grid [dict get $column_macros 7] $x $upper R0
set x [expr {$x + $wide + $back_gap}]
place_on_grid [lindex $varlen 0] $x $core_bottom MY
set x [expr {$x + $wide + $channel}]
place_on_grid [lindex $validity 0] $x $core_bottom R0

foreach inst [concat $page_store $columns $varlen $validity] {
  $inst setPlacementStatus FIRM
}
foreach inst $placed {
  set box [$inst getBBox]
  puts [format "macro %-48s %8.3f %8.3f %8.3f %8.3f %s" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}

# channel mouths
# global placement keeps them free for the macro wires
# the blockages are soft, because tap cells stand under them and the placement check would count those
# The last pair is the gap between the page store and the south-east group, whose mouth carried
# the worst global-route overflow while it was left open.
set mouth_depth 8.0
foreach {left right} [list \
    [dict get $bank_macros 0 0] [dict get $bank_macros 0 1] \
    [dict get $bank_macros 1 0] [dict get $bank_macros 1 1] \
    [dict get $column_macros 0] [dict get $column_macros 1] \
    [dict get $column_macros 2] [dict get $column_macros 3] \
    [dict get $column_macros 5] [dict get $column_macros 7] \
    [lindex $varlen 0] [lindex $validity 0] \
    [dict get $bank_macros 1 1] [dict get $column_macros 5]] {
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
