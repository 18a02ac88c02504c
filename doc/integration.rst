=================
Integration notes
=================

Hulun-IBOC is delivered as a hardened block with its own supply grid, pins on all four edges and the views below. The chip places it next to the front-end decimator (west) and the OFDM demodulator (east), with the register ring on the north side.

Hand-off views
==============

``make views`` writes the views into ``build/handoff``. Each corner's Liberty and SPEF come from a session with that corner alone, because a model written with several corners loaded takes the slow corner's clock to output at the fast one.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``hulun_iboc.gds``
     - cells and SRAMs merged, pins on drawing and pin datatypes
   * - abstract
     - ``hulun_iboc.lef``
     - pins in the block's own order, occupied layers blocked
   * - timing
     - ``hulun_iboc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - one cell each, from the func constraints
   * - parasitics
     - ``hulun_iboc_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the platform's extraction rules
   * - netlist
     - ``hulun_iboc.v``
     - scan inserted and stitched
   * - constraints
     - ``hulun_iboc_func.sdc``, ``hulun_iboc_shift.sdc`` and the files they source
     - with ``grade.sdc``, written by ``grade.tcl`` from the installed kit

The timing models leave out exceptions that name ``-through`` or ``-to`` points, so they may be tighter than the block's own timing. The SRAMs have a typical view only, and every figure that involves them is an estimate.

Clocks and resets
=================

``clk_dsp`` enters at the middle of the south edge and ``clk_ring`` at the middle of the north edge. The port budgets count from the mean arrival of the clock at the block's port registers, so the chip balances the ``clk_dsp`` pin against the decimator and the demodulator by that mean (about 4.0 ns at ss with aging in run S3), not by the latest sink. The two clocks are asynchronous and every path between them inside the block is bounded to 10 ns. Each reset is asynchronous, active low and at least 200 ns long, and the block synchronizes both of its edges in each domain.

Supplies
========

``VPWR`` and ``VGND`` are the block's met5 straps, 1.6 um wide at a 27.2 um pitch, which the chip grid must contact from above or along the edge. The SRAMs' ``vccd1`` and ``vssd1`` are joined to them inside the block. The specification's static drop of 2% per rail is measured with the straps fed along their length, with 5 mW taken for each macro.

Test
====

In shift mode ``test_mode`` and ``scan_en`` are 1, both clocks run at 20 MHz and both resets are held high. Chains 0 to 14 run on ``clk_dsp`` (745 or 746 flops each) and chain 15 on ``clk_ring`` (353 flops). ``scan_in`` is sampled and ``scan_out`` launched on the rising edge of the chain's clock, within 10 ns of it. In func mode ``scan_out`` shows the last flop of each chain and carries no function.
