=================
Integration notes
=================

Hulun-IBOC is delivered as a hard block, ``hulun_iboc``, of 2576.92 x 2227.68 um on sky130hd, and its three-lane derivative, ``hulun_iboc_l3``, as a second one (section Three-lane derivative). It carries its own power grid and has pins on all four edges. The chip places it with the front-end decimator on its west side, the OFDM demodulator on its east side and the register ring along its north edge. Every figure below, apart from those of section Three-lane derivative, names the layout and run that produced it. The layout of record of release 1.8 is L17, L16 of release 1.7 with one clock buffer (section Clock buffer of release 1.8); run S40 is ``make signoff`` in a clean checkout of commit f4fbcfa, and the clock figures come from it. Figures that the changes since release 1.4 left as they were come from layout L15, the layout of record of release 1.4, or from L16. L15 is release 1.3's layout L14 with the metal-only change of ``eco/saturate.eco``, and L16 adds that of ``eco/snapshot.eco`` (section Metal-only changes). Run S23 is ``make signoff`` in a clean checkout of commit 08fccef, which rebuilt L14, made the change, wrote and read back the views of L15, and ran the sign-off and the project's own checks on L15. Layout L14 (release 1.3) had the same outline, pins and clocks, as had L11 (release 1.2, run S14) and L9 (release 1.1, run S11).

Hand-off views
==============

``make views`` writes the views from the routed database of the final stage into ``build/handoff`` (the folder can be moved with ``HANDOFF_DIR``). It then reads every view back once with the kind of tool that will take it, and the target fails if a view cannot be read or disagrees with the routed design. Logs, the layout tool's own outputs and the constraints used for the timing models stay in ``build/handoff/work``. The views are rebuilt when the contents of their inputs change. The views of a release since 1.4 are those of its changed layout, which ``make release-views`` writes and reads back in the same way, since release 1.8 into ``build/eco_clock/handoff`` (up to release 1.7 into ``build/eco/handoff``). It then checks that the LEF lists the 272 pins in the order of the base's LEF.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff``
     - made from
     - read back by, and held to
   * - layout
     - ``hulun_iboc.gds``
     - the routed DEF with the cell and SRAM layouts merged in, pin shapes also on the drawing datatype
     - KLayout: one top cell, one instance for every DEF component of the same master, the twelve SRAMs at their DEF place and orientation
   * - abstract
     - ``hulun_iboc.lef``
     - the layout tool's abstract, pins put in the order of the port table by ``scripts/views_lef.tcl``
     - the layout tool's LEF reader: pin order, the layer and place of every pin against the routed design, obstructions over the rest of the block
   * - timing
     - ``hulun_iboc_ss.lib``, ``hulun_iboc_tt.lib``, ``hulun_iboc_ff.lib``
     - one session for each corner, derates completed by ``scripts/views_liberty.tcl``
     - the timer: one cell, every port with its direction, the checks and arcs of every clocked port, output arrivals against the flat design
   * - parasitics
     - ``hulun_iboc_ss.spef``, ``hulun_iboc_tt.spef``, ``hulun_iboc_ff.spef``
     - the layout tool's extraction with the kit's RC rules (max, nominal, min)
     - the timer, with the netlist: every driver that has a load is annotated
   * - netlist
     - ``hulun_iboc.v``
     - the final routed netlist, with the scan flops and the stitched chains
     - the timer: every cell but fill and tap cells has a timing view
   * - constraints
     - ``sdc/constraints/hulun_iboc_func.sdc`` and ``hulun_iboc_shift.sdc``, the boundary and crossing files they source, ``sdc/build/grade/grade.sdc``
     - the committed constraints and the grade set-up, laid out as the sign-off reads them
     - the timer, with netlist and SPEF: func at ss, tt and ff, shift at ss, with no warning
   * - grade set-up
     - ``grade/grade.tcl``, ``grade/grade.sdc``, ``grade/clock_ndr.tcl``
     - ``scripts/grade.tcl`` run on the installed kit
     - (the constraints above source ``grade.sdc``)
   * - spare cells
     - ``hulun_iboc_spares.csv``
     - ``scripts/spares.py`` on the routed DEF: instance, cell, place (um), orientation, cluster and state of every spare
     - the layout tool, on the routed database: every row's instance with its cell, place and orientation, and every spare of the database in the list

The mode constraints source ``/opt/signoff/sdc.tcl`` of the sign-off command, whose ``at_mean_arrival`` sets each port delay against the register whose clock arrival lies nearest the mean. A chip flow without that file replaces the two ``at_mean_arrival`` lines by ``-clock`` and a ``-reference_pin`` of its own choice.

In run S23 the views of L15 took about 120 s on eight threads, writing and reading back together, and those of the base L14 took 118 s (run S14: 170 s while other runs shared the machine, run S11: 57 s).

The grade script may only tighten the kit's figures. ``make grade-faults`` runs it on a kit in which one file at a time is replaced by a bad case from ``tests/cases/grade_*``, and passes only when the script stops on each with its own message and writes no ``grade.sdc``. The script stops on a cell library that counts time in ps or has no slew limit, on a kit slew or fanout limit tighter than the grade's figure, on an SRAM view without hold checks and on a technology LEF without met5, and the target passes on all six cases.

