===========
Spare cells
===========

Release 1.3 adds 94 clusters of spare cells to layout L11's flow and a metal-only change stage (Hulun-IBOC floorplan and clocking, section Spare cells, and Hulun-IBOC integration notes, section Metal-only changes). The RTL, outline, pins and clocks are those of release 1.2. The trials below were built with ``make final`` at eight threads in copies of the working tree, each from the synthesis and floorplan of layout L11, and judged by the clock report, the spare report and ``signoff run --only`` on their own ``--out``.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - source
     - change
     - first global route
     - result
   * - P1
     - cef4959 before the pin fix
     - clusters of 13 cells after the timing-driven placement, sites clear of L11's overflowed gcells
     - 122 tracks
     - routed setup +0.101 ns, hold +0.090 ns. The whole sign-off failed structure and constrained (every spare flop's CLK open, "94 register clock pins have no clock") and clocks (clock pin slew 151.77 ps at tt on a gate copy of lane 2's CMA error registers, against 150). DRC and LVS passed. The clock report failed on ``clk_dsp_half10_east_0_net``, 69.4 um below met4 for 3 pins.
   * - P2
     - cef4959
     - every spare pin but the supplies tied
     - 89 tracks
     - routed setup +0.114 ns, hold +0.092 ns, structure passes. Three spares of cluster 92 sat on a gcell that overflowed in P2's own first route.
   * - P3
     - f1c7d94 without the cluster diode and box
     - gate copies within 90 um, keepout adds P2's overflowed gcells
     - 134 tracks
     - routed setup +0.158 ns, hold +0.095 ns. Clock report passes at ss, tt and ff (latest 2.642 ns at ss, worst trunk net 18.1 um per pin below met4). Sign-off clocks, electrical, slack, structure, constrained and power pass: clock pin slew 118.34 ps at tt, 195.91 mW. Rebuilt as layout L12 by run S16, which failed DRC (below).
   * - P4
     - f1c7d94
     - P3 with a ``diode_2`` in each cluster and a 30 x 12 um clearance box
     - 150 tracks
     - routed setup +0.116 ns, hold +0.097 ns, equivalence passes. The clock report failed on ``clk_dsp_half4_east_3_net``, 161.1 um below met4 for 8 pins against 160.
   * - P5
     - f1c7d94 and working tree
     - P4 with every cell on a trunk net moved clear of the met4 straps
     - 124 tracks
     - stopped: the first detailed route left 1,493 violations, 1,472 of them shorts of long buffered signals on met5 across the supply straps, and extraction refused the layout.

Cause and fix
=============

P1's open CLK pins came from tying only the pins of signal use: CLK is a clock pin in the cell views. The floorplan check now requires every spare input on its cluster's tie net, and it failed on P1's placement with 94 such lines before the fix.

The clock pin slew of P1 rose from L11's 143.6 ps to 151.77 ps on a gate copy that drives 8 registers spread over 119 um (half perimeter, a wire of 176 um). The flow's own extraction read 0.16 ns there. The copies now drive pins within 90 um, which took the worst clock pin to 118.34 ps at tt on P3.

P4's trunk miss lies at a half-row driver that stands under a VGND met4 strap (x = 1323.77 um), a place that the tree gives the fourth half-row driver of a half row in every layout. Its drop to met4 takes a met3 jog, and with the seven tile drivers of its run the net came out 1.1 um over the allowance. Moving every trunk cell clear of the straps (P5) shifted the leaf and tile drivers beside the straps, and the signal route then failed, so the release keeps P3, whose trunk nets all stay within 18.1 um per pin. The diode and the larger clearance box of P4 are therefore not in the release layout.

The spare report judges the sites against the keepout gcells, those that overflowed in the first global route of L11 or P2, because the build's own first route is made after the sites are chosen. Spares on a gcell that overflowed in the build's own route are a figure: 0 on P3, 1 on P4.

Run S16 and the cell views
==========================

Run S16 was ``make signoff`` in a clean checkout of commit 41dc479 beside the locked limits, with an empty build folder. It rebuilt P3's layout as L12, with the same DEF to the byte (sha256 9f55982b...), and every check passed but DRC, 28 of 29::

    FAIL  drc          3 of 4 items passed, 3872 s
            fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (543.15, 1546.23) in hulun_iboc, (543.15, 1546.07) in hulun_iboc

Both markers are the two ends of one mcon of 0.295 x 0.17 um on the SET_B pin of ``g_lane[2].u_mac_lane.coef_web0`` (``sdfstp_2``). The cell's GDS joins the first li1 shape of SET_B to its met1 strap through an mcon at 6.64 to 6.81 um, which the LEF does not list. The router reached the pin on that li1 shape with a via of its own at 6.85 um, and the two cuts merged. A merge of the mcon layer of L12's GDS found this one cut alone over 0.17 um. The own checks of S16 passed, the sign-off's figures were 195.91 mW, setup +0.421 ns and hold +0.079 ns.

