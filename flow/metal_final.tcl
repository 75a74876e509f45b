# the spliced layout as the flow's last database
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_SPLICED_DEF)

# the base's spares, ties and tie nets are dont-touch, which a DEF does not carry
set block [ord::get_db_block]
set touched 0
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr touched
  }
}
set ties 0
foreach net [$block getNets] {
  if {[string match "$::env(SPARE_PREFIX)c*_tie0" [$net getName]]} {
    $net setDoNotTouch 1
    incr ties
  }
}
if {$touched == 0 || $ties == 0} {
  error "metal_final: no instance or tie net named $::env(SPARE_PREFIX)*"
}
puts "metal_final: $touched spare and tie cells and $ties tie nets dont-touch"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
