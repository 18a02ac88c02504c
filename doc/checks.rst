=====================
Hulun-IBOC own checks
=====================

The sign-off command judges the design as a whole. Ten checks of the project cover what it leaves out, besides the floorplan and clock reports of the layout flow: a shift simulation through every scan chain of the final netlist, a four-state simulation in which no control output may be unknown after a reset, hold at the fast corner without the aging derate, the equivalence of the last netlist of the flow with the RTL, the slew of every clock path pin against the SDC's clock path limit, the supply feed points of the IR check, the routed slack and router violations against the pending list, the spare cells, and the checks of a metal-only change and of the clock change of release 1.8. Each check ends with a PASS or FAIL line and a non-zero exit status on failure. A check that cannot run (a missing file, a crash, a time-out) fails. The commands of the simulator and of the equivalence checker stand in ``tools/``, and ``tools/README.rst`` says which tool runs each step.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - inputs
     - scripts
   * - scan shift
     - ``scan-shift``
     - final netlist
     - ``scripts/scan_shift.tcl``, ``tb/scan_shift_tb.sv``
   * - four-state after reset
     - ``four-state``, ``four-state-netlist``
     - RTL, final netlist
     - ``tb/four_state_tb.sv``
   * - fresh hold
     - ``fresh-hold``
     - final DEF, func SDC, fast-corner SPEF
     - ``scripts/fresh_hold.tcl``
   * - equivalence
     - ``equiv``
     - final netlist, RTL, synthesis stages
     - ``tools/equiv.sh``
   * - clock path slew
     - ``clock-slew``, ``clock-slew-faults``; ``ci-clock-slew`` in CI
     - final DEF, mode SDCs, the sign-off's parasitics of each corner (or an own extraction), the grade SDC's clock path limit
     - ``scripts/clock_slew.tcl``
   * - supply feed points
     - ``feed-points``, ``feed-points-faults``
     - final DEF, ``signoff/feed_points.toml``
     - ``scripts/feed_points.py``, ``tests/cases/feed_points_faults.py``
   * - spare cells
     - ``spares``, ``spares-faults``
     - final DEF, ``flow/spare_keepout.txt``, first global route's congestion report
     - ``scripts/spares.py``, ``tests/cases/spares_faults.py``
   * - metal-only change
     - ``eco``, ``eco-faults``, ``eco-clock-report``
     - base DEF and GDS, ``eco/base.sha256``, change list, the frozen exceptions of ``signoff/hulun_iboc.toml``
     - ``flow/eco.tcl``, ``flow/eco_check.tcl``, ``scripts/eco_splice.py``, ``scripts/eco_vias.py``, ``scripts/eco_except.py``
   * - clock change of release 1.8
     - ``eco-clock``, ``eco-clock-faults``, ``eco-clock-report``
     - the changed layout of ``make eco``, the frozen exceptions of ``signoff/hulun_iboc.toml``
     - ``flow/eco_clock.tcl``, ``flow/eco_check.tcl``, ``scripts/eco_splice.py``, ``scripts/eco_vias.py``, ``scripts/eco_except.py``
   * - LEF pin order
     - ``lef-order``, ``lef-order-faults``
     - the hand-off LEF of the base and of the changed layout
     - ``Makefile``
   * - first global route
     - ``first-route``, ``first-route-faults`` (the derivative)
     - the route stage's log
     - ``tools/first_route.py``, ``tools/first_route_faults.py``

The checks judge the layout of record, since release 1.8 the layout of the clock change in ``build/eco_clock`` (from release 1.4 to 1.7 the metal-only changed layout in ``build/eco``): the netlist defaults to ``build/eco_clock/5_final.v`` (``CHECK_NETLIST``, ``EQUIV_NETLIST``), the equivalence proof takes the current RTL with the stages of ``make synth-rtl`` as hints, and the fresh hold, clock slew, feed point and spare checks read the final DEF. The floorplan check, the routed slack check and the clock report's planted faults read the base layout, which the change leaves in place. Results go to ``build/checks/`` and ``build/equiv/``.

Scan shift
==========

The shift simulation covers finding R3 of the design review: in test_mode every ``reset_sync`` must pass its reset pin around its two flops, so that a 0 shifted through a synchronizer stage never resets a domain.

