=====================================
Three-lane derivative, first layouts
=====================================

The derivative ``hulun_iboc_l3`` is the released RTL with three lanes under its own top (Hulun-IBOC specification, section Three-lane derivative). Its first synthesis gave 42,093 cells (42,099 with the six macros), 7,332 of them registers, with the clock met by 0.04 ns in the synthesis estimate; the scan swap takes the cells to 452,906 um2, the area that the derivative's outline is held to. The plan's estimate was about 63,000 cells, so the derivative comes out 33% under it, as the six-lane block (70,866 against 95,000) does.

The floorplan was found by trials F1 to F14, each from the same netlist through floorplan, placement and the clock tree, and judged at the first global route. The derivative's review (Hulun-IBOC design review, section Derivative review, V1 to V10) holds the findings that these trials gave. Overflow is counted against the router's adjusted capacity (met1 0.45, met2 0.35, met3 to met5 0.1), in tracks on gcell edges, as the first global route's final report gives it.

Derivative floorplan trials
===========================

All trials have two macro columns, one lane in each of three macro rows, and an aspect ratio of 1.15 (bands of 162 um, spine of 518 to 522 um) unless the table says otherwise. Trials F2 to F13 ran in copies of the working tree at seven or fewer threads; D1, F14 and D2 at eight.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - trial
     - change
     - first global route
     - finding
   * - F1
     - the six-lane settings on the derivative's outline: density 0.60, halo 10 um
     - 37 tracks on 22 edges
     - most edges at a corner where the spine meets a macro's top or bottom; the placer packs the spine and leaves the bands almost empty
   * - F2
     - density 0.45
     - 12 on 10
     - routed: setup +0.428 ns, hold +0.088 ns, 0 router violations; one trunk net over its stub allowance (V6)
   * - F3
     - aspect 1.0, density 0.50
     - none
     - bands of 133 um hold 60 slots for 66 ``bb*`` pins, pin placement stops (V3)
   * - F4
     - density 0.40
     - 21 on 15
     - spreading further lengthens the wires (3.50 m against 3.27 m)
   * - F5
     - aspect 1.10, density 0.42
     - 57 on 44
     - worse
   * - F6
     - density 0.45, macro edges along the spine on the 6.9 um gcell grid
     - 12 on 11
     - the cut gcells along the spine are gone
   * - F7
     - F6 with soft blockages 40 um into the spine and 80 um along each macro at the spine corners
     - 10 on 9
     - the rest stand in the first rows above the macros
   * - F8
     - F6 with the placer's routability mode off, density 0.50
     - 12 on 11
     - shortest wires of all trials (3.14 m), same overflow
   * - F9
     - F6 with the routability mode off, density 0.45
     - 18 on 18
     -
   * - F10
     - F7 with a macro halo of 20 um
     - 3 on 3
     - all three edges beside a met4 supply strap
   * - F11
     - F7 with the routability mode off, density 0.50
     - 7 on 7
     -
   * - F12
     - F7 with a halo of 30 um
     - 5 on 5
     - beside the straps, as in F10
   * - F13
     - F10 with the routability mode off, density 0.50
     - 6 on 6
     -
   * - D1
     - F10's settings in the flow of record, with the spare keepout at the halo and the trunk share rule (V6, V7)
     - 1 on 1
     - met3, at x 883 um in the spine beside a met4 strap (V5)
   * - F14
     - D1 with a met4 strap of each net every 434.24 um
     - 0
     - the first global route ends with no overflow
   * - D2
     - F14 in the flow of record (``make l3-final``, eight threads)
     - 0
     - layout of record; its first global route equals F14's (3,403,166 um)

The density, the routability mode and the halo each moved the overflow by a few tracks between runs, and F4, F5, F9 show that a lower density alone makes it worse. The two changes that removed whole classes of overflowed edges were those aimed at their cause: the gcell grid along the spine (the cut gcells, V4) and the strap pitch (the via stacks, V5). ``make l3-first-route`` reads the first global route's report in the route log and passes only with no overflow at all; its planted faults put one overflowed gcell into a copy of the report in three ways.

Layouts D1 and D2
=================

.. list-table::
   :header-rows: 1

   * - figure
     - D1
     - D2
   * - first global route
     - 1 track on 1 edge
     - 0
   * - router violations
     - 0
     - 0
   * - setup, flow's timing at ss (ns)
     - +0.303
     - +0.090
   * - hold at ff, aged / fresh (ns)
     - +0.094 / +0.116
     - +0.066 / +0.090
   * - trunk nets over 20 um a pin below met4
     - 0 of 265
     - 0 of 260
   * - route stage
     - 188 s
     - 182 s

