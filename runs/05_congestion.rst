Global route overflow and the routed slack of the flow
=====================================================

Layout L3 ended its first global route with 528 tracks of overflow on 477 gcell edges, 373 of them on met2, and the detailed router cleared them. The flow's own extraction read -0.09 ns of setup slack at ss on the same layout on which the sign-off read +0.095 ns. Both were traced to their causes and fixed in the floorplan, placement, grid and routing scripts. Every run below starts from the committed netlist with four threads, and each run folder is named by its row (``build/hc/NAME``). The layout of this record is run L4, made by the committed scripts in ``build/hc``.

Where the overflow sat
----------------------

The congestion report of L3, binned by floorplan region, put 235 of the 528 tracks in the channel between the two banks of lane 1, over the lower 170 um of the row where the nine port 0 side pins of each bank stand, and most of the rest in the spine and at the spine corners of the inner banks::

   [INFO GRT-9011] Tightest area (607.2, 924.6) (634.8, 952.2) um: 100% of what detailed routing can fill
   met2            562127        187992           33.44%             0 /  3 / 373
   Total          2380464        577944           24.28%             7 /  4 / 528

The global route guides showed 145 nets crossing that channel at mid height, against about 130 tracks of adjusted capacity on met2 and met4. Most of them join the two halves of lane 0 and lane 1, whose multipliers were placed in the band below row 2 and whose accumulators in the band above it. Another 69 had a pin at the height of the row, mostly on repair buffers that legalization had put into the channel's rows, which the soft blockage keeps free only during global placement. A rendering of cell density with the overflowing edges laid over it (scratch pictures in ``build/hc/gr``) showed the same picture, and the east side, where each lane sits in one band, had no such column.

Causes and fixes
----------------

#. Cells in the channels. The rows in the narrow channels are removed after the rows are cut, so no buffer can stand there and the channels carry wires only (1,832 row pieces, about 2,700 um2 of taps). The starting utilization becomes 54.95%.
#. The placer did not see the router's capacities. The routability pass of global placement judges congestion from a global route of its own, which had no layer adjustments and so found the channels and the spine far emptier than the router does. It now gets the router's adjustments and aims at 90% of them, since the clock tree and its repairs add 2,800 cells after placement.
#. The power grid's via stacks. Every met4 strap drops a stack onto each met1 rail it crosses, closing four met2 tracks and a met3 track in every row. The remaining overflow after the first two fixes lay along the strap columns (for example a column of horizontal overflow at x = 1053 um at the spine corner of lane 2). The met4 pitch goes from 27.14 um to 217.12 um for each net. At 110 nA per um of rail the worst rail point, 109 um from a feed, drops about 0.2 mV against the 36 mV that the specification's 2% allows; the sign-off's drop on L3 was 0.78 mV.

Each fix was judged at the first global route alone.

.. list-table:: First global route, tracks over the adjusted capacity
   :header-rows: 1

   * - run
     - change
     - overflow (tracks / edges)
     - lane 1 channel
   * - base
     - scripts of L3
     - 528 / 477
     - 235
   * - e1
     - rows removed from the channels
     - 517 / 489
     - 99
   * - e2b
     - placer given the router's capacities, channel rows kept
     - 727 / 631
     - 295
   * - e2
     - e1 and e2b together
     - 270 / 251
     - 20
   * - e4
     - e2, placer aiming at 90%
     - 198 / 166
     - 0
   * - e9
     - e4, met4 pitch 54.28 um
     - 160 / 148
     - 11
   * - e11
     - e4, met4 pitch 108.56 um
     - 103 / 90
     - 17
   * - e12, L4
     - e4, met4 pitch 217.12 um
     - 73 / 62
     - 14

From e4 on the router no longer falls back to off-track wires on the upper layers (GRT-9013), which every run before it needed. Ideas that did not hold are kept here: a target density of 0.5 (e3, 434 tracks, 8% more wire) or 0.7 (e7, 222), soft blockages 20 um into the spine along the inner banks (e6, 208), a maximum routability density of 0.7 (e10, unchanged from e9), a density limit on the spine (e5, stopped by the placement check, which counts the taps under a partial blockage), the lane registers fenced out of the spine (e8) and the shared units fenced into it (e13). The last two failed global routing outright, e8 with 16,963 nets to cross the spine's edge over 4,826 tracks.

