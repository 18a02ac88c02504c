lassign $argv output_folder threads sdc
set rtl_files [lrange $argv 3 end]
if {$output_folder eq "" || ![string is integer -strict $threads] || ![llength $rtl_files]} {
    error "usage: gatesyn tools/synth.tcl OUTPUT_FOLDER THREADS SDC RTL_FILES.."
}
set_thread_count $threads
# the level's top module: hulun_iboc, or hulun_iboc_l3 for the three-lane derivative
set top [expr {[info exists env(SYNTH_TOP)] && $env(SYNTH_TOP) ne "" ? $env(SYNTH_TOP) : "hulun_iboc"}]

set kit [file join $env(PDK_ROOT) sky130A libs.ref]
set macro sky130_sram_1kbyte_1rw1r_32x256_8

# libraries
# Scan flops, clock gates, latches and delay cells come only from the RTL's wrappers or from the layout.
set dont_use {
    *probe* *lpflow* *clkbuf* *clkinv* *clkdlybuf* *dlygate* *dlymetal*
    *sdf* *sedf* *edf* *dlclkp* *sdlclkp* *__dlr* *__dlx*
}
read_liberty [file join $kit sky130_fd_sc_hd lib sky130_fd_sc_hd__ss_100C_1v60.lib]
read_liberty build/views/${macro}_TT_1p8V_25C.lib
set_dont_use $dont_use
read_lef -tech [file join $kit sky130_fd_sc_hd techlef sky130_fd_sc_hd__nom.tlef]
read_lef [file join $kit sky130_fd_sc_hd lef sky130_fd_sc_hd.lef]
read_lef build/views/$macro.lef

# design
read_rtl -top $top {*}$rtl_files

# units kept apart only for the report of cells by unit
if {[info exists report_units] && $report_units} {
    set_keep_hierarchy {input_stage pass_sequencer mac_lane sum_tree cma_error fm_demod mpx_lowpass remodulator canceller output_stage ring_node}
}

# registers
# Every register of the RTL keeps its name and polarity, so that the sign-off's register-by-register
# comparison with the RTL and the scan swap by name both find it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff -read_dir build/grade $sdc

file mkdir $output_folder
synthesize -stages [file join $output_folder stages]

report_results > [file join $output_folder report.txt]
if {[info exists report_units] && $report_units} {
    report_cell_usage >> [file join $output_folder report.txt]
} else {
    report_cell_usage -flat >> [file join $output_folder report.txt]
}
report_design_area >> [file join $output_folder report.txt]
write_netlist [file join $output_folder $top.v]
