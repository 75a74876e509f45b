# scan enable nets, before detailed placement
# Repair may leave one buffer or inverter of the scan_en tree driving more scan enables (SE pins)
# than the floorplan's limit. Such a net is cut in two along x, and the far half gets a copy of its
# driver, fed from the driver's own input so that the polarity holds, beside its loads; detailed
# placement then legalizes it.
set block [ord::get_db_block]
set limit $::env(SCAN_ENABLE_FANOUT)
set split 0
foreach net [$block getNets] {
  set enables {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      lappend enables [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $enables] <= $limit} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![[$driver getMaster] isCore] || [llength [[$driver getMaster] getMTerms]] > 4} {
    error "scan_enable_split: [$net getName] drives [llength $enables] scan enables and has no buffer driver"
  }
  set enables [lsort -integer -index 0 $enables]
  set half [expr {[llength $enables] / 2}]
  set far [lrange $enables $half end]

  set buffer [odb::dbInst_create $block [$driver getMaster] "scan_enable_split_$split"]
  set branch [odb::dbNet_create $block "scan_enable_split_net_$split"]
  set x 0
  set y 0
  foreach item $far {
    set iterm [lindex $item 1]
    $iterm disconnect
    $iterm connect $branch
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  foreach mterm [[$driver getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set input [[$driver findITerm [$mterm getName]] getNet]
      if {$input eq "NULL"} {
        error "scan_enable_split: [$driver getName] has no net on [$mterm getName]"
      }
      [$buffer findITerm [$mterm getName]] connect $input
    } else {
      [$buffer findITerm [$mterm getName]] connect $branch
    }
  }
  $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts "scan_enable_split: [$net getName] drove [llength $enables] scan enables, [llength $far] moved to [$buffer getName]"
  incr split
}

# the new drivers' supply pins, by the grid's global connections
if {$split > 0} {
  global_connect
}
puts "scan_enable_split: $split nets over $limit scan enables split"