Routed slack
------------

Both extractions read ``rules.openrcx.sky130A.max.calibre``, which holds a single density model, so the rules are the same. Timing the flow's own database of L3 in the flow's session, with the sign-off's ss SPEF in place of the flow's, gave the sign-off's figure on its worst path within 3 ps:

.. list-table:: L3 at ss, one netlist, two extractions
   :header-rows: 1

   * - endpoint
     - flow SPEF (ns)
     - sign-off SPEF (ns)
     - sign-off run S4 (ns)
   * - ``g_lane[0].u_mac_lane.f_ii_h[22]``
     - -0.090
     - +0.154
     -
   * - ``g_lane[4].u_mac_lane.g_ii_h[12]``
     - -0.000
     - +0.092
     - +0.095

Derates, clock reconvergence pessimism (0.178 against 0.172 ns), the SRAM views and the port budgets therefore add nothing; the difference is the extraction itself. Over the 53,075 nets of more than 2 fF, the flow's extractor gives a median of 14% more wire capacitance per net than the sign-off's (773 against 727 pF in total) and 4% less resistance, and the sign-off also sets the via resistances of the kit. The flow's figure is the pessimistic one and stays as it is.

The routed repair in ``flow/route.tcl`` now runs in rounds: extract, and if setup or hold is under 0.05 ns, repair towards 0.1 ns of setup and 0.05 ns of hold slack, legalize and route again, at most three times. Hold is timed at ff on the min rules, each corner with a SPEF of its own, where L3 timed both corners on the max rules. The report gives the unclipped worst slacks and the hold slack of the fresh device, with the aging factor divided out of the late cell derates, and ``scripts/check_route.py`` judges these three figures. On L4 the first extraction read -0.643 ns (a long net behind a small driver in lane 4) and the second round +0.120 ns. Given a copy of the L4 report with setup at -0.050 ns and fresh hold at -0.010 ns and an empty pending list, the check failed on both; on the L3 reports, which lack these lines, it fails as well.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - L3
     - L4
   * - first global route overflow
     - 528 tracks on 477 edges
     - 73 tracks on 62 edges
   * - detailed route, first pass
     - 28.6 s, 0 violations
     - 9.6 s, 0 violations
   * - flow setup at ss, max rules (ns)
     - -0.09 (TNS -0.30)
     - +0.119
   * - flow hold, aged / fresh (ns)
     - +0.09 on max rules / not timed
     - +0.095 / +0.116, ff on min rules
   * - sign-off setup / hold (ns)
     - +0.095 / +0.060
     - +0.210 / +0.090
   * - sign-off port skew at ss (ns)
     - 0.802
     - 0.737
   * - starting utilization
     - 55.00%
     - 54.95%

The sign-off figures of L4 come from ``signoff run --only slack,electrical,clocks`` on its DEF: slack 42 of 42 and electrical 19 of 19 passed, and clocks stayed open on port skew alone. ``--only placement,macros,grid,antenna,routing`` passed all 24 items, grid 7 of 7 with the sparser straps. ``scripts/check_floorplan.tcl`` passes on the floorplan and the placed design of L4.

Open
----

The first global route still ends with 73 tracks over the adjusted capacity, every edge with free tracks: 25 at the spine corner of the lane 2 history bank, where the lane's logic in the spine meets its port 0 registers under the bank, and 18 at the lower mouth of the lane 1 channel, which carries 118 nets between the bands and 18 pin nets against about 140 adjusted tracks. Static IR drop, the whole sign-off, the GDS and the equivalence proof were not run on L4, so the drop of the new grid rests on the estimate above. The flow's extraction still shows clock slews up to 0.60 ns on the tree's upper buffers, which the sign-off's extraction passes.

Overflow of layout L5
---------------------

Layout L5 (the committed scripts at bc5e9ce, with the tiled clock tree) ends its first global route with 85 tracks over the adjusted capacity on 74 gcell edges, all with free tracks. Routing the clock tree database of L5 again (run g0, ``build/hc2``) gives the same figure. The guides of that run were counted per layer on every listed edge, and the nets of each edge were traced to their driver and loads in the clock tree database.

