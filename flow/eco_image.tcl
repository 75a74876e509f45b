read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# the ECO's cells, from the stage's summary
set names {}
set summary [open $::env(ECO_SUMMARY)]
foreach line [split [read $summary] "\n"] {
  if {[regexp {^  (\S+) \S+ \d+ \d+$} $line -> name]} {
    lappend names $name
  }
}
close $summary

# only the ECO's cells and the macros stay in this session, since a picture cannot single cells out
set keep [dict create]
foreach name $names {
  if {[$block findInst $name] eq "NULL"} {
    error "eco_image: no instance $name"
  }
  dict set keep [[$block findInst $name] getName] 1
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $keep [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set hidden [list -display_option {{Misc/Detailed view} true}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend hidden -display_option [list Layers/$layer false]
}
puts "eco_image: [dict size $keep] cells"
save_image -resolution [expr {$width / 600.0}] {*}$hidden $::env(IMAGE_FILE)