Timing models
=============

Each model is written in a session that has its corner alone, because a model written with several corners loaded takes the slow corner's clock-to-output delay at the fast one.

.. list-table::
   :header-rows: 1

   * - model
     - cell library
     - RC rules
     - SRAM view
   * - ``hulun_iboc_ss``
     - ``ss_100C_1v60``
     - max
     - typical, 10% variation
   * - ``hulun_iboc_tt``
     - ``tt_025C_1v80``
     - nominal
     - typical, 10% variation
   * - ``hulun_iboc_ff``
     - ``ff_n40C_1v95``
     - min
     - typical, 10% variation

The models are written from the functional constraints with every ``set_driving_cell`` left out, since the timing model counts a port's driving cell into every arc. The output load of 20 fF stays. ``scan_en`` and ``test_mode`` are held at 0, so the models are of func mode only and carry no arcs on those two pins. Shift-mode timing at the chip uses the netlist, the SPEF and the shift constraints.

Every model carries the grade set-up's derates, as the sign-off timing does at every corner: 0.95 early, 1.1025 late on cells (variation and aging) and 1.05 late on wires. The layout tool takes these derates into the setup, hold and pulse-width checks of the model, but writes the clock-to-output and clock tree delays without them. ``scripts/views_liberty.tcl`` therefore scales those tables, the early ones by 0.95 and the late ones by 1.1025. The late factor is that of the cells, so the wire share of those paths is derated by about 5% more than the flat timing does. The read-back times each model in a wrapper with the same load and an ideal clock, and compares its output arrivals with the flat design's in the session that wrote it.

.. list-table:: Output arrivals of the model less those of the flat design, 149 outputs, rise and fall, layout L16, run S36 (L15 in run S23 gave the same)
   :header-rows: 1

   * - corner
     - late arrivals (ns)
     - early arrivals (ns)
   * - ss
     - +0.0002 to +0.0155
     - -0.0033 to -0.0002
   * - tt
     - +0.0002 to +0.0074
     - -0.0029 to -0.0005
   * - ff
     - +0.0006 to +0.0070
     - -0.0013 to -0.0001

Without the scaling, the late arrivals of the ss model lay 0.20 to 0.62 ns before the flat ones and the early arrivals 0.10 to 0.30 ns after them, and the read-back rejects that model. The input checks were taken as the layout tool wrote them and were not compared with flat timing. The layout tool warns that a model leaves out exceptions given with ``-through`` or ``-to``. The resets carry setup arcs against both clocks, from the 10 ns bound of the constraints, and no hold arcs.

Clocks and insertion delay
==========================

``clk_dsp`` enters at the middle of the south edge and ``clk_ring`` at the middle of the north edge, both on met4 at x = 1289.08 to 1289.68 um. The constraints drive both with ``sky130_fd_sc_hd__clkbuf_8``. The clk_dsp pin sees 0.043 pF, the input of the root inverter and its short stub. The two clocks are asynchronous, and every path between them inside the block is bounded to 10 ns.

.. list-table:: Insertion delay of clk_dsp, layout L17, run S40 (L16 in run S36 in brackets)
   :header-rows: 1

   * - corner
     - latest (ns)
     - earliest (ns)
     - mean of latest (ns)
     - gated / free / macro mean of latest (ns)
     - mean at the registers (ns)
     - model, latest / earliest (ns)
   * - ss, 1.60 V, 100 C, aged
     - 2.916 (2.658)
     - 1.918 (1.696)
     - 2.636 (2.378)
     - 2.661 / 2.588 / 2.688
     - 2.429 (2.201)
     - 2.749 / 1.767 (2.490 / 1.543)
   * - tt, 1.80 V, 25 C
     - 1.594 (1.448)
     - 1.086 (0.960)
     - 1.462 (1.315)
     - 1.467 / 1.452 / 1.476
     - 1.385 (1.258)
     - 1.502 / 1.001 (1.356 / 0.875)
   * - ff, 1.95 V, -40 C
     - 1.074 (0.972)
     - 0.741 (0.653)
     - 0.987 (0.884)
     - 0.988 / 0.985 / 0.992
     - 0.942 (0.855)
     - 1.011 / 0.683 (0.909 / 0.595)

The latest, earliest and mean of latest arrivals are taken over all 11,205 flop and macro clock pins of clk_dsp by the clock report of L17 (``make eco-clock-report``, run S40), with the clkbuf_8 driver; the report lists every pin with its arrival, slew and kind, and every trunk net with its layers, lengths and widths. The mean at the registers is the one that the port budgets count from, midway between early and late arrival at every register that the clock tree drives, from sign-off run S40. The model columns are the clock tree paths of the Liberty views of run S40, at an ideal clock pin. The clock buffer of release 1.8 adds one cell to every clk_dsp path, 0.26 ns at ss (section Clock buffer of release 1.8); before it, the changes left the clock tree of L14 as it was. For clk_ring, the clock report gives 1.297 / 1.101 ns latest / earliest at ss, and run S40 a mean arrival at the registers of 1.184 ns at ss, 0.673 ns at tt and 0.456 ns at ff. Release 1.1 had its mean at the clk_dsp registers at 2.335 ns at ss, because its tree had a row level more.

