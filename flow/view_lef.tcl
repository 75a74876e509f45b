read_db $::env(VIEW_ODB)

# the M7 stripes are routing obstructions of the block alone and must show free to the chip
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "views: $removed M7 obstructions removed"

# no bloat, so that the wires of the block obstruct only their own tracks
write_abstract_lef -bloat_factor 0 $::env(VIEW_LEF)
