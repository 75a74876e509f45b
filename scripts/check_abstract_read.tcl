# the router runs it with CHECK_TECH_LEF and CHECK_ABSTRACT set, in a session of its own
set tech_lef $::env(CHECK_TECH_LEF)
set abstract $::env(CHECK_ABSTRACT)
set macro r2c
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc read_logged {path} {
  utl::teeStringBegin
  set failed [catch {read_lef $path} message]
  set log [utl::teeStringEnd]
  return [list $failed $message [split $log \n]]
}

proc alarms {lines} {
  set found {}
  foreach line $lines {
    if {[regexp {^\[(WARNING|ERROR|CRITICAL)[ \]]} $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

# technology
# Warnings of the kit's own file are shown but do not fail the check.
lassign [read_logged $tech_lef] failed message lines
if {$failed} {
  fail "the technology LEF $tech_lef did not read: $message"
}
foreach line [alarms $lines] {
  if {[string match {\[WARNING*} $line]} {
    puts "note, technology LEF: $line"
  } else {
    fail "error while reading the technology LEF: $line"
  }
}
set tech [[ord::get_db] getTech]
if {$tech eq "NULL" || [$tech getRoutingLayerCount] == 0} {
  fail "$tech_lef gives no routing layers"
  puts "check_abstract_read: FAIL $abstract ($failures failed)"
  exit 1
}

# abstract
# The reader names no file in some warnings, an unknown layer among them, so every warning of this read
# counts against the abstract.
lassign [read_logged $abstract] failed message lines
foreach line [alarms $lines] {
  if {[string match {\[WARNING*} $line]} {
    fail "warning while reading the abstract: $line"
  } else {
    fail "error while reading the abstract: $line"
  }
}
if {$failed} {
  fail "the abstract $abstract did not read: $message"
}
set master [[ord::get_db] findMaster $macro]
if {$master eq "NULL"} {
  fail "$abstract holds no macro $macro"
} else {
  set units [$tech getDbUnitsPerMicron]
  puts [format "check_abstract_read: macro %s (%s), %.3f x %.3f um, %d pins, %d routing layers in the technology" $macro \
    [$master getType] [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] \
    [llength [$master getMTerms]] [$tech getRoutingLayerCount]]
}

if {$failures} {
  puts "check_abstract_read: FAIL $abstract ($failures failed)"
  exit 1
}
puts "check_abstract_read: PASS $abstract"
