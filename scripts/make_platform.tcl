#!/usr/bin/env tclsh
# usage: tclsh scripts/make_platform.tcl SOURCE_DIR TARGET_DIR WITHDRAWN_MACRO

lassign $argv source target withdrawn
if {[llength $argv] != 3 || ![file isdirectory $source] || $withdrawn eq ""} {
    puts stderr "usage: make_platform.tcl SOURCE_DIR TARGET_DIR WITHDRAWN_MACRO"
    exit 2
}

proc walk {dir} {
    set files {}
    foreach path [lsort [glob -nocomplain -directory $dir *]] {
        if {[file isdirectory $path]} {
            lappend files {*}[walk $path]
        } else {
            lappend files $path
        }
    }
    return $files
}

proc contents {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return $data
}

# copy, with links resolved
set staging $target.partial
file delete -force $staging
file mkdir [file dirname $staging]
exec cp -rL $source $staging
exec chmod -R u+w $staging

# withdrawn views
set removed {}
foreach path [walk $staging] {
    if {[string first $withdrawn [file tail $path]] >= 0} {
        lappend removed "file [string range $path [string length $staging]+1 end]"
        file delete $path
    }
}

# references in text files
# Lines that name the macro are dropped from configuration and scripts. Binary views
# (Liberty archives, GDS) cannot be edited this way, so a hit there stops the copy.
foreach path [walk $staging] {
    set data [contents $path]
    if {[string first $withdrawn $data] < 0} continue
    set relative [string range $path [string length $staging]+1 end]
    if {[string match *.gz $path] || [string match *.gds* $path] || [string first \0 $data] >= 0} {
        puts stderr "make_platform: $relative holds $withdrawn and is not text"
        exit 1
    }
    set kept {}
    set number 0
    foreach line [split $data \n] {
        incr number
        if {[string first $withdrawn $line] >= 0} {
            lappend removed "line $relative:$number [string trim $line]"
        } else {
            lappend kept $line
        }
    }
    set channel [open $path wb]
    puts -nonewline $channel [join $kept \n]
    close $channel
}

# nothing may name the macro now
foreach path [walk $staging] {
    if {[string first $withdrawn $path] >= 0 || [string first $withdrawn [contents $path]] >= 0} {
        puts stderr "make_platform: $path still names $withdrawn"
        exit 1
    }
}
if {![llength $removed]} {
    puts stderr "make_platform: $source holds no view of $withdrawn"
    exit 1
}

set channel [open $staging/removed.txt w]
puts $channel "# $withdrawn taken out of $source"
puts $channel [join $removed \n]
close $channel

file delete -force $target
file rename $staging $target
puts "make_platform: $target without $withdrawn ([llength $removed] items removed)"
