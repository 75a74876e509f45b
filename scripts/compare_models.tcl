set port_groups {
    page_inputs      input    {page_tdata[*] page_tvalid page_tlast page_tuser}
    page_ready       output   {page_tready}
    chunk_outputs    output   {chunk_tdata[*] chunk_tvalid chunk_tlast}
    chunk_ready      input    {chunk_tready}
    register_inputs  input    {reg_req reg_write reg_addr[*] reg_wdata[*]}
    register_outputs output   {reg_rdata[*] reg_ack reg_err reg_irq}
    scan_inputs      input    {scan_in[*]}
    scan_outputs     output   {scan_out[*]}
    scan_enable      constant {scan_en}
    resets           reset    {core_rst_n reg_rst_n}
}
set clock_ports {core_clk reg_clk}

# Accepted difference between model and flat block at any port, in ps, once the clock arrival at the
# reference register and at the reset synchroniser is taken out. It is the hold uncertainty of the
# constraints, because a larger error in the model could hide a hold miss at the top.
set bound 10.0

# reading a session's report
proc parse_path {text} {
    if {[regexp {No paths found} $text]} { return {} }
    set path [dict create]
    set section launch
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^-+$} $line]} continue
        if {[regexp {^Startpoint: (\S+)} $line -> point]} {
            dict set path start $point
        } elseif {[regexp {^Endpoint: (\S+)} $line -> point]} {
            dict set path end $point
        } elseif {[regexp {^(-?[\d.]+) +(-?[\d.]+) +clock (\S+) \((rise|fall) edge\)$} $line -> delay time clock edge]} {
            dict set path $section.edge $time
            dict set path $section.clock $clock
        } elseif {[regexp {^(-?[\d.]+) +(-?[\d.]+) +clock network delay \((propagated|ideal)\)$} $line -> delay]} {
            dict set path $section.network $delay
        } elseif {[regexp {^(-?[\d.]+) +(-?[\d.]+) +clock reconvergence pessimism$} $line -> delay]} {
            dict set path credit $delay
        } elseif {[regexp {^(-?[\d.]+) +data arrival time$} $line -> time]} {
            if {$section eq "launch"} {
                dict set path arrival $time
                set section capture
            }
        } elseif {[regexp {^(-?[\d.]+) +slack \((MET|VIOLATED)\)$} $line -> slack]} {
            dict set path slack $slack
        }
    }
    foreach key {start end arrival slack} {
        if {![dict exists $path $key]} { error "no $key in the path:\n$text" }
    }
    return $path
}

proc read_report {file} {
    if {![file readable $file]} { error "no report $file" }
    set in [open $file]
    set text [read $in]
    close $in
    set report [dict create ports {} group {} design {} constants {} captures {} latency {} memories {} ended 0]
    set record {}
    set body ""
    foreach line [split "$text\n@@ flush" \n] {
        if {![string match "@@ *" $line]} {
            append body $line \n
            continue
        }
        lassign $record kind name check
        if {$kind eq "port"} {
            dict set report ports $name $check [parse_path $body]
        } elseif {$kind eq "constant"} {
            dict set report constants $name [expr {[regexp {case=([01])} $body -> value] ? $value : ""}]
        }
        set record {}
        set body ""
        set words [lrange $line 1 end]
        switch [lindex $words 0] {
            session { dict set report session [lrange $words 1 end] }
            design_port { dict set report design [lindex $words 1] [lindex $words 2] }
            port {
                lassign $words - name group kind check
                dict set report group $name $group
                set record [list port $name $check]
            }
            constant { set record [list constant [lindex $words 1]] }
            capture { dict set report captures [lindex $words 1] [list [lindex $words 4] [lindex $words 2]] }
            memory { dict set report memories [lindex $words 1] [lindex $words 2] }
            latency {
                lassign $words - clock kind count
                set times [lrange $words 4 end]
                set split [lsearch -exact $times |]
                if {$split < 0 || [llength $times] != 2 * $count + 1} { error "unreadable latency record in $file: $line" }
                dict set report latency $clock $kind [list $count [lrange $times 0 $split-1] [lrange $times $split+1 end]]
            }
            end { dict set report ended 1 }
            flush {}
            default { error "unknown record in $file: $line" }
        }
    }
    if {![dict get $report ended]} { error "$file ends early" }
    return $report
}