.. list-table:: L5, first global route, by place
   :header-rows: 1

   * - place
     - edges
     - tracks
     - direction and layers
   * - lower mouth of the lane 1 channel (x 552 to 600, y 910 to 1041 um)
     - 22
     - 23
     - vertical, met2 and met4
   * - spine corner of the lane 2 history bank (x 1055 to 1104, y 1504 to 1594 um)
     - 14
     - 22
     - horizontal, mostly met1
   * - lower mouth of the lane 4 channel and spine corner of its history bank (y 876 to 917 um)
     - 10
     - 15
     - horizontal
   * - east band between rows 1 and 2, beside the met4 strap at x 1650 um
     - 11
     - 12
     - horizontal, met1 and met3
   * - single edges elsewhere
     - 13
     - 13
     -

In the lane 1 channel nothing blocks a track. The channel has no rows, and each gcell edge carries 10 met2 and 6 or 7 met4 wires against 15 or 16 adjusted tracks. The edges list 98 nets. Most of them join cells near the channel in the band below row 1 (y 830 to 900 um) to cells in the band above it (y 1325 to 1390 um), and many of those cells are repair buffers of lane 0 and lane 1 (``rebuffer6862`` to ``_091141_``, for example). The others are the 18 nets of the port 0 side pins of both banks of lane 1, which climb only the lower part of the channel. That part is where the overflow lies::

   violation type: Vertical congestion
   	comment: capacity:16 usage:18 congestion:2
   	bbox = (586.5000, 917.7000) - (593.4000, 924.6000)

At the lane 2 corner, part of the lane's logic stands in the spine along the bank's east halo (x 1098 um, y 1560 to 1760 um) and part in the top rows of the band under the bank (y 1530 to 1556 um). Its gradient registers (``g_ir_h``, ``g_ri_l``) under the bank feed adders beside it in the spine, and the coefficient write data registers in the spine drive the port 0 pins of the coefficient bank 1000 um further west (``rebuffer3077`` at x 1101 um to ``din0[6]``). Every such net turns the bank's corner and runs along the bank's lower edge, in the 10 um halo strip and the row below it::

   violation type: Horizontal congestion
   	comment: capacity:11 usage:17 congestion:6
   	bbox = (1083.3000, 1566.3000) - (1090.2000, 1573.2000)

Many of the cells on both sides are buffers that timing-driven placement inserts on long nets and then pushes out of the macros onto the halo edges (15,050 such buffers in the placed design of L5). Their nets therefore converge on the macro edges and corners. Beside the strap at x 1650 um the load is the local wiring of lane 3 in the east band, against horizontal tracks that the strap's via stacks close. The nets of the lane 4 places were not traced.

Two changes were tried, and neither holds.

.. list-table:: First global route, tracks over the adjusted capacity
   :header-rows: 1

   * - run
     - change
     - overflow (tracks / edges)
     - lane 1 channel
   * - g0, L5
     - committed scripts
     - 85 / 74
     - 23
   * - r1
     - full met1 and met2 capacity in gcells without rows (channels, halo strips), the usual cuts in the gcells with rows
     - 343 / 224
     - worse
   * - p85
     - placer aiming at 85% of the router's capacities, through placement, clock tree and global route
     - 113 / 98
     - 58

Run r1 was meant to count the rowless channels at their real capacity, since they carry no pins and no rails. It applied the cuts as region adjustments over the gcells with rows and ended with 306 tracks on met2, the tightest area at the lane 1 channel mouth. This contradicts its aim, and the way the router combines a region adjustment with a layer adjustment was not worked out, so the result says nothing about the channels. Run p85 spread the cells more and lengthened the global route by 0.7%, and the lane 1 channel took more nets. The committed scripts are unchanged, and L5 remains the layout of record.

The first global route of L5 therefore still ends with 85 tracks of overflow. A fix has to lower the demand at the lane 1 channel and at the inner bank corners. That means keeping a lane's two halves and the repair buffers of its long nets off the macro edges, or in one band. The full route, final stage and route check were not run on r1 or p85, because neither reached 0.