``scripts/scan_shift.tcl`` reads the chains from the netlist itself. It starts at each ``scan_out`` port and walks back from every scan flop's ``SCD`` pin through buffers, delay cells and inverters to the previous flop's ``Q`` or ``Q_N``, until it reaches ``scan_in`` of the same index. It fails if a chain starts at any other port, if a flop lies on two chains, or if a cell other than a buffer or an inverter sits in a link. It reports scan flops on no chain and synchronizer first stages on a chain. It writes, for each chain, its length, whether it inverts, and the number of flops behind the last flop that has a clear or preset pin, into ``scan_chains.svh``, which ``tb/scan_shift_tb.sv`` includes.

The testbench holds ``test_mode`` and ``scan_en`` at 1, runs both clocks at 20 MHz, changes ``scan_in`` at the falling edge and judges ``scan_out`` at the falling edge after every shift edge. Every chain gets the same 64-bit sequence (0011 repeated over 32 bits, then a single 1), with the single 1 placed differently on each chain so that two crossed chains of equal length are told apart. The sequence must appear at ``scan_out`` exactly after the chain's length in shift edges. The flops start unknown. The run is made twice:

* Both resets held inactive (``+reset=inactive``). Every bit of the sequence is checked on every chain. Because ``u_reset_sync_dsp.stage2_q`` and the other synchronizer stages lie on chains, the 0s of the sequence pass through them, and a bypass that failed would clear the domain and the loaded chains.
* Both resets held active (``+reset=active``). Flops with a clear or preset pin then hold their reset value, so each chain must show the reset value of its last such flop once the flops behind it have been shifted out. A chain without one must still show the whole sequence. Since the layout ends every chain on a flop with a reset (see the four-state simulation below), this run checks the reset value at each ``scan_out`` from the first shift edge on, and the sequence is checked by the first run alone.

The simulation is four-state, on the kit's cell models with ``FUNCTIONAL`` defined and specify blocks off. Flops get one time unit of clock-to-output delay and gates none, so the clock tree settles before any flop output moves, and no race between leaves of the tree can appear.

On the final netlist of a layout built with the chain ends described below (from commit b7aa326, four threads), both runs pass, with 15 clk_dsp chains of 745 or 746 flops and one clk_ring chain of 353.

Four-state simulation
=====================

``tb/four_state_tb.sv`` runs ``hulun_iboc`` in func mode from an unknown start. Both resets are held low for 200 ns, the minimum length given in the Hulun-IBOC specification (section Clocks and resets), and are then released. Samples arrive on both tuners every 67 clk_dsp cycles with random data, and random flits arrive on the ring in about one clk_ring cycle in eight. After 20 us of traffic the dsp reset is pulsed alone, then the ring reset alone, then both, each for 200 ns at a random offset within the clock cycle and each followed by 20 us of traffic.

From the end of the first reset on, ``sb0_valid``, ``sb1_valid``, ``mpx0_valid``, ``mpx1_valid`` and ``scan_out`` are judged at every falling edge of clk_dsp and ``ring_out_valid`` at every falling edge of clk_ring. Any x or z fails the run. The run prints the number of valid outputs seen, so a stalled design is visible, and the number of unknown values counted from each of the four resets on. The RTL run takes the kit's model of the clock-gate cell and the SRAM model. The netlist run takes the cell models as in the scan shift. ``SIM_SEED`` selects the seed of the random data and reset offsets (1 by default).

In func mode each ``scan_out`` carries the last flop of its chain, where the RTL ties it low. The scan stitch therefore ends every chain on the flop nearest the chain's south end that the reset of its own domain clears or sets (``rst_dsp_n`` for the clk_dsp chains, ``rst_ring_n`` for the clk_ring chain) and whose output drives no port. ``scan_out`` then holds a reset value during each reset. After release the flop follows its data input, and this simulation is the check that it stays known. Layouts up to L3 ended the chains on data registers without reset, and ``scan_out`` stayed unknown until data had passed through them.

.. list-table:: Four-state runs
   :header-rows: 1

   * - design
     - unknown values from the first, dsp, ring and both resets on
     - result
   * - RTL
     - 0, 0, 0, 0
     - PASS
   * - L3 final netlist, chains ending on data registers
     - 424, 0, 0, 0 (``scan_out`` alone, every valid output known)
     - FAIL
   * - final netlist of the layout with reset chain ends, from commit b7aa326
     - 0, 0, 0, 0 with seeds 1, 2, 3 and 4
     - PASS

