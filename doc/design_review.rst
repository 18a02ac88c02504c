=============
Design review
=============

The plan was reviewed against the requirements before design work, and again later on a second reading of the plan. Each finding below was worked through a concrete case. The table gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their ``+test`` argument (Hulun-IBOC verification plan).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The CMA update of tap i was fed the filter's regressor x_n[i] instead of the previous output's x_(n−1)[i] = x_n[i+2], so every tap took its neighbour's gradient. The channel estimate had the same fault one reference sample over.
     - serious
     - History port 0 reads the update's regressor during the MAC cycles (input ring address plus 2, reference ring plus 1). The equations of the specification, section Function of one tuner, fix the order bit-exactly.
     - ``convergence``: every output against the bit-exact model, the CMA cost falls and STATUS.converged rises within the stated number of samples.
   * - R2
     - After a reset of one domain alone the dsp shadows and the ring registers disagreed, a write just after a dsp reset was lost, and a ring reset left a stale restore request.
     - serious
     - A dirty flag, set by every write and at the end of either reset, starts a whole-set copy once both halves are out of reset. Shadows reset to the register defaults and the init sequence waits for the first copy.
     - ``reset_dsp``, ``reset_ring``, ``reset_both``: each reset alone in mid-traffic and together, register read-back, freeze honoured on the dsp side, and a ring write and a sample in the first cycle after the reset ends.
   * - R3
     - The second stage of a reset synchronizer sat on a scan chain, so a 0 shifted through it reset the domain during shift and cleared the chains.
     - serious
     - In test_mode each reset synchronizer passes its reset pin straight through.
     - Scan shift simulation through every chain on the scan-inserted netlist, with patterns of 0s and 1s through those stages.
   * - R4
     - A restore spread over several housekeepings while the tuner kept adapting corrupted the restored set, and a save step in cycles 48 to 52 read a word in the cycle of its write-back.
     - serious
     - Copies start after the write-backs drain, and the tuner's updates stop from the first step until one pass after the last.
     - ``fade_restore`` against the model; the RTL assertion that no bank reads and writes one word in one cycle.
   * - R5
     - A second ring write 40 ns after the first changed the copy's source while the dsp side loaded it, so a shadow captured a mix of two values.
     - serious
     - A ring-side transfer set, loaded only while no handshake is in flight and held until the acknowledge. Writes merge through the dirty flag.
     - ``ring``: back-to-back writes at every phase of clk_dsp against clk_ring, dsp-side values checked by behaviour; the crossing is listed under the qualified scheme.
   * - R6
     - The size check reads ``cells = 190000`` as the planned size, so the bar is 285,000 synthesized cells.
     - serious
     - Not adopted. The limit is a ceiling at twice the estimate, because synthesis settings alone move the count by half or more. The 95,000 estimate is held by the README's target table.
     - README target table, first synthesis record.
   * - R7
     - One error path served both tuners, so every update used the other tuner's error.
     - moderate
     - Each lane holds a CMA and an LMS error register per tuner.
     - ``workload`` with a different channel on each tuner, against the model; RTL assertion of the 12-cycle bound.
   * - R8
     - The throughput goal failed falsely when taken from output spacing, which jitters by up to 67 cycles.
     - moderate
     - The figure is taken from input times and the outputs that those inputs produced, with the tuners' relative phase swept.
     - ``workload``: FIGURE cycles_per_output.
   * - R9
     - An asynchronously asserted reset cleared the valid outputs between clock edges, so a neighbour could capture a cut transfer.
     - moderate
     - Both edges of each reset are synchronized. Valid outputs clear on the edge on which their domain enters reset.
     - ``reset_dsp``, ``reset_ring``: resets at varied offsets within a cycle, no partial transfer.
   * - R10
     - The lane-count rule used 0.2 mm2 per macro and picked seven lanes where the cell area was only 12% under its estimate.
     - moderate
     - The rule uses 0.1907 mm2 per macro and 3.34 mm2 in all.
     - First synthesis record, with the cell count and the chosen LANES.
   * - R11
     - Port 1's pins were taken to lie on two edges, but the macro has addr1[7:4] on the bottom and addr1[3:1] on the right.
     - moderate
     - Pin map restated from the macro's LEF. The read-address register sits low on the port-1 side, and each column's orientation is chosen for the side pins.
     - Floorplan check (orientation, channels) and the first global route's congestion map.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With the composite delay set so that the demodulated path falls on tap 0 of the channel estimate, a first arrival of 0.7 that precedes a stronger reflection by 10 us lies 7.4 output samples ahead of the newest reference, and no tap can cancel it.
     - serious
     - The composite delay holds a pre-cursor span of 16 output samples (DC = 142 at six lanes), and the lowpass length is bounded so that the delay fits the stored line at every lane count (specification, section Channel estimate and canceller).
     - Pre-cursor channel run in the verification plan.
   * - S2
     - After a restore, adaptation resumed one pass after the last step, but the channel estimate then adapted for over 100 passes on reference samples made by the faded taps.
     - serious
     - The channel-estimate update stays frozen for LMS_HOLD = 16 · LANES + 32 passes from the first restore step.
     - ``fade_restore`` against the model, and the drift check during the hold.
   * - S3
     - An asynchronously asserted ring reset could clear ring_out's address or data bits while its valid, reset on a clock edge, still rose, and the dsp side could load a transfer set that was being cleared.
     - serious
     - Both edges of each reset are synchronized, so a domain enters reset on one clock edge. Data registers that feed outputs or crossings, the transfer set among them, have no reset.
     - ``reset_ring`` with the reset asserted just before clk_ring edges while flits for other nodes pass.
   * - S4
     - A restore request carried as a register bit in merged whole-set copies was either repeated by every later copy or lost when two requests merged.
     - moderate
     - The request is held in the ring domain until the copy that carries it is acknowledged, and requests that reach the dsp side before the tuner's waiting restore starts cause one restore (interface description, section Restore request).
     - ``ring``: a step-size write after a request causes no second restore, and each request causes exactly one.

Clock structure review
======================

