# the macros of the final layout and the memories' own clock gates, each gate marked by a square
# around it; the squares are placement blockages of this picture's session only
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the gate of each memory, found from the memory's clock pin
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "gates_image: memory [$inst getName] has no clock gate of its own"
  }
  lappend gates $gate
  set box [$gate getBBox]
  set x1 [expr {[$box xMin] / double($dbu) - 3}]
  set y1 [expr {[$box yMin] / double($dbu) - 3}]
  set x2 [expr {[$box xMax] / double($dbu) + 3}]
  set y2 [expr {[$box yMax] / double($dbu) + 3}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}
puts "gates_image: [llength $gates] memory clock gates marked"

# only the macros and the gates stay in this session, since a picture cannot single cells out
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [lsearch -exact $gates $inst] < 0} {
    odb::dbInst_destroy $inst
  }
}

set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set hidden [list -display_option {{Misc/Detailed view} true}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution [expr {$width / 600.0}] {*}$hidden $::env(IMAGE_FILE)
