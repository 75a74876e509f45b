# the spare cells and the macros of the final layout, each cluster marked by a square around its
# cells; the squares are placement blockages of this picture's session only
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the box of each cluster's cells
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^($::env(SPARE_PREFIX)c\[0-9\]+)_" [$inst getName] -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $boxes $cluster]} {
    lassign [dict get $boxes $cluster] x1 y1 x2 y2
    set edges [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  dict set boxes $cluster $edges
}
if {[dict size $boxes] == 0} {
  error "spare_image: no instance named $::env(SPARE_PREFIX)c* in $::env(DEF_FILE)"
}
dict for {cluster edges} $boxes {
  lassign [lmap edge $edges {expr {$edge / double($dbu)}}] x1 y1 x2 y2
  create_blockage -region [list [expr {$x1 - 2}] [expr {$y1 - 2}] [expr {$x2 + 2}] [expr {$y2 + 2}]]
}
puts "spare_image: [dict size $boxes] clusters marked"

# only the spares and the macros stay in this session, since a picture cannot single cells out
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set hidden [list -display_option {{Misc/Detailed view} true}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution [expr {$width / 600.0}] {*}$hidden $::env(IMAGE_FILE)