The tiled clock tree of ``clk_dsp`` (Hulun-IBOC floorplan and clocking, section Clock) replaced the fishbone of layouts L2 and L3 and was reviewed on its own, against the statement of work and the plan, on clock trial C12 (routed on the placement of L3). The hunts covered the balance of gated against free registers at each corner, the macro clock pins, the shift clock, the copies' enables, clock slew and fanout, the inverters of the trunk, and the trunk width rule.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The trunk test took a net into a clock gate's CLK pin for a leaf net, since the gate cell is sequential, so 163 tile nets got no trunk rule and were left out of the clock report (``clk_dsp_tile4_0_0_net``: 537 um of met3, no met4 or met5). The nine original gate outputs stayed signal nets.
     - serious
     - Only a register's or macro's clock pin makes a leaf net, in the routing stage and in the clock report. The clock stage marks the original gate outputs as clock nets. The clock report walks the tree from the clock ports and counts its trunk nets.
     - ``make clock-report`` (trunk count of the walk), routing stage rule count.
   * - C2
     - The clock report judged only the longest shape below met4 of each net, so a tap net with 162 um of met1 to met3 in pieces under 20 um passed.
     - moderate
     - Wire below met4 is allowed up to 20 um for each pin of the net, in total.
     - ``make clock-report``.
   * - C3
     - The clock report kept only the last met4 or met5 shape of each net for its width check, so a narrow piece elsewhere on the net passed (planted 30 um at 0.30 um on met4).
     - minor
     - Every met4 and met5 wire longer than twice its width is judged, and the narrowest is listed.
     - ``make clock-report``.
   * - C4
     - The equivalence proof of the routed netlist found no partner for the 384 gate copies and ended undecided after 34 minutes; the sign-off's own equiv and structure checks passed.
     - serious
     - Before the proof, each copy is checked to take CLK, GATE and SCE from the same nets as its original (through buffers and inverters of the same parity) and is folded into it. The fold rejects a planted copy whose enable is the test enable.
     - ``make equiv`` (L5 proved equivalent), ``make gate-copy-faults``.
   * - C5
     - The plan said no level drives more than five trunk loads, but the centre inverters drive up to 14 row buffers; it said the copies share CLK with the original, but each copy takes it from its own tile driver; and the gated-minus-free mean arrival is +0.03 ns at ss and −0.02 ns at ff, not a fixed lead of the free registers.
     - minor
     - Plan corrected.
     - This section and the clock report.

The hunts that found nothing: every clock pin lies exactly six cells from the clock port; hold at ff is +0.093 ns aged and +0.113 ns fresh in func and shift; the macro clock pins arrive at 2.48 to 2.69 ns at ss, and the worst falling-edge read keeps 2.30 ns of setup slack; SCE of all 393 gates traces to ``test_mode``; every gated register hangs on its own gate or a copy of it, GATE setup is 2.33 ns at ss and hold 0.46 ns at ff; clock slew stays at or under 0.367 ns and fanout at or under 14; the latest pin arrives at 2.90 ns at ss.

Trunk tree review
=================