The L3 netlist is the bad input on which the check was seen to fail. Its later resets show no unknown value, because the registers at the chain ends had been loaded by then, so the fault appears only after the first reset from an unknown start. The check is a simulation, not a proof. A chain end such as ``u_mpx_lowpass.history[0][12][7]`` is a data register with a reset, which stays known only while the data loaded into it is known, and a reset of one domain alone is simulated only after a reset of both. A structural search for flops that no unknown value can reach after a reset of both domains found 183 clk_dsp flops that could end a chain, most of them far from the south edge (placement of commit b7aa326). Ending the chains on them needed long scan links between strips, and the layout built that way missed setup by 0.020 ns at sign-off and had 0.93 ns of port skew, so the stitch keeps the nearest reset flop.

Fresh hold
==========

The grade set-up multiplies every late cell derate by 1.05 for aging (1.05 × 1.05 = 1.1025 for cells, 1.10 × 1.05 = 1.155 for the SRAM's typical-only view), data and clock. On a hold check the late side is the capture clock, so the sign-off's hold run is aged. ``scripts/fresh_hold.tcl`` reads the grade SDC, divides each late cell derate by 1.05 and sets it again after the mode SDC, so only the OCV margin stays (1.05 for cells, 1.10 for the SRAM). Early derates, the hold uncertainty of 0.05 ns and the port budgets stay as the SDC sets them.

The script reads the routed DEF with the fast cell library (``ff_n40C_1v95``) and the SRAM view, and the mode SDC with propagated clocks. It takes the parasitics from ``FRESH_SPEF``, or else from the fast-corner SPEF of the last sign-off run (``build/signoff/hulun_iboc/parasitics/``), or else it extracts the DEF with the platform's nominal rules. The sign-off extracts the fast corner with minimum RC, so the nominal extraction is an estimate. The script fails on any negative hold, recovery or removal slack, and writes the ten worst paths of each group to its report. ``FRESH_SDC`` selects the mode (``constraints/hulun_iboc_func.sdc`` by default).

Clock path slew
===============

The grade SDC sets two slew limits, 0.75 ns for data and, with ``-clock_path``, 0.40 ns for every pin on a clock path. The sign-off's electrical check judges slew against Liberty's limit and the SDC's data limit, and leaves the clock path limit out; OpenSTA's own max slew report leaves it out as well. So the sign-off passed layout L16 with 0.4039 ns at the inputs of the four centre inverters (Hulun-IBOC run records, section Clock root slew). ``scripts/clock_slew.tcl`` stands in for that part of the check. It reads the limit from the grade SDC and fails when the line is missing, walks each clock's network from its port through buffers, inverters and clock gates (through their A and CLK pins) to the register and macro clock pins, and judges the slew at every pin on a net of that network, ports and drivers included: 16,206 pins on 2,322 nets on layout L17. It times with OpenSTA in OpenROAD, the engine of the sign-off's timing, on the parasitics of the corner from the build's sign-off run (``build/signoff/hulun_iboc/parasitics/``), in func and shift at ss, tt and ff. A missing SPEF, pin or slew fails. ``make clock-slew`` runs it after the sign-off in ``make signoff``. With ``CLOCK_SLEW_EXTRACT=1`` it extracts each corner itself the way the sign-off does, with the kit's rules of the corner and the cut resistances of the kit's technology LEF, every cut layer of the design needing one; CI runs it so at ss (``make ci-clock-slew``), where no sign-off runs. ``make clock-slew-faults`` replaces the clock root ``clkinv_16`` by a ``clkinv_1`` in a copy of the final DEF, times it on the same parasitics at ss, and passes only when the check fails with the root's output among the pins over.

Equivalence
===========

``tools/equiv.sh`` proves the final netlist equal to the RTL in functional mode. The reference is written from the RTL files of the design description with the scan outputs removed, and the netlist is copied with ``scan_out`` turned into an internal wire. ``scan_en`` and ``test_mode`` are held at 0. Both clocks are listed, so the check of glitches and crossings between clocks is off, and the sign-off's crossing check covers those. The twelve SRAM macros are compared at their pins. The synthesis stages guide the search. The checker refuses symbolic links in its paths and inputs in its working folder, so the script runs in the real path of the output folder with every input copied one folder below. Only exit status 0 is a pass. Status 2 (no answer within ``EQUIV_BUDGET_S``, 3600 s by default) is a failure.

The environment variable ``RTL_ROOT`` names another tree with ``design.json`` and ``rtl/``, for a netlist synthesized from an older commit.

Results
=======

The runs below are on the first routed layout, whose netlist was synthesized from the RTL at commit dd08118 (11,540 scan flops on 16 chains of 353 to 746 flops). The current flow had not routed when they were made.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
     - time
   * - scan shift, resets inactive
     - first routed layout
     - PASS, 16 chains
     - 5 s
   * - scan shift, resets active
     - first routed layout
     - PASS
     - 5 s
   * - four-state
     - RTL at commit cfc1be5
     - PASS (91 sideband, 102 MPX and 249 ring outputs)
     - 1 s
   * - four-state
     - first routed layout
     - FAIL, ``scan_out`` unknown for 484 clk_dsp cycles after the first reset; every valid output known
     - 6 s
   * - fresh hold, func
     - first routed layout, nominal extraction
     - PASS, worst 0.018 ns (``bb1_q[7]`` to ``u_input_stage.sample_q[1][7]``), no negative endpoint
     - 80 s
   * - fresh hold, shift
     - first routed layout, nominal extraction
     - PASS, worst 0.018 ns on the same path
     - 80 s
   * - equivalence
     - first routed layout against the RTL at dd08118
     - PASS (exit 0)
     - 929 s, 4 threads
   * - equivalence
     - first routed layout against the RTL at cfc1be5
     - FAIL (exit 1), 48 points differ, 307 registers without partner
     - 62 s
   * - equivalence
     - synthesized netlist against the RTL at cfc1be5
     - PASS (exit 0)
     - 26 s

The four-state failure on the netlist is a fault of the layout, not of the check. The stitch ends most chains on data registers that have no reset (for example ``u_input_stage.slot[1][9]`` on chain 0 and ``u_mpx_lowpass.product[26]`` on chain 10), so ``scan_out`` carries their unknown value in func mode until data has passed through them (484 clk_dsp cycles in all). The RTL ties ``scan_out`` low. Gating each ``scan_out`` with ``scan_en``, or ending each chain on a flop with a reset, would make the two agree. The equivalence check does not see this, because ``scan_out`` is removed from both designs.

The first routed layout also has the first stage of each of the four ``reset_sync`` instances on a chain (chains 7, 8 and 15), as the Hulun-IBOC specification (section Modes, scan and clock gating) asks, since the test_mode bypass keeps a shifted value from resetting a domain. The shift passes through them. The passing equivalence runs dropped 356,269 instances of the routed netlist, which are exactly its fill and tap cells. The failing equivalence against the current RTL is expected, because the layout predates later RTL changes (the pass sequencer's tuner alternation, the MAC lane's marker registers and the register defaults).

On layout L2 (sign-off run S3), the checks gave the results below.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - scan shift, resets inactive and active
     - L2 final netlist
     - PASS, 16 chains, longest 746 flops
   * - four-state
     - RTL
     - PASS
   * - four-state
     - L2 final netlist
     - FAIL, 424 unknown ``scan_out`` values after reset (listed in ``signoff/pending``)
   * - fresh hold, func and shift
     - L2 DEF with S3's fast-corner SPEF
     - PASS, worst +0.109 ns
   * - equivalence
     - L2 final netlist against the RTL at bf6439c
     - PASS (exit 0)

The simulations start from an unknown state only, not from a random one, since a random start cannot show an unknown output.

On layout L7 (run S6, ``make signoff`` in a clean checkout of commit 633a642, then ``make -k checks`` on its build), the checks gave the results below.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - floorplan, and its planted faults
     - L7 floorplan and placed design
     - PASS on both; the faulty copy fails with 129 faults, as it must
   * - routed slack and router violations
     - L7 routed report
     - PASS, setup +0.120 ns, hold +0.095 ns, fresh hold +0.115 ns, no router violation
   * - scan shift, resets inactive and active
     - L7 final netlist
     - PASS, 16 chains, longest 746 flops
   * - four-state
     - RTL and L7 final netlist
     - PASS, no unknown control output after the first, dsp, ring and both resets
   * - fresh hold, func and shift
     - L7 DEF with S6's fast-corner SPEF
     - PASS, worst +0.115 ns
   * - clock gate fold and its planted fault
     - L7 final netlist
     - PASS, 384 copies folded; a copy whose GATE takes ``test_mode`` is rejected
   * - grade script planted faults
     - six bad kit files
     - PASS, each rejected
   * - equivalence
     - L7 final netlist against the RTL
     - PASS (exit 0), 27 s
   * - clock report, ss, tt and ff
     - L7 routed design
     - FAIL on the trunk width only (listed in ``signoff/pending``): 252 of 857 trunk nets with met5 at 1.60 um, 174 with more than 20 um per pin below met4, 3 with a met4 piece under 0.60 um; insertion delay 2.810 ns latest at ss

Three-lane derivative
=====================

The same targets judge the derivative with ``LEVEL=hulun_iboc_l3`` (or ``make l3-TARGET``) on its layout of record in ``build/l3/flow``, which no change stage follows. Their results go to ``build/l3/checks/`` and ``build/l3/equiv/``. The floorplan check takes its rules from the level's floorplan description (six macros, each lane's coefficient bank west in MY and history bank east in R0 in one row, lanes from the bottom, bands of at least 150 um). The spare check holds the distance to a whole cluster to 200 um, and reads no congestion report, since the derivative's first global route writes none. The routed slack check reads ``signoff/pending_l3``. The late-arrival fault of the clock report adds 2.0 ns of source latency instead of 1.5 ns, because the derivative's tree is shorter. The derivative's LEF lists its pins in the port table's order, as the six-lane LEF does, and the LEF read-back of ``make l3-views`` checks that order; ``lef-order`` compares two LEFs of one level and does not apply.

