# one corner a session, because with several loaded the clock latencies of the corners mix
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

namespace eval ::handoff {
  variable helper [file normalize /opt/signoff/sdc.tcl]
  variable named {}
  variable entries {}
  variable written {}
  variable texts {}

  # a path as the header shows it, relative to the working folder where it lies below it
  proc shown {path} {
    set here [pwd]/
    if {[string first $here $path] == 0} {
      return [string range $path [string length $here] end]
    }
    return $path
  }

  proc number {value} {
    set text [format %.3f $value]
    regsub {\.?0+$} $text {} text
    if {$text eq "-0"} {
      set text 0
    }
    return $text
  }

  # one argument of a constraint, with collections named by the query that made them
  proc word {value} {
    variable named
    if {[dict exists $named $value]} {
      return [dict get $named $value]
    }
    if {[regexp {_p_[A-Za-z]+} $value]} {
      error "handoff: no SDC name for the object $value"
    }
    if {[string is double -strict $value]} {
      return [format %.10g $value]
    }
    if {[regexp {^[-A-Za-z0-9_.]+$} $value]} {
      return $value
    }
    return "{$value}"
  }

  proc lines_of {file} {
    variable texts
    if {![dict exists $texts $file]} {
      set handle [open $file]
      dict set texts $file [split [read $handle] \n]
      close $handle
    }
    return [dict get $texts $file]
  }

  # the run of comment lines nearest above a line, within its paragraph
  proc comment_above {file line} {
    set lines [lines_of $file]
    set at [expr {$line - 2}]
    while {$at >= 0} {
      set text [string trim [lindex $lines $at]]
      if {$text eq ""} {
        return {}
      }
      if {[string index $text 0] eq "#"} {
        break
      }
      incr at -1
    }
    if {$at < 0} {
      return {}
    }
    set last $at
    while {$at >= 0 && [string index [string trim [lindex $lines $at]] 0] eq "#"} {
      incr at -1
    }
    return [list "$file:[expr {$at + 2}]" [lmap text [lrange $lines [expr {$at + 1}] $last] { string trim $text }]]
  }

  # the constraint files and lines that led to a call, outermost first; empty for the helper's own calls
  proc sites {caller} {
    variable helper
    if {[dict get $caller type] ne "source" || [file normalize [dict get $caller file]] eq $helper} {
      return {}
    }
    set found {}
    for {set level 1} {$level < [info frame]} {incr level} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] ne $helper} {
        lappend found [dict get $frame file] [dict get $frame line]
      }
    }
    return $found
  }

  proc comments {sites} {
    variable written
    set runs {}
    foreach {file line} $sites {
      lassign [comment_above $file $line] key text
      if {$key ne "" && $key ni $written} {
        lappend written $key
        lappend runs $text
      }
    }
    return $runs
  }

  proc query {command words caller} {
    variable named
    set found [real_$command {*}$words]
    if {![llength [sites $caller]]} {
      return $found
    }
    if {![llength $found]} {
      error "handoff: $command [join $words] matches nothing"
    }
    dict set named $found "\[[join [concat $command [lmap value $words { word $value }]]]\]"
    return $found
  }

  # A port delay keeps its reference pin until the file is written, when the pin's arrival is known.
  proc command {command words caller} {
    variable entries
    set sites [sites $caller]
    if {[llength $sites]} {
      set entry [dict create comments [comments $sites] command $command reference {} clock {} value {} sides {}]
      set parts {}
      set value_seen 0
      for {set at 0} {$at < [llength $words]} {incr at} {
        set value [lindex $words $at]
        if {$command in {set_input_delay set_output_delay}} {
          if {$value eq "-reference_pin"} {
            incr at
            dict set entry reference [lindex $words $at]
            continue
          }
          if {$value eq "-clock"} {
            incr at
            dict set entry clock [lindex $words $at]
            lappend parts -clock [word [lindex $words $at]]
            continue
          } elseif {$value in {-max -min}} {
            dict lappend entry sides $value
          } elseif {$value eq "-clock_fall" && "-reference_pin" in $words} {
            error "handoff: $command -clock_fall with a reference pin has no plain form here"
          } elseif {!$value_seen && ![regexp {^-[A-Za-z]} $value]} {
            set value_seen 1
            dict set entry value $value
            lappend parts @value@
            continue
          }
        }
        lappend parts [word $value]
      }
      dict set entry parts $parts
      lappend entries $entry
    }
    return [real_$command {*}$words]
  }

  # the clock's early and late arrival at a pin, from the clock's rising edge
  proc latency {pin clock} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "handoff: no arrival of $clock at [get_full_name $pin]: $text"
    }
    set edge [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] 0]]
    return [list [expr {$early - $edge}] [expr {$late - $edge}]]
  }
}

