#!/usr/bin/env tclsh

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/grade.tcl OUTPUT_FOLDER"
    exit 2
}
set output_folder [lindex $argv 0]

if {![info exists env(PDK_ROOT)]} {
    puts stderr "grade: PDK_ROOT is not set"
    exit 1
}
set kit [file join $env(PDK_ROOT) sky130A libs.ref]

# grade figures
set ocv 0.05
set aging 0.05
set typical_view_ocv 0.10
set data_slew 0.75
set clock_slew 0.40
set fanout 16
set clock_layers {met4 met5}
set clock_width_factor 2.0

# kit views
set cell_libraries {}
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    lappend cell_libraries [file join $kit sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner.lib]
}
set macro sky130_sram_1kbyte_1rw1r_32x256_8
set macro_libraries [lsort [glob -nocomplain [file join $kit sky130_sram_macros lib ${macro}_*.lib]]]
set tech_lef [file join $kit sky130_fd_sc_hd techlef sky130_fd_sc_hd__nom.tlef]

proc fail {message} {
    puts stderr "grade: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# The library-level part of a Liberty file, up to its first cell.
proc liberty_header {path} {
    set text [read_text $path]
    if {![regexp -indices {\n\s*cell\s*\(} $text first_cell]} { fail "no cell found in $path" }
    return [string range $text 0 [lindex $first_cell 0]]
}

proc header_value {header name} {
    if {[regexp "\\n\\s*$name\\s*:\\s*\"?(\[-+0-9.eE\]+)\"?\\s*;" $header -> value]} { return $value }
    return ""
}

# Units must be ns and pF, since the SDC figures below are written in them.
proc check_units {path header} {
    if {![regexp {time_unit\s*:\s*"1ns"} $header]} { fail "$path does not count time in ns" }
    if {![regexp -nocase {capacitive_load_unit\s*\(\s*1(\.0*)?\s*,\s*"?pf"?\s*\)} $header]} {
        fail "$path does not count capacitance in pF"
    }
}

proc tightest {grade kit_values} {
    set result $grade
    foreach value $kit_values {
        if {$value ne "" && $value < $result} { set result $value }
    }
    return $result
}

# standard-cell limits
set kit_slews {}
set kit_fanouts {}
foreach path $cell_libraries {
    set header [liberty_header $path]
    check_units $path $header
    set slew [header_value $header default_max_transition]
    if {$slew eq ""} { fail "$path has no default_max_transition" }
    foreach {name grade} [list "data slew" $data_slew "clock slew" $clock_slew] {
        if {$grade > $slew} { fail "the grade's $name of $grade ns is looser than the limit of $slew ns in $path" }
    }
    set kit_fanout [header_value $header default_max_fanout]
    if {$kit_fanout ne "" && $fanout > $kit_fanout} { fail "the grade's fanout of $fanout is looser than the limit of $kit_fanout in $path" }
    lappend kit_slews $slew
    lappend kit_fanouts $kit_fanout
}
set data_limit [tightest $data_slew $kit_slews]
set clock_limit [tightest $clock_slew $kit_slews]
set fanout_limit [tightest $fanout $kit_fanouts]

# macro views
if {![llength $macro_libraries]} { fail "no Liberty view of $macro in the kit" }
set macro_corners {}
foreach path $macro_libraries {
    check_units $path [liberty_header $path]
    if {![regexp "^${macro}_(\[A-Z\]+)_" [file tail $path] -> process]} { fail "no process corner in the name of $path" }
    lappend macro_corners $process
}
set macro_typical_only [expr {"SS" ni $macro_corners && "FF" ni $macro_corners}]

set macro_hold_times {}
foreach path $macro_libraries {
    foreach {-> values} [regexp -all -inline {hold_rising;.*?values\(([^)]*)\)} [read_text $path]] {
        lappend macro_hold_times {*}[regexp -all -inline {[-+0-9.eE]+} $values]
    }
}
if {![llength $macro_hold_times]} { fail "no hold times found for $macro" }
set macro_hold_negative [expr {[tcl::mathfunc::max {*}$macro_hold_times] <= 0}]
set macro_ocv [expr {$macro_typical_only ? max($ocv, $typical_view_ocv) : $ocv}]

# Aging scales the fresh delay, and the OCV margin applies to the aged delay, so the two multiply.
set cell_late [expr {(1.0 + $ocv) * (1.0 + $aging)}]
set net_late [expr {1.0 + $ocv}]
set early [expr {1.0 - $ocv}]
set macro_late [expr {(1.0 + $macro_ocv) * (1.0 + $aging)}]
set macro_early [expr {1.0 - $macro_ocv}]

# technology rules for the clock trunks
set lef [read_text $tech_lef]
set ndr_widths {}
set ndr_spacings {}
foreach layer $clock_layers {
    if {![regexp "\\nLAYER $layer\\s*\\n(.*?)\\nEND $layer" $lef -> body]} { fail "no layer $layer in $tech_lef" }
    if {![regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $body -> width]} { fail "no WIDTH for $layer in $tech_lef" }
    if {[regexp {\n\s*SPACING\s+([0-9.]+)\s*;} $body -> spacing]} {
    } elseif {![regexp {SPACINGTABLE\s+PARALLELRUNLENGTH[^\n]*\n\s*WIDTH\s+0\s+([0-9.]+)} $body -> spacing]} {
        fail "no minimum spacing for $layer in $tech_lef"
    }
    lappend ndr_widths $layer [format %.3f [expr {$clock_width_factor * $width}]]
    lappend ndr_spacings $layer [format %.3f [expr {$clock_width_factor * $spacing}]]
    set minimum($layer) [list $width $spacing]
}

file mkdir $output_folder
set sources [concat $cell_libraries $macro_libraries [list $tech_lef]]

# grade.sdc
set sdc [open [file join $output_folder grade.sdc] w]
puts $sdc "# generated by scripts/grade.tcl from the kit views below, never edited by hand"
foreach path $sources { puts $sdc "#   [file tail $path]" }
puts $sdc ""
puts $sdc "# on-chip variation on cells and nets"
puts $sdc [format "set_timing_derate -early %.4f -cell_delay" $early]
puts $sdc [format "set_timing_derate -early %.4f -net_delay" $early]
puts $sdc [format "set_timing_derate -late %.4f -net_delay" $net_late]
puts $sdc ""
puts $sdc "# aging on every late cell delay, data and clock, on top of variation"
puts $sdc [format "set_timing_derate -late %.4f -cell_delay" $cell_late]
puts $sdc ""
if {$macro_typical_only} {
    puts $sdc "# $macro has a typical view only ([join $macro_corners {, }])"
} else {
    puts $sdc "# $macro views: [join $macro_corners {, }]"
}
puts $sdc [format "set_timing_derate -early %.4f -cell_delay \[get_lib_cells */$macro\]" $macro_early]
puts $sdc [format "set_timing_derate -late %.4f -cell_delay \[get_lib_cells */$macro\]" $macro_late]
if {$macro_hold_negative} {
    puts $sdc "# no hold-side check derate: the hold times are negative, so a factor above 1 would loosen hold"
} else {
    puts $sdc [format "set_timing_derate -early %.4f -cell_check \[get_lib_cells */$macro\]" [expr {1.0 + $macro_ocv}]]
}
puts $sdc [format "set_timing_derate -late %.4f -cell_check \[get_lib_cells */$macro\]" [expr {1.0 + $macro_ocv}]]
puts $sdc ""
set kit_fanout_text [expr {[join $kit_fanouts {}] eq "" ? "none" : [join [lsort -unique $kit_fanouts] { }]}]
puts $sdc "# design rules (kit default slew limit [join [lsort -unique [lmap value $kit_slews {format %g $value}]] { }] ns, fanout limit $kit_fanout_text)"
puts $sdc [format "set_max_transition %.3f \[current_design\]" $data_limit]
puts $sdc [format "set_max_transition -clock_path %.3f \[all_clocks\]" $clock_limit]
puts $sdc [format "set_max_fanout %d \[current_design\]" $fanout_limit]
close $sdc

# clock_ndr.tcl
set ndr [open [file join $output_folder clock_ndr.tcl] w]
puts $ndr "# generated by scripts/grade.tcl from [file tail $tech_lef], never edited by hand"
foreach layer $clock_layers {
    lassign $minimum($layer) width spacing
    puts $ndr "# $layer minimum width $width um, spacing $spacing um"
}
puts $ndr ""
puts $ndr "set clock_trunk_rule clock_trunk_double"
puts $ndr "set clock_trunk_layers {$clock_layers}"
puts $ndr "create_ndr -name \$clock_trunk_rule -width {$ndr_widths} -spacing {$ndr_spacings}"
close $ndr

puts "grade: $output_folder/grade.sdc and $output_folder/clock_ndr.tcl written"
puts [format "grade: late cell %.4f, late net %.4f, early %.4f; %s late %.4f, early %.4f" \
          $cell_late $net_late $early $macro $macro_late $macro_early]
puts "grade: slew $data_limit ns data, $clock_limit ns clock; fanout $fanout_limit; clock trunks $ndr_widths wide"
