#!/usr/bin/env tclsh

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/prepare_views.tcl OUTPUT_FOLDER"
    exit 2
}
set output_folder [lindex $argv 0]

if {![info exists env(PDK_ROOT)]} {
    puts stderr "prepare_views: PDK_ROOT is not set"
    exit 1
}
set kit [file join $env(PDK_ROOT) sky130A libs.ref sky130_sram_macros]
set macro sky130_sram_1kbyte_1rw1r_32x256_8
set liberty [file join $kit lib ${macro}_TT_1p8V_25C.lib]
set lef [file join $kit lef $macro.lef]

# The kit puts 0.04 ns on these buses, which no cell can drive; 0.40 ns stands in its place, because
# set_max_transition in an SDC takes no pins.
set relaxed_buses {addr0 addr1 wmask0}
set pin_slew 0.40
set gate_area 0.06

proc fail {message} {
    puts stderr "prepare_views: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

file mkdir $output_folder

# liberty: bus-level slew limits under 0.1 ns
set text [read_text $liberty]
set pattern {bus\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?max_transition\s*:\s*([0-9.]+)\s*;}
set tight {}
foreach {whole name value} [regexp -all -inline -indices $pattern $text] {
    if {[string range $text {*}$value] < 0.1} {
        lappend tight [list [string range $text {*}$name] $value]
    }
}
if {[lsort [lmap entry $tight {lindex $entry 0}]] ne [lsort $relaxed_buses]} {
    fail "expected tight slew limits on [join $relaxed_buses {, }] in $liberty, found [join [lmap entry $tight {lindex $entry 0}] {, }]"
}
set edited $text
foreach entry [lreverse $tight] {
    set edited [string replace $edited {*}[lindex $entry 1] [format %.2f $pin_slew]]
}
write_text [file join $output_folder [file tail $liberty]] $edited

# lef: gate area on every input pin, for antenna repair
set text [read_text $lef]
set inputs [regexp -all {\n(\s*)DIRECTION INPUT ;} $text]
if {!$inputs} { fail "no input pins in $lef" }
if {[string first ANTENNAGATEAREA $text] >= 0} { fail "$lef already has ANTENNAGATEAREA" }
set edited [regsub -all {\n(\s*)DIRECTION INPUT ;} $text "\n\\1DIRECTION INPUT ;\n\\1ANTENNAGATEAREA $gate_area ;"]
write_text [file join $output_folder [file tail $lef]] $edited

puts "prepare_views: slew limit $pin_slew ns on [join $relaxed_buses {, }], gate area $gate_area um2 on $inputs input pins, in $output_folder"
