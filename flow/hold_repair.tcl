# With HOLD_MISSED_ONLY set, hold repair mends the ends that miss and pads none that already meet,
# where it otherwise kept slack in hand at ends that meet narrowly: after global routing that added
# some 1,100 hold buffers once the misses were mended (run record lp_levers).
if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY) && [info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    stock_repair_timing_helper {*}$args -hold_missed_only
  }
}