set ::handoff::queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers}
set ::handoff::commands {set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_timing_derate set_driving_cell
  set_drive set_input_transition set_load set_fanout_load set_port_fanout_number set_max_delay set_min_delay
  set_false_path set_multicycle_path set_input_delay set_output_delay set_case_analysis set_disable_timing
  set_max_transition set_max_capacitance set_max_fanout set_ideal_network set_ideal_latency set_ideal_transition
  set_sense set_logic_zero set_logic_one set_logic_dc group_path set_data_check set_clock_gating_check
  set_min_pulse_width set_max_time_borrow set_operating_conditions set_wire_load_model set_wire_load_mode
  set_resistance set_max_area set_disable_inferred_clock_gating}
foreach command $::handoff::queries {
  rename ::$command ::handoff::real_$command
  proc ::$command {args} "::handoff::query $command \$args \[info frame -1\]"
}
foreach command $::handoff::commands {
  rename ::$command ::handoff::real_$command
  proc ::$command {args} "::handoff::command $command \$args \[info frame -1\]"
}

# the mode's constraints against the built tree
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

# the arrivals as the sign-off session times them, with the parasitics read again after the constraints
read_spef $::env(HANDOFF_SPEF)
set ::handoff::arrivals {}
foreach entry $::handoff::entries {
  set pin [dict get $entry reference]
  if {$pin ne "" && ![dict exists $::handoff::arrivals [dict get $entry clock] $pin]} {
    dict set ::handoff::arrivals [dict get $entry clock] $pin [::handoff::latency $pin [dict get $entry clock]]
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# header
set corner $::env(HANDOFF_CORNER)
set odb $::env(HANDOFF_ODB)
set text {}
lappend text "# generated by flow/handoff_sdc.tcl from [::handoff::shown $::env(HANDOFF_SDC)], do not edit"
lappend text "# measured at corner $corner on [::handoff::shown $odb], whose sha256 is [lindex [exec sha256sum $odb] 0],"
lappend text "# with the parasitics of [::handoff::shown $::env(HANDOFF_SPEF)]"

proc ::handoff::line {command parts value} {
  join [concat $command [lmap part $parts { expr {$part eq "@value@" ? $value : $part} }]]
}

set unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
set last_clock -1
for {set at 0} {$at < [llength $::handoff::entries]} {incr at} {
  if {[dict get [lindex $::handoff::entries $at] command] eq "create_clock"} {
    set last_clock $at
  }
}
if {$last_clock < 0} {
  error "handoff: [::handoff::shown $::env(HANDOFF_SDC)] created no clock"
}
set explained 0
for {set at 0} {$at < [llength $::handoff::entries]} {incr at} {
  set entry [lindex $::handoff::entries $at]
  set reference [dict get $entry reference]
  if {$reference ne "" && !$explained} {
    set explained 1
    lappend text "" \
      "# Port delays count from the mean clock arrival at the registers, which is resolved here for corner $corner" \
      "# from the register nearest the mean. As sign-off's OpenSTA times a reference pin on the path's own side," \
      "# with no reconvergence credit, input delays add its late arrival to -max and its early arrival to -min," \
      "# and output delays take its late arrival from -max and its early arrival from -min."
    dict for {clock pins} $::handoff::arrivals {
      dict for {pin times} $pins {
        lassign $times early late
        lappend text "# $clock arrives at [get_full_name $pin]\
          [::handoff::number $early] to [::handoff::number $late] $unit after its edge."
      }
    }
  }
  foreach run [dict get $entry comments] {
    lappend text "" {*}$run
  }

  set command [dict get $entry command]
  set parts [dict get $entry parts]
  set value [dict get $entry value]
  if {$reference eq ""} {
    lappend text [::handoff::line $command $parts [::handoff::word $value]]
    if {$at == $last_clock} {
      # the port delays are measured on the built tree, so they hold only with the tree's own latency
      lappend text "set_propagated_clock \[all_clocks\]"
    }
    continue
  }

  lassign [dict get $::handoff::arrivals [dict get $entry clock] $reference] early late
  set sides [dict get $entry sides]
  foreach side {-max -min} {
    if {[llength $sides] && $side ni $sides} {
      continue
    }
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set resolved [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    set words $parts
    if {![llength $sides]} {
      set words [concat $side $words]
    }
    lappend text [::handoff::line $command $words [::handoff::number $resolved]]
  }
}

set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]
set handle [open $out.new w]
puts $handle [join $text \n]
close $handle
file rename -force $out.new $out
puts "handoff_sdc: wrote $out, [llength $::handoff::entries] constraints"
