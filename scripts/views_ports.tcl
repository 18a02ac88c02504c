# port_table PATH returns {port direction clock} for every port bit of the interface
# description's port table, in table order, buses from the first index written to the last.
# A row that ends in "(bb1 alike)" is followed by the same ports with bb1 in place of the
# first name's prefix. A row with one direction for each name ("in, out") pairs them up.
proc port_table {path} {
    if {![file readable $path]} { error "cannot read $path" }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel

    # the list-table under the heading Ports
    set start -1
    for {set index 0} {$index < [llength $lines] - 1} {incr index} {
        if {[string trim [lindex $lines $index]] eq "Ports" && [regexp {^=+$} [lindex $lines $index+1]]} {
            set start [expr {$index + 2}]
            break
        }
    }
    if {$start < 0} { error "no section Ports in $path" }
    set rows {}
    for {set index $start} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^=+$} $line]} { break }
        if {[regexp {^\s*\* - (.*)$} $line -> cell]} {
            lappend rows [list [string trim $cell]]
        } elseif {[llength $rows] && [regexp {^\s+- ?(.*)$} $line -> cell]} {
            lset rows end [concat [lindex $rows end] [list [string trim $cell]]]
        } elseif {[llength $rows] && [regexp {^\S} $line]} {
            break
        }
    }
    if {[llength $rows] < 2} { error "no port rows in the Ports table of $path" }
    if {[lrange [lindex $rows 0] 0 2] ne {port dir clock}} {
        error "the Ports table of $path does not start with the columns port, dir, clock"
    }

    set ports {}
    foreach row [lrange $rows 1 end] {
        lassign $row names_cell direction_cell clock
        set names [regexp -all -inline {``([^`]+)``} $names_cell]
        set names [lmap {whole name} $names {set name}]
        if {![llength $names]} { error "no port name in the row '$names_cell' of $path" }
        set directions [lmap word [split $direction_cell ,] {string trim $word}]
        if {[llength $directions] == 1} {
            set directions [lrepeat [llength $names] [lindex $directions 0]]
        } elseif {[llength $directions] != [llength $names]} {
            error "the row '$names_cell' of $path gives [llength $directions] directions for [llength $names] names"
        }
        set alike {}
        if {[regexp {\((\w+) alike\)} $names_cell -> other]} {
            regexp {^([^_]+)_} [lindex $names 0] -> prefix
            foreach name $names direction $directions {
                if {![string match ${prefix}_* $name]} { error "cannot apply ($other alike) to $name in $path" }
                lappend alike [string replace $name 0 [string length $prefix]-1 $other] $direction
            }
        }
        set pairs {}
        foreach name $names direction $directions {
            lappend pairs $name $direction
        }
        foreach {name direction} [concat $pairs $alike] {
            if {$direction ni {in out}} { error "direction '$direction' of $name in $path is neither in nor out" }
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base first last]} {
                set step [expr {$first > $last ? -1 : 1}]
                for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                    lappend ports [list "$base\[$bit\]" $direction $clock]
                }
            } elseif {[regexp {^\w+$} $name]} {
                lappend ports [list $name $direction $clock]
            } else {
                error "cannot read the port name '$name' in $path"
            }
        }
    }

    set seen {}
    foreach port $ports {
        if {[dict exists $seen [lindex $port 0]]} { error "port [lindex $port 0] stands twice in $path" }
        dict set seen [lindex $port 0] 1
    }
    return $ports
}
