================================
Clock root slew, runs S40 to S42
================================

Cause
=====

On layout L16 (release 1.7) the inputs of the four centre inverters of clk_dsp read up to 0.4039 ns of slew at ss in func and shift, over the grade SDC's clock path limit of 0.40 ns (``set_max_transition -clock_path 0.400 [all_clocks]``). The sign-off passed L16, because its electrical check judges slew against Liberty's limit and the SDC's data limit of 0.75 ns only, and OpenSTA's own max slew report leaves the clock path limit out as well. The flow's screens read less: on the parasitics of the clock report and of the change stage, both from the layout tool's extraction, OpenSTA gives 0.3953 ns at the same pins.

The root inverter (``clkinv_16``, the largest clock inverter of the library) stands beside the south pin and drives one met4 run of 1,122 um up the spine, whose end reaches the four centre inverters through about 55 um of met3. Read with OpenSTA on the sign-off's parasitics of L16 at ss:

.. list-table::
   :header-rows: 1

   * - pin or net
     - figure
   * - root output ``clk_dsp_root/Y``
     - 0.3739 ns
   * - centre inverter inputs
     - 0.4028 to 0.4039 ns
   * - ``clk_dsp_root_net``
     - 0.2012 pF of wire (0.079 pF of it coupling), 0.143 to 0.163 pF of pins, 309 ohm from the root to the top of the run
   * - next highest clock pins, the tile drivers of tile row 6
     - 0.3943 to 0.3950 ns

The extraction rules of the sign-off give met4 and met5 one resistance per micron, 0.232 ohm, whatever the wire's width (the rules hold one width for each layer), and met3 1.66 ohm per micron. The run at the trunk rule's 0.60 um therefore reads as resistive as a minimum-width wire, and the 30 ps between the root's output and the centre inputs come from its RC. The layout tool's extraction gives the double-width wire its lower resistance (231 ohm over the whole net against 404), and so read 7 ps there.

Attempts
========

Each trial worked on the routed layout L16 of a clean checkout of cee005e, and each was judged with OpenSTA on an extraction made as the sign-off makes its own (the kit's max rules, cut resistances of the kit's technology LEF), which gave 0.4039 ns on L16 itself.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - centre inputs at ss (ns)
     - result
   * - R1
     - metal only: the root net routed again under a rule of 0.60 um width and 1.5 um spacing on met4, with the 28 signal nets within 1.95 um of its run ripped up and routed with it
     - 0.4420
     - worse: the router left the old track and jogged through met3 and met2 (1.66 ohm per micron in the extraction); wire 0.196 pF
   * - R2
     - metal only: the root net alone first under 2.0 um spacing, the 38 nets within 2.9 um of its run ripped up and routed after it
     - 0.4150
     - worse; wire 0.207 pF
   * - R3
     - metal only: as R2 with 1.2 um spacing and the 28 nets within 2.2 um
     - 0.4045
     - no gain; wire 0.200 pF
   * - R4
     - bound for any route of the run: the sign-off's parasitics of L16 with the met3 at the top cut to a seventh of its resistance and the jogs at the bottom to 0.6
     - 0.3989
     - at the limit with no margin, so no metal-only route of the run closes it
   * - B1
     - one ``clkbuf_16`` placed at the centroid of the four inputs in place of three fill cells, the inputs moved to its output, the root net routed again from scratch
     - 0.2836 (buffer input 0.2713)
     - slew closed, but the rerouted run went 285.5 um below met4 and had met4 pieces at 0.33 um, and the clock report failed
   * - B2
     - B1 with the root's run kept: the pieces of the old wire inside the box around the centre inverters taken off, the router joining the run's end to the buffer
     - 0.2841 (buffer input 0.2357)
     - closed; 28.2 um below met4 for the root net's two pins, 62.1 um for the buffer net's five (allowances 40 and 100); clock report passes at ss, tt and ff

Spare cells could not take the load in metal only either. The clusters' ``buf_4`` drives one centre inverter within the limit but not two (0.40 ns at 0.09 pF at ss), so each inverter would need its own, and the four nearest ``buf_4`` stand 74 to 215 um from the inverters that they would drive, which would part the four groups' arrivals by about 0.1 ns. A second root inverter at the pin would double the clock pin's load and add a second 1,120 um trunk through the busiest met4 column of the spine.

B2 is ``flow/eco_clock.tcl``, release 1.8's change: layout L17 is L16 with the buffer ``clk_dsp_centre_feed`` and a ``fill_4`` in place of the fill cells ``FILLER_414_2785``, ``FILLER_414_2793`` and ``FILLER_414_2801`` at (1289.38, 1134.24) um, the centre inverters' inputs on its output net ``clk_dsp_centre_feed_net``, and ``clk_dsp_root_net`` from the root to the buffer. The root drives 0.204 pF now, and the buffer 0.155 to 0.175 pF.