The chip balances ``clk_dsp`` so that the decimator's and the demodulator's registers take the clock when the block's registers take it on average, 2.43 ns after the pin at ss in run S40 (2.20 ns up to release 1.7). Their short trees need that much delay ahead of them. Every clock pin lies six cells from the port (Hulun-IBOC floorplan and clocking, sections Clock and Clock buffer), the latest at 2.92 ns at ss against the specification's limit of 4.0 ns, and the registers on port paths lie within 0.230 ns of their mean (run S40, limit 0.5 ns). The clock trunks run on met4 at 0.60 um, with short met5 hops at 3.20 um; the clock pin slew at tt is 119 ps at most (run S40, limit 150 ps). Every pin on a clock path, the trunk buffers' and inverters' inputs among them, stays under the grade SDC's clock path limit of 0.40 ns, the highest at 0.395 ns at ss (own check on run S40's parasitics, Hulun-IBOC own checks, section Clock path slew).

Port budgets
============

The budgets count from the mean clock arrival at the block's registers. An input delay is the time from that instant to the data at the pin, and an output delay is the time the outside needs before the next edge. Every input and output is registered at the port, behind one buffer.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge, layer
     - clock
     - delay, max / min (ns)
   * - samples
     - ``bb0_*``, ``bb1_*``
     - west, met3
     - clk_dsp
     - input 4.0 / 0.0
   * - sidebands
     - ``sb0_*``, ``sb1_*``
     - east, met3
     - clk_dsp
     - output 4.5 / 0.0
   * - MPX
     - ``mpx0_*``, ``mpx1_*``
     - east, met3
     - clk_dsp
     - output 5.5 / 0.0
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - north, met2
     - clk_ring
     - input and output 16.0 / 0.0
   * - scan, func mode
     - ``scan_in[14:0]``, ``scan_out[14:0]``; ``scan_in[15]``, ``scan_out[15]``
     - south, met2
     - clk_dsp; clk_ring
     - input and output 5.0 / 0.0
   * - resets
     - ``rst_dsp_n``; ``rst_ring_n``
     - south, met2; north, met2
     - none (asynchronous)
     - at most 10.0 from the pin to every register that it reaches, in func and shift
   * - every data port, shift mode
     - all but clocks and resets
     - as above
     - the chain's or the port's clock, 50 ns
     - input and output 10.0 / 0.0

Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs load 20 fF in the constraints. The SRAM address and mask pins have a slew limit of 0.04 ns in their view, which no cell of the kit meets. The layout holds them to 0.40 ns, and the sign-off lists them as macro pins.

Resets
======

``rst_dsp_n`` and ``rst_ring_n`` are asynchronous and active low. Each must stay low for at least 200 ns. They may be asserted and released in either order, alone or together. Each is synchronized in its own domain, and both assertion and release take effect on a clock edge of that domain.

.. list-table::
   :header-rows: 1

   * - reset
     - at the ports while it is low
     - after its release
   * - ``rst_dsp_n`` alone
     - ``sb*_valid`` and ``mpx*_valid`` fall on the edge on which the domain enters reset, so a transfer in flight is dropped whole, and the data outputs may take that transfer's value on the same edge; samples are ignored and not counted; status reads 0; the ring keeps forwarding and answering
     - the banks are initialized, then a whole configuration copy runs, and only then are samples taken again
   * - ``rst_ring_n`` alone
     - ``ring_out_valid`` falls on the entry edge; no flit is accepted or forwarded; samples and outputs go on with the last configuration
     - the registers hold their defaults, and a whole copy loads them into the dsp side
   * - both
     - as for each reset alone
     - as for each reset alone, samples once the copy after both releases has landed

After the release of ``rst_dsp_n`` the block takes every sample that its input register takes from the 259th clk_dsp edge after the pin rises. The init writes 256 words and ends on the 258th edge (Hulun-IBOC specification, section Memories), and an edge less than 10 ns after the pin rises may not count. Samples also wait for the first configuration copy, which lands within 170 ns of the later release of the two resets. When ``rst_ring_n`` is released later than ``rst_dsp_n``, every sample from 170 ns after its release is taken, or from the 259th clk_dsp edge if that comes later. A sample before that bound may be taken or ignored, so the chip must hold the decimator's stream back until then.

Supplies and power grid
=======================

``VPWR`` and ``VGND`` are the block's met5 straps, 1.6 um wide at a pitch of 27.2 um, 81 for each rail. They run across the whole block from the west edge to the east edge, where the chip's grid joins them. Inside the block the grid has met1 rails on the cell rows and met4 straps of 1.6 um, one of each net every 217.12 um, and the met5 straps also join the met4 ``vccd1`` and ``vssd1`` rings of the twelve SRAMs.

