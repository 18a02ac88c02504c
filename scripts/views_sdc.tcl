#!/usr/bin/env tclsh

set keep_drivers [expr {[lindex $argv 0] eq "-keep_drivers"}]
if {$keep_drivers} {
    set argv [lrange $argv 1 end]
}
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/views_sdc.tcl ?-keep_drivers? OUTPUT_FOLDER LEVEL"
    exit 2
}
lassign $argv output_folder level

proc fail {message} {
    puts stderr "views_sdc: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# The timing model counts a port's driving cell into every arc that it writes, so the
# constraints for the views leave set_driving_cell out and the chip applies its own drivers.
# The hand-off copy keeps them (-keep_drivers). The folder keeps the layout of the project,
# because the mode files source the grade set-up by a path relative to their own.
set sdc_files [lsort [glob -nocomplain constraints/*.sdc]]
if {![llength $sdc_files]} { fail "no SDC found in constraints/" }

# file names
# Both levels share the constraint files, which carry the six-lane block's name. The copies
# are named after the level, and so are the files that a mode file sources.
set stem hulun_iboc
proc level_name {name} {
    if {![regexp "^${::stem}_(\\w+\\.sdc)\$" $name -> rest]} { fail "constraint file $name does not begin with ${::stem}_" }
    return ${::level}_$rest
}
set grade_sdc [file join build grade grade.sdc]
if {![file readable $grade_sdc]} { fail "cannot read $grade_sdc; run the grade set-up first" }

file mkdir [file join $output_folder constraints] [file join $output_folder build grade]
set removed 0
foreach path $sdc_files {
    set kept {}
    set statement {}
    foreach line [split [read_text $path] \n] {
        lappend statement $line
        if {[string index $line end] eq "\\"} { continue }
        if {!$keep_drivers && [regexp {^\s*set_driving_cell\s} [lindex $statement 0]]} {
            incr removed
        } else {
            lappend kept {*}$statement
        }
        set statement {}
    }
    lappend kept {*}$statement
    set kept [lmap line $kept {
        if {[regexp {^(\s*source\s+\[file join \$constraints_dir )(\S+\.sdc)(\].*)$} $line -> head name tail]} {
            set line $head[level_name $name]$tail
        }
        set line
    }]
    set channel [open [file join $output_folder constraints [level_name [file tail $path]]] w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}
file copy -force $grade_sdc [file join $output_folder build grade grade.sdc]

if {$keep_drivers} {
    puts "views_sdc: [llength $sdc_files] constraint files and grade.sdc in $output_folder"
} else {
    puts "views_sdc: [llength $sdc_files] constraint files and grade.sdc in $output_folder, $removed set_driving_cell commands left out"
}
