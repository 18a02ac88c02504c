# resets
# rst_dsp_n and rst_ring_n are asynchronous, so they get a bound and no hold check. With test_mode at 0
# (func) the bound times each pin to the first stage of its two reset synchronizers. With test_mode at 1
# (shift) each pin passes around both synchronizers, and the bound times it to the clear pins of its own
# domain's flops, for rst_dsp_n also to the load enable of the status snapshot, and to the flops of the
# other domain that take it as a synchronous clear: each pin reaches them all within 10 ns.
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