First global route
==================

The derivative's first global route must end with no overflow against the router's adjusted capacity (Hulun-IBOC design review, V4 and V5). ``tools/first_route.py`` reads the route stage's log up to its first final congestion report and fails on any overflow in that table, on a line of the router that reports gcell edges over capacity, on any gcell listed in a congestion report given to it, and on a missing log, a missing table or a line it cannot read. The router writes the congestion report only for a route that overflows, so the log is the input. The six-lane block's first route overflows (its open item), and the check is not among its targets.

Routed slack and router violations
==================================

``scripts/check_route.py`` reads the flow's routed report (``wns`` and ``tns`` of setup and hold) and its router violation report, and fails on negative setup or hold slack or on any violation unless ``signoff/pending`` lists it under ``routed_setup``, ``routed_hold`` or ``router_drc``. A missing report or a missing figure fails. On the report of layout L0 (setup -0.74 ns, nothing pending) it failed as it should.

Supply feed points
==================

The sign-off's IR check takes its sources from ``signoff/feed_points.toml``, which ``scripts/feed_points.py`` writes from the routed DEF: one met5 point at each end of each west-to-east met5 strap of ``VPWR`` and ``VGND``, half a strap width in from the die edge, where the chip joins the straps (Hulun-IBOC integration notes, section Supplies and power grid). The script stops when a rail has no such strap, when a strap misses either die edge, or when a met5 line of the special nets cannot be read. ``make feed-points`` fails unless the committed table equals what the current layout gives. On layouts L9 to L11 the table holds 162 points for each rail.

