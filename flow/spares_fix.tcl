# spare cells, after detailed placement
# The spares and their tie cells stay where legalization put them: fixed, so that later legalization
# after the tree and repair moves none of them (the floorplan document, section "Spare cells").
set block [ord::get_db_block]
set fixed 0
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
if {$fixed == 0} {
  error "spares: no instance named $::env(SPARE_PREFIX)* to fix"
}
puts "spares: $fixed spare and tie instances fixed"
