Clock trunk nets at double width on met4 and met5
=================================================

The grade set-up asks for every clock net above the leaf buffers to be routed on met4 and met5 at twice the minimum width, 0.60 um on met4 and 3.20 um on met5 (statement of work, section Grade change). A trunk net is a clock net that drives no register or macro clock pin. On layout L3 all 322 trunk nets that use met5 run there at 1.60 um, and 66 trunk nets have runs below met4 longer than the 20 um pin stub that the clock report allows. Every run below starts from the clock tree database of L3 (``3_cts.odb``, commit 94b5690) and was judged with ``scripts/clock_report.tcl`` at ss and with a per-shape count of the same two limits, because the clock report judges each net's width by the last met4 and the last met5 shape that it reads.

Cause
-----

The technology LEF of the platform allows a 3.2 um met5 wire. Its met5 and via4 rules are these, and it has no MAXWIDTH, no wide-wire spacing and no width table on met5::

   LAYER met5
     PITCH 3.4 ;
     WIDTH 1.6 ;
     SPACINGTABLE
        PARALLELRUNLENGTH 0
        WIDTH 0 1.6 ;
     AREA 4 ;
   LAYER via4
     WIDTH 0.8 ;
     SPACING 0.8 ;
     ENCLOSURE BELOW 0.19 0.19 ;
     ENCLOSURE ABOVE 0.31 0.31 ;
   VIA M4M5_PR DEFAULT
     LAYER met4 ; RECT -0.59 -0.59 0.59 0.59 ;
     LAYER met5 ; RECT -0.71 -0.71 0.71 0.71 ;

The kit's DRC deck has no maximum width on met5 either (m5.1 to m5.4 and m5.7 are minimum width, spacing, via4 enclosure, area and hole area). The limit is the router's own, and its log does not name it. With the grade rule on every trunk net after global routing, the only traces are the met5 total and the route guides, which the detailed router rewrites from met5 to met3 (trunk nets only)::

   Total wire length on LAYER met5 = 30569 um.        (84118 um on L3)
   guides after global route:   ... met3 4063 met4 7919 met5 4256
   guides after detailed route: ... met3 7268 met4 6630 met5 8

Routing only, with a met5 rule of each width and spacing given after global routing, gives the boundary. The router keeps a rule on met5 when half its width plus its spacing is at most 2.6 um, that is one 3.4 um pitch beside a wire of minimum width, and it moves the net to met3 otherwise. Neither the design's met5 tracks nor the layer pitch moves that boundary.

