# openroad -exit -no_init scripts/fresh_hold.tcl
# Settings come from the environment: LEVEL, FRESH_DEF, FRESH_SPEF, FRESH_SDC, FRESH_REPORT.
# Without FRESH_SPEF the fast-corner SPEF of the level's last sign-off run is read, and without
# that the routed DEF is extracted here with the platform's nominal rules.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {message} {
    puts "FRESH HOLD FAIL: $message"
    exit 1
}

set level [env_or LEVEL hulun_iboc]
set def_file [env_or FRESH_DEF build/flow/5_final.def]
set spef_file [env_or FRESH_SPEF ""]
if {$spef_file eq ""} {
    set spef_file [lindex [lsort [concat \
        [glob -nocomplain build/signoff/$level/parasitics/*ff*.spef] \
        [glob -nocomplain build/signoff/$level/parasitics/*fast*.spef]]] 0]
}
set sdc_file [env_or FRESH_SDC constraints/hulun_iboc_func.sdc]
set report_file [env_or FRESH_REPORT build/checks/fresh_hold/report.txt]
set grade_sdc build/grade/grade.sdc
set aging 0.05
set_thread_count [env_or THREADS 4]

foreach path [list $def_file $sdc_file $grade_sdc] {
    if {![file readable $path]} { fail "cannot read $path" }
}
if {$spef_file ne "" && ![file readable $spef_file]} { fail "cannot read $spef_file" }

# views
set platform $env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_1kbyte_1rw1r_32x256_8
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef build/views/$sram.lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty [lindex [glob build/views/${sram}_*.lib] 0]

# design and parasitics
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted, $spef_file"
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics "the router's own extraction of [file tail $def_file]"
}

# fresh derates
# The grade set-up multiplies every late cell derate by the aging factor, which on a hold
# check slows only the capture clock. Dividing it back out gives the fresh device.
set grade_text [read [set channel [open $grade_sdc]]]
close $channel
set found 0
foreach line [split $grade_text "\n"] {
    if {[regexp {^set_timing_derate -late ([0-9.]+) -cell_delay(.*)$} $line -> aged objects]} {
        set fresh [format %.4f [expr {$aged / (1.0 + $aging)}]]
        eval set_timing_derate -late $fresh -cell_delay $objects
        puts "fresh hold: late cell derate $aged -> $fresh[string trimright " $objects"]"
        incr found
    }
}
if {$found == 0} { fail "no late cell derate in $grade_sdc" }

# hold at ff_n40C_1v95
file mkdir [file dirname $report_file]
set worst ""
foreach path [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
if {$worst eq ""} { fail "no hold path found" }
set total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set violations [sta::endpoint_violation_count min]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $report_file
puts "fresh hold: [file tail $sdc_file], ff_n40C_1v95, parasitics $parasitics"
puts [format "fresh hold: worst %.3f ns, total %.3f ns, %d endpoints below zero" $worst $total $violations]
if {$worst < 0} {
    puts "FRESH HOLD FAIL: worst hold slack [format %.3f $worst] ns, paths in $report_file"
    exit 1
}
puts "FRESH HOLD PASS"
