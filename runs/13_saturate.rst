======================================
Saturating counts, a metal-only change
======================================

Release 1.4 makes ``OVERRUNS`` [7:0] and the restore count ``STATUS`` [15:8] of each tuner stop at 255 until the dsp domain is reset (Hulun-IBOC interface description, section Registers). The RTL adds the test of 255 to each of the four 8-bit counters, and the change goes onto layout L14, release 1.3's routed layout, with spare cells and the base's own nets only. The changed layout is L15. The review of the change is in the Hulun-IBOC design review, section Saturating count review (K1 to K14).

Counters in the base
====================

Each counter of L14 counts up through one enable net that reaches two pins, the bit 0 gate and the first carry gate; every higher carry is built from those, so every carry net holds the enable (K4). The change gates those two pins with enable AND NOT (count = 255) for the overrun counters. For the restore counters the enable is a NOR of the inverted restore flag ``net5532`` and a late per-tuner term, so the change moves the NOR's early input from ``net5532`` to ``net5532`` OR (count = 255), and the late input and the enable pins keep their nets (K3).

All 32 counter flops are ``sdfrtp_1`` and stand within 40 x 92 um at the north end of the spine, by the ring node. Cluster c67 lies 18 um from the nearest of them, c68 and c66 123 and 143 um, and c93, c69 and c65 239 to 277 um. The test of 255 needs every bit of every counter, and a flop output can take only a short new branch within the 0.75 ns slew limit at ss, since a metal-only change can neither resize the flop nor add a buffer.

Change trials
=============