The specification allows a static drop of 2% on each rail, taking 5 mW for every SRAM macro, and this limit is shared between the block and the chip, whose drops add. The sign-off feeds each rail at one met5 point at each end of each of its straps, 162 points for each rail on the west and east edges (``signoff/feed_points.toml``, written from the layout by ``scripts/feed_points.py``), which is where the chip joins them. The chip must hold those points at the supply within its own share of the 2%.

.. list-table:: Static drop with the strap-end feeds
   :header-rows: 1

   * - run
     - layout and power at tt
     - VGND
     - VPWR
   * - S40 (release 1.8)
     - L17, 195.83 mW
     - 0.574% (10.3 mV)
     - 0.540% (9.7 mV)
   * - S36 (release 1.7)
     - L16, 195.81 mW
     - 0.574% (10.3 mV)
     - 0.540% (9.7 mV)
   * - S23 (release 1.4)
     - L15, 195.80 mW
     - 0.574% (10.3 mV)
     - 0.540% (9.7 mV)
   * - S14 (release 1.2)
     - L11, 194.84 mW
     - 0.616% (11.1 mV)
     - 0.567% (10.2 mV)
   * - IR1 (release 1.1)
     - L9, 222.2 mW
     - 0.669% (12.0 mV)
     - 0.599% (10.8 mV)

In runs S23 and S36 the worst points lie in the band between the middle and the north macro rows, on VGND in its east half (1862, 1499 um) and on VPWR in the spine (1283, 1371 um). On L11 (run S14) they lay in the east band below the middle macro row. Run S11, which fed the rails along the whole length of every strap, found 0.23% (4.07 mV) on L9.

Met5 is the kit's top layer, and the abstract obstructs it everywhere but on the pin shapes, so the chip joins the straps at their ends on the west and east edges.

Layers
======

The block uses li1 and met1 to met5 over its whole area: signals on met1 to met5, the clock trunks on met4 and met5, and the grid on met1, met4 and met5. The abstract obstructs the wells, li1 and met1 to met5 over the whole block apart from the pin shapes, so the chip routes nothing across it. Its pins lie on the block edge and reach 0.485 um (met2), 0.8 um (met3) or 2 um (met4) into it.

.. list-table:: Pins by edge and layer, runs S11, S14 and S23
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - met3
     - 66 (``bb0_*``, ``bb1_*``)
   * - east
     - met3
     - 100 (``sb0_*``, ``sb1_*``, ``mpx0_*``, ``mpx1_*``)
   * - north
     - met2
     - 67 (``ring_in_*``, ``ring_out_*``, ``rst_ring_n``)
   * - north
     - met4
     - 1 (``clk_ring``)
   * - south
     - met2
     - 35 (``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``rst_dsp_n``)
   * - south
     - met4
     - 1 (``clk_dsp``)

Test
====

In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at 20 MHz. ``test_mode`` opens every clock gate and passes each reset pin around its synchronizers, so that shifting never resets a domain. In func mode both pins must be 0. Before func operation, ``test_mode`` and ``scan_en`` return to 0 and both resets are applied. The 16 chains run from ``scan_in[n]`` to ``scan_out[n]``. Each is sampled and launched on the rising edge of its own clock, and in func mode ``scan_out`` shows the last flop of its chain and carries no function.

.. list-table:: Scan chains of layout L16, scan shift check of run S36 (L15 in run S23 gave the same)
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 14
     - clk_dsp
     - 745 or 746
   * - 15
     - clk_ring
     - 353

The chains hold 11,532 flops. The 94 spare flops are on no chain, and the change of release 1.4 uses none of them, so the chains are those of L14.

While ``test_mode`` is 1 each reset pin acts without its synchronizers. ``rst_dsp_n`` low clears the clk_dsp flops at once and, in a capture cycle, the clk_ring half of the handshakes at the next clk_ring edge. ``rst_ring_n`` low clears the clk_ring flops at once and, in a capture cycle, the clk_dsp half at the next clk_dsp edge. The shift constraints time each pin to all of these within 10 ns: the worst path takes 9.70 ns at ss in ``hulun_iboc`` (run S36, slack +0.647 ns) and 7.93 ns in ``hulun_iboc_l3`` (run S35, slack +2.398 ns). A tester may hold either reset high or low through any number of shift and capture cycles. It may change a reset at least 10 ns before the next rising edge of both clocks and no sooner than 5 ns after the last one, and every flop then takes the change on the same edge. While a reset is low, the flops of its domain hold their reset values, and the chains shift those values through them. The 5 ns after an edge are not timed, because the reset pins have no hold check in either mode. They cover the latest clock arrival at a flop at ss (2.916 ns in ``hulun_iboc``, run S40, and 2.497 ns in ``hulun_iboc_l3``, run S35) and the removal time of the reset flops, under 1 ns at ss within the layouts' slew limits.

Metal-only changes
==================

The block carries spare cells in its base layers, so that a fix found after the base masks are made needs new mcon, metal and via masks only. The 94 clusters of 13 cells stand along the middle of every band and in the spine (Hulun-IBOC floorplan and clocking, section Spare cells), and the hand-off views list every spare in ``hulun_iboc_spares.csv`` with its instance, cell, place, orientation, cluster and state (spare or used). While spare, a cell has every input on its cluster's tie net and its output open, and no spare is on a clock net or a scan chain.