# The flat block's port delays count from a reference register, whose arrival and reconvergence
# credit enter its slack, and the model's from its clock port. Both are split off here, so that the
# slack that is left belongs to the port alone.
proc port_figures {kind check path} {
    set slack [dict get $path slack]
    set figures [dict create slack $slack arrival 0.0 credit 0.0]
    if {$kind eq "output"} {
        set edge [expr {[dict exists $path launch.edge] ? [dict get $path launch.edge] : 0.0}]
        dict set figures output [expr {[dict get $path arrival] - $edge}]
    }
    if {$kind ni {input output}} { return $figures }
    set side [expr {$kind eq "input" ? "launch" : "capture"}]
    set network [expr {[dict exists $path $side.network] ? [dict get $path $side.network] : 0.0}]
    set credit [expr {[dict exists $path credit] ? [dict get $path credit] : 0.0}]
    set adds [expr {($kind eq "input") == ($check eq "min")}]
    dict set figures arrival [expr {$adds ? $network : -$network}]
    dict set figures credit [expr {$check eq "max" ? $credit : -$credit}]
    return $figures
}

proc format_row {cells} {
    set row ""
    foreach cell $cells width {17 8 5 9 9 9 9 7 9 0} {
        append row [format "%-${width}s " $cell]
    }
    return [string trimright $row]
}

proc number {value} {
    if {$value eq ""} { return - }
    format %.1f $value
}

proc port_pattern {pattern} {
    string map {[ \\[ ] \\]} $pattern
}

proc short_list {names} {
    if {[llength $names] <= 4} { return [join $names {, }] }
    return "[join [lrange $names 0 3] {, }] and [expr {[llength $names] - 4}] more"
}

proc register_arrival {ranges clock time} {
    if {![dict exists $ranges $clock]} { return 0 }
    lassign [dict get $ranges $clock] least most
    expr {$time >= $least - 0.05 && $time <= $most + 0.05}
}

