# For each gcell edge over the reserve in global-route congestion reports: the memory that the edge
# lies over or beside, and for each net that the report names there, the span of its pins, its
# driver and whether it crosses that memory. It reads the database that the reports were made on
# (CONGESTION_DB) and the reports (CONGESTION_REPORTS, "name=path" each). Any line of a report that
# it cannot read stops it with an error; lines that start with '#' are comments.
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {v} { return [expr {double($v) / $::dbu}] }

# each memory's box, and the side that its signal pins face
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    lappend xs [lindex [$iterm getAvgXY] 1]
  }
  if {[llength $xs] == 0} {
    error "congestion_nets: memory [$inst getName] has no connected signal pin"
  }
  set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set side [expr {$mean < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
  lappend macros [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $side]
}
if {[llength $macros] == 0} {
  error "congestion_nets: the database has no memory"
}

# where an edge lies: over a memory, beside one (within 3 um) or among the cells
proc place_of {cx cy} {
  set best {}
  set best_gap 1e9
  foreach m $::macros {
    lassign $m name x0 y0 x1 y1 side
    set pin_x [expr {$side eq "west" ? $x0 : $x1}]
    if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
      return [list $m [format "over %s, %.1f um inside its %s pin edge" $name [expr {abs($cx - $pin_x)}] $side]]
    }
    set dx [expr {$cx < $x0 ? $x0 - $cx : ($cx > $x1 ? $cx - $x1 : 0.0)}]
    set dy [expr {$cy < $y0 ? $y0 - $cy : ($cy > $y1 ? $cy - $y1 : 0.0)}]
    set gap [expr {hypot($dx, $dy)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best $m
    }
  }
  if {$best_gap <= 3.0} {
    lassign $best name x0 y0 x1 y1 side
    return [list $best [format "beside %s, %.1f um from its %s edge (pins face %s)" $name $best_gap \
      [expr {$cx < $x0 ? "west" : ($cx > $x1 ? "east" : ($cy < $y0 ? "south" : "north"))}] $side]]
  }
  return [list {} "among the cells, no memory within 3 um"]
}

proc net_line {name macro} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "congestion_nets: net $name of the report is not in the database"
  }
  set xs {}
  set ys {}
  set driver "none"
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "congestion_nets: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    lappend xs [um $x]
    lappend ys [um $y]
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port [$bterm getName]"
    }
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set crosses "-"
  if {$macro ne {}} {
    lassign $macro mname mx0 my0 mx1 my1
    set crosses [expr {$x0 <= $mx0 + 0.5 && $x1 >= $mx1 - 0.5 ? "crosses" : "ends"}]
  }
  return [list $crosses [format "  net %-12s %2d pins, x %6.1f to %6.1f, y %6.1f to %6.1f, %-7s driver %s" \
    $name [llength $xs] $x0 $x1 $y0 $y1 $crosses $driver]]
}

set total 0
foreach item $::env(CONGESTION_REPORTS) {
  lassign [split $item =] label path
  if {![file exists $path]} {
    error "congestion_nets: report $path is missing"
  }
  set f [open $path]
  set lines [split [read $f] "\n"]
  close $f
  set edges 0
  set entry [dict create]
  foreach line $lines {
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} continue
    if {[regexp {^violation type: (\S+) congestion$} $text -> dir]} {
      set entry [dict create dir [string tolower $dir]]
    } elseif {[regexp {^srcs: (.*)$} $text -> srcs]} {
      set nets {}
      foreach src $srcs {
        if {![regexp {^net:(.+)$} $src -> n]} {
          error "congestion_nets: unread source '$src' in $path"
        }
        lappend nets $n
      }
      dict set entry nets $nets
    } elseif {[regexp {^comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$} $text -> cap use over]} {
      dict set entry cap $cap
      dict set entry use $use
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
        $text -> x0 y0 x1 y1 layer]} {
      foreach key {dir nets cap use} {
        if {![dict exists $entry $key]} {
          error "congestion_nets: an entry of $path has no $key before its box"
        }
      }
      incr edges
      set cx [expr {($x0 + $x1) / 2.0}]
      set cy [expr {($y0 + $y1) / 2.0}]
      lassign [place_of $cx $cy] macro where
      set lines_out {}
      set crossing 0
      foreach n [dict get $entry nets] {
        lassign [net_line $n $macro] crosses text_line
        if {$crosses eq "crosses"} { incr crossing }
        lappend lines_out $text_line
      }
      puts [format "edge %s %d: %s, capacity %d, usage %d, gcell (%.2f, %.2f) to (%.2f, %.2f); %s; %d nets, %s" \
        $label $edges [dict get $entry dir] [dict get $entry cap] [dict get $entry use] $x0 $y0 $x1 $y1 $where \
        [llength [dict get $entry nets]] \
        [expr {$macro eq {} ? "no memory to cross" : "$crossing of them cross it"}]]
      foreach l $lines_out { puts $l }
      set entry [dict create]
    } else {
      error "congestion_nets: unparsed line in $path: $text"
    }
  }
  if {[dict size $entry] != 0} {
    error "congestion_nets: $path ends inside an entry"
  }
  puts "congestion_nets: $label: $edges gcell edges over the reserve ($path)"
  incr total $edges
}
puts "congestion_nets: $total edges in all"
