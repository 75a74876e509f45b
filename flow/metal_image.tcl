# the metal-only change alone among the macros: the spares that it uses and the wires of its changed
# nets; every other cell and wire is taken out of this picture's session
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set used [dict create]
set changed [dict create]
foreach path [list $::env(METAL_ASSIGNMENT) $::env(METAL_NETS)] {
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {$path eq $::env(METAL_ASSIGNMENT)} {
      dict set used [lindex $fields 0] 1
    } else {
      dict set changed [lindex $fields 0] 1
    }
  }
  close $file
}

foreach net [$block getNets] {
  set name [string map {\\ ""} [$net getName]]
  if {![dict exists $changed $name] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
set kept 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] isBlock] || [dict exists $used $name]} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
puts "metal_image: [dict size $changed] nets and $kept cells kept"

# the frozen layers hold no wire of the change
set options [list -display_option {{Misc/Detailed view} true}]
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8 V9} {
  lappend options -display_option [list Layers/$layer false]
}
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image -resolution [expr {$width / 600.0}] {*}$options $::env(IMAGE_FILE)
