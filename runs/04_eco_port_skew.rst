ECO on the routed database: sample port register clock
======================================================

Sign-off run S4 on layout L3 left one clock miss::

   OPEN  clocks  port_skew/func/ss_100C_1v60/clk_dsp: 0.80157 ns (at most 0.5),
         u_input_stage.valid_q[1]$_DFF_PP0_/CLK at 2.839, mean 3.641; 35 of 195 port registers over

The 66 sample port registers stand in the south-west band beside the clock root, so their clock arrives long before that of the output registers at the east edge. ``flow/eco.tcl`` (``make eco``) works on the routed database of L3. It finds the registers behind the ``bb*`` ports, puts one clock buffer in front of them on each of the 15 leaf nets that clock them, repairs setup and hold, legalizes, routes incrementally and writes ``6_eco.def``. Each round was judged with ``signoff run --only slack,clocks,electrical`` on that DEF.

.. list-table::
   :header-rows: 1

   * - round
     - buffer in front of the port registers
     - other change
     - setup slack, ss (ns)
     - port skew (ns)
     - port registers over
   * - S4 (no ECO)
     -
     -
     - +0.095
     - 0.802
     - 35
   * - E1
     - clkbuf_2
     - clkbuf_16 below each lane clock gate, for slew
     - -0.089
     - 0.741
     - 102
   * - E2
     - clkdlybuf4s50_2
     - as E1, setup repair added
     - -0.089
     - 0.704 (sample registers now late, at 4.46)
     - 167
   * - E3
     - clkdlybuf4s25_2
     - gate buffers dropped, since L3 already meets slew
     - +0.094
     - 0.581
     - 34

The gate buffers of E1 and E2 delayed the launch of lane 0's update path (``grad_im`` to ``coef_din0``) and broke setup, and L3 had already closed the slew they were meant for, so E3 leaves them out. In E3 the sample registers sit near the mean, and the worst port register is now an output register (``u_output_stage.mpx1_valid`` at 3.063 ns against a mean of 3.644 ns). The next round would delay the early output registers the same way. E3 was not run through the whole sign-off (DRC, LVS, power and the netlist checks), so the database of record stays L3 with run S4, and ``signoff/pending`` gives both figures.