``scripts/cell_lef.py`` now writes a run-time copy of the cell LEF into ``build/views`` that leaves out every signal pin port of li1 alone that holds an mcon of the GDS, where the pin also has a met1 port. Six ports go: SET_B of ``sdfstp_1``, ``_2``, ``_4`` and ``sdfsbp_1``, ``_2``, and CLK of ``dlclkp_2``. The flow reads the copy at every stage. The copy changes the pin shapes that placement and routing see, so the layout after it is a new one, L13.

Release build and runs S18, S19
===============================

Run S18 was ``make signoff`` in a clean checkout of commit 4303518 beside the locked files, with an empty build folder. It rebuilt the trial layout with the cell LEF copy as layout L13, with the same DEF to the byte (sha256 1410cf89...c91, which ``eco/base.sha256`` holds). It wrote and read back every hand-off view and gave SIGNOFF FAIL, 28 of 29 checks passed, DRC among them (3 of 3, 3,404 s), so the cell LEF copy cured ct.1_b::

    FAIL  electrical   18 of 19 items passed, 520 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_ring_n

On L13 the port net of ``rst_ring_n`` drives a repair buffer (``load_slew20912``) and, beside it, the D pin of ``u_reset_sync_ring_in_dsp.stage1_q``. After placement the net drove one repair buffer alone (``load_slew20563``). The design repair of the tree stage replaced it by ``load_slew20912``, which took only part of the loads, and the register stayed on the port net through routing (read from the stage databases of S18's build). Trial P7 (from L13's clock tree) tried a fix in the routed rounds: a buffer before every non-buffer load of an input port's net, with the rounds going on until none was left. Its test counted 93 such loads in round 1 and 72 after each later round, most of them pins that the sign-off does not count (it names ``rst_ring_n`` alone), and the inserted buffers did not clear them, so the trial was stopped. The loads it counted were antenna diodes, the inverter and delay trees of ``test_mode`` and ``scan_en``, scan ports, and the register on ``rst_ring_n``. Commit 9243cd0 leaves out scan and test ports, diodes, inverters and delay buffers. Trial P8, routed from L13's clock tree with it, had one such load after round 1 and none after round 2 (setup +0.194 ns, hold +0.093 ns), its ``rst_ring_n`` net drives ``load_slew20912`` and ``port_load44634`` alone, and ``signoff run --only electrical`` passed on it, 19 of 19. The clean build with the fix is layout L14 (section Release build L14 and runs S20, S21). The ``--release`` run S19 on S18's build was stopped, since it judges the same build. Every own check passed on S18's build: floorplan and its faults, routed slack, clock report at ss, tt and ff (latest 2.675 ns at ss), its faults, feed points and their faults, spare report (194.3 um largest distance, 0 spares on gcells that overflowed in L13's own first route, 99 tracks on 82 entries of its congestion report) and its faults, scan shift, four-state on RTL and netlist, fresh hold, gate copy faults, grade faults and the own equivalence proof (exit 0).

.. list-table:: Run S18, layout L13
   :header-rows: 1

   * - figure
     - value
   * - power at tt, workload
     - 195.78 mW
   * - setup at ss, hold at ff
     - +0.364 ns, +0.069 ns
   * - clock pin slew at tt
     - 119.17 ps
   * - port skew at ss
     - 0.228 ns
   * - IR drop, strap-end feeds
     - VGND 0.574%, VPWR 0.540%
   * - cells, wire
     - 70,181 (cells check), 4.309e6 um

Rehearsal E4
============

E4 is ``make eco`` on L13 with ``eco/rehearsal.eco``, then ``make eco-faults``, ``make eco-clock-report``, ``make eco-picture`` and ``signoff run signoff/hulun_iboc_eco.toml --record``, in a checkout of commit 04ca9f3 beside the locked files whose build folder held a copy of the trial build that S18 rebuilt to the byte. The change list has 24 edits:

- The inverter pair of cluster 77 taps ``net6719``, the FM demodulator's start from the sum tree, 545 um south of its driver ``rebuffer6735``, and drives its five loads beside the spine's south macro row (452 to 480 um from the driver, 65 to 92 um from the repeater).
- The NAND2 of cluster 78 stands in for ``_085881_`` (``nand2_1``), 93 um away, in the next state of ``u_input_stage.count[0][1]``. The live gate keeps its place with its output open and its inputs on their nets.

.. list-table:: Change stage of E4
   :header-rows: 1

   * - net
     - pins before / after
     - wire before / after (um)
     - setup / hold at its driver (ns)
   * - ``net6719`` and its repeated and inverted nets
     - 6 / 2, 0 / 6, 0 / 2
     - 509.7 / 562.9, 118.9, 0.9
     - +2.834 / +0.567
   * - ``_022469_``, ``_022470_``, ``_022471_``
     - 3 / 4, 3 / 4, 2 / 2
     - 4.7 / 94.5, 5.2 / 90.1, 2.2 / 87.0
     - +4.616 / +0.500 at worst
   * - tie nets ``spare_c77_lo``, ``spare_c78_hi``
     - 14 / 12, 15 / 13
     - 44.5 / 43.8, 32.0 / 33.5
     -

The stage held 96,467 nets as special wiring (1,498,112 shapes, at the same coordinates after the route), routed the eight changed nets in 14 s, and found no router or antenna violation on them and none elsewhere, as in the base. The spliced DEF keeps its COMPONENTS and every other net's statement byte-equal, and DEF and GDS agree on every via kind. The flow's timing of the changed layout is setup +0.193 ns at ss and hold +0.093 ns at ff. The clock report passes at ss, tt and ff on it (latest arrival 2.675 ns at ss). ``make eco-faults`` passed, each planted case rejected for its own reason. The whole stage took under three minutes.

The whole sign-off of E4 passed every check up to LVS but electrical, which failed on the base's port buffer item alone, and passed frozen 18 of 18::

    PASS  frozen       18 of 18 items passed, 874 s

Its figures in the report were cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 8, the eight nets whose pins the change list changes.

The run was stopped by the machine's memory limit during DRC, while S18 and S19 ran beside it, so E4 has no verdict. A first configuration that froze mcon and the metal and via layers without exceptions failed on the changed nets' own wires (probe on L12), and the configuration now excepts the eight changed nets by name.

.. image:: images/eco_e4.png

The picture (``make eco-picture``) shows only the changed nets' wiring over the cells: the long run of ``net6719`` down the spine to the repeater of cluster 77 at the bottom, the repeated net to the five loads, and the NAND2 of cluster 78 with its three nets near the middle.

Release build L14 and runs S20, S21
===================================

Run S20 was ``make signoff`` in a clean checkout of commit 248c063 (the port buffer fix of 9243cd0 and the records after it) beside the locked files, with an empty build folder, at eight threads. It rebuilt layout L14 from the RTL in 16 minutes to the final GDS (detailed route and repair rounds 843 s), with the DEF of trial P8 to the byte (sha256 79625cb2...7fed, now in ``eco/base.sha256``; the final netlist and SDC equal too, and the GDS equal but for the time stamps of its 394 library and structure records). It wrote and read back every hand-off view, the spare list among them, and gave SIGNOFF PASS, 29 checks passed, the lock (3 of 3), electrical (19 of 19, ``port_buffers``: 0 ports meet logic with no buffer or pad between), DRC (3 of 3, 3,203 s) and LVS (10 of 10) among them. Every own check then passed (``make -k checks``, exit 0).

Run S21 was ``signoff run signoff/hulun_iboc.toml --release --out build/signoff/release`` on the build of S20, with the figures that S20 recorded in the checkout's ``runs/signoff.csv``. It gave SIGNOFF PASS, 30 checks passed, the recorded figures within their bounds among them (record 16 of 16; DRC 3 of 3 in 2,911 s)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hulun_iboc: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Run S20, layout L14
   :header-rows: 1

   * - figure
     - value
   * - power at tt, workload
     - 195.78 mW (internal 90.49, switching 45.18, leakage 0.11; clock 38.77, macros 91.95)
   * - setup at ss, hold at ff
     - +0.364 ns, +0.069 ns; shift setup +7.764 ns
   * - clock pin slew at tt
     - 119.17 ps
   * - port skew at ss
     - 0.228 ns
   * - IR drop, strap-end feeds
     - VGND 0.574% (10.3 mV), VPWR 0.540% (9.72 mV)
   * - cells, wire
     - 70,181 logic cells (70,627 synthesized), 4.309e6 um, 0 router violations
   * - coverage, mutants
     - 100% lines, 99.7% branches; 28 of 30 and 19 of 20, one of each draw proved equivalent
   * - clock report (own check, flow database ``4_route.odb``)
     - latest arrival 2.658 ns at ss, 1.448 ns at tt, 0.972 ns at ff; 368 trunk nets at 0.60 um on met4 and 3.20 um on met5, at most 18.6 um per pin below met4 (``clk_dsp_half4_east_2_net``)
   * - spare report (own check)
     - 94 clusters, 1,222 cells, none in use; largest distance 194.3 um (316.4 um without cluster 37); 0 spares on the 81 gcells over capacity of L14's own first route
   * - first global route
     - 99 tracks on 88 gcell edges at its last pass (L11: 150 on 137), cleared by the detailed router
   * - scan
     - 16 chains (15 of 745 or 746 flops on ``clk_dsp``, one of 353 on ``clk_ring``), the 94 spare flops on none

S20's figures equal S18's but for the electrical check: the fix adds one buffer (``port_load44634``) on the port net of ``rst_ring_n`` and changes no other figure at the precision of the report.

The clock report reads the flow's database. Read back from the routed DEF into a new database, as the change stage does, the same layout gives a latest arrival 17 ps later at ss (2.675 ns), with every pin later by about the same amount: the extracted capacitance of every net is equal, and the resistance differs on almost every net (on the leaf nets about 126 ohm). The cause was not found; both readings are within the 3.5 ns budget and the 4.0 ns limit, and the sign-off reads the DEF.

Rehearsal E5
============

E5 is the rehearsal of E4 on L14: ``make eco`` with ``eco/rehearsal.eco``, then ``make eco-clock-report``, ``make eco-faults`` and ``make eco-picture``, in a copy of commit 8e8893c's files whose build folder held a copy of trial P8's build (the layout that S20 rebuilt to the byte; the base check compares the DEF's sha256 with ``eco/base.sha256``), and then ``signoff run signoff/hulun_iboc_eco.toml --record`` in a checkout of 8e8893c beside the locked files with that build folder. A first start of the sign-off from the copy, which does not stand beside the locked files and so gave N/A for lock, was stopped in DRC and run again from the checkout. The change list is that of E4; every instance it names keeps its name on L14. Run again afterwards from the same checkout on S20's own build folder (``make eco ECO_BASE=`` that checkout's ``build/flow``, into a folder of its own), the change stage passed its base check and wrote the same changed DEF (sha256 c41b162f...) and netlist to the byte as E5, and a GDS equal but for the time stamps of its library and structure records.

.. list-table:: Change stage of E5
   :header-rows: 1

   * - net
     - pins before / after
     - wire before / after (um)
     - setup / hold at its driver (ns)
   * - ``net6719`` and its repeated and inverted nets
     - 6 / 2, 0 / 6, 0 / 2
     - 509.7 / 562.0, 117.2, 0.9
     - +2.840 / +0.566
   * - ``_022469_``, ``_022470_``, ``_022471_``
     - 3 / 4, 3 / 4, 2 / 2
     - 4.7 / 93.4, 5.2 / 90.1, 2.2 / 88.0
     - +4.601 / +0.499 at worst
   * - tie nets ``spare_c77_lo``, ``spare_c78_hi``
     - 14 / 12, 15 / 13
     - 44.5 / 43.8, 32.0 / 34.4
     -

The stage held 96,468 nets as special wiring (1,498,115 shapes, at the same coordinates after the route), routed the eight changed nets in 11 s, and found 0 router and 0 antenna violations on the whole layout, as in the base. The spliced DEF keeps its COMPONENTS (412,558 lines) and the statements of the other 96,468 nets byte-equal, and DEF and GDS agree on every via kind. The flow's timing of the changed layout is setup +0.193 ns at ss and hold +0.093 ns at ff, with no slew or capacitance violation. The whole stage took 117 s. ``make eco-faults`` rejected each planted case for its own reason (another base sha256, an added cell, a live output, a trunk net, an open input, spares that the base already uses, a live input held at a tie, another net's wiring changed, a short planted on a changed net, a GDS without the change's vias).

The clock report passes on the changed layout at ss, tt and ff: latest arrival 2.675 ns at ss, 1.463 ns at tt, 0.985 ns at ff, every trunk net within 18.6 um per pin below met4. These equal the base read back from its DEF (section above).

The whole sign-off of E5 gave SIGNOFF PASS, 30 checks passed, the lock (2 of 2), electrical, DRC (3 of 3) and LVS (10 of 10) among them, and frozen 18 of 18::

    PASS  frozen       18 of 18 items passed, 754 s
    SIGNOFF PASS hulun_iboc-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every item of the frozen check reports 0 changes: base_layers, placement, clock_tree, ports, pins, pin_order, outline, and mcon, met1, via, met2, via2, met3, via3, met4, via4 and met5 outside the eight excepted nets, and no excepted name matches no change. Its figures are cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 8, the eight nets whose pins the change list changes. The sign-off's other figures of the changed layout are those of S20 (195.78 mW, setup +0.364 ns, hold +0.069 ns), with 4.3096e6 um of wire. E5 is a rehearsal, not a release.

.. image:: images/eco_e5.png

The picture (``make eco-picture`` on E5) shows only the changed nets' wiring over the cells, as in E4's.