A change holds the base fixed: every cell and its place (fill, taps and diodes too), the clock tree's cells, places and sinks, the ports, pin shapes and pin order, and the outline. Only connections change, and only the nets whose pins change are routed again, on met1 to met5 with their mcon and vias. Every other wire stays as in the base, the clock trunks on met4 and met5 at double width among them. A live gate that a spare replaces keeps its place with its output open.

A change is written as a list of pin edits, one a line, with ``#`` comments:

.. list-table::
   :header-rows: 1

   * - line
     - effect
   * - ``create_net NET``
     - a new net
   * - ``disconnect INST PIN``
     - takes the pin off its net
   * - ``connect INST PIN NET``
     - puts the pin on a net

``make eco`` runs the changes of ``eco/saturate.eco`` and ``eco/snapshot.eco``, in that order, or of the lists that ``ECO_LIST`` names, on the routed base in ``build/flow``, or on the one that ``ECO_BASE`` names, and writes the changed layout into ``build/eco``. The sha256 of the base DEF and of the base GDS must equal those in ``eco/base.sha256``, those of the release build, so a change always starts from the layout that went to masks. The GDS is written without time stamps, so that two builds of one layout give the same bytes. The stage refuses a list that adds, removes, moves or resizes a cell, connects a live cell's output, touches a trunk net, uses a spare that is not spare in the base, or leaves any input without a net. It applies the edits in a scratch session read from the base DEF, holds every other net as special wiring, routes the changed nets alone, splices their statements into the base DEF and checks that every other line is unchanged. It then checks the changed nets for router and antenna violations, times the layout at ss and ff, compares the vias of DEF and GDS, and writes the DEF, GDS and netlist. ``make eco-views`` writes the hand-off views of the changed layout, and ``make eco-clock-report`` runs the clock report at ss, tt and ff on it. The sign-off configuration of the release (``signoff/hulun_iboc.toml``) judges the changed layout and has a frozen table whose start is the base DEF and which keeps the base layers, placement, clock tree, ports, pins, pin order and outline, with the changed wiring allowed on mcon and the metal and via layers only. Its ``except`` names the nets whose pins the change list changes, and the change stage fails when that list differs from the nets that it changed.

A change that keeps the function, such as a repeater or a spare gate standing in for a live one, is judged against the release's RTL and synthesized netlist. A functional change needs its RTL change and a new synthesis, which the configuration's ``design`` and ``files.synth`` then name, so that equivalence compares the changed layout with the new netlist. Releases 1.4 and 1.7 are such changes: ``rtl/`` holds their RTL, ``make synth-rtl`` synthesizes it with the release flow's settings into ``build/synth_rtl``, and the base is built from release 1.3's versions of the three files that they changed, kept in ``eco/base_rtl/``.

Releases 1.4 and 1.7 change the masks of mcon, met1, via, met2, via2, met3, via3, met4, via4 and met5. Every other mask is that of release 1.3: the wells, diffusions, implants, poly, licon and li1, with every cell, tap, fill cell and diode in its place. The changed wiring is that of the 98 nets of the two change lists (93 of release 1.4 and 5 of release 1.7), 1,222 spare cells less the 50 that they use stay spare, and the pins, their order and the outline are unchanged. A change that uses a spare flop clocks it from a leaf cell within 100 um that has room (Hulun-IBOC specification, section Spare flops) and lists it under the frozen table's ``except``, because the clock tree then gains a sink. A flop that joins a scan chain changes the chain's length and the test patterns.

Clock buffer of release 1.8
===========================

Release 1.8 changes the base layers at one spot, and is the first change since release 1.3 that is not metal-only. On layout L16 the inputs of the four centre inverters of clk_dsp read up to 0.4039 ns of slew at ss on the sign-off's parasitics, over the grade SDC's clock path limit of 0.40 ns, and no route of the root's met4 run closed it (Hulun-IBOC run records, section Clock root slew). Layout L17 is L16 with one clock buffer, ``clk_dsp_centre_feed`` (``sky130_fd_sc_hd__clkbuf_16``, R0), at (1289.38, 1134.24) um, between the root's run and the four centre inverters, and a ``sky130_fd_sc_hd__fill_4`` at (1298.58, 1134.24) um, in place of the three ``fill_8`` cells ``FILLER_414_2785``, ``FILLER_414_2793`` and ``FILLER_414_2801``. The centre inverters keep their places and take their inputs from the buffer's net ``clk_dsp_centre_feed_net``; ``clk_dsp_root_net`` keeps its run and ends at the buffer. No other cell, net or wire changes.

Every mask changes at that spot of 11.04 x 2.72 um in the row at y = 1134.24 um: the wells, diffusions, implants, poly, licon and li1 of the new cells, and the mcon, metal and via masks of the two nets. Every other part of every mask is that of release 1.7. The pins, their order and the outline are unchanged, and so is the load of the clk_dsp pin, since the root inverter stays. The chip must take the new insertion delay: the latest arrival at ss is 2.916 ns against 2.658 ns, and the mean at the registers from which the port budgets count is 2.43 ns against 2.20 ns (section Clocks and insertion delay); the hand-off timing models carry the new clock tree paths.

