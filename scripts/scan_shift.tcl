#!/usr/bin/env tclsh
# usage: tclsh scripts/scan_shift.tcl NETLIST OUTPUT.svh

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/scan_shift.tcl NETLIST OUTPUT.svh"
    exit 2
}
lassign $argv netlist_path output_path
set chain_count 16

# the level's top module, from its floorplan description
set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "hulun_iboc"}]
source flow/levels/$level.tcl

proc fail {message} {
    puts stderr "scan chains: $message"
    exit 1
}

proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} { set text [string range $text 1 end] }
    return [string trim $text]
}

# cells that a chain may pass through, with the output's polarity
set pass_cells {buf_ bufbuf_ clkbuf_ dlygate dlymetal clkdlybuf}
set invert_cells {inv_ bufinv_ clkinv_ clkinvlp_}

proc cell_kind {cell} {
    if {![regexp {^sky130_fd_sc_hd__([a-z0-9]+_?)} $cell -> base]} { return other }
    foreach prefix $::pass_cells {
        if {[string match ${prefix}* $base]} { return pass }
    }
    foreach prefix $::invert_cells {
        if {[string match ${prefix}* $base]} { return invert }
    }
    if {[string match sdf* $base]} { return scan_flop }
    return other
}

# read the netlist
if {![file readable $netlist_path]} { fail "cannot read $netlist_path" }
set channel [open $netlist_path]
set text [read $channel]
close $channel
if {![regexp "module $level_top\\s*\\(" $text]} { fail "no module $level_top in $netlist_path" }

# driver(NET) is {KIND INSTANCE INPUT_NET POLARITY}; flops also go into scan_flops
set scan_flops {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)\s*$} $statement -> left right]} {
        set driver([net_name $left]) [list pass assign [net_name $right] 0]
        continue
    }
    if {![regexp {^(sky130_fd_sc_hd__\S+)\s+(\\\S+ |\S+)\s*\((.*)\)$} $statement -> cell instance pins]} { continue }
    set kind [cell_kind $cell]
    if {$kind eq "other"} { continue }
    set instance [net_name $instance]
    array unset pin
    foreach {-> name net} [regexp -all -inline {\.([A-Z0-9_]+)\s*\(\s*(\\[^ ]+ |[^()\s]+)\s*\)} $pins] {
        set pin($name) [net_name $net]
    }
    switch $kind {
        pass - invert {
            set output [expr {[info exists pin(X)] ? "X" : "Y"}]
            # an antenna load has its input alone
            if {![info exists pin($output)]} { continue }
            if {![info exists pin(A)]} { fail "$instance ($cell) has no input A" }
            set driver($pin($output)) [list $kind $instance $pin(A) [expr {$kind eq "invert"}]]
        }
        scan_flop {
            if {![info exists pin(SCD)]} { fail "$instance ($cell) has no SCD" }
            set clear none
            if {[info exists pin(RESET_B)]} { set clear 0 }
            if {[info exists pin(SET_B)]} { set clear 1 }
            if {[info exists pin(RESET_B)] && [info exists pin(SET_B)]} { fail "$instance has both clear and preset" }
            if {$clear ne "none" && [regexp {^1'b|^[01]$} $pin([expr {$clear ? "SET_B" : "RESET_B"}])]} { set clear none }
            set flop($instance) [list $pin(SCD) $clear]
            lappend scan_flops $instance
            foreach {output polarity} {Q 0 Q_N 1} {
                if {[info exists pin($output)]} {
                    set driver($pin($output)) [list flop $instance {} $polarity]
                }
            }
        }
    }
}
unset text
puts "scan chains: [llength $scan_flops] scan flops in $netlist_path"

# Walk back from NET through buffers and inverters to a flop output or an input port.
# Returns {FLOP_OR_PORT POLARITY}.
proc source_of {net} {
    set polarity 0
    set steps 0
    while {[info exists ::driver($net)]} {
        lassign $::driver($net) kind instance input inverted
        set polarity [expr {$polarity ^ $inverted}]
        if {$kind eq "flop"} { return [list $instance $polarity] }
        set net $input
        if {[incr steps] > 1000} { fail "loop of buffers behind $net" }
    }
    return [list "port:$net" $polarity]
}

# walk every chain from scan_out back to scan_in
set lengths {}
set inversions {}
set held_lengths {}
set held_values {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [source_of "scan_out\[$chain\]"] current polarity
    set members {}
    set polarities {}
    while {![string match port:* $current]} {
        if {[info exists on_chain($current)]} { fail "$current is on chains $on_chain($current) and $chain" }
        set on_chain($current) $chain
        lappend members $current
        lappend polarities $polarity
        lassign [source_of [lindex $flop($current) 0]] current link_polarity
        set polarity [expr {$polarity ^ $link_polarity}]
    }
    if {$current ne "port:scan_in\[$chain\]"} {
        fail "chain $chain begins at [string range $current 5 end], not at scan_in\[$chain\]"
    }
    if {![llength $members]} { fail "scan_out\[$chain\] is not driven by a scan flop" }

    # members and polarities run from scan_out back to scan_in
    set held_length -1
    set held_value 0
    for {set position 0} {$position < [llength $members]} {incr position} {
        set clear [lindex $flop([lindex $members $position]) 1]
        if {$clear ne "none"} {
            set held_length $position
            set held_value [expr {$clear ^ [lindex $polarities $position]}]
            break
        }
    }
    lappend lengths [llength $members]
    lappend inversions $polarity
    lappend held_lengths $held_length
    lappend held_values $held_value
    incr chained [llength $members]
    puts [format "scan chains: chain %2d  %4d flops  %s  from %s to %s" $chain [llength $members] \
              [expr {$polarity ? "inverted" : "true"}] [lindex $members end] [lindex $members 0]]
}

set unchained [lmap instance $scan_flops {expr {[info exists on_chain($instance)] ? [continue] : $instance}}]
puts "scan chains: $chained flops on chains, [llength $unchained] scan flops on none"
foreach instance $unchained { puts "scan chains: not on a chain: $instance" }
foreach instance [lsort [array names on_chain *stage1_q*]] {
    puts "scan chains: note: synchronizer first stage on chain $on_chain($instance): $instance"
}

# the include for the shift testbench
file mkdir [file dirname $output_path]
set out [open $output_path w]
puts $out "// generated by scripts/scan_shift.tcl from [file tail $netlist_path], never edited by hand"
puts $out "localparam int CHAINS = $chain_count;"
puts $out "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $out "localparam bit CHAIN_INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
puts $out "// flops behind the one nearest scan_out that has a clear or preset pin, -1 for none"
puts $out "localparam int CHAIN_HELD_LENGTH \[CHAINS\] = '{[join $held_lengths {, }]};"
puts $out "localparam bit CHAIN_HELD_VALUE \[CHAINS\] = '{[join $held_values {, }]};"
close $out
puts "scan chains: $output_path written"
