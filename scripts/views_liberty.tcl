#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scripts/views_liberty.tcl MODEL_LIB GRADE_SDC OUTPUT_LIB"
    exit 2
}
lassign $argv model_lib grade_sdc output_lib

proc fail {message} {
    puts stderr "views_liberty: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# design-wide cell derates of the grade set-up
set late ""
set early ""
foreach line [split [read_text $grade_sdc] \n] {
    if {[regexp {^\s*set_timing_derate\s+-(late|early)\s+([0-9.]+)\s+-cell_delay\s*$} $line -> side value]} {
        if {[set $side] ne ""} { fail "two design-wide $side cell derates in $grade_sdc" }
        set $side $value
    }
}
if {$late eq "" || $early eq ""} { fail "no design-wide late and early cell derates in $grade_sdc" }

# The timing model takes the derates into its setup, hold and pulse width checks, but writes
# clock-to-output delays and clock tree delays without them. Those tables are scaled here by
# the grade's cell derates: the late groups by the late factor, the early ones (marked by an
# sdf_cond) by the early factor. The late factor is the cell one, so wire delay in these
# paths takes about 5% more than the timer gives it.
set text [read_text $model_lib]
if {[string first "Early times stand in the groups with an sdf_cond" $text] < 0} {
    fail "$model_lib does not say how it marks early groups"
}
proc scale_quoted {line factor} {
    set result ""
    set start 0
    foreach {whole} [regexp -all -inline -indices {"[^"]*"} $line] {
        lassign $whole first last
        append result [string range $line $start [expr {$first - 1}]]
        set numbers [split [string range $line [expr {$first + 1}] [expr {$last - 1}]] ,]
        append result \"[join [lmap number $numbers {format %.5f [expr {[string trim $number] * $factor}]}] ,]\"
        set start [expr {$last + 1}]
    }
    append result [string range $line $start end]
    return $result
}

set checks {setup_rising hold_rising recovery_rising removal_rising min_pulse_width minimum_period}
set scaled [dict create]
set output {}
set group {}
set depth 0
foreach line [split $text \n] {
    if {!$depth && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set group [list $line]
        set depth 1
        continue
    }
    if {!$depth} {
        lappend output $line
        continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth} { continue }

    # one timing group
    set body [join $group \n]
    if {![regexp {timing_type\s*:\s*(\w+)\s*;} $body -> type]} { fail "a timing group without timing_type in $model_lib" }
    if {$type in $checks} {
        lappend output {*}$group
        continue
    }
    switch $type {
        rising_edge { set factor [expr {[regexp {sdf_cond\s*:} $body] ? $early : $late}] }
        min_clock_tree_path { set factor $early }
        max_clock_tree_path { set factor $late }
        default { fail "no rule for timing_type $type in $model_lib" }
    }
    set table ""
    set values 0
    foreach member $group {
        if {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $member -> table]} {
        } elseif {[regexp {^\s*\}} $member]} {
            set table ""
        }
        if {$table in {cell_rise cell_fall} && [string match *values(* $member]} { set values 1 }
        if {$values} {
            set member [scale_quoted $member $factor]
            if {[string match *)* $member]} { set values 0 }
        }
        lappend output $member
    }
    dict incr scaled "$type [expr {$factor == $late ? {late} : {early}}]"
    set group {}
}
if {$depth} { fail "$model_lib ends inside a timing group" }
if {![dict size $scaled]} { fail "no clock-to-output or clock tree groups in $model_lib" }

set index [lsearch -regexp $output {^\s*library\s*\(}]
if {$index < 0} { fail "no library group in $model_lib" }
set note "  /* clock-to-output and clock tree delays scaled by scripts/views_liberty.tcl: late $late, early $early, from [file tail $grade_sdc] */"
set output [linsert $output [expr {$index + 1}] $note]
set channel [open $output_lib w]
puts -nonewline $channel [join $output \n]
close $channel

set counts [join [lmap {kind count} $scaled {format "%d %s" $count $kind}] ", "]
puts "views_liberty: $counts groups scaled (late $late, early $early) in $output_lib"