``make eco-clock`` makes the change with ``flow/eco_clock.tcl`` on the changed layout of ``make eco`` and writes L17 into ``build/eco_clock``, the layout that the sign-off configuration of the release, the own checks and ``make release-views`` judge and hand over. The script finds the root as the one cell on the clock port's net, and the buffer's place as the run of fill cells in one row nearest to the centroid of the root's loads. It routes the two nets alone with every other net held, and the splice keeps every other line of L16's DEF. The frozen table still starts from L14 and keeps its base layers, placement and clock tree; its ``except`` names the two nets, the buffer, the new fill cell, the three removed fill cells and the four centre inverters, and ``make eco-clock`` checks that the list names every changed net of both stages and no name but those nets and the cells that the stages edit, place or remove.

Estimates and open points
=========================

The SRAM macros have a typical timing view only, which serves every corner with 10% more derate. Every timing figure on a path through an SRAM is therefore an estimate, and so is the power taken for them, 5 mW for each macro as the specification assumes.

The SPEF files and the models come from the layout tool's extraction with the kit's RC rules. On them the netlist read-back of runs S23 and S36 times func setup at ss at +0.193 ns worst, while the sign-off's own extraction of the same layout gives +0.364 ns. The hand-off parasitics are thus about 0.17 ns more pessimistic on the worst path than the sign-off's, since the layout tool's extractor reads more wire capacitance (875.7 pF over all nets at ss, against 816.6 pF). Hold reads +0.093 ns at ff on them, against +0.069 ns in the sign-off of run S23.

The sign-off command passed layout L17 in run S40 (SIGNOFF PASS, 30 checks passed, the record check not applicable since ``--record`` wrote the figures), the frozen check against L14 among them (18 of 18, cells_added 1, no cell removed, resized or moved, 102 nets rerouted, the fill cells and the clock buffer excepted), as it passed L16 in run S36 (100 nets rerouted) and L15 in run S23 (93). The clock report passes at ss, tt and ff on L17: all 369 trunk nets at 0.60 um on met4 and 3.20 um on met5, with at most 18.6 um per pin below met4 (``clk_dsp_half4_east_2_net``) against the allowance of 20. The trunks run on met4 in both directions and reach met5 only in hops over the met4 straps (Hulun-IBOC floorplan and clocking, section Trunk nets). Earlier layouts passed in runs S36 (L16), S23 (L15), S20 and S21 (L14) and S14 and S15 (L11).

The changes use 51 spares: release 1.4's 48 of clusters c65 to c69 by the ring node and release 1.7's mux, buffer and inverter of c93. Of the 1,222 spare cells 1,171 stay spare, in 88 whole clusters, and the farthest logic cell (``u_ring_node.in_data_q[17]``, by the ring node at the north edge) now lies 514.9 um from a whole cluster (c70), against 435.3 um on L15 and 194.3 um on L14 (spare reports of runs S36 and S23). With c65 to c69 in use, release 1.7's change could not reach a spare within the slew limit from the weak NAND that drives the snapshot enable, and took the enable from an INV4 instead (Hulun-IBOC design review, H5), so a later change near the ring node has to find a strong driver to tap.

Three-lane derivative
=====================

``hulun_iboc_l3`` is delivered as a second hard block, with three MAC lanes and six SRAM macros (Hulun-IBOC specification, section Three-lane derivative). Its ports, port budgets, clocks, resets, test modes and supplies are those of ``hulun_iboc``, and its LEF macro carries the level's name, so both blocks can stand on one chip. Everything said above about the views, timing models, port budgets, resets, layers and test holds for the derivative under its own names, unless this section says otherwise. The derivative has had no metal-only change.

Its layout of record since release 1.7 is D3, which replaces D2. The RTL change of release 1.7 moved the placement, and D3 is laid out with a macro halo of 30 um and spine corners 70 um deep, so that its first global route has no overflow (Hulun-IBOC floorplan and clocking, section Three-lane derivative). Its outline, macro places, pin edges and layers, and power grid are those of D2. Run S35 is ``make l3-signoff`` in a clean checkout of commit e394b0f beside the locked files with an empty build folder. It synthesized the netlist, built D3 into ``build/l3/flow``, wrote and read back the hand-off views, and ran ``signoff run signoff/hulun_iboc_l3.toml --record``, which gave SIGNOFF PASS with 29 checks passed, slack, clocks, electrical, power, IR, DRC (0 markers), LVS, equivalence, bench and goals among them. The frozen, rebuilt, levels and faults checks do not apply, and the record check wrote the figures instead of comparing them. Every own check of the level then passed on D3. The figures below are those of run S35.

Outline and macros
------------------

