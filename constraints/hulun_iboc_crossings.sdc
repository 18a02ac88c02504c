# resets
# rst_dsp_n and rst_ring_n are asynchronous, so they get a bound and no hold check. In func they reach only
# the first stage of the reset synchronizers, and in test_mode they bypass them to the flops' clear pins.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_ring_n}]
# asynchronous resets have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_dsp_n rst_ring_n}]

# clk_dsp to clk_ring
# The clocks are asynchronous. A path between them is a toggle into a two-flop sync_cell or data held
# stable until its toggle is synchronized, so one clk_dsp period bounds it.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_ring]

# clk_ring to clk_dsp
# same crossing scheme in the other direction, bounded to one clk_dsp period
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