Each trial is ``make eco`` with a change list on L14 (a copy of trial P8's build, the DEF of ``eco/base.sha256``), eight threads. The change stage times the layout at ss and ff with the flow's extraction and counts slew and capacitance misses.

.. list-table::
   :header-rows: 1

   * - trial
     - list
     - result
   * - X1
     - one cluster for each counter (c67, c66, c68, c93), nine cells each, the gated enable at the counter's two pins
     - 0 router violations, setup +0.188 ns, hold +0.093 ns; 72 max-slew misses: the restore flops of tuner 0 taken 290 to 330 um to c93 reached 0.88 to 1.07 ns, and those taken 200 to 270 um to c66 and c68 up to 0.79 ns
   * - X2
     - counter bits taken only in c67, c66 and c68; the further gates in c92 and c93
     - flop outputs at most 0.731 ns; 17 slew and 2 capacitance misses and setup -0.897 ns, from ``_2`` spares driving 440 to 500 um: an XOR at 2.02 ns, an AOI21 at 1.94 ns to the enable pins, NOR2 at 1.44 ns
   * - X3
     - the further gates in c65 to c69, each hop of a NOR, AOI21, OAI21 or XOR output kept to the neighbouring cluster, longer hops from NAND, inverter, buffer or mux outputs; the restore counters gated at their NORs
     - setup +0.193 ns, hold +0.092 ns; 8 slew misses: an AOI21 of c67 over 155 um to c66 (0.78 ns), and bit 5 of the restore count of tuner 0 taken 211 um to c68 (0.757 ns)
   * - X4
     - X3 with a NAND2 for that pair, bit 5 taken in c67 and repeated by its XOR to c68, and bit 2 of the overrun count of tuner 0 taken in c66
     - 0 router and 0 antenna violations, setup +0.193 ns, hold +0.092 ns, 0 slew and 0 capacitance misses; largest flop output slew 0.707 ns (bit 6 of the restore count of tuner 0)

X4 is ``eco/saturate.eco``, written by ``scripts/eco_saturate.py`` from its gate table and the base DEF. It uses 48 spares of clusters c65 to c69 (9 inverters, 8 NAND2, 10 NOR2, 5 AOI21, 3 OAI21, 5 MUX2, 3 XOR2, 5 buffers), changes 93 nets with 286 edits, and adds, removes, moves or resizes no cell. The flop outputs are taken 59 to 188 um from their flops. The change stage took 42 s to route, 18 s to splice, 21 s to check and 93 s for the GDS.

The project's equivalence proof (``make equiv`` on the changed netlist against the current RTL, hints from ``make synth-rtl``) gave EQUIVALENT, exit 0, in 49 s. On the unchanged L14 netlist against the current RTL it gave no proof (INCONCLUSIVE, exit 2: registers of the two designs differed in its runs and no relation between them was found), so the proof does not pass the base.

Masks that repeat
=================

Two builds of one commit gave GDS files that differed in their time stamps. ``scripts/merge_gds.py`` now writes the GDS without them. A clean rebuild of L14 from the release 1.4 sources gave the DEF of ``eco/base.sha256`` (79625cb2...7fed) and a GDS of sha256 21231165...698e, equal to the byte to a second merge of the same DEF, and ``eco/base.sha256`` now holds both. ``make eco`` fails when either differs, and ``make eco-faults`` plants a GDS hash of zeros.

Clock report on the DEF
=======================

Release 1.3 read L14's latest clock arrival at ss as 2.658 ns from the flow's database and 2.675 ns from the database read back from the DEF. Every flow stage sources the platform's layer resistances through ``read_constraints``, which stores a resistance for each via layer in the database. A DEF holds none, the technology LEF gives no via resistance, and the change stage wrote its database before it read the constraints, so every via of the read-back database extracted at 0 ohm. With less wire resistance the clock gate copies and tile buffers saw more of their load and slowed, 12.2 and 5.7 ps on the latest path. Setting the via values alone in the read-back database made its SPEF equal to the flow's on all 96,239 nets. The clock report now sources the platform's values after it reads a database, and the change stage before it writes one; both reads of L14 then give 2.658, 1.448 and 0.972 ns at ss, tt and ff, and the flow database's SPEF is unchanged to the byte.

Release sign-off
================

S22 is a trial: ``signoff run signoff/hulun_iboc.toml`` in a checkout of commit 2c9c965 beside the locked files, on a build of the same files that had been made step by step (the base rebuilt from ``eco/base_rtl`` with the DEF and GDS of ``eco/base.sha256``, then X4). It gave SIGNOFF PASS with 31 checks passed (``record`` among them), and every own check passed on its build. Its ``make signoff`` counterpart in a clean checkout of 2c9c965 stopped after 28 minutes in ``make eco-picture``, which read the bus names of the changed nets through a Tcl list and lost their escapes; commit 08fccef reads them by blanks and passes over a tie net that its spares all left.

S23 is ``make signoff`` in a clean checkout of 08fccef beside the locked files, with an empty build folder and eight threads. It rebuilt L14 (DEF and GDS equal to ``eco/base.sha256``), made X4 into L15 with the same DEF and GDS to the byte as S22's build (sha256 14e42022... and cc608584...), wrote and read back the views of L15 and ran the sign-off with ``--record`` and the own checks:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 172 s
    PASS  electrical   19 of 19 items passed, 581 s
    PASS  equiv        6 of 6 items passed, 762 s
    PASS  frozen       18 of 18 items passed, 769 s
    PASS  gatesim      22 of 22 items passed, 988 s
    PASS  rtl          7 of 7 items passed, 1679 s
    PASS  lvs          10 of 10 items passed, 1754 s
    PASS  drc          3 of 3 items passed, 3135 s
    SIGNOFF PASS hulun_iboc: 30 passed; not applicable: rebuilt, levels, faults, record

S22's 31 passed checks are these 30 and ``record``, which a run with ``--record`` does not judge.

S24 is ``signoff run signoff/hulun_iboc.toml --release --out build/signoff/release`` on S23's build:

::

    PASS  frozen       18 of 18 items passed, 766 s
    PASS  drc          3 of 3 items passed, 3026 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hulun_iboc: 31 passed; not applicable: rebuilt, levels, faults

S24 took 3,045 s. CI on clean clones with an empty HOME passed on 4881c7c in 1,719 s (with S23 beside it) and on 2b9cab1 in 1,380 s; it now makes the change, runs its planted faults, and runs the bench with ``saturate`` beside the flow.

The figures of L15 equal L14's but for the change's own: setup +0.364 ns, hold +0.069 ns, 195.80 mW against 195.78, IR drop 0.574% and 0.540%, clock pin slew 119 ps, port skew 0.229 ns. The frozen check allows changes on the 93 excepted nets alone (87 on mcon, 93 on met1, 69 on met4, 1 on via4 and met5), and reports cells_added, cells_removed, cells_resized and cells_moved 0 and nets_rerouted 93. The spare report of L15 gives 48 spares in use and 1,174 spare, 89 whole clusters, and 435.3 um from ``input161`` by the ring node to the nearest whole cluster (c93), a figure once c65 to c69 are in use.

Rehearsal E6, a spare flop on a leaf net and a scan chain
=========================================================

E6 rehearses a metal-only change that uses a spare flop on layout L14, the routed layout of release 1.3, with release 1.3's function kept. The spare flop of cluster c08 (``spare_c08_flop``, ``sdfrtp_1``) stands in for ``u_mpx_lowpass.partial_last$_DFF_PP0_``, a live ``sdfrtp_1`` with reset on clk_dsp. It takes the live register's D, SCD, SCE and RESET_B nets and drives its Q net, and the live register keeps its place and its inputs with Q open. The spare is clocked from the live register's own leaf buffer ``clk_dsp_leaf_468`` (``clkbuf_8``, 4 clock pins before the change), so both registers hang on one leaf, and the spare takes the live register's place on chain 6. The change list ``eco/rehearsal_flop.eco`` has 12 edits. Findings S1, S2 and S6 of the spare cell review are tried by it.

The register was chosen from the base DEF among the ``sdfrtp_1`` with reset on a free clk_dsp leaf buffer under 16 pins within 60 um of a spare flop, leaving out clusters c65 to c69, the counters and the pass sequencer, which the change list of release 1.4 uses. Distances are Manhattan, from cell origin to cell origin.

.. list-table:: Change list of E6
   :header-rows: 1

   * - pin of ``spare_c08_flop``
     - net
     - driver, distance from the spare
   * - D
     - ``u_mpx_lowpass.pair_last``
     - ``u_mpx_lowpass.pair_last$_DFF_PP0_``, 43.3 um
   * - SCD
     - ``u_mpx_lowpass.product_last``
     - previous flop of chain 6, 36.0 um
   * - SCE
     - ``net969``
     - ``rebuffer985``, 38.3 um
   * - RESET_B
     - ``net14939``
     - ``rebuffer14955``, 18.8 um
   * - CLK
     - ``clk_dsp_leaf_468_net``
     - ``clk_dsp_leaf_468``, 45.3 um (12.3 um to the leaf net's box, the spare report's reach)
   * - Q
     - ``u_mpx_lowpass.partial_last``
     - loads ``u_mpx_lowpass.product_last`` D at 36.0 um and the next flop of chain 6 (SCD) at 11.8 um

The live register lies 25.9 um from the spare.

Change stage
------------

The stage ran on a copy of the base in ``build/base``. Release 1.3's build of L14 holds its DEF (sha256 79625cb2...7fed), but its GDS carries the time stamps of the older GDS merge (sha256 ad1235fa...), so the base check of ``make eco`` refused it. The copy takes the DEF, SDC and netlist, which are equal to the byte to those of rel14, and the GDS without time stamps from the release 1.4 build folder, whose sha256 (21231165...) is the one in ``eco/base.sha256``::

    make eco ECO_BASE=build/base ECO_LIST=eco/rehearsal_flop.eco ECO_DIR=build/eco_flop \
      ECO_CONFIG=signoff/hulun_iboc_rehearsal.toml PNR_THREADS=4

    base sha256 matches eco/base.sha256
    excepted instance spare_c08_flop is a cell of the change list
    ECO EXCEPT PASS: the 7 changed nets are the frozen exceptions of signoff/hulun_iboc_rehearsal.toml
    router check of the whole layout: 0 violations, 0 antenna violations (base: 0, 0)
    timing of the changed layout: setup 0.193 ns at ss, hold 0.093 ns at ff, 0 slew and 0 capacitance violations
    SPLICE CHECK PASS
    GDS VIAS PASS

The stage held 96,467 nets as special wiring (1,498,107 shapes, at the same coordinates after the route), routed the seven changed nets in 11 s and took 128 s in all. The COMPONENTS section stayed byte-equal (412,558 lines), so no cell was added, removed, moved or resized.

.. list-table:: Changed nets of E6 (``build/eco_flop/eco.rpt``)
   :header-rows: 1

   * - net
     - pins before / after
     - wire before / after (um)
     - setup / hold at its driver (ns)
   * - ``u_mpx_lowpass.pair_last``
     - 3 / 4
     - 11.2 / 45.8
     - +7.860 / +0.229
   * - ``u_mpx_lowpass.product_last``
     - 3 / 4
     - 16.1 / 44.8
     - +7.642 / +0.251
   * - ``u_mpx_lowpass.partial_last``
     - 3 / 3
     - 22.9 / 35.4
     - +8.055 / +0.179
   * - ``clk_dsp_leaf_468_net``
     - 5 / 6
     - 50.5 / 94.7
     - +4.355 / +0.179
   * - ``net969`` (scan enable)
     - 10 / 11
     - 83.6 / 103.4
     -
   * - ``net14939`` (dsp reset)
     - 10 / 11
     - 93.9 / 111.8
     - +2.042 / +1.966
   * - tie net ``spare_c08_lo``
     - 14 / 9
     - 43.6 / 33.5
     -

The layout's worst setup and hold are those of the base, since the changed paths have several nanoseconds of setup slack and the worst hold paths lie elsewhere.

Clock, scan and hold
--------------------

``make eco-clock-report ECO_DIR=build/eco_flop`` passed at ss, tt and ff. The leaf gains one pin (clk_dsp 11,206 clock pins against 11,205 on the base), and its five registers arrive 41 ps later at ss with a clock pin slew of 0.118 ns against 0.080 ns. The latest arrival and the trunk figures do not move:

.. list-table:: Clock report, ``build/eco_flop/reports``
   :header-rows: 1

   * - corner
     - latest arrival (ns)
     - leaf ``clk_dsp_leaf_468``, arrival and slew at ss (ns)
   * - ss
     - 2.658 (base 2.658)
     - 2.442 and 0.118 (base 2.401 and 0.080)
   * - tt
     - 1.448
     -
   * - ff
     - 0.972
     -

``make scan-shift CHECK_NETLIST=build/eco_flop/5_final.v CHECK_DIR=build/checks_flop`` passed with resets inactive and active. The tracer follows the spare in the live register's place: chain 6 keeps its 745 flops, the spare is its 734th flop from ``scan_out[6]`` (read with a copy of the tracer that prints the position), and the scan flops on no chain are the 93 other spare flops and ``u_mpx_lowpass.partial_last$_DFF_PP0_``::

    scan chains: chain  6   745 flops  true  from u_mpx_lowpass.product_high[13]$_DFF_P_ to u_mpx_lowpass.partial_first$_DFF_PP0_
    scan chains: 11532 flops on chains, 94 scan flops on none
    SCAN SHIFT PASS (resets inactive)
    SCAN SHIFT PASS (resets active)

``make -o release fresh-hold RELEASE_DIR=build/eco_flop PNR_THREADS=4`` passed in func and shift mode. The option ``-o release`` keeps make from running the synthesis of the release 1.4 RTL, which the rehearsal does not use. No sign-off SPEF exists in the copy, so the script extracted the changed DEF with the platform's nominal rules. The same script on the base DEF gives the same worst slack, and the worst paths lie in the ring node and the input stage, away from the change:

.. list-table:: Fresh hold at ff_n40C_1v95, own extraction
   :header-rows: 1

   * - layout
     - func
     - shift
   * - base L14 (``build/base/5_final.def``)
     - +0.039 ns
     - not run
   * - E6 (``build/eco_flop/5_final.def``)
     - +0.039 ns, 0 endpoints below zero
     - +0.039 ns, 0 endpoints below zero

Faults, frozen check and equivalence
------------------------------------

``make eco-faults`` with the rehearsal's list, folder and configuration first failed on its own case ``live_output``, which joined ``_085881_`` Y to ``hold_rs0_full``, a net that only ``eco/saturate.eco`` creates, so the list was refused for "no net hold_rs0_full". The case now joins the pin to ``_022469_``, a net of the base, and every planted case was rejected for its own reason (another base sha256, an added cell, a live output, a trunk net, an open input, spares that the base already uses, a live input held at a tie, another net changed in the splice, a short on a changed net, a GDS without the change's vias, and an except list that misses a changed net).