proc compare {flat_file model_file} {
    global port_groups clock_ports bound
    set flat [read_report $flat_file]
    set model [read_report $model_file]
    set failures {}
    set corner [lindex [dict get $flat session] 1]
    if {[dict get $flat session] ne "flat $corner" || [dict get $model session] ne "model $corner"} {
        lappend failures "reports of different sessions: [dict get $flat session], [dict get $model session]"
    }

    # every port of the block in one group, with the same direction in the model
    set grouped $clock_ports
    foreach {group kind patterns} $port_groups {
        foreach pattern $patterns {
            set ports [lsearch -all -inline -glob [dict keys [dict get $flat design]] [port_pattern $pattern]]
            if {![llength $ports]} { lappend failures "$group: $pattern matches no port of the flat block" }
            lappend grouped {*}$ports
        }
    }
    dict for {port direction} [dict get $flat design] {
        if {$direction in {power ground}} continue
        if {$port ni $grouped} { lappend failures "$port is in no port group" }
        if {![dict exists $model design $port]} {
            lappend failures "$port is missing from the model"
        } elseif {[dict get $model design $port] ne $direction} {
            lappend failures "$port is $direction in the flat block and [dict get $model design $port] in the model"
        }
    }
    dict for {port checks} [dict get $model ports] {
        if {![dict exists $flat ports $port]} { lappend failures "$port is reported only in the model session" }
    }

    # every offset must be the arrival at some register of its clock
    set ranges {}
    dict for {clock kinds} [dict get $flat latency] {
        lassign [dict get $kinds registers] count early late
        if {$count} { dict set ranges $clock [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]] }
    }

    set rows [list [format_row {group check ports flat model diff offset credit residual "largest residual at"}]]
    set largest {0 ""}
    set largest_residual {0 ""}
    foreach {group kind patterns} $port_groups {
        if {$kind eq "constant"} {
            foreach pattern $patterns {
                foreach side {flat model} {
                    set constants [dict get [set $side] constants]
                    if {![dict exists $constants $pattern] || [dict get $constants $pattern] eq ""} {
                        lappend failures "$group: $pattern is not held constant in the $side session"
                    }
                }
            }
            lappend rows [format_row [list $group - - const const - - - - "case analysis in the functional mode"]]
            continue
        }
        set checks [expr {$kind eq "output" ? {max min c2o_max c2o_min} : {max min}}]
        set members [lsort -dictionary [dict keys [dict filter [dict get $flat group] value $group]]]
        foreach check $checks {
            set report_check [string map {c2o_ ""} $check]
            set pick [expr {$check eq "c2o_max" ? "max" : "min"}]
            set count 0
            set over 0
            set flat_only {}
            set model_only {}
            set worst {}
            foreach port $members {
                set flat_path [dict get $flat ports $port $report_check]
                if {![dict exists $model ports $port $report_check]} {
                    lappend failures "$group: $port has no $report_check report in the model session"
                    continue
                }
                set model_path [dict get $model ports $port $report_check]
                if {![llength $flat_path] && ![llength $model_path]} continue
                if {![llength $model_path]} {
                    lappend flat_only $port
                    continue
                }
                if {![llength $flat_path]} {
                    lappend model_only $port
                    continue
                }
                incr count
                set flat_figures [port_figures $kind $report_check $flat_path]
                set model_figures [port_figures $kind $report_check $model_path]
                if {[string match c2o_* $check]} {
                    set flat_value [dict get $flat_figures output]
                    set model_value [dict get $model_figures output]
                    set offset 0.0
                    set credit 0.0
                } elseif {$kind eq "reset"} {
                    set flat_value [dict get $flat_figures slack]
                    set model_value [dict get $model_figures slack]
                    if {![dict exists $flat captures $port]} {
                        lappend failures "$group: no capture latency recorded for $port"
                        continue
                    }
                    lassign [dict get $flat captures $port] offset clock
                    set credit 0.0
                    if {![register_arrival $ranges $clock $offset]} {
                        lappend failures "$group: $port is captured at [number $offset] ps, no register arrival of $clock"
                    }
                } else {
                    set flat_value [dict get $flat_figures slack]
                    set model_value [dict get $model_figures slack]
                    set credit [expr {[dict get $model_figures credit] - [dict get $flat_figures credit]}]
                    set offset [expr {[dict get $model_figures arrival] - [dict get $flat_figures arrival] + $credit}]
                    set side [expr {$kind eq "input" ? "launch" : "capture"}]
                    set clock [expr {[dict exists $flat_path $side.clock] ? [dict get $flat_path $side.clock] : "none"}]
                    set arrival [expr {abs([dict get $flat_figures arrival])}]
                    if {![register_arrival $ranges $clock $arrival]} {
                        lappend failures "$group: $port counts from [number $arrival] ps, no register arrival of $clock"
                    }
                }
                set raw [expr {$model_value - $flat_value}]
                set residual [expr {$raw - $offset}]
                if {![dict size $worst]} {
                    set worst [dict create flat $flat_value model $model_value offset $offset credit $credit residual $residual at $port]
                }
                if {$flat_value != [dict get $worst flat] && $flat_value == [tcl::mathfunc::$pick $flat_value [dict get $worst flat]]} {
                    dict set worst flat $flat_value
                    dict set worst offset $offset
                    dict set worst credit $credit
                }
                dict set worst model [tcl::mathfunc::$pick $model_value [dict get $worst model]]
                if {abs($residual) > abs([dict get $worst residual])} {
                    dict set worst residual $residual
                    dict set worst at $port
                }
                if {abs($residual) > $bound} { incr over }
                if {abs($raw) > [lindex $largest 0]} {
                    set largest [list [expr {abs($raw)}] "$group $check at $port, [number $raw] ps, of which [number $offset] is the offset"]
                }
                if {abs($residual) > [lindex $largest_residual 0]} {
                    set largest_residual [list [expr {abs($residual)}] "$group $check at $port, [number $residual] ps"]
                }
            }
            if {[llength $flat_only] && $check eq $report_check} {
                lappend failures "$group $check: [llength $flat_only] ports have a path in the flat block and none in the model ([short_list $flat_only])"
            }
            if {[llength $model_only] && $check eq $report_check} {
                lappend failures "$group $check: [llength $model_only] ports have a path in the model and none in the flat block ([short_list $model_only])"
            }
            if {$over} {
                lappend failures "$group $check: $over of $count ports over the bound of $bound ps, the worst [number [dict get $worst residual]] at [dict get $worst at]"
            }
            if {!$count} {
                if {$kind eq "reset" && $check eq "min"} {
                    lappend rows [format_row [list $group $check 0 - - - - - - "no hold check on either side"]]
                    continue
                }
                if {![llength $flat_only] && ![llength $model_only]} {
                    lappend failures "$group: no $check path on either side"
                }
                lappend rows [format_row [list $group $check 0 - - - - - - missing]]
                continue
            }
            lappend rows [format_row [list $group $check $count [number [dict get $worst flat]] [number [dict get $worst model]] \
                [number [expr {[dict get $worst model] - [dict get $worst flat]}]] [number [dict get $worst offset]] \
                [number [dict get $worst credit]] [number [dict get $worst residual]] [dict get $worst at]]]
        }
    }

    puts "corner $corner: model against the flat block, slack and clock-to-output (c2o) in ps"
    puts "offset: the flat block's clock arrival at the reference register or reset synchroniser, which the model counts"
    puts "into its arcs, with the reconvergence credit against the reference register (credit), which the model can't have"
    puts "residual: model minus flat block minus offset, at each port"
    puts [join $rows \n]
    puts ""
    puts "largest difference: [lindex $largest 1]"
    puts "largest residual: [lindex $largest_residual 1]"
    puts ""

    dict for {master file} [dict get $flat memories] {
        puts "memory $master timed from $file"
    }
    puts ""
    puts "insertion latency in ps, early and late arrival at the clock pins"
    puts [format "%-9s %-10s %6s %10s %10s %10s %10s %10s %10s" clock sinks pins early_min early_mean early_max late_min late_mean late_max]
    foreach clock $clock_ports {
        if {![dict exists $flat latency $clock]} {
            lappend failures "no latency recorded for $clock"
            continue
        }
        dict for {kind figures} [dict get $flat latency $clock] {
            lassign $figures count early late
            if {!$count} {
                puts [format "%-9s %-10s %6d %10s %10s %10s %10s %10s %10s" $clock $kind 0 - - - - - -]
                continue
            }
            set cells [list $clock $kind $count]
            foreach times [list $early $late] {
                lappend cells [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / $count}] [tcl::mathfunc::max {*}$times]
            }
            puts [format "%-9s %-10s %6d %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" {*}$cells]
        }
    }
    puts ""

    if {[llength $failures]} {
        puts "model comparison at $corner FAILED"
        foreach failure $failures { puts "  $failure" }
        exit 1
    }
    puts "model comparison at $corner passed, every residual within $bound ps"
}

