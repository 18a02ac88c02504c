set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "hulun_iboc"}]
source flow/levels/$level.tcl
set liberty $::env(LIBERTY)
set corner $::env(CORNER)
set work_dir $::env(WORK_DIR)
set port_table_file [expr {[info exists ::env(PORT_TABLE)] ? $::env(PORT_TABLE) : "doc/interface.rst"}]
set arrivals_file [expr {[info exists ::env(ARRIVALS)] ? $::env(ARRIVALS) : "$work_dir/arrivals_$corner.txt"}]
# a model may be late by the wire share of the late derate, never early by more than this
set tolerance 0.005
source scripts/views_ports.tcl

set failures {}
proc fail {message} {
    lappend ::failures $message
}
proc finish {} {
    if {[llength $::failures]} {
        foreach failure $::failures { puts "fail: $failure" }
        puts "READBACK LIBERTY $::corner FAIL"
        exit 1
    }
    puts "READBACK LIBERTY $::corner PASS"
    exit 0
}

if {[catch {port_table $port_table_file} ports]} {
    fail $ports
    finish
}
if {[catch {read_liberty $liberty} message]} {
    fail "read_liberty $liberty: $message"
    finish
}

# library and cell
set libraries [lmap library [get_libs *] {get_name $library}]
if {$libraries ne [list ${level_top}_$corner]} { fail "libraries $libraries, expected ${level_top}_$corner" }
set cells [get_lib_cells */*]
if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $level_top} {
    fail "cells [lmap cell $cells {get_name $cell}], expected $level_top alone"
    finish
}
set cell [lindex $cells 0]

# pins against the port table
set model_pins {}
foreach pin [get_lib_pins */$level_top/*] {
    if {[$pin is_bus]} { continue }
    dict set model_pins [get_name $pin] $pin
}
set clocks {}
foreach port $ports {
    lassign $port name direction clock
    if {[regexp {^clk_} $clock] && $clock ni $clocks} { lappend clocks $clock }
    if {![dict exists $model_pins $name]} {
        fail "no pin $name"
        continue
    }
    set pin [dict get $model_pins $name]
    set expected [dict get {in input out output} $direction]
    if {[get_property $pin direction] ne $expected} { fail "$name is [get_property $pin direction], expected $expected" }
}
set table_names [lmap port $ports {lindex $port 0}]
dict for {name pin} $model_pins {
    if {$name ni $table_names} { fail "pin $name is not in the port table" }
}
foreach clock $clocks {
    if {[dict exists $model_pins $clock] && ![get_property [dict get $model_pins $clock] is_clock]} {
        fail "$clock is not a clock pin"
    }
}

# arcs
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set from [expr {$from eq "NULL" ? "" : [$from name]}]
    dict lappend arcs [[$arc_set to] name] [list [$arc_set role] $from]
}
set output_clock {}
foreach port $ports {
    lassign $port name direction clock
    set related [expr {$clock eq "both" ? $clocks : [list $clock]}]
    set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    if {$name in $clocks} {
        foreach role {"min clock tree path" "max clock tree path"} {
            if {[list $role ""] ni $found} { fail "no $role on $name" }
        }
    } elseif {$clock ni $clocks && $clock ne "both"} {
        continue
    } elseif {$direction eq "in"} {
        foreach role {setup hold} {
            set present 0
            foreach arc $found {
                if {[lindex $arc 0] eq $role && [lindex $arc 1] in $related} { set present 1 }
            }
            if {!$present} { fail "no $role check on $name against [join $related { or }]" }
        }
    } else {
        foreach arc $found {
            if {[lindex $arc 0] eq "Reg Clk to Q" && [lindex $arc 1] in $related} { dict set output_clock $name [lindex $arc 1] }
        }
        if {![dict exists $output_clock $name]} { fail "no clock-to-output arc on $name from [join $related { or }]" }
    }
}
set counts {}
dict for {name found} $arcs {
    foreach arc $found { dict incr counts [lindex $arc 0] }
}
puts "readback: [llength [$cell timing_arc_sets]] arc sets: [join [lmap {role count} $counts {format "%s %d" $role $count}] {, }]"

# output arrivals of the model against the flat design
# The model stands in a wrapper with the boundary load, ideal clocks and zero output delays,
# so that its arrivals compare with those of the flat design under the view constraints.
set buses {}
foreach port $ports {
    lassign $port name direction
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set bus_direction $base $direction
    } else {
        dict set buses $name {}
        dict set bus_direction $name $direction
    }
}
set wrapper [file join $work_dir model_check_$corner.v]
set channel [open $wrapper w]
puts $channel "module ${level_top}_model_check ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
    set direction [dict get {in input out output} [dict get $bus_direction $base]]
    if {[llength $bits]} {
        puts $channel "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
    } else {
        puts $channel "  $direction $base;"
    }
}
puts $channel "  $level_top model ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${level_top}_model_check

foreach clock $clocks period {10 40} {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
read_sdc $work_dir/sdc/constraints/${level_top}_boundary.sdc
dict for {name clock} $output_clock {
    set_output_delay 0 -clock $clock [get_ports $name]
}

if {![file readable $arrivals_file]} {
    fail "cannot read $arrivals_file"
    finish
}
set channel [open $arrivals_file]
set flat_lines [split [string trim [read $channel]] \n]
close $channel
set compared 0
set spread {max {} min {}}
foreach line $flat_lines {
    if {[string match #* $line]} { continue }
    lassign $line name late_rise late_fall early_rise early_fall
    if {![dict exists $output_clock $name]} { continue }
    set port [get_ports $name]
    foreach delay_name {max max min min} edge {rise fall rise fall} flat [list $late_rise $late_fall $early_rise $early_fall] {
        if {$flat eq "-"} { continue }
        set ends [find_timing_paths -${edge}_to $port -path_delay $delay_name]
        if {![llength $ends]} {
            fail "the model has no $delay_name $edge path to $name"
            continue
        }
        set model [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
        set difference [expr {$model - $flat}]
        incr compared
        dict lappend spread $delay_name $difference
        if {$delay_name eq "max" && $difference < -$tolerance} {
            fail [format "%s %s late arrival %.4f ns in the model, %.4f ns flat" $name $edge $model $flat]
        }
        if {$delay_name eq "min" && $difference > $tolerance} {
            fail [format "%s %s early arrival %.4f ns in the model, %.4f ns flat" $name $edge $model $flat]
        }
    }
}
if {!$compared} {
    fail "no output arrival compared"
} else {
    set late [dict get $spread max]
    set early [dict get $spread min]
    puts [format "readback: %d output arrivals of the model less those of the flat design: late %+.4f to %+.4f ns, early %+.4f to %+.4f ns" \
        $compared [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

finish
