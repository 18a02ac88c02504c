set constraints_dir [file dirname [info script]]

# clk_dsp
create_clock -name clk_dsp -period 10.0 [get_ports clk_dsp]

# clk_ring
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

# clock margins
set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode holds scan shift and the clock gates' test enable off
set_case_analysis 0 [get_ports scan_en]
# test_mode off selects the synchronized resets and lets the clock gates' enables act
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir hulun_iboc_boundary.sdc]
source [file join $constraints_dir .. build grade grade.sdc]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set ring_outside [at_mean_arrival clk_ring]

# samples, west
set samples [get_ports {bb0_* bb1_*}]
set_input_delay {*}$dsp_outside -max 4.0 $samples
set_input_delay {*}$dsp_outside -min 0.0 $samples

# sidebands, east
set sidebands [get_ports {sb0_* sb1_*}]
set_output_delay {*}$dsp_outside -max 4.5 $sidebands
set_output_delay {*}$dsp_outside -min 0.0 $sidebands

# mpx, east
set mpx [get_ports {mpx0_* mpx1_*}]
set_output_delay {*}$dsp_outside -max 5.5 $mpx
set_output_delay {*}$dsp_outside -min 0.0 $mpx

# register ring, north
set ring_in [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -max 16.0 $ring_in
set_input_delay {*}$ring_outside -min 0.0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -max 16.0 $ring_out
set_output_delay {*}$ring_outside -min 0.0 $ring_out

# scan, south
# Chain 15 holds the clk_ring flops and the other chains the clk_dsp flops, so each scan port is timed on its chain's clock.
set scan_in_dsp [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_out_dsp [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$dsp_outside -max 5.0 $scan_in_dsp
set_input_delay {*}$dsp_outside -min 0.0 $scan_in_dsp
set_output_delay {*}$dsp_outside -max 5.0 $scan_out_dsp
set_output_delay {*}$dsp_outside -min 0.0 $scan_out_dsp
set_input_delay {*}$ring_outside -max 5.0 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 5.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[15]}]

source [file join $constraints_dir hulun_iboc_crossings.sdc]