The die is 1621.50 x 1857.76 um (3,012,358 um2, against the specification's 3,250,000 um2) and the core 8.28, 8.16 to 1613.22, 1849.60 um, 1604.94 x 1841.44 um, with an aspect ratio of 1.147 and 54.84% starting utilization (``build/l3/flow/reports/1_floorplan.rpt``). The six macros stand in three rows of two, one lane a row from the bottom, with the logic spine between the columns from x = 552.00 to 1069.50 um:

.. list-table:: Macros of layout D3
   :header-rows: 1

   * - lane
     - coefficient bank, lower left (um), MY
     - history bank, lower left (um), R0
   * - 0
     - 72.22, 169.45
     - 1069.50, 169.45
   * - 1
     - 72.22, 728.35
     - 1069.50, 728.35
   * - 2
     - 72.22, 1287.25
     - 1069.50, 1287.25

Pins
----

The pins stand on the edges of ``hulun_iboc``: 66 ``bb*`` pins on met3 at the south end of the west edge, 100 ``sb*`` and ``mpx*`` pins on met3 at the south end of the east edge, 67 ring and ``rst_ring_n`` pins on met2 and ``clk_ring`` on met4 at the middle of the north edge, and 35 reset, scan and test pins on met2 and ``clk_dsp`` on met4 along the south edge, with the clock at its middle. The interface description gives the span of each group (Hulun-IBOC interface description, section Three-lane derivative). The LEF read-back found these edges and layers and the 272 pins in port table order.

Supplies and power grid
-----------------------

``VPWR`` and ``VGND`` are the block's met5 straps, 1.6 um wide at a pitch of 27.2 um, 67 for VPWR and 68 for VGND, running across the block from the west edge to the east edge. The met4 straps are 1.6 um wide, one of each net every 434.24 um, the VGND and VPWR straps 217.12 um apart, where ``hulun_iboc`` has one of each net every 217.12 um. The wider pitch frees the met2 and met3 tracks that the via stacks of a strap take in every row (Hulun-IBOC floorplan and clocking, section Three-lane derivative). The sign-off feeds each rail at both ends of each of its straps, 134 points for VPWR and 136 for VGND (``signoff/feed_points_l3.toml``), where the chip joins them. As for ``hulun_iboc``, the chip must hold those points at the supply within its own share of the specification's 2%.

.. list-table:: Static drop with the strap-end feeds
   :header-rows: 1

   * - run
     - layout and power at tt
     - VGND
     - VPWR
   * - S35 (``hulun_iboc_l3``)
     - D3, 107.95 mW
     - 0.690% (12.4 mV)
     - 1.095% (19.7 mV)
   * - S40 (``hulun_iboc``, release 1.8)
     - L17, 195.83 mW
     - 0.574% (10.3 mV)
     - 0.540% (9.7 mV)

In run S35 the worst point of VPWR lies in the spine beside lane 1, at (1037.5, 919.4 um), and the worst point of VGND in the spine beside lane 0, at (588.6, 361.8 um). The met4 straps stop at the macro halos, so at the height of a macro row the cell rails of the spine are fed by one strap of each net alone (Hulun-IBOC floorplan and clocking, section Three-lane derivative). At a little over half the power of ``hulun_iboc``, the derivative therefore drops about twice as much on VPWR, and it leaves the chip 0.90% of the specification's 2% on that rail, against 1.46% for ``hulun_iboc``. The power and the drop are estimates, because the SRAM power is only what its typical view and the specification's 5 mW a macro give, and the workload's activity comes from a run without cell delays, which leaves out glitch power.

Clocks and insertion delay
--------------------------

``clk_dsp`` enters at the middle of the south edge and ``clk_ring`` at the middle of the north edge, both on met4 at x = 810.68 to 811.28 um. The clock reports of D3 (``make l3-clock-report`` in the own checks of run S35, in ``build/l3/flow/reports``) read the routed database with the kit's extraction rules at each corner:

.. list-table:: Insertion delay of clk_dsp, layout D3, clock reports
   :header-rows: 1

   * - corner
     - latest (ns)
     - earliest (ns)
     - mean of latest (ns)
     - gated / free / macro mean of latest (ns)
     - port registers from the mean (ns)
   * - ss, 1.60 V, 100 C, aged
     - 2.497
     - 1.693
     - 2.227
     - 2.275 / 2.151 / 2.236
     - 0.246
   * - tt, 1.80 V, 25 C
     - 1.361
     - 0.947
     - 1.231
     - 1.248 / 1.205 / 1.221
     - 0.123
   * - ff, 1.95 V, -40 C
     - 0.907
     - 0.640
     - 0.828
     - 0.837 / 0.815 / 0.816
     - 0.076

The figures cover all 6,989 flop and macro clock pins of clk_dsp, 12 of them macro pins, and the 180 registers on port paths. The latest pin at every corner is a lowpass history register (``u_iboc.u_mpx_lowpass.history[0][11][6]``, and six others at the same arrival at ss), 2.497 ns at ss against the specification's limit of 4.0 ns. For clk_ring the reports give 1.429 / 1.209 ns latest / earliest at ss, 0.789 / 0.667 ns at tt and 0.527 / 0.445 ns at ff over 355 pins. In run S35 the mean clock arrival at the registers, from which the port budgets count, is 2.039 ns at ss, 1.162 ns at tt and 0.789 ns at ff for clk_dsp, and 1.308, 0.749 and 0.503 ns for clk_ring. The chip balances clk_dsp against that mean, 2.04 ns after the pin at ss, which is 0.39 ns earlier than for ``hulun_iboc`` since its clock buffer of release 1.8 (0.16 ns before), so a chip that carries both blocks balances each against its own mean. The 194 clk_dsp port registers lie within 0.213 ns of the mean at ss (limit 0.5 ns), and the clock pin slew at tt is 122.3 ps at most (limit 150 ps). Every pin on a clock path of D3 stays under the grade SDC's clock path limit of 0.40 ns: its shorter root run leaves the centre inverters' inputs at 0.375 ns at ss, the highest, on run S41's parasitics (own check), so D3 needs no clock buffer.

Hand-off views
--------------

``make l3-views`` writes the views of D3 into ``build/l3/handoff`` and reads each back, as ``make views`` does for ``hulun_iboc``:

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/l3/handoff``
   * - layout
     - ``hulun_iboc_l3.gds``
   * - abstract
     - ``hulun_iboc_l3.lef``
   * - timing
     - ``hulun_iboc_l3_ss.lib``, ``hulun_iboc_l3_tt.lib``, ``hulun_iboc_l3_ff.lib``
   * - parasitics
     - ``hulun_iboc_l3_ss.spef``, ``hulun_iboc_l3_tt.spef``, ``hulun_iboc_l3_ff.spef``
   * - netlist
     - ``hulun_iboc_l3.v``
   * - constraints
     - ``sdc/constraints/hulun_iboc_l3_func.sdc``, ``hulun_iboc_l3_shift.sdc``, ``hulun_iboc_l3_boundary.sdc``, ``hulun_iboc_l3_crossings.sdc``, ``sdc/build/grade/grade.sdc``
   * - grade set-up
     - ``grade/grade.tcl``, ``grade/grade.sdc``, ``grade/clock_ndr.tcl``
   * - spare cells
     - ``hulun_iboc_l3_spares.csv``

All read-backs passed when run S35 wrote the views of D3 ahead of the sign-off (79 s): the GDS with its six macros at their DEF place and orientation, the LEF, the 975 spare cells, the Liberty views at ss, tt and ff, and the netlist with the SPEF in func at ss, tt and ff and in shift at ss. The output arrivals of the models lie within +0.0115 / -0.0042 ns of the flat design's at every corner (596 arrivals each). The netlist read-back gives a worst func setup slack of +0.539 ns at ss and a worst hold slack of +0.081 ns at ff on the hand-off parasitics.

Figures beside hulun_iboc
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``hulun_iboc``, layout L17
     - ``hulun_iboc_l3``, layout D3
   * - die
     - 2576.92 x 2227.68 um (5,740,560 um2)
     - 1621.50 x 1857.76 um (3,012,358 um2)
   * - aspect ratio, starting utilization
     - 1.158, sized for 55% at the RTL freeze
     - 1.147, 54.84%
   * - SRAM macros
     - 12
     - 6
   * - synthesized cells
     - 71,487 (run S40)
     - 41,942 (run S35)
   * - pins
     - 272
     - 272
   * - met5 straps, VPWR / VGND
     - 81 / 81, with 162 / 162 feed points
     - 67 / 68, with 134 / 136 feed points
   * - met4 strap pitch of each net
     - 217.12 um
     - 434.24 um
   * - workload power at tt (estimate)
     - 195.83 mW (run S40)
     - 107.95 mW (run S35)
   * - static drop, VGND / VPWR (estimate)
     - 0.574% / 0.540% (run S40)
     - 0.690% / 1.095% (run S35)
   * - clk_dsp latest / mean of latest at ss (ns)
     - 2.916 / 2.636 (run S40)
     - 2.497 / 2.227 (clock report)
   * - clk_dsp latest at tt / ff (ns)
     - 1.594 / 1.074 (run S40)
     - 1.361 / 0.907 (clock report)
   * - clock pins of clk_dsp
     - 11,205
     - 6,989
   * - trunk nets, most wire below met4 per pin
     - 369, 18.6 um (run S40)
     - 247, 18.0 um (clock report)
   * - scan chains
     - 15 of 745 or 746 on clk_dsp, 1 of 353 on clk_ring
     - 15 of 465 on clk_dsp, 1 of 353 on clk_ring
   * - spare clusters, farthest logic cell from a whole cluster
     - 94, 194.3 um on L14 (514.9 um on L16 and L17 after the changes)
     - 75, 153.1 um
   * - setup at ss / hold at ff, sign-off (ns)
     - +0.384 / +0.070 (run S40)
     - +0.705 / +0.058 (run S35)
   * - workload, cycles per output
     - 134.2 (run S40)
     - 134.199 (run S35), goal 134.38
   * - sign-off
     - SIGNOFF PASS, 30 checks passed (run S40)
     - SIGNOFF PASS, 29 checks passed (run S35)
