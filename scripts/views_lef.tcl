#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scripts/views_lef.tcl ABSTRACT_LEF PORT_TABLE OUTPUT_LEF"
    exit 2
}
lassign $argv abstract_lef port_table_file output_lef
source [file join [file dirname [info script]] views_ports.tcl]

proc fail {message} {
    puts stderr "views_lef: $message"
    exit 1
}

if {![file readable $abstract_lef]} { fail "cannot read $abstract_lef" }
if {[catch {port_table $port_table_file} ports]} { fail $ports }
set channel [open $abstract_lef]
set lines [split [read $channel] \n]
close $channel

# split the macro into head, pins, obstructions and tail
set head {}
set tail {}
set pin_names {}
set obstruction {}
set part head
foreach line $lines {
    switch $part {
        head - between {
            if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
                set part pin
                lappend pin_names $name
                set pin_lines($name) [list $line]
            } elseif {[regexp {^\s*OBS\s*$} $line]} {
                set part obs
                lappend obstruction $line
            } elseif {$part eq "head"} {
                lappend head $line
            } elseif {[string trim $line] ne ""} {
                fail "unexpected line between pins in $abstract_lef: $line"
            }
        }
        pin {
            lappend pin_lines($name) $line
            if {[string trim $line] eq "END $name"} { set part between }
        }
        obs {
            lappend obstruction $line
            if {[regexp {^\s*END\s*$} $line]} { set part tail }
        }
        tail {
            lappend tail $line
        }
    }
}
if {$part ne "tail"} { fail "$abstract_lef ends inside a pin or has no OBS" }
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} [join $head \n] -> width height]} { fail "no SIZE in $abstract_lef" }
if {![regexp {DATABASE MICRONS\s+(\d+)} [join $head \n] -> dbu]} { fail "no DATABASE MICRONS in $abstract_lef" }

proc to_dbu {value} { expr {round($value * $::dbu)} }
proc to_microns {value} {
    set text [format %.6f [expr {double($value) / $::dbu}]]
    return [string trimright [string trimright $text 0] .]
}
set die [list 0 0 [to_dbu $width] [to_dbu $height]]

# pin order: signals as in the port table, then power and ground supplies
# A layout read back from its DEF lists the supply pins in another order, so
# they are sorted here.
set power_pins {}
set ground_pins {}
set shapes {}
foreach name $pin_names {
    set use SIGNAL
    set layer ""
    foreach line $pin_lines($name) {
        regexp {^\s*USE\s+(\w+)\s*;} $line -> use
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {[regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x1 y1 x2 y2]} {
            if {$layer eq ""} { fail "pin $name has a shape before its layer" }
            dict lappend shapes $layer [list [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
        }
    }
    if {$use eq "POWER"} {
        lappend power_pins $name
    } elseif {$use eq "GROUND"} {
        lappend ground_pins $name
    } elseif {$use ne "SIGNAL" && $use ne "CLOCK"} {
        fail "pin $name has USE $use"
    }
}
set supplies [concat [lsort $power_pins] [lsort $ground_pins]]
set order [lmap port $ports {lindex $port 0}]
set signals {}
foreach name $pin_names {
    if {$name ni $supplies} { lappend signals $name }
}
set missing {}
foreach name $order {
    if {$name ni $signals} { lappend missing $name }
}
set extra {}
foreach name $signals {
    if {$name ni $order} { lappend extra $name }
}
if {[llength $missing]} { fail "pins of the port table not in $abstract_lef: [join [lrange $missing 0 9]]" }
if {[llength $extra]} { fail "pins of $abstract_lef not in the port table: [join [lrange $extra 0 9]]" }
if {![llength $supplies]} { fail "no supply pins in $abstract_lef" }

# Obstructions leave every pin shape free, so that a router which takes an obstruction
# over a pin as a blockage can still reach the pin. A layer's obstruction is cut into
# horizontal slabs of the block, each less the pin shapes that span it.
proc block_less_pins {die pins} {
    lassign $die left bottom right top
    set edges [list $bottom $top]
    foreach pin $pins { lappend edges [lindex $pin 1] [lindex $pin 3] }
    set edges [lsort -integer -unique [lmap y $edges {expr {min(max($y, $bottom), $top)}}]]
    set open {}
    set rects {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set covered {}
        foreach pin $pins {
            lassign $pin x1 y1 x2 y2
            if {$y1 <= $low && $y2 >= $high && $x2 > $left && $x1 < $right} {
                lappend covered [list [expr {max($x1, $left)}] [expr {min($x2, $right)}]]
            }
        }
        set free {}
        set x $left
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span x1 x2
            if {$x1 > $x} { lappend free [list $x $x1] }
            set x [expr {max($x, $x2)}]
        }
        if {$x < $right} { lappend free [list $x $right] }
        set next {}
        foreach span $free {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $low
            }
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} { lappend rects [list [lindex $span 0] $start [lindex $span 1] $low] }
        }
        set open $next
    }
    dict for {span start} $open { lappend rects [list [lindex $span 0] $start [lindex $span 1] $top] }
    return $rects
}

set new_obstruction [list [lindex $obstruction 0]]
set obstruction_layers {}
set layer ""
foreach line [lrange $obstruction 1 end-1] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set layer_lines($layer) {}
        lappend obstruction_layers $layer
    } elseif {[regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x1 y1 x2 y2]} {
        lappend layer_lines($layer) [list [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
    } elseif {[string trim $line] ne ""} {
        fail "unexpected line in the OBS of $abstract_lef: $line"
    }
}
set cut 0
foreach layer $obstruction_layers {
    if {$layer_lines($layer) ne [list $die]} { fail "the OBS on $layer in $abstract_lef is not the whole block" }
    lappend new_obstruction "    LAYER $layer ;"
    set pins [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
    if {[llength $pins]} { incr cut }
    foreach rect [block_less_pins $die $pins] {
        lappend new_obstruction "     RECT  [join [lmap value $rect {to_microns $value}]] ;"
    }
}
foreach layer [dict keys $shapes] {
    if {$layer ni $obstruction_layers} { fail "pins on $layer, which the OBS of $abstract_lef does not cover" }
}
lappend new_obstruction [lindex $obstruction end]

# write
set channel [open $output_lef w]
puts $channel "# from the layout's abstract by scripts/views_lef.tcl: pins in the order of the port table, obstructions clear of the pins"
puts $channel [join $head \n]
foreach name [concat $order $supplies] {
    puts $channel [join $pin_lines($name) \n]
}
puts $channel [join $new_obstruction \n]
puts -nonewline $channel [join $tail \n]
close $channel

puts "views_lef: [llength $order] signal and [llength $supplies] supply pins in port table order, OBS on [llength $obstruction_layers] layers cut around the pins on $cut of them, in $output_lef"
