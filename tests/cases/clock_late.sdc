# Planted fault for the clock report: the functional constraints with the
# dsp clock arriving late at its port, so that the latest arrival at the
# registers exceeds 4.0 ns at ss. The derivative's shorter tree arrives about
# 0.2 ns earlier than the six-lane block's, so it takes a longer latency.
source constraints/hulun_iboc_func.sdc
set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "hulun_iboc"}]
set_clock_latency -source [dict get {hulun_iboc 1.5 hulun_iboc_l3 2.0} $level] [get_clocks clk_dsp]