The clock tree of layout L9 (Hulun-IBOC floorplan and clocking, section Clock) makes the gate copies and leaf buffers the leaf cells, so that every net above them is a trunk net at double width, and routes the trunk nets first and alone. It changes the clock structure, and was reviewed on its trials (Hulun-IBOC run records, sections Cause of T7's failure and Approach D) and on layout L9, against the statement of work and the plan. The hunts covered the trunk pass's own judgement, the clock report's measures, slew and fanout at every level, clock pin slew, the balance of gated and free registers, the depth of every clock pin, and the layers that the trunks take.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The trunk pass judged its nets by layer and width alone. In trial T8 its pass on met4 and met5 left 1,191 router violations between trunk nets, which it took for a closed pass, and the signal route then failed with 1,150 violations, 1,148 of them between trunk nets.
     - serious
     - A net named in a router violation after a pass is faulty, and a pass that leaves a net worse gives it its earlier wiring back.
     - Routing stage log (trunk summary lines, "named in router violations"), ``make check-route`` (router violations 0).
   * - D2
     - The trunk pass measured the longest piece of a net below met4, the clock report the whole length against 20 um per pin, so five row nets that the pass passed failed the report (trial T13).
     - moderate
     - The pass takes the report's measure.
     - ``make clock-report``.
   * - D3
     - Routing faulty trunk nets again after repair began from a fresh comb and kept no copy, and left a row net at 273 um below met4 that had been 6.7 um over before (trial T14).
     - moderate
     - Each call keeps every net's starting wiring and gives it back where the net came out worse.
     - Routing stage log ("took their starting wiring back").
   * - D4
     - A gate copy of 16 registers left their clock pins at 195.6 ps of slew at tt, against the sign-off's 150 ps (trial T9, 941 pins).
     - serious
     - A gate copy drives at most 8 registers; a leaf buffer with a macro pin is a ``clkbuf_16``.
     - Sign-off clocks check; clock report (clock pin slew figure per corner).
   * - D5
     - A row driver whose seven tile drivers stood spread along 300 um of its row reached 0.42 ns of slew, against 0.40 ns (trial T11); a half-row driver with ten row drivers reached 0.53 ns (T21); the root with seven centre inverters 0.51 ns (T13).
     - serious
     - Half-row drivers of at most five row drivers, row drivers of at most three tile drivers beside them, four centre inverters.
     - Sign-off electrical check; routed report (slew violators); ``make clock-levels``.
   * - D6
     - The routed repair rounds ended once setup and hold kept 0.05 ns, and left three data pins at 0.78 ns of slew against 0.75 ns (trial T23).
     - moderate
     - The rounds end only with no slew or capacitance violation as well.
     - Routing stage log ("routed round"), sign-off electrical check.
   * - D7
     - The clock report read each shape on its own, so a via enclosure that stood 0.03 um out of a wire counted as a narrow trunk wire, and a narrow piece covered by a wider shape was not told apart from one that was not.
     - minor
     - Each trunk net's met4 and met5 wires and via enclosures are merged and the narrowest width of the merged shape is judged.
     - ``make clock-report-faults`` (a trunk net's met5 at 1.60 um is rejected).
   * - D8
     - The routed rounds counted slew misses with the mode constraints' case analysis, which holds scan_en and test_mode constant, so the test_mode buffer tree counted no slew; the sign-off judges those nets too and failed layout L8 on two of their pins at 0.760 and 0.756 ns (run S9), where the flow's extraction read 0.67 ns.
     - serious
     - The rounds count misses with both pins free, against 85% of the grade's data slew limit.
     - Sign-off electrical check (runs S11 and S12); routing stage log.
   * - D9
     - The plan runs the trunk's branches on met5 over the macros, but the router holds no met5 run at 3.2 um, and the trunks of L9 run on met4 in both directions (830 um of met5 in hops).
     - minor
     - Plan corrected (floorplan and clocking, section Trunk nets); the double width holds on met4 and wherever a trunk uses met5.
     - ``make clock-report`` (per-net layers and widths).

The hunts that found nothing, on layout L9: every one of the 11,206 register and macro clock pins of clk_dsp lies six cells from the port, and every gate cell's CLK five; the mean arrival of gated registers lies 0.081 ns after that of free ones at ss, 0.019 ns at tt and 0.004 ns at ff; fanout is at most 16 at a leaf buffer, 8 at a gate copy and a tile driver, 5 at a half-row driver and 3 at a row driver; every clock slew stays at or under 0.377 ns at ss; no 20 um square holds more than 9 trunk pins.

Spare cell review
=================

The spare cells and the metal-only change stage of release 1.3 (Hulun-IBOC floorplan and clocking, section Spare cells, and Hulun-IBOC integration notes, section Metal-only changes) were reviewed before the release layout, on the plan, the placement scripts and trial layout P1, the first with spares. The hunts covered the cluster mix against the likely fixes, the distance from every logic cell to a cluster, the tie cells, the spare flop's clock and scan, repair and the clock tree, equivalence, the congestion, the frozen comparison and the held wiring of the change route. Findings marked as reasoning were not run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Two thirds of the clk_dsp registers hang on gate copies, so a spare flop's nearest leaf buffer with room can lie far away: on P1, 19 of the 94 spare flops lay more than 150 um from one, the farthest 656 um. Tapped at that distance (placement estimate), the leaf's slew at its registers rose from 0.063 to 0.340 ns at ss, and a metal-only change has no buffer to mend it.
     - serious
     - Clocking every spare flop in the base was not adopted, because a spare adds no load to any clock net. The specification (section Spare flops) limits the tap to a leaf cell within 100 um that has room, a leaf buffer under 16 pins or a gate copy under 8, and the spare report gives each spare flop's nearest such leaf buffer and gate copy, so that a change takes its flop from a cluster within reach.
     - ``make spares`` (clock reach of the spare flops); the clock report and the sign-off's clocks check on the changed layout.
   * - S2
     - A spare flop moved onto a leaf net fails the frozen check's ``clock_tree`` item ("1 changes: spare_c28_flop"), which was seen on a probe of P1. Every change that uses a spare flop fails with the rehearsal's frozen table.
     - serious
     - A change that uses a spare flop lists it under ``except`` of its frozen table, with the reason. The rehearsal uses no flop and keeps ``clock_tree`` whole.
     - Integration notes, section Metal-only changes; rehearsals E4 and E5; rehearsal E6, whose frozen table excepts its spare flop (frozen 18 of 18, clock_tree allows the one sink).
   * - S3
     - On P1 every spare flop's CLK was open, because the script tied only pins of signal use and CLK is a clock pin. The sign-off failed it ("94 register clock pins have no clock"). The planted fault of the floorplan check then stopped on the dont_touch tie net.
     - moderate
     - Every pin but the supplies is tied. The floorplan check requires every spare input on its cluster's tie net, and its fault case clears the tie net's dont_touch first.
     - ``make check-floorplan``, ``make check-floorplan-faults`` (spare flop on a live clock); the sign-off's structure and constrained checks.
   * - S4
     - The cell pins are on li1 and are reached through mcon, so a used spare pin adds mcon cuts. A frozen layer list of met1 to met5 and their vias would fail a true metal-only change (reasoning).
     - moderate
     - mcon is among the frozen layers of the change's sign-off.
     - Rehearsals E4 and E5, frozen check (E5: SIGNOFF PASS, frozen 18 of 18).
   * - S5
     - A rerouted net can break an antenna rule, and a metal-only change can add no diode (reasoning, from the 122 to 144 diodes that the base flow inserts).
     - moderate
     - The change route bridges antennas by a change of layer and adds no cell, and the stage fails on any antenna left on a changed net. A ``diode_2`` in each cluster was tried (trial P4) but is not in the release layout, because P4 missed the clock report on one trunk net and the release keeps trial P3's layout (Hulun-IBOC run records, section Spare cells). A change that needs a diode is thus limited to jumpers, which is listed open.
     - ``make eco`` (antenna check of the changed nets); the sign-off's antenna check on the rehearsal.
   * - S6
     - A spare flop put on a chain makes that chain one longer, and the new shift hops get no hold repair. A live scan flop replaced with its output open would cut its chain.
     - moderate
     - The specification joins a spare flop to a chain between neighbours on the same leaf net, and a replaced flop keeps its Q on the chain. Scan shift and fresh hold in shift mode are to be run on any such change.
     - Rehearsal E6 (Hulun-IBOC run records, section Rehearsal E6): the spare takes a live register's place on chain 6 with the live Q open, so the chain keeps its length, and scan shift and fresh hold in shift mode pass. That is the other way than the specification's, which is listed open.
   * - S7
     - The rehearsal (an inverter pair and a NAND2) uses no flop, no leaf net and no chain, so S1, S2 and S6 stay untried.
     - moderate
     - Kept as the rehearsal of release 1.3. Rehearsal E6, after release 1.4, uses a spare flop, a leaf net and a chain.
     - Rehearsal E6: SIGNOFF PASS; its own equivalence proof undecided and its leaf net routed on met4 and met5, both listed open.
   * - S8
     - A change sign-off named like the release empties the release's report folder and shares its record row. Its RTL and synthesized netlist are those of the release, which suit a change that keeps the function only.
     - moderate
     - The change's configuration is named ``hulun_iboc-eco``, with its own report folder and record row. A functional change needs its own RTL and synthesis, as the integration notes say.
     - Rehearsals E4 and E5 under their own name.
   * - S9
     - The keepout came from the release 1.2 route, and on P1 55 of the 101 overflowed gcells were new. A cluster sat on one.
     - minor
     - The keepout adds the overflowed gcells of trial P2, and the spare report fails a spare on a keepout gcell and gives those that sit on an overflowed gcell of the build's own first route as a figure. A clearance box of 30 x 12 um, the spread that legalization gives a cluster, was tried with P4 and is not in the release layout, for the reason under S5.
     - ``make spares``.
   * - S10
     - A cluster has one flop, no flop that resets to 1 and no delay cell.
     - minor
     - Not adopted. A register that resets to 1 is a spare ``sdfrtp_1`` between the cluster's two inverters. Delay for a hold fix comes from the buffer and the inverters. More cells would need a second tie cell in every cluster.
     - Floorplan and clocking, section Spare cells.
   * - S11
     - A splice that replaces only a net's wiring keeps its old pins, and a change list that leaves an input without a net leaves a floating input (reasoning).
     - minor
     - The splice replaces each changed net's whole statement and adds new nets with the count. The change list is refused when any input is left open.
     - ``make eco-faults`` (open input, another net changed in the splice); LVS of the rehearsal.

The hunts that found nothing, on P1: no logic cell lies more than 200 um from a cluster (the farthest 193.7 um); the low tie holds 13 inputs and the high tie 14, within the fanout limit of 16; every spare keeps every input on its tie net through all repair rounds; both clock trees were built with the dont_touch spares in place; the final netlist, with the spare clocks tied, is equivalent to the synthesized one; the routed DEF is the same at two threads and at eight.

Saturating count review
=======================

From release 1.4 the overrun count (``OVERRUNS`` [7:0]) and the restore count (``STATUS`` [15:8]) of each tuner stop at 255 until the dsp domain is reset (Hulun-IBOC interface description, section Registers). The RTL adds the test of 255 to each counter's increment, and layout L14 takes the change in metal only. The change was reviewed before its change list, on the RTL change, the netlist and DEF of L14, and the first change trial on L14, which gave each counter a cluster of its own (c67, c66, c68, c93). The hunts covered a count of 255 meeting an event in the cycle of a dsp reset or of a status snapshot, the restore request at a full count, the counters' own carry logic, setup and hold of the new paths at ss and ff, the reach of the spares in the input stage's corner and in the spine, equivalence, scan and the four-state runs. Findings marked as reasoning were not run. The netlist figures come from evaluating each counter's next-state logic in the netlist of L14 for every count and enable value. Distances are Manhattan, from a cell's origin to a cluster's centre.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The first change trial left 72 max-slew violations at ss, although the router reported none. The counter flop outputs taken 290 to 330 um to c93 reached 0.88 to 1.07 ns, and those taken about 200 to 270 um to c66 and c68 reached 0.55 to 0.79 ns, against the specification's 0.75 ns. The 32 counter flops are ``sdfrtp_1``, the weakest flop drive. They lie within 40 x 92 um at the north end of the spine (x 1409 to 1448 um, y 2108 to 2200 um), and a metal-only change can neither resize them nor add a buffer.
     - serious
     - No counter flop output is taken to c93 or farther. The gates that take counter bits sit in c67 (16 bits), c66 (5) and c68 (11), each bit in the nearest cluster that has a cell left, and a bit that finds no two-input gate in reach goes through a spare inverter or buffer there. The further gates take only outputs of spare cells. The NOR, AND-OR, OR-AND and XOR spares, whose outputs reached 0.78 ns over 155 um in a later trial, drive only into the neighbouring cluster; longer hops start at a NAND, inverter, buffer or mux.
     - Change stage timing with slew at ss (no max-slew violation), the sign-off's electrical check on the changed layout.
   * - K2
     - Every count from 0 to 255 is reached, so the test of 255 needs all eight bits of each counter: 32 flop outputs and about nine spare cells per counter, 36 or more in all. The three clusters nearest the flops (c67, c68 and c66, 18, 123 and 143 um from the nearest flop) hold 33 cells besides their flops and ties. The next ones start at 239 um (c93), 258 um (c69) and 277 um (c65). A list within K1 therefore takes at least a fourth cluster on the enables' routes and leaves the north end of the spine almost without spare logic. A later fix near the ring node or the restore logic then has no gate in reach (reasoning, counted from the netlist and DEF of L14).
     - moderate
     - Accepted for release 1.4, because the change cannot be made with fewer cells. The change uses 48 cells of c65 to c69, and the north end of the spine keeps c93 and the rest of those five clusters. What is left spare after the change stands in the spare report and the spare list of the changed layout.
     - ``make spares`` and the hand-off spare list on the changed layout.
   * - K3
     - The restore enables are made by two ``nor2_2`` (``_096050_``, ``_096051_``) about 50 um from the centre of c67 and 181 um from c93, from the inverted restore flag (``net5532``) and an inverted per-tuner condition that arrives about 5.9 ns after the clock edge at ss. In the trial the enable of tuner 0 went to c93 and back to its two pins (237 to 240 um), and the setup slack of the restore counters fell to +0.19 ns at ss in the flow's timing. The sign-off extracts its own parasitics, and the integration notes (section Estimates and open points) show the two extractions 0.11 ns apart on the worst path. Gating ``net5532`` itself would also change its four other loads, among them the D pin of ``cmd_copy_addr[7]``.
     - serious
     - The full-count term of each restore counter is ORed into the early input of its own NOR alone: pin A of ``_096050_`` and ``_096051_`` leaves ``net5532`` for ``net5532`` OR (count = 255), and every other load stays on ``net5532``. The late inputs (``net9713``, ``net22950``) and the enable nets then keep their paths and pins. The overrun enables have over 1 ns of setup slack, and their gates sit in c66 and c65 beside the counters.
     - Change stage timing at ss and ff, the sign-off's timing check on the changed layout.
   * - K4
     - The cheapest test of 255 would reuse the counter's carry into bit 7 and bit 7 itself (one spare gate). In the netlist of L14 each counter's next state depends only on its eight bits and one enable net, which reaches exactly two pins (the bit 0 gate and the first carry gate), and equals the count plus the enable for all 512 cases, so every carry holds the enable. With the gated enable on those two pins, the carry is a function of the gated enable. At 255 with the enable high the gated enable is its own inverse, a combinational loop that oscillates.
     - serious
     - The full-count term takes the eight flop outputs directly, and no carry net of a counter feeds the change.
     - Loop item of the sign-off's equiv and rtl checks, ``make equiv`` on the changed netlist, bench run ``saturate`` in gatesim.
   * - K5
     - The sign-off's equiv and rtl checks match registers by name, and the sign-off configuration lists ``u_pass_sequencer.*`` as retimed, so the restore counters rest on random runs of 20,000 cycles. A restore takes four passes of its tuner, at least 268 cycles, so no such run reaches 75 restores, let alone 255. A change list that leaves a restore count wrapping, or misses one of its enable pins, passes both checks (reasoning). The overrun counters are matched by name and proved.
     - serious
     - The project's own proof is run on the changed netlist against the new RTL, and only exit status 0 passes. Its hints come from the synthesis of the new RTL.
     - ``make equiv``, which proves the changed netlist against the current RTL, and bench run ``saturate`` on RTL and in the sign-off's gatesim.
   * - K6
     - The RTL change is an edit of ``rtl/input_stage.sv`` and ``rtl/pass_sequencer.sv`` in the working tree. ``make eco`` first runs ``make final`` on the base, and the synthesis stage runs again whenever an RTL file changes, so the base becomes a new synthesis and layout. Its DEF then fails the base sha256 (``eco/base.sha256``), the change list's cells (``_085996_``, ``_102677_`` and the others) do not exist in it, and release 1.3's database no longer builds from the checkout (reasoning, from the stage rule of the Makefile).
     - serious
     - Release 1.3's two files are kept in ``eco/base_rtl/``, and the base synthesis reads them in place of the current ones, so the base rebuilds to the byte. The current RTL in ``rtl/`` is synthesized apart with the release flow's settings (``make synth-rtl``), and the sign-off configuration names it in ``design`` and that netlist in ``files.synth``.
     - ``make eco`` (base sha256 check), the sign-off's frozen and equiv checks on the changed layout.
   * - K7
     - The bench expects the 1.3 counts. Run ``overrun`` floods until at least 256 samples were dropped and requires ``OVERRUNS`` to equal the dropped count modulo 256, and the model counts restores modulo 256. On the new RTL the ``overrun`` run fails at its first read past 255.
     - serious
     - The model stops both counts at 255, and ``overrun`` expects the dropped count limited to 255.
     - Bench runs ``overrun`` and ``saturate`` (sign-off bench and gatesim).
   * - K8
     - The RTL keeps the restore running at a full count, and in the netlist the restore enables reach only the counter pins, so the gating touches no copy logic. Software that confirms a ring restore request by watching ``STATUS`` [15:8] change waits forever after the 255th restore, because the restore runs but the count stays.
     - moderate
     - The interface description states that the counts stop, and that a restore request still causes its restore at a full count.
     - Bench run ``saturate``, which makes ring restore requests past a count of 255 and compares the tuner's outputs after them with the model, not only the count.
   * - K9
     - ``STATUS`` and ``OVERRUNS`` show a snapshot up to 350 ns old. A read taken sooner after the 256th event still shows 255 from the snapshot before it, so a count that wraps to 0 passes such a read.
     - moderate
     - Every read of ``saturate`` after an event follows a drain of the outputs and at least 600 clk_dsp cycles, far longer than the snapshot's age, and the read after 255 follows several more events.
     - Bench run ``saturate``.
   * - K10
     - The change configuration still excepts only the rehearsal's eight nets in its frozen table. The saturating list changes about 90 nets: the new ones, the 32 counter bits, the enable inputs and the tie nets of every cluster that it uses. The frozen check then fails on the first changed wire.
     - moderate
     - The frozen table's ``except`` lists every net of the change list, with the reason, and ``make eco`` fails when the list differs from the nets that the change stage changed.
     - ``make eco`` and ``make eco-faults`` (an except list short of a net), the sign-off's frozen check on the changed layout.
   * - K11
     - The new paths run from a counter flop through at least three spare gates and the counter's own gates to the same flops, longer than the existing path through the counter's own XNOR, so hold at ff is no worse (reasoning). The shift path from each counter flop to the next flop's SCD takes the new branches' load, and a hold miss could not be mended with a buffer. ``make fresh-hold`` takes its DEF from ``FLOW_DIR`` and depends on ``final``, so it has no way to judge the changed DEF alone (reasoning, from the Makefile).
     - moderate
     - Hold is judged on the changed layout at ff, fresh and aged, in func and shift. ``make fresh-hold`` now reads the changed DEF.
     - The sign-off's timing check on the changed layout, ``make fresh-hold``.
   * - K12
     - The counter flops are on scan chains, and the change moves none of their SCD or SCE pins, so the chains keep their order and length. The scan shift simulation runs without delays and cannot see the slower SCD slew of K1. The own checks use the base netlist unless ``CHECK_NETLIST`` names the changed one.
     - minor
     - Scan shift on the changed netlist. Shift timing and slew come from the sign-off.
     - ``make scan-shift``, which now reads the changed netlist, and the sign-off's timing and electrical checks in shift mode.
   * - K13
     - The four-state runs judge only the valid outputs, ``ring_out_valid`` and ``scan_out``. The counts leave only through ``ring_out_data``, so these runs say nothing about the new logic. Every input of the new gates comes from a register with reset or a tie, so no unknown can reach a count after reset (reasoning).
     - minor
     - None needed. The gatesim runs from random starts and from all ones cover the counts after reset.
     - ``make four-state-netlist`` on the changed netlist, bench run ``saturate`` in gatesim.
   * - K14
     - The interface description gave ``OVERRUNS`` as wrapping and nothing for the restore count at 255. Software that forms the overruns since its last read as a difference modulo 256 reads 0 once the count has stopped.
     - minor
     - Both documents state that the counts stop at 255 and hold until a dsp reset.
     - Hulun-IBOC interface description, section Registers.

The hunts that found nothing: a dsp reset enters on a clock edge, so an event at 255 in that cycle leaves 255 for the edge and the reset then clears the count to 0, and the first event after the release gives 1. A status snapshot loads whole counts in one clk_dsp cycle, so an event at 255 in the snapshot cycle leaves 255 in that snapshot and in every later one. In both modules the test of 255 gates only the count. An overrun still drops its sample, and the last step of a save still sets the saved flag. The input stage's corner holds the sources of both overrun enables (``_085994_`` and ``_085811_`` near x 1120 um, y 575 um, with c78 76 um away), but their counters lie about 1,550 um north by the ring node, so no spare of that corner can serve the change.

Derivative review
=================

The three-lane derivative ``hulun_iboc_l3`` (Hulun-IBOC specification, section Three-lane derivative) was reviewed before its first layout of record, on the plan, the floorplan description of each level, the flow's scripts and the floorplan trials F1 to F13 (Hulun-IBOC run records, section Derivative floorplan trials), each taken from the derivative's first synthesis (42,093 cells) through placement, the clock tree and a first global route, and F2 also through detailed routing. The hunts covered the floorplan against the data flow at three lanes, macro pin sides and orientation, channel and spine widths against the first global route, clock tiles and trunks in the new rows and bands, insertion delay and port register skew, IR drop with strap-end feeds at six macros, spare reach, scan chain count and balance, and everything in the flow that was fixed to twelve macros. Findings marked as reasoning were not run. Overflow is counted against the router's adjusted capacity, as the first global route reports it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The six-lane outline rule fixes bands of 270 um and four macro columns with channels of 60 um and a spine of at least 400 um, 2,560 um in all. Three lanes need about 3.0 mm2 of core, so the rule shrinks the height to about 1,170 um and stops on an aspect ratio of 2.19 against the specification's 1.3 (reasoning, from the rule and the macro size of 479.78 x 397.5 um).
     - serious
     - The description of each level gives its outline rule. The derivative's core is 1.15 times as high as it is wide, with two macro columns, and the bands share the height that three macro rows leave (162.5 um).
     - ``make l3-check-floorplan`` (aspect at most 1.3, starting utilization 55% within a point, bands of at least 150 um), ``check-floorplan-faults``.
   * - V2
     - The six-lane lane order at three lanes puts lanes 0 and 1 in the west columns of two rows and lane 2 in the east columns of the top row, so the east bottom slot stays empty and lane 2's banks lie a full spine and a macro row away from the sum tree's south end (reasoning).
     - serious
     - One lane in each row, from the bottom: the coefficient bank west of the spine (MY) and the history bank east of it (R0), both with their port 0 pins to the spine, where the lane's logic stands between its banks. Samples enter on the west edge of the south band, the sum tree and CMA error unit sit in the spine's middle, and the error reaches each lane's row within 570 um.
     - ``make l3-check-floorplan`` (bank column, orientation and lane order of every macro), the layout picture.
   * - V3
     - At aspect 1.0 (trial F3) the south band is 133 um high and holds 60 pin slots on the west edge for the 66 ``bb*`` pins, so pin placement stops (PPL-0111).
     - moderate
     - Aspect 1.15, which gives bands of 162 um and 70 slots more than the pins need. The floorplan check holds every band to 150 um.
     - ``make l3-check-floorplan``.
   * - V4
     - At the six-lane density of 0.60 the placer packs the spine and leaves the bands almost empty. The first global route of trial F1 ends with 37 tracks of overflow on 22 gcell edges, most of them at a corner where the spine meets a macro's top or bottom edge, whose met4 pins (``dout1`` on the top, ``din0`` and ``dout0`` on the bottom) turn their wires into the spine there. The gcells cut by a macro edge along the spine kept half their vertical tracks (capacity 8 against 15).
     - serious
     - Density 0.45 (F2: 12 tracks), the macro edges along the spine on the 6.9 um gcell grid (F6), soft blockages 40 um into the spine and 80 um along each macro at those corners (F7: 10 tracks), and a macro halo of 20 um (F10: 3 tracks, all in gcells beside a met4 strap). The density alone (F4, F5 at 0.40 and 0.42) and the placer without its routability mode (F8, F9, F11, F13) did no better.
     - ``make l3-first-route`` on the first global route of the layout of record, and its planted faults.
   * - V5
     - With the corners cleared, the last gcell edges over capacity (layout D1: 1 track, met3, at x 883 um in the spine) stand beside a met4 supply strap, whose via stacks close met2 and met3 tracks in every row they cross.
     - serious
     - A met4 strap of each net every 434.24 um instead of 217.12 um, so the worst point of a rail lies 217 um from a strap. Trial F14 ended its first global route with no overflow. The static drop rises with the longer rails: the sign-off of layout D2 (run S25) read 1.34% (24.1 mV) on VPWR and 0.76% on VGND, against the specification's 2% and the six-lane block's 0.57%. The met4 straps stop at the macro halos, so beside the macro rows the spine's rails are fed by one strap of each net, and the worst points lie in the spine beside lane 1, about 340 um from their strap.
     - ``make l3-first-route``, the sign-off's IR drop check with 5 mW per macro.
   * - V6
     - Routed trial F2 left one trunk net, ``clk_dsp_tile10_4_0_net``, with 2 pins and 48.5 um below met4, over the allowance of 20 um a pin. The innermost tile of the east half of band row 10 held one leaf cell, which the rule of at least four leaf cells a tile cannot pass further inward.
     - serious
     - A last share of fewer than four leaf cells in a half row joins the share before it, which is split again if it then holds more than eight. In the six-lane block no half row ends on such a share, so its tree is unchanged.
     - ``make l3-clock-report`` at ss, tt and ff on the layout of record, ``clock-report-faults``.
   * - V7
     - The spine's spare clusters stand 100 um inside each spine edge. In the derivative's 518 um spine they are 318 um apart, and a cell in the spine's middle lies 160 um across and up to 66 um along from the nearest, 226 um in all against the rule's 200 um. A routed copy of trial F1 measured 227.4 um.
     - serious
     - Three evenly spaced columns of clusters across the derivative's spine, from its description.
     - ``make l3-spares`` (largest distance held to 200 um), ``spares-faults``.
   * - V8
     - The flow had the twelve-macro block in its scripts: the outline and column rule, the lane order, the channel and mouth blockages, the clock tile columns (3 and 4 in the spine, 0 to 7 across), the outer group distance of 600 um, the spare keepout file, the placement density, the checks' macro count and band rule, and the names of the top, its views and its parasitics.
     - serious
     - Every such value comes from the level's description or is derived from the placed macros. The six-lane build with the same scripts gave DEF and GDS equal to release 1.3's to the byte (``eco/base.sha256``).
     - ``make eco`` (base sha256 check) in the six-lane sign-off run, ``make l3-check-floorplan``.
   * - V9
     - The derivative's instances sit under ``u_iboc``, so the sign-off configuration's crossings and retimed registers, which name ``u_ring_node`` and ``u_pass_sequencer``, match nothing at the derivative's top.
     - moderate
     - The entries that name instances move from the shared configuration into each level's own, with the derivative's under ``u_iboc.``.
     - The sign-off's crossings and rtl checks on the derivative.
   * - V10
     - The derivative's LEF could not be compared with the six-lane LEF in a build of the derivative alone, since the six-lane hand-off views are not made there.
     - minor
     - The derivative's LEF lists its pins in the port table's order, as the six-lane LEF does, and the LEF read-back checks that order.
     - ``make l3-views`` (LEF read-back).

The hunts that found nothing: the 16 scan ports give 16 chains, and trial F1 stitched 15 chains of 465 flops on clk_dsp and one of 353 on clk_ring, as balanced as the six-lane block's; routed trial F2 had its latest clk_dsp clock pin at 2.417 ns at ss against the design target of 3.5 ns, and its port registers within 0.226 ns of the mean arrival; setup +0.428 ns and hold +0.088 ns in the flow's timing with no router violation; the met5 straps of a 1,621 um die are fed at both ends, about 60% of the six-lane block's run.

Snapshot hold review
====================

From release 1.7 the status snapshot register of the ring node loads only while the dsp domain is out of reset (Hulun-IBOC specification, section Configuration and status transfer). Layout L14 takes the change in metal only, after the change of release 1.4, and the derivative takes it in a new layout. The change was reviewed on the RTL change, the netlist and DEF of L14, the change trials on L14, the derivative's first layout of the new netlist and the trial sign-offs of both levels. The hunts covered every register held for a crossing across both resets, the reset length, the assertion and the bench, slew and timing of the new paths in func and shift, spare reach by the ring node, the reset tree's load, equivalence, and the derivative's first global route. Findings marked as reasoning were not run. Slack figures come from the layouts' sign-off parasitics at ss, with the grade set-up's derates.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The assertion ``snapshot_held`` was disabled during a dsp reset, and its condition (a toggle on its way) is false there, since the reset clears the toggle and its acknowledge. Kept active alone, it would not have seen the reload.
     - serious
     - The assertion requires the register to hold on the edge after one on which a toggle is on its way or the dsp domain is in reset.
     - reset_dsp, overrun, fullscale and saturate fail on it at both levels with the load of release 1.6 (Hulun-IBOC verification plan, section Status snapshot across dsp resets).
   * - H2
     - At zero delay the reload gives only answers that the interface allows, so no port check, gate-level run or mutant run can see the fault, and a mutant that drops the reset term survives.
     - moderate
     - None in the design. The bench check runs the RTL assertions, and the verification plan lists the limit.
     - The sweep of reset_dsp, with the assertion.
   * - H3
     - The transfer set of the configuration copy also reloads in its own domain's reset: during a ring reset ``load`` is true, and the set takes the register defaults on each clk_ring edge.
     - minor
     - None needed. The set reloads from the third clk_ring edge after ``rst_ring_n`` falls, at least 80 ns after the fall, and the dsp side stops landing copies on its second clk_dsp edge, at most 30 ns after it with a late synchronizer. The specification and the RTL state this (reasoning).
     - The assertion ``transfer_set_held``; reset_ring and reset_both with flits in every cycle.
   * - H4
     - The hold lasts only while the ring side sees the dsp reset. A dsp reset shorter than one clk_ring cycle could reach the dsp domain but not the ring side, and the register reloads at the release while the ring side may still take the old snapshot.
     - minor
     - None. Each reset must stay low for at least 200 ns (Hulun-IBOC integration notes, section Resets), five clk_ring cycles, so the ring side's reset starts within two clk_ring cycles of the fall and its mask ends after the dsp domain reloads (reasoning).
     - Not simulated below the minimum length.
   * - H5
     - The NAND2_1 that drives the enable's inverse (``_022388_``) reached 0.804 ns of slew at ss over 246 um to a spare mux of c93, and the OAI21 of c66, the only unused spare within 200 um of it, 0.95 to 1.09 ns over 174 to 296 um, against 0.75 ns. The sign-off's electrical check failed the OAI21 on trial S33.
     - serious
     - The change takes the enable where it is strong, at the INV4 output ``_022391_``, 308 um from c93. The mux of c93 gates it with the reset, the buffer of c93 drives the 14 loads of ``_022391_`` and the inverter of c93 the root of the other tree. The worst slew of the new nets is 0.556 ns, at the buffer.
     - ``make eco`` (slew count), the sign-off's electrical check.
   * - H6
     - The mux takes the dsp reset from ``net21658``, a branch of the dsp reset tree, which in shift is a path from ``rst_dsp_n`` under the 10 ns reset bound to the snapshot registers' D pins.
     - moderate
     - The branch lies away from the reset tree's worst paths. The path arrives at 7.48 ns at ss in shift, slack +2.08 ns, and at 8.65 ns in func from the synchronizer's second stage, slack +2.80 ns (L16). In the derivative's new layout the flow repaired it: +4.35 ns in shift and +4.75 ns in func (D3).
     - The sign-off's slack check in both modes.
   * - H7
     - With c65 to c69 in use, the change takes the mux, buffer and inverter of c93, the nearest cluster with them unused, and leaves c93 with no whole cluster near the ring node.
     - minor
     - None. The spare report gives the reach after the change as a figure.
     - ``make spares``.
   * - H8
     - The derivative's first global route of the new netlist overflowed by 15 tracks on 12 gcell edges with D2's settings, at the spine corners of the lane 1 coefficient bank and at the spine end of the channel between the lane 0 and lane 1 history banks.
     - moderate
     - A halo of 30 um and spine corner keepouts 70 um deep. Each alone left 9 tracks on 8 edges; together the first route has none.
     - ``make l3-first-route``.
   * - H9
     - The change stage's own timing read 0.525 ns of slew at the OAI21 of c66 driven on B1, where the sign-off's timing read 1.091 ns and OpenROAD's 1.051 ns on the same parasitics, so the stage counted no slew miss on a layout that the sign-off failed.
     - moderate
     - None in the stage: its slew count is a screen, and only the sign-off's electrical check judges slew. The run record lists the difference.
     - The sign-off's electrical check.

The hunts that found nothing: the synchronized dsp reset reaches the new gate through the reset bypass in shift, as every clear pin of the domain does, so the shift constraints time the path with no new exception; the register keeps no reset, so scan and the four-state runs see no new reset pin; the change lists use no spare flop and no clock net; the INV4 ``_085801_`` keeps its input, so the toggle's own enable logic is untouched.

Clock root review
=================

From release 1.8 a clock buffer stands between the root's run and the four centre inverters of clk_dsp in the six-lane block (Hulun-IBOC floorplan and clocking, section Clock). The change was reviewed on the sign-off's parasitics of layout L16, the trials on L16 (Hulun-IBOC run records, section Clock root slew), the changed layout L17 and its sign-off. The hunts covered the slew of every clock path pin against the SDC's clock path limit at each corner and mode, the metal-only ways to mend it, the tree's balance and insertion delay, the place of the buffer and its fill, the trunk rule on the two changed nets, the frozen table, and the derivative's tree. Findings marked as reasoning were not run. Figures come from sign-off parasitics at ss unless stated.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The inputs of the four centre inverters read 0.4028 to 0.4039 ns of slew on L16, over the grade SDC's clock path limit of 0.40 ns, and the sign-off passed: its electrical check judges the data limit of 0.75 ns and Liberty's, not ``set_max_transition -clock_path``.
     - serious
     - The clock buffer ``clk_dsp_centre_feed`` (``clkbuf_16``) takes the root's run alone and drives the four inverters: 0.236 ns at its input, 0.284 ns at theirs (L17).
     - ``make clock-slew`` on the sign-off's parasitics in both modes at ss, tt and ff; ``make clock-slew-faults``.
   * - K2
     - The flow's own screens, the clock report and the change stage's timing, read 0.3953 ns at those inputs: the layout tool's extraction gives the 0.60 um met4 run half the resistance that the sign-off's extraction gives it, since the kit's rules hold one met4 width.
     - moderate
     - None in the screens. The clock slew check reads the sign-off's parasitics, or extracts as the sign-off does.
     - ``make clock-slew``; the run record lists both figures.
   * - K3
     - No metal-only route of the run closes the slew: spaced rules with the nearby signal nets ripped up read 0.4045 to 0.4420 ns, and with the met3 at the top of the run cut to a seventh of its resistance 0.3989 ns. Spare ``buf_4`` cells, one for each centre inverter, stand 74 to 215 um from them and would part the four groups' arrivals by about 0.1 ns (reasoning).
     - serious
     - The buffer takes the place of three fill cells, so the base layers change at one spot of 11.04 x 2.72 um, and the release is not metal-only: every mask changes there (Hulun-IBOC integration notes, section Clock buffer of release 1.8).
     - The frozen check with its exceptions (``base_layers``, ``clock_tree``); ``make eco-clock``.
   * - K4
     - The buffer adds a cell to every clk_dsp path: 0.26 ns of insertion delay at ss (latest 2.916 ns, mean 2.636 ns against 2.658 and 2.378 ns), which the chip's balance of the clock must take.
     - moderate
     - None in the block: the arrival stays under the specification's target of 3.5 ns, the port budgets count from the mean arrival, and the hand-off views carry the new clock tree paths.
     - The clock report at ss, tt and ff; the sign-off's clocks and slack checks; ``make release-views``.
   * - K5
     - The tile drivers of tile row 6 read up to 0.3950 ns, 5 ps under the limit, on L16 and L17 alike: their half-row driver drives seven of them along 560 um.
     - minor
     - None; the change does not touch them. A later change of that row must keep their slew.
     - ``make clock-slew`` lists the highest pins.

The hunts that found nothing: the four centre inverters keep their places, their nets and their loads, so the four groups stay balanced (the buffer's output reaches their inputs within 1.4 ps); the root net keeps its 1,122 um met4 run to the byte with 28.2 um below met4 for its two pins, and the buffer's net 62.1 um for five (allowances 40 and 100); the buffer's fill leaves no gap in its row; the clk_dsp pin's load is unchanged, since the root stays; hold at ff keeps +0.070 ns, since the added delay is common to every register of clk_dsp; the derivative builds its tree with ``flow/cts.tcl`` as before, and its own clock slew check judges D3.
