# Planted fault for the clock report: the functional constraints with the
# dsp clock arriving 1.5 ns late at its port, so that the latest arrival at
# the registers exceeds 4.0 ns at ss.
source constraints/hulun_iboc_func.sdc
set_clock_latency -source 1.5 [get_clocks clk_dsp]
