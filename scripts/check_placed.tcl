# usage: openroad -exit scripts/check_placed.tcl  (PLATFORM_DIR, DEF_FILE, SDC_FILE)

set platform $::env(PLATFORM_DIR)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*]] {
  if {[regexp {_(L|R|SL)VT_} $lib] && ![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# constraints: every object the SDC names must exist
set sdc_log [file join [file dirname $::env(DEF_FILE)] check_placed_sdc.log]
sta::redirect_file_begin $sdc_log
read_sdc $::env(SDC_FILE)
sta::redirect_file_end
set handle [open $sdc_log]
set sdc_text [read $handle]
close $handle
puts -nonewline $sdc_text
foreach line [split $sdc_text "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    fail "constraint: $line"
  }
}

# every endpoint constrained
set setup_log [file join [file dirname $::env(DEF_FILE)] check_placed_setup.log]
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
sta::redirect_file_end
set handle [open $setup_log]
set setup_text [string trim [read $handle]]
close $handle
if {$setup_text ne ""} {
  puts $setup_text
  fail "timing setup: check_setup reports the lines above"
}

# macros legal: placed, fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[lsearch $macros [$master getName]] < 0} {
    fail "macro $name is a [$master getName], not a released shape"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {$x0 % $grid || $y0 % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name $x0 $y0 $x1 $y1]
}
if {[llength $boxes] != 14} {
  fail "[llength $boxes] macros placed, not 14"
}

# every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "$open_supplies supply pins in all are not on a supply net"
}

# cells legal
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

if {$failures > 0} {
  puts "CHECK PLACED FAIL: $failures"
  exit 1
}
puts "CHECK PLACED PASS"
