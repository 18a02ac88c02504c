==================
Clock tree rebuild
==================

Layout L3 reached its latest ``clk_dsp`` pin 5.53 ns after the clock port at ss with aging and max extraction rules, against the specification's limit of 4.0 ns, and missed the sign-off's port skew (0.80 ns against 0.5 ns). Each lane's clock gate drove about 760 registers spread over two bands, and the tree builder made four levels behind it, so the deepest paths had eight levels of 0.5 to 0.9 ns, most of them driving runs of a millimetre or more with slews of 0.4 to 0.65 ns.

The fix copies each clock gate for every cluster of its registers, so that the gates stand where the taps of the free registers stand, and builds the whole tree in the clock stage by script to a level budget (Hulun-IBOC floorplan and clocking, section Clock). Each trial below started from the placement of L3 (``build/flow/2_place.odb`` at commit 94b5690), ran ``flow/cts.tcl`` as it then stood and the routing stage of commit bc5e9ce's parent, and was judged with ``scripts/clock_report.tcl`` at ss on the routed design and with the routing stage's slew report. Runs of four to six threads, 23 December 2026.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - trial
     - structure
     - latest (ns)
     - mean (ns)
     - earliest (ns)
     - clock slew misses
   * - L3
     - fishbone, one gate per lane, tree builder behind taps and gates
     - 5.53
     - 4.01
     - 2.64
     - 0 (35 port skew)
   * - C2
     - tiles of 8 x 8, gate copies per tile, own leaf buffers, trunk root and centre inverters with one row buffer per half row at the middle
     - 3.09
     - 2.50
     - 1.73
     - 319 (gates driving six leaf buffers, long row runs)
   * - C3
     - C2 with a row buffer per tile, gate copies of at most 42 registers
     - 2.86
     - 2.42
     - 1.75
     - 108 (row runs of 1.1 mm, row fanout up to 19)
   * - C4
     - C3 with the row run cut at the middle of each half row, tile buffers there
     - 3.27
     - 2.83
     - 1.90
     - 28 (tile nets of 12 loads)
   * - C5
     - gate copies as leaf drivers of 14 registers, pair and tile levels
     - 3.61
     - 2.98
     - 2.08
     - 310 (pair and row nets, spread gate clusters)
   * - C6 to C9
     - C4 with tile buffers of at most six, then five loads, size limits on gate, tap and leaf clusters, a row buffer for every five tile buffers
     - 3.21 to 3.05
     - 2.70 to 2.68
     - 1.88 to 1.94
     - 49, 37, 17, 0
   * - C10, C11
     - tile rows that follow the bands and the spine, so no tile buffer stands in a channel
     - 2.96, 2.97
     - 2.56, 2.57
     - 1.82, 1.83
     - 6, 12
   * - C12
     - tile buffers halfway between the middle and the outermost tile of each half row
     - 2.90
     - 2.54
     - 1.84
     - 0

The first global route of C9 ended with 1,682 gcell edges over capacity against L3's 1,134, because tile buffers meant for the middle of each half row fell inside macros and were legalized into the channels. Tile rows that follow the floorplan (C10) and the shorter row runs (C12) brought it to 957 edges.

On C12, ``signoff run --only clocks,slack,electrical`` passed slack (setup +0.323 ns, hold +0.090 ns) and electrical, and the clock check failed only on the pending port skew row, since port skew now passes. The equivalence proof of C12's netlist ended undecided, twice (34 minutes each, the second with ``cloned_gates: allow``), on the 384 gate copies. The copies are now folded into their originals before the proof after a check of their pins, and layout L5 proved equivalent.

Layout L5 (commit bc5e9ce, with the congestion changes of the Hulun-IBOC run records, section Global route overflow) gave 2.78 ns latest at ss, 1.51 ns at tt and 1.01 ns at ff, and passed clocks, slack (+0.437 ns setup, +0.097 ns hold), electrical, placement, macros, grid and routing in ``signoff run --only``; antenna failed on one net into an sram input (via4 ratio 10.67 against 6). The review of the structure (Hulun-IBOC design review, section Clock structure review) then found 163 tile nets that the routing stage and the clock report did not take for trunk nets, which layout L6 corrects.