Spare cells
===========

``scripts/spares.py`` reads the routed DEF and the cell views. It counts the spare cells by kind and by cluster and calls a cell spare while every input lies on its own cluster's tie net and its output drives nothing, and in use otherwise. A cluster is whole when all thirteen of its cells are spare. For every logic cell (fill, decap, taps, antenna diodes, macros, spares and the cells that drive clock nets left out) it takes the Manhattan distance from the cell's centre to the centre of the nearest whole cluster, and fails above 200 um. It also fails on a partial cluster, a spare input on another net, a tie net with more than 16 loads, a spare on a gcell of ``flow/spare_keepout.txt``, or any line it cannot read. It reports the distance after the loss of each single cluster, the spares on gcells that overflowed in the build's own first global route, and, for each spare flop, the nearest leaf buffer under 16 pins and gate copy under 8. The hand-off's spare list is written by the same script, without the distance bound, because a changed layout uses clusters up.

Metal-only change
=================

``make eco`` checks the base DEF's sha256 against ``eco/base.sha256`` and refuses a change list that would add, remove, move or resize a cell, connect a live cell's output, touch a trunk net, use a cell that is not spare in the base, or leave an input without a net. After the change route it checks that every held net kept its shapes and the layout its cells, that every line of the new DEF outside the changed nets' statements equals the base's, that the router's check and the antenna check find nothing on the changed nets and no more than the base elsewhere, that setup and hold at ss and ff are not negative with no slew or capacitance miss, and that every via kind has the same count in the DEF and the GDS. ``make eco-faults`` runs each of these checks on a bad input and passes only when each fails for its own reason. In the release build the metal-only stage checks only that its own changed nets are excepted (``--partial``), and the clock change's stage judges the whole except list.

