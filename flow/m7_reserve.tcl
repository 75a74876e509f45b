# a third of the M7 tracks kept free for the chip, as routing obstructions in vertical stripes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M7]
set core [$block getCoreArea]
set die [$block getDieArea]

set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$x >= [$core xMin] && $x <= [$core xMax]} {
    lappend tracks $x
  }
}
set track_count [llength $tracks]

# stripes about 6 um apart, each a whole number of tracks
set stripe_count [expr {round($track_count / 96.0)}]
set stripe_tracks [expr {int(ceil($track_count / (3.0 * $stripe_count)))}]
set half_width [expr {[$layer getWidth] / 2}]

# an obstruction spans its tracks' wires exactly, so that the tracks beside it stay usable
set reserved 0
for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
  set first [expr {round(($stripe + 0.5) * $track_count / double($stripe_count) - $stripe_tracks / 2.0)}]
  set last [expr {$first + $stripe_tracks - 1}]
  odb::dbObstruction_create $block $layer \
    [expr {[lindex $tracks $first] - $half_width}] [$die yMin] \
    [expr {[lindex $tracks $last] + $half_width}] [$die yMax]
  incr reserved $stripe_tracks
}
puts [format "m7: %d stripes of %d tracks, %d of %d core tracks (%.1f %%) reserved" \
  $stripe_count $stripe_tracks $reserved $track_count [expr {100.0 * $reserved / $track_count}]]
