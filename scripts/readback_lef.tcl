source scripts/views_ports.tcl
set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "hulun_iboc"}]
source flow/levels/$level.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : "build/flow"}]
set lef_file $::env(LEF)
set port_table_file [expr {[info exists ::env(PORT_TABLE)] ? $::env(PORT_TABLE) : "doc/interface.rst"}]
set routing_layers {li1 met1 met2 met3 met4 met5}

set failures {}
proc fail {message} {
    lappend ::failures $message
}
proc finish {} {
    if {[llength $::failures]} {
        foreach failure [lrange $::failures 0 49] { puts "fail: $failure" }
        if {[llength $::failures] > 50} { puts "fail: [expr {[llength $::failures] - 50}] more" }
        puts "READBACK LEF FAIL"
        exit 1
    }
    puts "READBACK LEF PASS"
    exit 0
}

if {[catch {port_table $port_table_file} ports]} {
    fail $ports
    finish
}

# The routed database brings the technology and the pins as placed; the abstract is then
# read as a library of its own.
read_db $flow_dir/5_final.odb
set block [ord::get_db_block]
if {[catch {read_lef $lef_file} message]} {
    fail "read_lef $lef_file: $message"
    finish
}
set master ""
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $level_top]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
    fail "no macro $level_top in $lef_file"
    finish
}

# size and class
set die [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]
set width [$die dx]
set height [$die dy]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail "macro is [$master getWidth] x [$master getHeight], the block [$width] x [$height] (database units)"
}
if {[$master getType] ne "BLOCK"} { fail "macro class is [$master getType], expected BLOCK" }

# pin order
set names [lmap mterm [$master getMTerms] {$mterm getName}]
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { lappend supplies [$mterm getName] }
}
set expected [concat [lmap port $ports {lindex $port 0}] $supplies]
if {$names ne $expected} {
    set index 0
    while {[lindex $names $index] eq [lindex $expected $index]} { incr index }
    fail "pin $index is [lindex $names $index], the port table has [lindex $expected $index] there ([llength $names] pins read, [llength $expected] expected)"
}
if {[lrange $names end-[expr {[llength $supplies] - 1}] end] ne $supplies} { fail "supply pins $supplies are not last" }

# every pin on the layer and at the place of the routed design
proc edge_of {box width height} {
    lassign $box x1 y1 x2 y2
    if {$x1 == 0} { return west }
    if {$x2 == $width} { return east }
    if {$y1 == 0} { return south }
    if {$y2 == $height} { return north }
    return inside
}
set pin_shapes {}
set sides {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "pin $name is not a port of the routed design"
        continue
    }
    set lef_boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} { continue }
            lappend lef_boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set placed_boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend placed_boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
                [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
        }
    }
    if {[lsort $lef_boxes] ne [lsort $placed_boxes]} {
        fail "pin $name: [llength $lef_boxes] shapes in the abstract ([lindex [lsort $lef_boxes] 0] ...), [llength $placed_boxes] placed ([lindex [lsort $placed_boxes] 0] ...)"
    }
    foreach box $lef_boxes {
        dict lappend pin_shapes [lindex $box 0] [lrange $box 1 end]
    }
    if {$name ni $supplies} {
        if {[llength $lef_boxes] != 1} { fail "pin $name has [llength $lef_boxes] shapes" }
        set box [lindex $lef_boxes 0]
        set edge [edge_of [lrange $box 1 end] $width $height]
        if {$edge eq "inside"} { fail "pin $name does not touch the block edge" }
        regsub {\[\d+\]$} $name {} group
        if {[regexp {^([a-z]+[0-9]?)_} $group -> prefix] && $prefix ni {clk rst test}} { set group $prefix }
        dict incr sides "$group [lindex $box 0] $edge"
    }
}

# obstructions: every routing layer blocked over the whole block but for the pin shapes
set obstructions {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} { continue }
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc area {boxes} {
    set total 0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        incr total [expr {wide($x2 - $x1) * ($y2 - $y1)}]
    }
    return $total
}
# a pin may be drawn as overlapping rectangles, such as a strap and its end
proc union_area {boxes} {
    set xs {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
    }
    set xs [lsort -integer -unique $xs]
    set total 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x1 [lindex $xs $i]
        set x2 [lindex $xs [expr {$i + 1}]]
        set spans {}
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if {$bx1 <= $x1 && $bx2 >= $x2} {
                lappend spans [list $by1 $by2]
            }
        }
        set top -1
        set height 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y1 y2
            if {$y2 <= $top} { continue }
            incr height [expr {$y2 - max($y1, $top)}]
            set top $y2
        }
        incr total [expr {wide($x2 - $x1) * $height}]
    }
    return $total
}
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
set block_area [expr {wide($width) * $height}]
foreach layer $routing_layers {
    if {![dict exists $obstructions $layer]} {
        fail "no obstruction on $layer"
        continue
    }
    set boxes [dict get $obstructions $layer]
    set pins [expr {[dict exists $pin_shapes $layer] ? [dict get $pin_shapes $layer] : {}}]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height} { fail "obstruction $box on $layer leaves the block" }
        foreach pin $pins {
            if {[overlap $box $pin]} { fail "obstruction $box on $layer covers the pin shape $pin" }
        }
    }
    # disjoint boxes whose area and the pins' make up the block cover it whole
    set sorted [lsort -integer -index 0 $boxes]
    for {set i 0} {$i < [llength $sorted]} {incr i} {
        set a [lindex $sorted $i]
        for {set j [expr {$i + 1}]} {$j < [llength $sorted] && [lindex $sorted $j 0] < [lindex $a 2]} {incr j} {
            if {[overlap $a [lindex $sorted $j]]} { fail "obstructions on $layer overlap: $a and [lindex $sorted $j]" }
        }
    }
    set covered [expr {[area $boxes] + [union_area $pins]}]
    if {$covered != $block_area} {
        fail "obstructions and pins on $layer cover [expr {$covered / 1e6}] um2 of the block's [expr {$block_area / 1e6}] um2"
    }
    puts [format "readback: %-5s %4d obstruction boxes, %3d pin shapes" $layer [llength $boxes] [llength $pins]]
}

puts "readback: [llength $names] pins of [file tail $lef_file] in port table order, supplies $supplies last"
dict for {key count} $sides {
    puts "readback: $key $count"
}
finish
