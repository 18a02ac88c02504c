set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "hulun_iboc"}]
source flow/levels/$level.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_libs {
  ss sky130_fd_sc_hd__ss_100C_1v60
  tt sky130_fd_sc_hd__tt_025C_1v80
  ff sky130_fd_sc_hd__ff_n40C_1v95
}
# cells that have a layout and no timing
set physical_only {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_*}

set failures {}
proc fail {message} {
    lappend ::failures $message
}
proc finish {} {
    if {[llength $::failures]} {
        foreach failure [lrange $::failures 0 49] { puts "fail: $failure" }
        if {[llength $::failures] > 50} { puts "fail: [expr {[llength $::failures] - 50}] more" }
        puts "READBACK NETLIST $::corner $::mode FAIL"
        exit 1
    }
    puts "READBACK NETLIST $::corner $::mode PASS"
    exit 0
}
proc step {message script} {
    if {[catch {uplevel 1 $script} result]} {
        fail "$message: $result"
        finish
    }
    return $result
}

if {![dict exists $cell_libs $corner]} {
    fail "unknown corner $corner"
    finish
}
step "cell library" { read_liberty $kit/sky130_fd_sc_hd/lib/[dict get $cell_libs $corner].lib }
step "macro library" { read_liberty [lindex [glob $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_*.lib] 0] }

# netlist
step "netlist" { read_verilog $handoff_dir/$level_top.v }
step "link" { link_design $level_top }
set references {}
foreach instance [get_cells *] {
    dict incr references [get_property $instance ref_name]
}
set physical 0
dict for {reference count} $references {
    if {[llength [get_lib_cells -quiet */$reference]]} { continue }
    set known 0
    foreach pattern $physical_only {
        if {[string match $pattern $reference]} { set known 1 }
    }
    if {$known} {
        incr physical $count
    } else {
        fail "$count instances of $reference, which has no timing view"
    }
}
puts "readback: [llength [get_cells *]] instances of [dict size $references] cells, $physical of them fill and tap cells without timing"

# parasitics
# A driver that the SPEF leaves out must drive no load, as the unused outputs of tie cells
# and macros do.
step "parasitics" { read_spef $handoff_dir/${level_top}_$corner.spef }
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} { continue }
    incr unannotated
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} {
        fail "cannot find the unannotated driver $name"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    if {$loads} {
        fail "$name drives $loads loads and has no parasitics"
    } else {
        incr unloaded
    }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> reported] || $reported != $unannotated} {
    fail "cannot read the annotation report"
}
puts "readback: ${level_top}_$corner.spef read, $unannotated drivers without parasitics, $unloaded of them without a load"

# constraints as the sign-off reads them
set ::clock_tree_built 1
with_output_to_variable messages {
    set ::sdc_status [catch { read_sdc $::handoff_dir/sdc/constraints/${::level_top}_$::mode.sdc } ::sdc_result]
}
if {$sdc_status} {
    fail "read_sdc: $sdc_result"
    finish
}
foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line]} { fail "read_sdc: $line" }
}
if {![llength [all_clocks]]} { fail "no clock in the $mode constraints" }
foreach clock [all_clocks] {
    puts [format "readback: clock %s, period %.3f ns" [get_name $clock] [get_property $clock period]]
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
    fail "no timed path (setup $setup, hold $hold)"
} else {
    puts [format "readback: %s at %s: worst setup slack %.3f ns, worst hold slack %.3f ns, setup TNS %.3f ns" \
        $mode $corner $setup $hold [sta::total_negative_slack -max]]
}
finish