Clock change
============

``make eco-clock`` runs ``flow/eco_clock.tcl`` on the changed layout of ``make eco``. The script checks the base with the router's check and the antenna check, places the buffer, moves the pins, routes the two changed nets with every other net held, and lists the added and removed cells in ``eco_cells.txt`` and its pin edits in the change lists' words. The splice then takes the two nets' entries and the listed cells' entries into the base DEF, and its check passes only when every other COMPONENTS and NETS line equals the base's, every listed cell was added or removed as listed, and the diff tool finds no changed line elsewhere. The except check takes the changed nets of both stages and the cells that they edit, place or remove, and fails on a changed net that the frozen table does not except and on a name that no stage changed. The route check, the timing at ss and ff and the via count of DEF and GDS follow as for the metal-only change. ``make eco-clock-faults`` gives the splice check a DEF with an unlisted cell moved and a cell list without one removed cell, and the except check a frozen table without the new net, and passes only when each fails for its own reason.

Checks of the checks
====================

Each check was run once on a bad input and failed.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - scan shift
     - netlist copy in which the select of the mux behind ``u_reset_sync_dsp`` is tied to take ``stage2_q`` in test_mode (the fault of finding R3)
     - FAIL, 960 mismatches, the clk_dsp chains read x
   * - scan shift
     - chain 7 given as 747 flops instead of 746 in ``scan_chains.svh``
     - FAIL, 18 mismatches on chain 7 alone
   * - four-state
     - RTL copy of ``output_stage`` without the reset of ``mpx1_valid``
     - FAIL, ``mpx1_valid`` unknown at 200 to 220 ns
   * - fresh hold
     - func SDC followed by a hold uncertainty of 0.10 ns
     - FAIL, worst -0.032 ns, 17 endpoints below zero
   * - equivalence
     - routed netlist older than the RTL
     - FAIL (exit 1), as in the results above
   * - floorplan check, routing layers
     - a copy of ``flow/route.tcl`` whose signal routes stop at met4 (``CHECK_ROUTE`` set to it, run by hand on layout L9)
     - FAIL, each of the three ``route_beside_trunks`` calls named as not routing on met1 to met5
   * - clock report (``make clock-report-faults``, each case alone, layout L9)
     - routed database with one tile net's met5 wire rewritten at the layer's default width (``tests/cases/clock_report_faults.tcl``)
     - FAIL, ``clk_dsp_tile0_3_0_net has met5 at 1.60 um``, the only failure
   * - clock report
     - routed database with a via from the clk_dsp port wire down to met3 and a met3 run of 60 um along the south edge (allowance 40 um for its two pins)
     - FAIL, ``clk_dsp runs 61.6 um below met4 for 2 pins``, the only failure
   * - clock report
     - routed database timed with ``tests/cases/clock_late.sdc``, the func SDC with 1.5 ns of source latency on clk_dsp
     - FAIL, ``clk_dsp insertion delay 4.283 ns is over 4.0 ns``, the only failure
   * - supply feed points (``make feed-points-faults``, layout L9)
     - DEF copy whose first ``VPWR`` met5 strap ends 100 um short of the east edge
     - FAIL, the strap named as missing a die edge
   * - supply feed points
     - table copy without its first point
     - FAIL, the table named as differing from the layout's
   * - spare cells (``make spares-faults``, layout L12)
     - DEF copy without cluster 37, whose loss moves the largest distance most
     - FAIL, ``largest distance 316.4 um from output289 to spare_c36 is over 200.0 um``, the only failure
   * - spare cells
     - DEF copy in which input A of ``spare_c00_nand2_0`` lies on a live net
     - FAIL, that input named as off its tie net, the only failure
   * - spare cells
     - a keepout gcell planted under ``spare_c00_flop``
     - FAIL, the flop named as on the keepout gcell, the only failure
   * - floorplan check (``make check-floorplan-faults``)
     - placed database in which ``spare_c00_flop``'s CLK lies on a live clock net
     - FAIL, ``spare spare_c00_flop pin CLK is not on its cluster's tie net``, beside the other planted faults
   * - metal-only change (``make eco-faults``, rehearsals E4 on L13 and E5 on L14)
     - a base of another sha256; change lists that add a cell, connect a live output, join a spare flop's CLK to ``clk_dsp``, leave an input open or hold a live input at a spare's tie; the changed layout given as the base; a spliced DEF with another net's line changed; a short planted on a changed net; the base GDS given as the changed one
     - FAIL on each, with its own message
   * - metal-only change (``make eco-faults``, the changes of releases 1.4 and 1.7 on L14)
     - the cases above on ``eco/saturate.eco`` and ``eco/snapshot.eco``, the base's GDS line of ``eco/base.sha256`` set to zeros, and a changed net list that lacks one net and holds one that the frozen table does not except
     - FAIL on each: ``base sha256 differs``, and ``changed net eco_unlisted is not excepted`` with ``excepted net hold_ov0_n01 is not a changed net``
   * - LEF pin order (``make lef-order-faults``, layout L16 in run S36)
     - the changed layout's hand-off LEF with its first two pins swapped
     - FAIL, ``LEF ORDER FAIL``; the first build of the views of L15 failed the check on the order of ``VPWR`` and ``VGND``, which the LEF writer now sorts
   * - clock path slew (run by hand with ``CLOCK_SLEW_EXTRACT=1``, layout L16 of release 1.7)
     - L16, extracted at ss as the sign-off extracts it
     - FAIL, 4 pins over 0.400 ns, ``clk_dsp_centre_south_outer/A`` 0.4039 ns to ``clk_dsp_centre_north_inner/A`` 0.4028 ns, the figures of the sign-off's parasitics; a first version of the extraction read two of the five cut resistances, gave 0.3973 ns and passed, and now fails on a cut layer without its resistance
   * - clock path slew (``make clock-slew-faults``, layout L17, run S40)
     - L17's DEF with ``clk_dsp_root`` as ``clkinv_1``, on the sign-off's parasitics at ss
     - FAIL, 2 pins over 0.400 ns: ``clk_dsp_centre_feed/A`` 2.8860 ns and ``clk_dsp_root/Y`` 2.8853 ns; on its own extraction in CI the same 2 pins
   * - clock change (``make eco-clock-faults``, layout L17, run S40)
     - the spliced DEF with the first unlisted cell (``ANTENNA_1``) moved to x = 0; the cell list without ``FILLER_414_2785``; the frozen table without ``clk_dsp_centre_feed_net``
     - FAIL on each: ``cell ANTENNA_1 differs, and is not a listed cell``, ``cell FILLER_414_2785 is missing, and is not a removed cell``, ``changed net clk_dsp_centre_feed_net is not excepted``
   * - equivalence (layout L14 against release 1.4's RTL)
     - the unchanged L14 netlist, proved against the current RTL
     - FAIL (exit 2, no proof: registers differed in the checker's runs and no relation was found)
   * - first global route (``make l3-first-route-faults``, layout D3, run S35)
     - copies of D3's route log cleared of any overflow (must pass), then with one gcell edge of overflow in the met2 row of the table, with a router line of one edge over capacity, with a congestion report of one gcell, and with a table row that cannot be read
     - the cleared copy passes; each fault FAIL with its own message, for example ``the first global route ends with 1 tracks of overflow (met2 1)``; on D1's log (1 track on met3) ``make l3-first-route`` failed as well
   * - clock report, late arrival (derivative, layout D3, run S35)
     - D3's routed database timed with 2.0 ns of source latency on clk_dsp
     - FAIL, ``clk_dsp insertion delay 4.497 ns is over 4.0 ns``, the only failure
   * - spare cells (derivative)
     - a routed copy of trial F1, with two spare columns in the spine
     - FAIL, largest distance 227.4 um over 200 um (design review V7)