D2's worst setup path runs into ``u_iboc.u_cma_error.square_i_low[21]`` in the spine's middle. Its die is 1621.50 x 1857.76 um (3,012,358 um2, within the specification's 3,250,000 um2), core 1604.94 x 1841.44 um, aspect 1.147, starting utilization 54.88%.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   ---------------------------------------------------------------------------------------
   met1            303939         86720           28.53%             0 /  0 /  0
   met2            346666        120871           34.87%             0 /  0 /  0
   met3            345657         96878           28.03%             0 /  0 /  0
   met4            247983         42967           17.33%             0 /  0 /  0
   met5             47502          2751            5.79%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          1291747        350187           27.11%             0 /  0 /  0

(first global route of D2, from ``build/l3/flow/route.log``)

Sign-off of D2
==============

Run S25 is ``signoff run signoff/hulun_iboc_l3.toml`` on a snapshot of D2 and its synthesized netlist, from a checkout beside the locked files. It passed 29 checks and failed only ``record``, since ``runs/signoff.csv`` had no row of the derivative yet. Run S26 is ``make l3-signoff`` in a clean checkout of commit 4525137 beside the locked files with an empty build folder: it synthesized the same netlist, rebuilt D2 with the same DEF and GDS to the byte (sha256 fa3f7416...054e and b7dc713b...874c), wrote and read back every hand-off view, gave SIGNOFF PASS with its figures recorded, and passed every own check (exit 0 in 3,244 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  slack        42 of 42 items passed, 441 s
   PASS  clocks       16 of 16 items passed, 713 s
   PASS  power        4 of 4 items passed, 945 s
   PASS  gatesim      22 of 22 items passed, 957 s
   PASS  ir           2 of 2 items passed, 1018 s
   PASS  lvs          10 of 10 items passed, 1454 s
   PASS  rtl          7 of 7 items passed, 1566 s
   PASS  drc          3 of 3 items passed, 2404 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS hulun_iboc_l3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst paths, from S25's timing reports of the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - start
     - end
   * - setup, func, ss
     - +0.335
     - ``u_iboc.u_sum_tree.result_i[4]``
     - ``u_iboc.u_cma_error.square_i_low[21]``
   * - setup, func, ss
     - +0.343
     - ``u_iboc.g_lane[1].u_mac_lane.u_hist_bank.dout0_q[10]``
     - ``u_iboc.g_lane[1].u_mac_lane.g_ri_h[13]``
   * - setup, func, ss
     - +0.358
     - ``u_iboc.g_lane[0].u_mac_lane.err_sel[20]``
     - ``u_iboc.g_lane[0].u_mac_lane.g_ri_l[22]``
   * - hold, func, ff, aged capture clock
     - +0.056
     - ``bb1_valid`` (input port)
     - ``u_iboc.u_input_stage.valid_q[1]``
   * - hold, func, ff
     - +0.066
     - ``u_iboc.cma_bcast[1][13]``
     - ``u_iboc.g_lane[1].u_mac_lane.cma_err_q[0][13]``

The sum tree feeds the CMA error unit in the spine's middle, and the error broadcast reaches lane 1 in one cycle; both lie within the spine as the review planned (V2). The power breakdown of S26 (``make l3-power-breakdown``), with the six macros at the specification's 5 mW each and their own pins' power in the macro group:

.. code-block:: text

   instances' power 77.33 mW, plus 6 macros x 5.0 mW = 107.33 mW

   group                      cells  internal_mW  switching_mW  total_mW
   macro                          6        15.85          0.10     16.01
   clock half row                33         0.60          1.34      1.94
   clock tile                   213         3.82          5.55      9.37
   clock leaf buffer            317         2.80          3.01      5.81
   clock gate or copy           860         4.13          1.88      6.01
   flop gated                  4254         7.60          0.72      8.32
   flop free                   3153        12.16          0.58     12.74
   logic                     201418         5.31         11.11     16.42

(the logic group counts every other instance of the DEF, fill and taps among them, which take no power). The layout picture of D2 is ``runs/images/d2_hulun_iboc_l3.png``, made by ``scripts/picture.tcl`` from S26's DEF and scaled to 640 x 560 pixels.
