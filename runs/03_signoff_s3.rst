Sign-off run S3
===============

S3 ran the whole sign-off on layout L2 (commit bf6439c with the flow's working tree, saved as a snapshot) in 30 minutes. It is the first run to complete every check. DRC passed with no marker, LVS passed on all ten items, and setup, hold, recovery and removal passed in both modes at all three corners. The verdict was SIGNOFF FAIL on four checks.

.. list-table::
   :header-rows: 1

   * - figure
     - S3
   * - setup slack, func, ss_100C_1v60
     - +0.172 ns
   * - hold slack, worst (ff_n40C_1v95)
     - +0.086 ns
   * - fresh hold at ff on S3's parasitics (own check)
     - +0.109 ns
   * - mean clk_dsp arrival at ss
     - 3.62 ns
   * - power of the workload, tt
     - 219.9 mW (106.3 mW of it the macros' 5 mW each and their Liberty)
   * - static IR drop, each rail
     - 0.043% (fed at all 81 met5 strap pins)
   * - cells placed, utilization
     - 96,308, 57.6%
   * - DRC markers, router violations
     - 0, 0

Failures::

   FAIL  crossings    other/rst_dsp_n: rst_dsp_n, rst_ring_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   slew/func/ss_100C_1v60: 5 pins over; worst clkbuf_2_0_0__000770_/A 0.7814 ns (at most 0.75)
   FAIL  clocks       port_skew/func/ss_100C_1v60/clk_dsp: 0.76353 ns (at most 0.5), u_input_stage.slot[1][47]$_DFFE_PP_/CLK at 2.859, mean 3.622
   ERROR record       runs/signoff.csv has no row for hulun_iboc

The crossings entry for the resets in shift mode matched nothing once the shift constraints held both resets constant, and was removed. The slew misses are the first buffers below one lane clock gate, which the tree builder drives from the gate's output over too long a run. The port skew comes from the input stage registers, which sit in the south-west band close to the clock root and take the clock 0.76 ns before the mean. Both stay open in ``signoff/pending``. The record is written by the next whole run with ``--record``.

The IR figure rests on ideal supplies at every met5 strap pin, so it shows little about a chip whose bumps lie further apart. The SRAM figures (their timing and power) rest on typical-only views and are estimates.
