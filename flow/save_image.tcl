read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set pixels 800
if {[info exists ::env(IMAGE_WIDTH)]} {
  set pixels $::env(IMAGE_WIDTH)
}
set resolution [expr {$width / double($pixels)}]
set stem $::env(IMAGE_STEM)

# cells, macros, pins and the M7 stripes
# The detailed view is needed, or cells smaller than a pixel are left out.
set hidden [list -display_option {{Misc/Detailed view} true}]
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $resolution {*}$hidden ${stem}.png

# estimated routing demand, once the cells are placed
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced == 0} {
  save_image -resolution $resolution -display_option {Layers/* false} -display_option {Instances/StdCells/* false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} ${stem}_rudy.png
}