.. list-table::
   :header-rows: 1

   * - met5 width / spacing of the rule (um)
     - met5 tracks and pitch
     - trunk wire on met5 (um)
     - result
   * - 1.6 / 1.6 (L3, met4 rule only)
     - 3.4 um
     - 52,414
     - kept at 1.60 um
   * - 2.0 / 1.6
     - 3.4 um
     - 51,995
     - kept at 2.00 um
   * - 2.1 / 1.6, 2.0 / 3.2, 1.6 / 2.0, 1.8 / 1.8
     - 3.4 um
     - about 300
     - moved to met3
   * - 3.2 / 1.0 (spacing below the LEF's)
     - 3.4 um
     - about 300
     - moved to met3
   * - 3.2 / 1.6
     - tracks at 6.8 um; database pitch 6.8 um; a run-time LEF copy with PITCH 6.8 and tracks at 6.8 um
     - about 300 in each
     - moved to met3
   * - 3.2 / 3.2 (grade rule)
     - 3.4 um
     - 303
     - moved to met3, 300 trunk nets with runs below met4 over 20 um

One more trial found the exception that the fix uses. A net that already has wiring when the detailed router starts keeps its met5 layer and the rule's 3.2 um width, even when the router replaces that wiring completely.

Approaches
----------

Three approaches were tried, each different in kind.

The first draws each trunk net's own wiring before the detailed route. ``flow/trunk_wires.tcl`` gives every trunk net the grade rule and a starting comb at rule width, which is a met5 run at the middle height of its pins, clear of the met5 straps, with a met4 drop to each pin. The trunk nets are then routed alone, with every other signal net made special for the call. Nets left with a run below met4 over 20 um are routed again on met4 and met5 only, and the last faulty nets one at a time with five layer ranges and comb heights, keeping the best wiring. Narrow met4 and met5 pieces that the router wrote as tapers are given the rule's width again, and the widening is taken back wherever the router's checker then reports a violation. The router's own antenna cure moves a trunk net below met4 (the via4 of a small clock buffer input already reaches the via4 gate ratio of 6), so the trunk passes skip it and the trunk nets get diodes instead, after which those nets are routed again. The first signal route keeps the trunk nets special, so that their wiring stands as it is. After the repair rounds the faulty trunk nets are routed once more in the same way, with the signals held.

The second shapes the router's non-default rule after the cause. The widest met5 rule that the router keeps is 2.0 um at 1.6 um spacing, and no spacing lets a 3.2 um rule through, since a spacing below the LEF's is raised to it before the test.

The third lets the open router stand in for the trunk nets alone, on a DEF of the clock tree database, with its own global route and every other signal net special. With its layers left at met1 to met5 it did not move the nets wholesale, but 189 trunk nets came out with runs below met4 over 20 um (up to 384 um on met3) and 66 met5 pieces at 1.6 um. With met4 as its lowest routing layer it stalled at 769 violations after 17 iterations and was stopped at a 50 minute limit.

Results
-------

.. list-table:: Trunk nets at ss, max extraction rules; L3 against run T5 (``flow/trunk_wires.tcl``)
   :header-rows: 1

   * - figure
     - L3
     - shaped rule, 2.0 um met5
     - open router, trunk nets alone
     - T5
   * - trunk nets / with met5
     - 444 / 322
     - 444 / not counted
     - 443 / not counted
     - 444 / 369
   * - met5 shapes at 3.20 um / under it
     - 0 / 2,046
     - 0 / 1,938 (1,911 at 2.00 um)
     - 359 / 66
     - 2,033 / 17
   * - met4 shapes under 0.60 um
     - 1
     - all (the trial gave met5 its rule alone)
     - 177
     - 3
   * - nets with a run below met4 over 20 um (longest)
     - 66 (105 um)
     - 41
     - 189 (384 um)
     - 3 (34.1 um)
   * - clock report misses at ss
     - 322 width, 66 stub, insertion delay
     - not run
     - not run
     - 2 width, 3 stub, insertion delay
   * - insertion delay at ss, latest / earliest / mean (ns)
     - 5.534 / 2.641 / 4.005
     - not run
     - not run
     - 5.548 / 2.735 / 4.277

The clock report of T5 ends::

   CLOCK REPORT FAIL
     clknet_0_clk_dsp_band2_west_tap2_0_net has met5 at 1.6 um
     clknet_3_3__f_clk_dsp_band2_west_tap2_0_net has met5 at 1.6 um
     clknet_4_7__f__000769_ runs 25.4 um below met4
     clknet_4_10__f__000773_ runs 26.4 um below met4
     clknet_0__000771_ runs 34.1 um below met4
     insertion delay 5.548 ns is over 4.0 ns

Counted shape by shape, 436 of the 444 trunk nets meet both limits. The 17 narrow met5 shapes lie on six nets, each 1.85 to 3.7 um long, where a met4 run hops over an obstacle through a via4 pair, and the 3.2 um piece would stand closer than 1.6 um to a strap or another trunk. The three long runs are on nets of the leaf trees behind the lane clock gates, which have 14 to 15 pins.

Sign-off checks on T5 (``signoff run --only``, DEF and GDS of ``flow/final.tcl`` and ``scripts/merge_gds.py``) gave these results.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing
     - pass, 5 of 5 items
   * - antenna
     - pass, 1 of 1 (0 violations in the flow's own check as well)
   * - electrical
     - pass, 19 of 19 (trunk diodes count as capacitance, not as fanout)
   * - slack
     - pass, 42 of 42, worst setup 0.112 ns, worst hold 0.093 ns
   * - clocks
     - fail, 15 of 16: port skew at ss 0.820 ns, as on L3 (0.802 ns)

DRC and LVS were not run on T5, because T5 does not pass the clock report's width check. The insertion delay was already over its limit on L3. The wider trunks and the 189 diodes on trunk nets (2 on L3) add 0.27 ns to the mean arrival and 14 ps to the latest at ss. The route stage took 17.5 minutes on four threads, and about 14.5 minutes of that are the 411 detailed routes of the trunk passes, most of them the single-net tries.

Open items
----------

- 2 trunk nets under the width and 3 over the stub limit remain on T5, so the specification's double width is still missed.
- T5 ran with the working copy of ``flow/route.tcl`` of 23 December 2026 (three repair rounds), with the trunk hook in place of its trunk rule. It has to be rerun on the rebuilt clock tree, whose trunk nets differ.
- The clock report judges each net's width by the last met4 and met5 shape it reads, so a net with a narrow shape earlier in its wiring passes. The per-shape figures above come from a scratch count, not from a project check.
- The trunk diodes put three trunk drivers at 17 loads in the flow's own fanout report, which sign-off does not count.

Approach A on the tiled clock tree
==================================

The tiled clock tree of layout L6 has 856 trunk nets, about twice as many as L3, since the nets into the clock gate copies and the tap nets count among them. Approach A was run on the clock tree database of L6 (commit aefffc8, with ``flow/trunk_wires.tcl`` hooked into a scratch copy of the routing stage as above, eight threads, run T7). The trunk pass itself closed: all 856 trunk nets on met4 and met5 at double width, none with a run below met4 over 20 um. The routing of the signals beside the held trunks then stopped with 1,222 violations after ten rounds, and extraction refused the layout (322 shorts). Approach A therefore does not serve the tiled tree as it stands, and it was taken out of the flow (its script stands at commit 4a15681). Layout L6 routes its trunks with the router's rule, and its clock report at ss shows 247 of 855 trunk nets with met5 at 1.60 um and 177 with more than 20 um per pin below met4. The row stays in the pending list with this figure.

Cause of T7's failure (trial T8)
================================

Trial T8 repeats T7 on the tiled tree of layout L7 to find where the violations come from. It starts from the clock tree database that commit dbe6e34 builds (``3_cts.odb``), runs the routing stage of that commit with its trunk rule section replaced by ``flow/trunk_wires.tcl`` of commit 4a15681 (a clock gate's CLK pin not counted as a register pin, as in the routing stage), eight threads, and stops after the first signal route beside the held trunks. ``scripts/dump_trunks.tcl`` and ``scripts/trunk_map.py`` read that database with the router's violation report and the congestion report of the signals' first global route, and give the figures and the picture below.

.. list-table:: Trial T8, in the order of the routing stage
   :header-rows: 1

   * - step
     - result
   * - trunk nets, first pass (combs at rule width, router free on met1 to met5)
     - 858 nets, 0 router violations, 437 nets with a run below met4 over 20 um (longest 672 um)
   * - pass on met4 and met5 alone, for those 437 nets
     - 1,191 router violations after the first round, at which the router stopped; the script judged layers and widths only and found 0 runs below met4 and 10 narrow pieces on 5 nets, so it took the pass as closed
   * - single-net tries, antenna diodes
     - 1,168 router violations left; 0 trunk nets with a fault by the script's own measure
   * - signals routed beside the held trunks
     - 1,150 violations after 9 rounds
   * - the 1,150 violations by kind
     - 1,066 shorts and 82 spacing violations on met4 between two trunk nets, 1 met4 spacing on one trunk net, 1 met1 spacing on one trunk net; none names a signal net
   * - where they lie
     - 853 within 15 um of a cell whose input and output are both trunk nets (502 beside tile drivers alone, 123 beside gate copies, 86 beside taps, the rest beside two kinds), 148 within 15 um of another trunk pin, 149 away from trunk pins; 1 within 15 um of a gcell that the signals' global route left over capacity (79 tracks on 68 gcell edges)

So the violations were made by the trunk pass itself, before any signal was routed, and the signals' global route has no part in them. On met4 a trunk wire at 0.60 um keeps 0.60 um from its neighbours; where the pins of several trunk nets stand within a few microns, their drops cannot pass one another without a jog below met4, which the pass on met4 and met5 forbids, and the router stopped with the wires touching. The trunk pins stood that close on the tiled tree and not on L3's:

.. list-table:: Trunk pins of the two trees, from the clock tree databases
   :header-rows: 1

   * - figure
     - L3 (trial T5)
     - L7 (trials T7, T8)
   * - trunk nets
     - 447
     - 858
   * - trunk pins (each a met4 drop and a via stack to the cell)
     - 3,400
     - 3,184
   * - cells with a trunk net on input and output
     - 445
     - 856
   * - of them within 15 um of another
     - 98
     - 318
   * - 20 um squares with more than 10 trunk pins (most in one)
     - 0 (7)
     - 13 (23)

On L7 every tile driver of a half row stood at one spot, halfway to the outermost tile, up to ten ``clkbuf_16`` cells legalized side by side, each with its input on the row net and its output on a tile net; and every tap and gate copy stood among its own leaf buffers, each again with trunk nets on both sides. The picture shows it: the red marks of the violations sit on the clusters of tile drivers halfway along each band and on the tap and gate clusters, not on the orange gcells of the global route's overflow.

.. image:: ../doc/images/trunk_t8.png
   :alt: trial T8, trunk wiring on met4 (green) and met5 (blue), cells with trunk input and output (black), violations (red), congested gcells (orange)

The picture also shows where the trunk wiring went: after the pass on met4 and met5, nearly all of it is on met4, horizontal runs too. With met3 closed to them, the router ran the rows on met4 against its preferred direction rather than on met5 at 3.2 um, and met5 carries only short hops over the met4 straps. The earlier finding that a net with wiring keeps its met5 layer did not hold here: the first pass, from combs on met5, already put 437 nets below met4.

Candidates for the fourth approach, judged on this cause:

- Fewer trunk nets, with the gate copies and the free registers' leaf buffers as the leaf cells: taken. It removes the taps and the gate copies' output nets from the trunk, and with them the clusters of cells with trunk nets on both sides.
- Trunk wiring that the signals' global route sees: not taken. The signals routed beside the held trunks with two violations of their own; the failure lay among the trunk nets.
- Tracks planned for the trunks in the floorplan: taken in part. The trunk drivers that shared a spot now stand 14 um apart along their row, so that their drops do not meet; no met5 tracks are reserved, since the router puts the trunks on met4.

The pass itself is now judged by the router's check as well: a net named in a violation after a pass counts as faulty, and a pass that leaves a net worse than it went in gives that net its earlier wiring back.

Approach D: a clock tree shaped for the trunk rule
==================================================

The fourth approach changes the tree, not the router's rule: the leaf cells drive the registers, every net above them is a trunk net, and the trunk drivers stand so that the drops of their nets do not meet. The trunk nets are then drawn and routed first and alone, as in approach A, by ``flow/trunk_wires.tcl``, whose passes now count a net named in a router violation as faulty, give back wiring that a pass made worse, count wire below met4 over 20 um per pin of the net (the clock report's measure, in place of the longest piece), and give a pass over many nets 300 s within which the router starts again while a start gains. Every trial below ran the committed flow of its day from placement (``make route`` and ``make clock-report``, eight threads), except T18 and T19, which ran scratch copies of the routing stage.

.. list-table:: Trials of approach D
   :header-rows: 1

   * - trial
     - tree
     - trunk nets and trunk pass
     - result
   * - T9
     - gate copies and leaf buffers of 16 pins are the leaf cells; tile drivers of 8 at one spot of each half row, 14 um apart; row drivers of 8 at the middle; four centre inverters
     - 300; clean, 0 runs below met4 over the allowance
     - routed with 0 violations, setup +0.285 ns, hold +0.088 ns; clock report passed; sign-off slack and electrical passed, clocks failed on clock pin slew at tt, 195.6 ps on 941 pins behind gate copies of 16 pins
   * - T10
     - gate copies of 10 pins
     - 325; clean
     - clock pin slew at tt 0.151 ns behind gate copies and 0.148 ns at a macro by the flow's extraction
   * - T11 (commit 5d601c3)
     - gate copies of 8 pins; a leaf buffer with a macro pin is a ``clkbuf_16``
     - 365; clean
     - clock report passed at ss, tt and ff, clock pin slew at tt 0.131 ns; 24 pins over the 0.40 ns clock slew limit on the row nets at the far end of the densest band (0.42 ns), seen in the routed report, so the sign-off run that had started on this commit was stopped
   * - T12
     - tile drivers of 12, row drivers of 5, one centre inverter for each tile row
     - the pass on met4 and met5 stopped after its first round with 791 violations, and 277 nets took their earlier wiring back
     - stopped during the single-net tries
   * - T13
     - tile drivers of 8, row drivers of 5, one centre inverter for each of the 7 tile rows
     - 390; clean
     - the root net, loaded by seven ``clkinv_16`` inputs, reached 0.51 ns of slew; 5 row nets over the allowance after repair
   * - T14
     - row drivers shared among four centre inverters of at most 16 loads; tile span 300 um
     - 356; 3 nets over the allowance by up to 6.7 um
     - row slew 0.42 ns again; rerouting after repair left one row net at 273 um below met4, which gave the rule that a pass never leaves a net worse
   * - T15, T16
     - tile drivers halfway to their own column (12 and 8 loads)
     - the pass on met4 and met5 stopped after one round (526 violations, 328 of them shorts between tile nets)
     - stopped
   * - T17
     - the tile drivers of a half row in two staggered lines
     - the pass on met4 and met5 stopped after one round
     - stopped
   * - T18
     - T17's tree, the router's grade rule with the trunk nets routed first (no drawn combs)
     - 306 trunk nets over the allowance
     - rejected
   * - T19
     - T17's tree, pass on met4 and met5 with a time limit
     - the router started again and reached 0 violations in 29 s
     - the time limit joined the flow
   * - T20
     - T17's tree with the time limit
     - 356; 6 row nets over the allowance after repair (110 to 176 um for 5 or 6 pins)
     - routed clean, no slew violation; the ten row runs of a half row side by side hop through met3 under each other's drops and the met4 straps
   * - T21
     - row drivers beside their tile drivers, one half-row driver at the middle for each half row
     - 370; 1 net over the allowance
     - the half-row driver with ten row drivers along its run reached 0.53 ns of slew
   * - T22
     - half-row drivers of at most 5 row drivers, row drivers of 3
     - 418; 2 half-row nets of the densest band over the allowance (7.6 and 20 um over)
     - no slew violation, setup +0.076 ns
   * - T23
     - each band cut into a lower and an upper tile row
     - 438; clean
     - clock report passed at ss, tt and ff; 3 data pins at 0.78 ns of slew, which the repair rounds had not been asked to mend
   * - T24 (layout L8, commit 4d5da93)
     - as T23; the routed repair rounds also end on slew and capacitance
     - 438; clean
     - routed clean, setup +0.100 ns, hold +0.091 ns; the whole sign-off (run S9) failed electrical only, on two pins of the test_mode buffer tree at 0.760 and 0.756 ns of slew, which the flow counted with test_mode held constant
   * - T25
     - as T24; the rounds hold data slew to 95% of the grade's limit
     - 438; clean
     - no change at the failing net, which the count still saw as constant
   * - T26 (layout L9, commit 06de035)
     - as T24; the rounds count misses with scan_en and test_mode free, at 85% of the grade's data slew limit
     - 438; clean, the same trunk wiring as L8
     - see below

Run T26 is layout L9, the layout of release 1.1; its trunk wiring and clock tree are those of L8, and only the repair of data nets differs. Its trunk nets in the clock report at ss, from the build of commit 06de035 (run S11 rebuilt it to the same figures):

.. list-table:: Trunk nets of layout L8, clock report at ss (max extraction rules)
   :header-rows: 1

   * - figure
     - L7 (run S6)
     - L8
   * - trunk nets
     - 857
     - 438 (clk_dsp 427, clk_ring 11)
   * - narrowest met4 / met5
     - 0.03 um / 1.60 um, shape by shape (run S6's report)
     - 0.60 um / 3.20 um, merged geometry
   * - nets with more than 20 um per pin below met4
     - 174
     - 0 (most 19.9 um per pin, ``clk_dsp_tile6_1_7_net``)
   * - trunk wire on met4 / met5 / below met4
     - not summed
     - 125,736 um / 830 um on 6 nets / 21,653 um of stubs at 2,580 pins
   * - clock report at ss, tt and ff
     - FAIL
     - PASS

The trunks run on met4, the horizontal runs against its preferred direction, and reach met5 only to hop over the met4 straps and at the ring clock's pin; met5 keeps the supply straps and the signals. The grade rule is met at 0.60 um on met4 everywhere, and on met5 at 3.20 um wherever a trunk uses it. The plan's met5 branches over the macros (Hulun-IBOC floorplan and clocking, section Clock) are not realized: the router will not hold a met5 run at 3.2 um, whether drawn first or not.

.. image:: ../doc/images/trunk_l9.png
   :alt: layout L9, trunk wiring on met4 (green) and met5 (blue), cells with trunk input and output (black), congested gcells (brown)

The picture is made by ``make trunk-map`` on the routed database. The black marks are the trunk drivers: the centre inverters in the middle of the core, the half-row drivers at the middle of each tile row and the row and tile drivers in their staggered lines halfway along each half row. No 20 um square holds more than 9 trunk pins (L7: 23). The leaf cells are not marked; they stand at the centres of their registers.

Excerpt of the clock report at ss of layout L9 (``build/flow/reports/clock_ss.rpt``, commit 06de035, run S11)::

   corner ss, sky130_fd_sc_hd__ss_100C_1v60.lib, max extraction rules, 4_route.odb
   clk_dsp: 11206 clock pins, insertion delay latest 2.783 ns, earliest 1.791 ns, mean of latest 2.503 ns
     gated   5396 pins, mean of latest 2.545 ns
     free    5786 pins, mean of latest 2.464 ns
     macro     24 pins, mean of latest 2.501 ns
     registers on port paths: 180, farthest 0.276 ns from the mean; clock pin slew at most 0.233 ns
   clk_ring: 355 clock pins, insertion delay latest 1.217 ns, earliest 1.018 ns, mean of latest 1.194 ns
   net                                          rule                 pins   met4_um   met5_um  lower_um met4_w_um met5_w_um
   clk_dsp                                      clock_trunk_double      2      12.1       0.0       1.3      0.60         -
   clk_ring                                     clock_trunk_double      3      60.1     115.0       5.1      0.60      3.20
   clk_dsp_root_net                             clock_trunk_double      5    1130.6       0.0      58.0      0.60         -
   clk_dsp_centre_south_outer_net               clock_trunk_double      8    1078.7       0.0     107.6      0.60         -
   clk_dsp_half2_east_0_net                     clock_trunk_double      4     197.3       0.0      34.2      0.60         -
   clk_dsp_row2_east_0_net                      clock_trunk_double      3      36.6       0.0      31.3      0.60         -
   ...
   trunk nets: 438 of 2143 clock tree nets

   CLOCK REPORT PASS

Weak points of approach D, left as they are:

- The pass on met4 and met5 either closes in its first round or, on some trees (T12, T15 to T17), stalls; the time limit of T19 made it close on T17's tree and on L8 and L9, but a later tree may need the single-net tries, which take about 1.5 s a net and try.
- The stub allowance of 20 um per pin is nearly used on some nets (19.9 um per pin at most); a change of placement can push a net over it, and the clock report would then fail.
- The first pass of the trunk nets, on all layers, puts most of them below met4 and is replaced by the pass on met4 and met5; it costs about 10 s and serves only as the starting wiring.

With layout L9 the clock report passes at ss, tt and ff on the whole design, the sign-off passes (runs S11 and S12, Hulun-IBOC run records, section Sign-off runs S8 to S12), and the trunk width row left ``signoff/pending`` (commit 5d601c3, on the clock report of T11, and confirmed on L9).
