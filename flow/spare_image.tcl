read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# only the spares, their tie cells and the macros stay in this session, since a picture cannot single
# cells out
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
if {$kept == 0} {
  error "spare_image: no instance named $::env(SPARE_PREFIX)* in $::env(DEF_FILE)"
}

set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set hidden [list -display_option {{Misc/Detailed view} true}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend hidden -display_option [list Layers/$layer false]
}
puts "spare_image: $kept spare and tie cells"
save_image -resolution [expr {$width / 600.0}] {*}$hidden $::env(IMAGE_FILE)