The change is not metal-only: the base layers change at the buffer's place, and the chip needs new masks of every layer there. It adds 0.26 ns of insertion delay at ss (latest 2.916 ns, mean 2.636 ns, against 2.658 and 2.378 ns), which the chip's balance of clk_dsp must take (Hulun-IBOC integration notes, section Clocks and insertion delay).

Own check
=========

``scripts/clock_slew.tcl`` (``make clock-slew``) stands in for the part of the electrical check that the sign-off leaves out: it walks each clock's network from its port through buffers, inverters and clock gates to the register and macro clock pins and judges every pin of it against the SDC's clock path limit, in func and shift at ss, tt and ff, on the parasitics of the build's sign-off run. On L16, with its own extraction made as the sign-off's (``CLOCK_SLEW_EXTRACT=1``, which also serves where no sign-off ran), it failed as it should:

::

   clock path slew at ss, hulun_iboc_func.sdc, 5_final.def; parasitics: extracted here with the max rules and the cut resistances of sky130_fd_sc_hd__nom.tlef (mcon 9.30, via 4.50, via2 3.41, via3 3.41, via4 0.38 ohm)
   limit 0.400 ns (set_max_transition -clock_path in grade.sdc); 16204 pins on 2321 nets of the clock network of clk_dsp, clk_ring
   CLOCK SLEW FAIL: 4 pins over 0.400 ns
     clk_dsp_centre_south_outer/A 0.4039 ns
     clk_dsp_centre_south_inner/A 0.4036 ns
     clk_dsp_centre_north_outer/A 0.4032 ns
     clk_dsp_centre_north_inner/A 0.4028 ns

A first version of the check's extraction read only two of the five cut resistances from the kit's technology LEF, gave 0.3973 ns at the same pins and passed L16. It now reads the LEF line by line and fails on a cut layer of the design without a resistance; the figures above are the fixed version's, on a clean checkout of cee005e with the script of commit 8a8b2e6, in 140 s at four threads.

``make clock-slew-faults`` plants a ``clkinv_1`` as the clock root in a copy of the routed DEF and passes only when the check fails with the root's output among the pins over.

Runs
====

All three ran in clean checkouts of f4fbcfa beside the locked files with empty build folders, the six-lane one on eight threads and the derivative's on four, side by side.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
     - figures
   * - S40
     - ``make signoff``: L14 rebuilt to ``eco/base.sha256``, L16 made by ``make eco``, L17 by ``make eco-clock``, then ``signoff run signoff/hulun_iboc.toml --record`` and ``make checks``
     - SIGNOFF PASS, 30 passed; every own check passed
     - setup +0.384 ns at ss, hold +0.070 ns at ff, 45 of 45 slack items; electrical 19 of 19; frozen 18 of 18, cells_added 1, nets_rerouted 102; clocks 16 of 16, port skew 0.230 ns, clock pin slew 119 ps at tt; power 195.83 mW; IR drop 0.574% / 0.540%; DRC 0 markers, LVS 10 of 10; clock path slew at most 0.3950 ns at ss, 0.2696 ns at tt, 0.1972 ns at ff in func and shift (own check); clock report at ss, tt and ff: latest 2.916, 1.594 and 1.074 ns; fresh hold +0.097 ns
   * - S41
     - ``make l3-signoff``: D3 rebuilt (DEF sha256 f22c2bb9..., GDS 2dc221d7..., as S35), ``signoff run signoff/hulun_iboc_l3.toml --record`` and ``make l3-checks``
     - SIGNOFF PASS, 29 passed; every own check passed
     - S35's figures; clock path slew at most 0.3753 ns at ss (``clk_dsp_centre_south_outer/A``), 0.2393 ns at tt, 0.1770 ns at ff; its planted fault fails with 43 pins over
   * - S42
     - ``signoff run signoff/hulun_iboc.toml --release --out build/signoff/release`` on S40's build
     - SIGNOFF PASS, 31 passed
     - frozen 18 of 18, record 16 of 16; DRC 2,848 s

The DEF and GDS of L17 in S40 equal those of the trial build on cee005e with the working copy of the scripts (DEF sha256 e7073a0a...), and the DEF of L16 that of release 1.7's build there (0825f320...). CI on a clean clone of 20873af with an empty HOME passed in 1,425 s beside the last part of S40, the clock slew check at ss on its own extraction and its fault among the six-lane checks (0.3950 ns; the weak root 2.886 ns), and on a clean clone of a470e52, the commit of these records, alone in 1,409 s (six-lane route 695 s, metal-only changes 141 s, clock change 133 s, derivative's route 228 s).

Noticed and left: the tile drivers of tile row 6 read 0.3950 ns, 5 ps under the limit, on L16 and L17 alike (Hulun-IBOC design review, K5); the flow's own screens still read the layout tool's extraction (K2); release 1.8 changes the base layers at one spot, so the chip needs every mask again (K3).
