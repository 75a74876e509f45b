# grid stacks off the memories' pin strips
# Taken off here rather than in the grid stage, the stacks leave the placement as it was, so that
# the global route's figures change with the grid alone.
if {[info exists ::env(PDN_STACKS_AFTER_PLACE)] && $::env(PDN_STACKS_AFTER_PLACE)} {
  source [file join [file dirname [info script]] pdn_over_macros.tcl]
}

# estimates from the kit's extraction rules
if {[info exists ::env(ESTIMATE_RULES_FROM_CTS)] && $::env(ESTIMATE_RULES_FROM_CTS)} {
  source [file join [file dirname [info script]] layer_rc_estimate.tcl]
}

# clock wires are estimated on M5, where the tree is routed, in place of the platform's mean of all layers
set_wire_rc -clock -layer M5

# memory clock pins
# The tree builder would put the memories on a macro tree of their own, clocked well ahead of the
# registers. They are taken off the clock here and fed from the register tree afterwards. A memory
# with a clock gate of its own (release 2.0) keeps its gate: the gate's clock pin is taken off in
# place of the memory's, and the gate is fed in place of the memory's own buffer.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "memory [$inst getName] has no clock"
  }
  set memory_pin $iterm
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      if {[llength [$net getITerms]] != 2} {
        error "the clock gate [[$driver getInst] getName] of memory [$inst getName] drives more than the memory"
      }
      set iterm [[$driver getInst] findITerm CLK]
      set net [$iterm getNet]
    }
  }
  lappend ::memory_clock_pins [list $iterm [$net getName] $memory_pin]
  $iterm disconnect
}
puts "cts: [llength $::memory_clock_pins] memory clock pins taken off the clock"