if {$::env(MODEL_STEP) eq "compare"} {
    if {[catch { compare {*}$argv } message]} {
        puts "model comparison FAILED: $message"
        exit 1
    }
    return
}

proc report_text {args} {
    with_output_to_variable text $args
    return $text
}

set step $::env(MODEL_STEP)
foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}
if {$step eq "flat"} {
    read_db $::env(MODEL_ODB)
    read_spef $::env(MODEL_SPEF)
} elseif {$step eq "model"} {
    read_liberty $::env(MODEL_LIB)
    set cell [get_lib_cells */r2c]
    if {[llength $cell] != 1} { error "$::env(MODEL_LIB) holds no single cell r2c" }

    # wrapper with the ports of the model cell
    set buses {}
    set directions {}
    foreach pin [get_lib_pins [get_full_name $cell]/*] {
        set name [get_name $pin]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            set name $base
        }
        dict set directions $name [get_property $pin direction]
    }
    set names [lsort [dict keys $directions]]
    set wrapper [file rootname $::env(MODEL_REPORT)]_wrapper.v
    set out [open $wrapper w]
    puts $out "module r2c_wrapper ([join $names {, }]);"
    foreach name $names {
        set range ""
        if {[dict exists $buses $name]} {
            set bits [lsort -integer [dict get $buses $name]]
            set range "\[[lindex $bits end]:[lindex $bits 0]\] "
        }
        puts $out "  [dict get $directions $name] $range$name;"
    }
    puts $out "  r2c u_r2c ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design r2c_wrapper
} else {
    error "MODEL_STEP is flat, model or compare"
}

# the constraints of the model, after the tree
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set out [open $::env(MODEL_REPORT) w]
puts $out "@@ session $step $::env(MODEL_CORNER)"
foreach port [get_ports *] {
    puts $out "@@ design_port [get_full_name $port] [get_property $port direction]"
}

# one report per port and check
foreach {group kind patterns} $port_groups {
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {$kind eq "constant"} {
            puts $out "@@ constant $name $group"
            puts $out [report_text report_constant $port]
            continue
        }
        set direction [expr {$kind eq "output" ? "-to" : "-from"}]
        foreach check {max min} {
            puts $out "@@ port $name $group $kind $check"
            puts $out [report_text report_checks $direction $port -path_delay $check -format full -digits 3]
        }
    }
}

if {$step eq "flat"} {
    # The resets are bounded with -ignore_clock_latency, which the model can't follow because its
    # check arc already counts the capture clock. The early arrival at that register is recorded.
    foreach {group kind patterns} $port_groups {
        if {$kind ne "reset"} continue
        foreach port [get_ports $patterns] {
            foreach path [find_timing_paths -from $port -path_delay max] {
                set clock [get_name [get_property $path endpoint_clock]]
                set register [get_cells -of_objects [get_property $path endpoint]]
                foreach pin [get_pins -of_objects $register -filter is_clock] {
                    puts $out "@@ capture [get_full_name $port] $clock [get_full_name $pin] [get_property $pin arrival_min_rise]"
                }
            }
        }
    }

    # insertion latency at the register and memory clock pins
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[llength [all_registers -clock_pins -fall_clock $name]]} {
            error "$name reaches falling-edge registers, which the latency table leaves out"
        }
        set sinks [dict create registers {} memories {}]
        foreach pin [all_registers -clock_pins -rise_clock $name] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            dict lappend sinks [expr {[string match fakeram* $master] ? "memories" : "registers"}] $pin
        }
        foreach pin [dict get $sinks memories] {
            set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
            puts $out "@@ memory [get_name $cell] [get_property [get_property $cell library] filename]"
        }
        dict for {kind pins} $sinks {
            set early [lmap pin $pins { get_property $pin arrival_min_rise }]
            set late [lmap pin $pins { get_property $pin arrival_max_rise }]
            puts $out "@@ latency $name $kind [llength $pins] $early | $late"
        }
    }
}
puts $out "@@ end"
close $out
