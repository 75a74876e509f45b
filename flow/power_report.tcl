# power of a stage on the workload's activity, at the typical corner in the functional mode
set stage $::env(POWER_STAGE)

proc fail {message} {
  error "power_report: FAIL, $message"
}

set activity_file $::env(POWER_ACTIVITY)
if {![file exists $activity_file]} {
  fail "the activity file $activity_file is missing"
}
if {[file size $activity_file] == 0} {
  fail "the activity file $activity_file is empty"
}

read_db $::env(POWER_ODB)
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# activity
read_vcd -nets -scope $::env(POWER_SCOPE) $activity_file

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {vcd +([0-9]+)} $annotation - annotated]} {
  set annotated 0
}
if {![regexp {unannotated +([0-9]+)} $annotation - unannotated]} {
  fail "cannot read the annotation count in '$annotation'"
}
set pin_count [expr {$annotated + $unannotated}]
set annotated_pct [expr {$pin_count ? 100.0 * $annotated / $pin_count : 0.0}]

# Once the clocks are defined, the power engine gives each pin of an ungated clock net the clock's
# own rate whatever the dump says, so the dump's values are taken here, before read_sdc.
set dumped [dict create]
foreach pin [get_pins -hierarchical *] {
  dict set dumped [get_full_name $pin] [get_property $pin activity]
}

read_sdc $::env(POWER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
if {[regexp {^[4-6]_} $stage] || $::env(POWER_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
}
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "read from $::env(POWER_SPEF)"
} elseif {[regexp {^[5-6]_} $stage]} {
  estimate_parasitics -global_routing
  set parasitics "estimated on the global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated on the placement"
}

# clock network: every pin must be annotated and carry the dump's activity
set clock_pins 0
set unannotated_clock {}
set defaulted_clock {}
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_property $pin clocks]] == 0} {
    continue
  }
  incr clock_pins
  set name [get_full_name $pin]
  lassign [dict get $dumped $name] dump_density - dump_origin
  if {$dump_origin ne "vcd"} {
    lappend unannotated_clock $name
    continue
  }
  set density [lindex [get_property $pin activity] 0]
  if {abs($density - $dump_density) > 0.01 * max($density, $dump_density) + 1e3} {
    lappend defaulted_clock [format "%s %.4g/s, dumped %.4g/s" $name $density $dump_density]
  }
}

set min_annotated $::env(POWER_MIN_ANNOTATED)
set checks [list \
  [format "annotated %d of %d pins (%.2f%%, at least %s%%)" $annotated $pin_count $annotated_pct $min_annotated] \
  [format "clock network %d pins, %d unannotated, %d off the dump's activity" $clock_pins \
     [llength $unannotated_clock] [llength $defaulted_clock]]]
foreach line $checks {
  puts "power_report: $line"
}
if {$annotated_pct < $min_annotated} {
  fail [format "%s annotates %d of %d pins (%.2f%%), fewer than %s%%" $activity_file $annotated $pin_count \
          $annotated_pct $min_annotated]
}
if {$clock_pins == 0} {
  fail "no pin of the clock network was found"
}
if {[llength $unannotated_clock] > 0} {
  fail "[llength $unannotated_clock] clock network pins have no activity in $activity_file, first [lindex $unannotated_clock 0]"
}
if {[llength $defaulted_clock] > 0} {
  fail "[llength $defaulted_clock] clock network pins take the clock's rate and not the dump's, first [lindex $defaulted_clock 0]"
}

# fixed allowance of each memory, from the sign-off limits
set allowance_mw [dict create]
set section ""
set limits [open $::env(POWER_LIMITS)]
while {[gets $limits line] >= 0} {
  if {[regexp {^\s*\[(.*)\]} $line - section]} {
    continue
  }
  if {$section eq "power" && [regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.eE+-]+)} $line - master value]} {
    dict set allowance_mw $master $value
  }
}
close $limits
if {[dict size $allowance_mw] == 0} {
  fail "$::env(POWER_LIMITS) gives no power.macro_mw"
}
set allowance_lines {}
set allowance_w 0.0
dict for {master value} $allowance_mw {
  set count [llength [get_cells -quiet -filter "ref_name == $master" *]]
  set allowance_w [expr {$allowance_w + $count * $value * 1e-3}]
  lappend allowance_lines [format "%-20s %3d x %.2f mW  %8.3f mW" $master $count $value [expr {$count * $value}]]
}

# instances
set scene [sta::cmd_scene]
set table [open $::env(POWER_INSTANCES).new w]
puts $table "# written by flow/power_report.tcl: $stage, typical corner, func mode, activity of $activity_file"
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage $total] "\t"]
}
close $table

# report
set groups [sta::design_power $scene]
lassign [lrange $groups 0 3] internal switching leakage total
set group_mw [dict create]
foreach group {total sequential combinational clock macro pad} index {0 4 8 12 16 20} {
  dict set group_mw $group [expr {1e3 * [lindex $groups [expr {$index + 3}]]}]
}
set report $::env(POWER_REPORT).new
set out [open $report w]
puts $out "# written by flow/power_report.tcl"
puts $out "stage $stage, [file tail $::env(POWER_ODB)], typical corner, func mode, parasitics $parasitics"
puts $out "activity $activity_file, scope $::env(POWER_SCOPE)"
foreach line $checks {
  puts $out $line
}
puts $out ""
close $out
report_power -digits 3 >> $report
set out [open $report a]
puts $out ""
puts $out "fixed memory allowance ($::env(POWER_LIMITS), power.macro_mw)"
foreach line $allowance_lines {
  puts $out "  $line"
}
puts $out ""
set summary [list \
  [format "power_mw %.3f" [expr {1e3 * ($total + $allowance_w)}]] \
  [format "internal_power_mw %.3f" [expr {1e3 * $internal}]] \
  [format "switching_power_mw %.3f" [expr {1e3 * $switching}]] \
  [format "leakage_power_mw %.3f" [expr {1e3 * $leakage}]] \
  [format "allowance_mw %.3f" [expr {1e3 * $allowance_w}]] \
  [format "clock_power_mw %.3f" [dict get $group_mw clock]] \
  [format "sequential_power_mw %.3f" [dict get $group_mw sequential]] \
  [format "combinational_power_mw %.3f" [dict get $group_mw combinational]] \
  [format "macro_power_mw %.3f" [expr {[dict get $group_mw macro] + 1e3 * $allowance_w}]] \
  [format "pad_power_mw %.3f" [dict get $group_mw pad]]]
foreach line $summary {
  puts $out $line
}
close $out
file rename -force $::env(POWER_INSTANCES).new $::env(POWER_INSTANCES)
file rename -force $report $::env(POWER_REPORT)
puts "power_report: $stage [lindex $summary 0] with [lindex $summary 4], report in $::env(POWER_REPORT)"
