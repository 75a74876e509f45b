source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_routed.odb 6_routed.sdc
if {[info exists ::env(ESTIMATE_RULES_FROM_CTS)] && $::env(ESTIMATE_RULES_FROM_CTS)} {
  source [file join [file dirname [info script]] layer_rc_estimate.tcl]
}
set_propagated_clock [all_clocks]

# sign-off's extraction, one file a corner
foreach {corner file} $::env(ECO_SPEF) {
  read_spef -corner $corner $file
}

proc summary {label} {
  puts [format "eco %s: setup %.1f ps, hold %.1f ps, setup tns %.1f ps, slew %d, capacitance %d" $label \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
summary before
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

source [file join [file dirname [info script]] port_buffers.tcl]
set bare [bare_ports]
puts "eco: [llength $bare] ports without a buffer"

set clean [expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && [llength $bare] == 0 \
  && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
if {$clean} {
  puts "eco: nothing to repair"
} else {
  set block [ord::get_db_block]

  # each net's pins and their places, to find the wires that the repair breaks
  proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set list {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
      }
      dict set pins [$net getName] [lsort $list]
    }
    return $pins
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  set before [net_pins $block]
  global_route -start_incremental

  # only what sign-off misses is repaired, with a little hold in hand for the new wires, and with the
  # kit's delay cells as after the tree
  unset_dont_use [get_lib_cells {*/HB*}]
  buffer_ports $bare
  repair_design
  # the level's own hold repair pads no end that already meets hold (flow/hold_repair.tcl)
  set hold_args {}
  if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY)} {
    lappend hold_args -hold_missed_only
  }
  set hold_margin 2
  if {[info exists ::env(ECO_HOLD_MARGIN_PS)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN_PS)
  }
  repair_timing -setup_margin 0 -hold_margin $hold_margin {*}$hold_args -verbose

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed 0
  dict for {name pins} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "eco: $changed nets rewired"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_antennas
  estimate_parasitics -global_routing
  summary "after, on global-route estimates for the changed nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
