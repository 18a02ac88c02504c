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
