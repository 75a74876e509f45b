# power of the spare cells at one corner, on sign-off's parasitics
# The spares' inputs are tied, so their power is leakage and, for the flops, the clock. The design's
# totals in the same session give the shares.
read_db $::env(SPARE_POWER_ODB)
foreach library $::env(SPARE_POWER_LIBS) {
  read_liberty $library
}
read_sdc $::env(SPARE_POWER_SDC)
read_spef $::env(SPARE_POWER_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set spares {}
set flops {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    lappend spares [$inst getName]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops [$inst getName]
    }
  }
}
if {[llength $spares] == 0} {
  error "spare_power: no instance named $::env(SPARE_PREFIX)*"
}

# internal, switching, leakage and total of a list of instances, in watts
proc power_sum {names} {
  set sums {0 0 0 0}
  foreach name $names {
    set powers [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]]
    set sums [lmap sum $sums power $powers {expr {$sum + $power}}]
  }
  return $sums
}

set all {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    lappend all [$inst getName]
  }
}
lassign [power_sum $all] - - design_leakage design_total
lassign [power_sum $spares] spare_internal spare_switching spare_leakage spare_total
lassign [power_sum $flops] flop_internal flop_switching flop_leakage flop_total

# the tree also drives the spare flops' clock pins
set clock_pin_cap 0.0
foreach name $flops {
  set master [[[$block findInst $name] getMaster] getName]
  set cap [get_property [lindex [get_lib_pins */$master/CLK] 0] capacitance]
  set clock_pin_cap [expr {$clock_pin_cap + $cap * 1e-15}]
}
set period [get_property [get_clocks core_clk] period]
set voltage $::env(SPARE_POWER_VOLTAGE)
set pin_switching [expr {$clock_pin_cap * $voltage * $voltage / ($period * 1e-12)}]

report_power -digits 6
puts [format "spare_power: %s, %d spare and tie cells, %d flops" $::env(SPARE_POWER_CORNER) [llength $spares] [llength $flops]]
puts [format "spare_power: leakage %.2f uW of the cells' %.2f uW (%.2f%%)" [expr {$spare_leakage * 1e6}] \
  [expr {$design_leakage * 1e6}] [expr {100.0 * $spare_leakage / $design_leakage}]]
puts [format "spare_power: clock %.2f uW, the flops' internal power %.2f uW and their clock pins' %.1f fF switched %.2f uW" \
  [expr {($flop_internal + $pin_switching) * 1e6}] [expr {$flop_internal * 1e6}] [expr {$clock_pin_cap * 1e15}] \
  [expr {$pin_switching * 1e6}]]
puts [format "spare_power: all spares %.2f uW" [expr {($spare_total + $pin_switching) * 1e6}]]
