set constraints_dir [file dirname [info script]]

# clk_dsp, shift
create_clock -name clk_dsp -period 50.0 [get_ports clk_dsp]

# clk_ring, shift
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]

# clock margins
set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test_mode opens the clock gates and passes the resets around their synchronizers
set_case_analysis 1 [get_ports test_mode]
# The resets stay free in shift. test_mode passes each reset pin around its two
# synchronizers, to the clear pins of its own domain and to the synchronous clears
# of the other, and the reset bound of the crossings file times those paths.

source [file join $constraints_dir hulun_iboc_boundary.sdc]
source [file join $constraints_dir .. build grade grade.sdc]

source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set ring_outside [at_mean_arrival clk_ring]

# The tester drives inputs and strobes outputs within 10 ns of the shift clock's edge.

# scan, south
# Chain 15 holds the clk_ring flops and the other chains the clk_dsp flops, so each scan port is timed on its chain's clock.
set scan_in_dsp [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_out_dsp [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$dsp_outside -max 10.0 $scan_in_dsp
set_input_delay {*}$dsp_outside -min 0.0 $scan_in_dsp
set_output_delay {*}$dsp_outside -max 10.0 $scan_out_dsp
set_output_delay {*}$dsp_outside -min 0.0 $scan_out_dsp
set_input_delay {*}$ring_outside -max 10.0 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[15]}]

# samples, sidebands and mpx
set dsp_inputs [get_ports {bb0_* bb1_*}]
set_input_delay {*}$dsp_outside -max 10.0 $dsp_inputs
set_input_delay {*}$dsp_outside -min 0.0 $dsp_inputs
set dsp_outputs [get_ports {sb0_* sb1_* mpx0_* mpx1_*}]
set_output_delay {*}$dsp_outside -max 10.0 $dsp_outputs
set_output_delay {*}$dsp_outside -min 0.0 $dsp_outputs

# register ring
set ring_in [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -max 10.0 $ring_in
set_input_delay {*}$ring_outside -min 0.0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -max 10.0 $ring_out
set_output_delay {*}$ring_outside -min 0.0 $ring_out

source [file join $constraints_dir hulun_iboc_crossings.sdc]
