# Hulun-IBOC three-lane derivative, one flat level: the specification's targets
# Same clocks, modes, grade, ports and budgets as hulun_iboc; three MAC lanes and six SRAM macros.

kind = "block"
kit = "sky130hd"
cells = 126000                   # ceiling: twice the planned 63,000 synthesized cells (three lanes take a third off 95,000)

[limits]
ir_drop_pct = 2.0                # each rail, with 5 mW taken for every SRAM macro

[timing]
max_slew_ns = 0.75               # data nets; the grade set-up also holds clock nets to 0.40 ns
max_fanout = 16
max_delay_ns = 10.0              # bound on every crossing between clk_ring and clk_dsp

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "bb*"
modes = ["func"]
input_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = "sb*"
modes = ["func"]
output_ns = [0.0, 4.5]
against = "mean"

[[timing.port]]
name = "mpx*"
modes = ["func"]
output_ns = [0.0, 5.5]
against = "mean"

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "mean"

[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[routing]
top_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[[goal]]
figure = "bench_cycles_per_output"
max = 134.38

[[goal]]
figure = "die_area_um2"
max = 3250000                    # outline at 55% starting utilization: about 1.14 mm2 of macros, 0.48 mm2 of cells and 0.03 mm2 of taps give about 3.0 mm2 of core; the bound adds the die margin and about 6% for the estimate
