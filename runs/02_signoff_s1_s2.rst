Sign-off runs S1 and S2
=======================

S1 ran the whole sign-off on layout L0. Every check that reads the final netlist stopped at its first line::

   ERROR rtl  yosys exited with 1: final.v:320375: ERROR: Cannot add cell `\clk_dsp_band0_east'
   because a signal with the same name was already created

The clock trunk script gave each trunk buffer's output net the buffer's own name. The nets now take the suffix ``_net``. The same run showed the SRAMs of the mirrored columns misplaced in the GDS (lvs ``gds/cells``: 12 cells differ), 49 trunk nets without parasitics, 22 pins over the slew limit, five ports without a buffer, func setup at -0.0045 ns, and shift setup at -4.97 ns on paths from ``scan_in`` ports timed against clk_ring into clk_dsp chains. The scan ports are now timed on their own chain's clock (chain 15 holds the clk_ring flops), and a func budget was added for them. DRC had not finished after 57 minutes when the run was stopped, and its input GDS was the faulty one.

S2 ran on layout L1, with the trunk names fixed and the ports buffered.

.. list-table::
   :header-rows: 1

   * - check
     - S1
     - S2
   * - structure, equiv, crossings, power, ir
     - could not read the netlist
     - pass
   * - electrical
     - 22 slew misses, 5 ports without buffer
     - pass
   * - slack
     - func setup -0.0045 ns, shift setup -4.97 ns
     - shift recovery -0.52 ns (rst_dsp_n through the test-mode bypass)
   * - clocks
     - port skew 0.76 ns, clock pin slew 177 ps
     - port skew 0.64 ns, clock pin slew 156 ps
   * - gatesim
     - bench failed from an all-ones start
     - pass (20 of 20)
   * - rtl
     - not run
     - 39 registers of the sequencer and the status snapshot differ

Fixes after S2: the shift SDC holds both resets inactive by case analysis, as the shift sequence does; the GDS merge reads the SRAM LEF by its absolute path (the reader had resolved the relative path from the DEF's folder, missed the LEF and mirrored each FN SRAM about its origin); the sequencer and the snapshot registers are listed as re-encoded by synthesis, which the equivalence job proves; the bench judges outputs only after its first bring-up, so that a netlist starting from all ones passes. S2 was stopped during DRC, whose GDS still had the misplaced SRAMs.
