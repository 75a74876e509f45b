# clock wires are estimated on M5, where the tree is routed, in place of the platform's mean of all layers
set_wire_rc -clock -layer M5

# memory clock pins
# The tree builder would put the memories on a macro tree of their own, clocked well ahead of the
# registers. They are taken off the clock here and fed from the register tree afterwards.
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
  lappend ::memory_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $::memory_clock_pins] memory clock pins taken off the clock"
