====================================================
Snapshot hold through a dsp reset, runs S33 to S39
====================================================

Up to release 1.6 a dsp reset cleared ``snapshot_toggle`` and its synchronized acknowledge in the ring node, so ``snapshot_load`` was true throughout the reset and ``snapshot_status`` took the cleared status on the first clk_dsp edge after reset entry. The ring side learns of the reset only on its second clk_ring edge after ``rst_dsp_n`` falls, so a toggle sent before the reset could land on a word that had changed after it was sent. The crossing is timed by a 10 ns maximum delay alone, so in silicon a capture edge inside the word's change could take a mix of old and cleared bits. The assertion ``snapshot_held`` guarded exactly this and was disabled during a dsp reset.

Commit 2b17304 loads the register only while the synchronized dsp reset is high and keeps the assertion active through the reset. The transfer set of the configuration copy reloads during a ring reset too, but only from the third clk_ring edge after ``rst_ring_n`` falls, when the dsp side has stopped landing copies, so it is left as it was. On the RTL without the hold the sign-off bench check failed reset_dsp, overrun, fullscale and saturate on ``snapshot_held`` (11 of 15 items, in a scratch copy of 2b17304), and with it 15 of 15 passed. Commit a35bc09 adds to reset_dsp a sweep of 26 dsp resets through every state of the snapshot handshake, with the status registers read around each fall (Hulun-IBOC verification plan, section Status snapshot across dsp resets). reset_dsp fails on the assertion at the first reset of the sweep on the RTL without the hold, at both levels.

Six-lane change on L14
======================

Layout L16 is L14 with the changes of ``eco/saturate.eco`` (release 1.4) and ``eco/snapshot.eco`` (release 1.7), applied in that order by ``make eco``. The enable reaches the 38 snapshot registers through two inverter trees, both fed by ``_022388_`` from a NAND2_1 at the ring node. Release 1.4 took every spare within 150 um of that NAND. Each trial ran ``make eco`` on the base of ``eco/base.sha256`` with eight threads. Slew figures are at ss against the limit of 0.75 ns.