``scripts/eco_except.py`` now also accepts, in the except list, the instances that the change list edits, which it reads from ``eco_changes.txt`` beside the changed net list. The frozen check needs the flop's name there, because the clock tree gains a sink. The planted except list of ``make eco-faults`` has no such file beside it, so there ``spare_c08_flop`` is reported as not a changed net too.

``signoff run signoff/hulun_iboc_rehearsal.toml --only frozen --out build/signoff/flop_frozen`` passed from the copy (no lock there)::

    PASS  frozen       18 of 18 items passed, 186 s
            note: clock_tree: frozen.except allows 1 changes

with cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 7.

The project's own proof of the changed netlist against release 1.3's RTL (an export of commit 248c063, whose two changed files equal ``eco/base_rtl``)::

    RTL_ROOT=<export of 248c063> make equiv EQUIV_NETLIST=build/eco_flop/5_final.v \
      EQUIV_DIR=build/equiv_flop EQUIV_HINTS=build/synth/stages EQUIV_THREADS=4

The proof ended INCONCLUSIVE (exit 2) after 3,000 s, with its budget spent and 1,041 compare points undecided. The same proof of the base netlist ended EQUIVALENT (exit 0) in about one minute. An undecided proof is not a pass, so the equivalence of E6 fails here and is open::

    diagnosis: 349 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 1041 compare points are not decided

