# spare cells, after global placement
# Each cluster that scripts/spare_plan.py places gets one tie cell, whose net holds every input of its
# spares low, and the spares of its region with their outputs open. Gates, tie cells and tie nets are
# dont-touch from the start. The flops are set dont-touch after the tree (flow/spare_cts.tcl), because
# the tree builder stops at a dont-touch sink.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set ::spare_def $::env(RESULTS_DIR)/3_3_place_gp_spares.def
write_def $::spare_def
exec python3 $::env(SPARE_PLANNER) --config $::env(SPARE_SETTINGS) --def $::spare_def \
  --json $::env(RESULTS_DIR)/spare_plan.json --tcl $::env(RESULTS_DIR)/spare_plan.tcl >@ stdout
source $::env(RESULTS_DIR)/spare_plan.tcl

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# the root net of a clock: the net of its port
proc spare_clock_net {block clock} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no port $clock"
  }
  return [$bterm getNet]
}

lassign $spare_tie tie_name tie_pin
set tie_master [spare_master $tie_name]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set created 0
set flops 0
foreach cluster $spare_clusters {
  lassign $cluster name x y clock contents
  set clock_net [spare_clock_net $block $clock]
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]

  # the tie cell and its net
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie0]
  [$tie findITerm $tie_pin] connect $tie_net
  $tie setLocation $cx $cy
  $tie setPlacementStatus PLACED

  # the spares in three rows around the point, left to right
  set cells {}
  foreach entry $contents {
    lassign $entry master_name count
    set function [string tolower [lindex [split $master_name _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${name}_${function}_$index [spare_master $master_name]]
    }
  }
  set width 0
  foreach cell $cells {
    incr width [[lindex $cell 1] getWidth]
  }
  set row_width [expr {$width / 3 + 1}]
  set row 0
  set px 0
  foreach cell $cells {
    lassign $cell inst_name master
    if {$px > 0 && $px + [$master getWidth] > $row_width} {
      incr row
      set px 0
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setLocation [expr {$cx - $row_width / 2 + $px}] [expr {$cy + ($row - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    incr px [$master getWidth]
    set flop [string match SDF* [$master getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$flop && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    if {$flop} {
      incr flops
    } else {
      $inst setDoNotTouch 1
    }
    incr created
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
}
global_connect
puts "spares: [llength $spare_clusters] clusters, $created spares ($flops flops) and [llength $spare_clusters] tie cells created"