.. list-table::
   :header-rows: 1

   * - trial
     - list
     - result
   * - X5
     - the mux of c93 passes ``_022388_`` while the reset branch ``net21658`` is high and drives both tree roots
     - 0 router violations; 2 slew misses, the NAND2_1 driving 250 um to the mux at 0.804 ns (OpenROAD's timing of the stage's parasitics)
   * - X6
     - the OAI21 of c66, 151 um from the NAND, repeats the enable on A1 (A2 low, B1 high) for the NAND2 of c93, which gates it with ``net21658``
     - 2 slew misses, the OAI21 output at 1.077 ns over 296 um, rising through two PMOS in series
   * - X7
     - X6 with the enable on B1 (A1 and A2 high)
     - the stage counted no miss, its timing reading 0.525 ns at the OAI21 output; trial sign-off S33 failed electrical with 1.091 ns there, in func and shift (OpenROAD: 1.051 ns on the stage's parasitics)
   * - X8
     - X7 with the NAND2 of c65, 147 um from the OAI21, on the reset branch ``net14866``
     - 5 slew misses, the OAI21 output at 0.947 ns over 174 um and the NAND2 of c65 at 0.827 ns over 380 um
   * - X9
     - the mux of c93 passes the INV4 output ``_022391_`` while ``net21658`` is high and holds 0 while it is low, the buffer of c93 drives the 14 loads of ``_022391_``, and the inverter of c93 the root of the other tree (``rebuffer8499``)
     - 0 router and 0 antenna violations, setup +0.193 ns, hold +0.093 ns, no slew or capacitance miss; worst slew of the new nets 0.556 ns at the buffer

X9 is ``eco/snapshot.eco``. It uses three spares of c93 (``mux2_2``, ``buf_4``, ``inv_2``), makes 41 edits and changes 7 nets, and adds, removes, moves or resizes no cell. With release 1.4's list the change stage changes 100 nets with 50 spares. The sign-off's frozen, electrical and slack checks passed on X9 before the release runs (setup +0.364 ns, hold +0.069 ns, as on L15).

The change stage's timing and the sign-off's disagreed on X7 by a factor of two at one pin. The stage's slew count is a screen, and only the sign-off's electrical check judges slew (Hulun-IBOC design review, H9).

The reset branch makes a shift path from ``rst_dsp_n`` to the snapshot registers' D pins under the reset bound, and a func path from the synchronizer's second stage:

.. list-table:: Paths into the snapshot registers through the dsp reset, ss, the sign-off's parasitics of runs S36 and S37, read with OpenROAD and the project's constraints
   :header-rows: 1

   * - layout
     - mode, start
     - arrival
     - slack
   * - L16
     - shift, ``rst_dsp_n``
     - 7.482 ns
     - +2.079 ns
   * - L16
     - func, ``u_reset_sync_dsp.stage2_q``
     - 8.652 ns
     - +2.799 ns
   * - D3
     - shift, ``rst_dsp_n``
     - 5.214 ns
     - +4.354 ns
   * - D3
     - func, ``u_iboc.u_reset_sync_dsp.stage2_q``
     - 6.494 ns
     - +4.751 ns

The worst shift reset path of L16 is that of L15, 9.698 ns to ``u_remodulator.q_valid`` (slack +0.647 ns against +0.648 ns), so the tap on ``net21658`` left it alone. In D3 the flow's repair brought the worst one to 7.930 ns (+2.398 ns, D2: 9.428 ns).

.. figure:: images/eco_l16.png

   Changed nets of L16 at the north end of the spine, highlighted: release 1.4's around clusters c65 to c69 and release 1.7's down the spine to c93 (``make eco-picture``, run S36).

Derivative trials
=================

The derivative takes the change in a new layout from its flow. With D2's settings the first global route of the new netlist overflowed, so each trial below is ``make l3-route`` in a scratch copy of the working tree with four threads, judged at the first global route.

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - first global route
   * - F15
     - D2's (halo 20 um, spine corners 40 um deep and 80 um along the macro)
     - 15 tracks on 12 gcell edges: the spine corners of the lane 1 coefficient bank (x 545 to 620 um, y 1118 to 1131 um), and the spine end of the channel between the lane 0 and lane 1 history banks (x 1062 to 1110 um)
   * - F16
     - spine corners 70 um deep
     - 9 tracks on 8 edges, now at the gcells over the macros' spine corners
   * - F17
     - halo 30 um
     - 9 tracks on 8 edges, at the same corners and channel end
   * - F18
     - both
     - 0; setup +0.539 ns and hold +0.081 ns in the flow's timing, 0 router violations
   * - D3
     - F18 in the flow of record (commit 4811f9f)
     - 0, layout of record

D3 keeps D2's die, macro places and grid. The pins keep their edges, layers and order, but the placer moved their places along the edges (Hulun-IBOC interface description, section Three-lane derivative). Its figures are in the documents (run S35).

Runs
====

S33 to S39 ran in clean checkouts beside the locked files with empty build folders, at the committed thread counts, 25 December 2026; S38 and S39 ran on the builds of S36 and S37, each with a report folder of its own. A first ``make signoff`` of e394b0f was stopped in its flow once S33 had shown the electrical failure.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
     - time
   * - S33
     - ``make signoff`` of 4ee4ad1 (change list X7), ``--record``, then the own checks
     - SIGNOFF FAIL, 29 passed; electrical 17 of 19 (slew at ss, func and shift, 1.091 ns at ``spare_c66_oai21/Y`` and ``spare_c93_nand2_0/A``)
     - 4,360 s
   * - S34
     - ``make l3-signoff`` of 4ee4ad1: D3, ``--record``, then the own checks
     - SIGNOFF PASS, 29 passed; every own check passed
     - 1,928 s
   * - S35
     - ``make l3-signoff`` of e394b0f (the testbench with the sweep)
     - SIGNOFF PASS, 29 passed; D3 to the byte as S34; every own check passed
     - about 1,850 s
   * - S36
     - ``make signoff`` of 920328e: L14 rebuilt, L16 made, ``--record``, then the own checks
     - SIGNOFF PASS, 30 passed; L14 to ``eco/base.sha256``; frozen 18 of 18, nets_rerouted 100; every own check passed
     - 4,253 s
   * - S37
     - ``make l3-signoff`` of 920328e
     - SIGNOFF PASS, 29 passed; D3 to the byte as S34 and S35 (DEF f22c2bb9..., GDS 2dc221d7...); every own check passed
     - 2,003 s
   * - S38
     - ``signoff run signoff/hulun_iboc.toml --release --out build/signoff/release`` on S36's build
     - SIGNOFF PASS, 31 passed; frozen 18 of 18, record 16 of 16
     - 1,841 s
   * - S39
     - ``signoff run signoff/hulun_iboc_l3.toml --release --out build/signoff/release_l3`` on S37's build
     - SIGNOFF PASS, 30 passed; record 16 of 16
     - 1,292 s

S33 and S34 ran side by side, as did S36 and S37, and S35 beside S33's sign-off. CI on clean clones with an empty HOME passed on fd4dbc7 in 732 s beside S38, and alone on 78dfd7e in 888 s (six-lane route 557 s, the derivative's 182 s). On 78dfd7e ``make l3-views`` and ``make release-views`` in the checkouts of S37 and S36 wrote the same 18 and 36 hand-off files to the byte. The bench check of S36 gave 15 of 15 with the sweep in reset_dsp::

   26 dsp resets 800 to 812 clk_dsp cycles after the release before them, at clk_ring phases 6.0 and 21.0 ns
   status reads on the first three ring edges after the fall: 52 held, 26 zero; 312 later reads zero

The figures that ``--record`` wrote moved little: for ``hulun_iboc`` the synthesized cells of the current RTL (71,487 against 70,866; the reference netlist only, since L16 is L14 with metal changes) and the power (195.81 mW against 195.80), and for ``hulun_iboc_l3`` D3's figures in place of D2's.

What failed or went unchecked
=============================

- S33 failed on slew that the change stage's own timing had passed (0.525 ns there, 1.091 ns in the sign-off). The stage's count is a screen only, and the design review lists the difference (H9).
- The hold is seen at zero delay only by the assertion ``snapshot_held``, which the mutant check and the gate-level runs do not simulate. A mutant that drops the reset term of the load would survive.
- The hold relies on the specification's minimum reset length of 200 ns, which lets the ring side see every dsp reset. Shorter resets were not simulated.
- D3's pins moved along their edges against D2's, since the pins follow the placement. The hand-off LEF of the derivative changes with them.
- The synthesized cell count of the six-lane RTL rose by 621 cells for one enable term. The netlist is the reference of the equivalence proof, not a layout, and the proof passed (sign-off equiv 6 of 6, own proof exit 0).