The likely cause is the register match of the hints, which name ``partial_last``, whose Q is now open, while ``spare_c08_flop`` carries its function (reasoning, not run). A longer budget or a hint that pairs the spare with the RTL register was not tried.

Configuration
-------------

``signoff/hulun_iboc_rehearsal.toml`` is named ``hulun_iboc-rehearsal``. Its ``design`` is ``eco/base_design.json``, which lists release 1.3's two files in ``eco/base_rtl`` in place of ``rtl/input_stage.sv`` and ``rtl/pass_sequencer.sv``, and ``files.synth`` is the base's own netlist ``build/synth/hulun_iboc.v``. The change keeps release 1.3's function, so equivalence, the RTL checks and the bench must judge it against release 1.3's RTL. Against the current RTL the counters of release 1.4 would differ. The bench of that design file leaves out runs ``overrun`` and ``saturate``, because the testbench and model in the tree expect the counts to stop at 255 and fail on release 1.3's RTL. Release 1.3's own versions of those runs are not in the tree, so the counters' wrap is not checked by the rehearsal's bench. The frozen table starts from ``build/base/5_final.def`` and excepts ``spare_c08_flop``, the leaf net and the other six changed nets.

Sign-off, and what stays open
-----------------------------

- The whole sign-off of E6 is ``signoff run signoff/hulun_iboc_rehearsal.toml --record`` in a checkout of 4881c7c beside the locked files with the rehearsal's files added and its build folder, run while S24 ran. It gave SIGNOFF PASS with 30 checks passed (figures recorded under ``hulun_iboc-rehearsal`` in ``signoff.csv``); the lock compares the RTL only, since the configuration has its own name::

      PASS  lock         1 of 1 items passed, 0 s
      PASS  bench        13 of 13 items passed, 138 s
      PASS  frozen       18 of 18 items passed, 779 s
      PASS  clocks       16 of 16 items passed, 785 s
      PASS  equiv        6 of 6 items passed, 987 s
      PASS  drc          3 of 3 items passed, 3100 s
      SIGNOFF PASS hulun_iboc-rehearsal: 30 passed; not applicable: rebuilt, levels, faults, record

  with cells_added, cells_removed, cells_resized and cells_moved 0, nets_rerouted 7, setup +0.364 ns, hold +0.069 ns and 195.79 mW. The sign-off's equiv check passed although the named register now drives nothing; the reasoning below that it could fail did not hold.
- The sign-off's equiv and rtl checks match registers by name (design review K5). The function of ``partial_last`` now lies in ``spare_c08_flop`` and the named register drives nothing, so these checks could have failed; both passed in the whole sign-off above. The project's own proof of E6 stays undecided (above) and is listed open.
- Shift hold was judged at ff with the own extraction only. The scan shift simulation runs without delays, as for K12.
- The change list departs from the specification (section Spare flops) in one point. There a live scan flop that a spare replaces keeps its Q on its chain and only its functional loads move. In E6 the spare takes the live register's place on chain 6 and the live register's Q is open, so the chain keeps its length and order, the spare is loaded and observed in shift, and the live register is on no chain. Either the specification states this second way or the list moves only ``product_last`` D to a new net of the spare and leaves the spare's SCD and SCE on the tie.
- The specification joins the spare's CLK to the leaf net on met1 to met3. The change stage routes every changed net on met1 to met5, and the leaf net ``clk_dsp_leaf_468_net``, on met1 and met2 alone in the base, now has 12 met4 and 3 met5 shapes with 5 via4 (read from the changed DEF). The clock report judges trunk nets only and passes. A limit of the top layer for tapped leaf nets is missing in the change stage, and this miss stays listed.
