# spare cells, once the tree is built
# The tree builder stops at a dont-touch sink, so the spare flops are set dont-touch only now, ahead
# of the release's post-tree hook with its scan restitch and timing repair (the floorplan document,
# section "Spare cells").
set block [ord::get_db_block]
set touched 0
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr touched
  }
}
puts "spares: $touched spare flops set dont-touch after the tree"
source [file join [file dirname [info script]] cts_repair.tcl]
