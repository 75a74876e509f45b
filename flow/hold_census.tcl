# hold buffers on scan paths and on functional paths
# A hold buffer counts as a scan one when every pin that its chain of buffers reaches is a scan input
# or a scan output port.
read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]

proc final_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]]} {
      lappend loads {*}[final_loads [[$inst findITerm Y] getNet]]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend loads memory
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend loads [[$iterm getMTerm] getName]
    } else {
      lappend loads logic
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [expr {[string match scan_out* [$bterm getName]] ? "SI" : "port"}]
  }
  return $loads
}

set scan 0
set functional 0
set area 0
set reached [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  set loads [lsort -unique [final_loads [[$inst findITerm Y] getNet]]]
  foreach load $loads {
    dict incr reached $load
  }
  if {$loads eq "SI"} {
    incr scan
  } else {
    incr functional
  }
}
set dbu [$block getDbUnitsPerMicron]
set instances 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
    incr instances
  }
}
puts [format "census: %d hold buffers, %d on scan paths, %d on functional paths, %.1f um2; %d instances apart from taps, fill and decap" \
  [expr {$scan + $functional}] $scan $functional [expr {$area / double($dbu * $dbu)}] $instances]
puts "census: buffers by the pins they reach, [lsort -stride 2 -index 0 $reached]"
