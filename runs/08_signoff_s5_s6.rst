=============================
Sign-off runs S5, S6 and S7
=============================

Run S5 was the first whole sign-off on the tiled clock tree, on layout L5 (commit bc5e9ce, snapshot ``build/snap8``). Run S6 is ``make signoff`` in a clean checkout of commit 633a642 with an empty build folder: it rebuilt layout L7 from the RTL, wrote and read back the hand-off views, ran ``signoff run signoff/hulun_iboc.toml --record`` and then the project's own checks. Run S7 is ``signoff run signoff/hulun_iboc.toml --release`` on the build of S6. Every run used the committed thread counts (eight for the layout, four for the simulator and the equivalence checker), 23 December 2026.

S5 on layout L5
===============

S5 passed 28 checks, DRC (3 of 3) and LVS (10 of 10) among them, and failed two::

    FAIL  antenna      0 of 1 items passed, 138 s
            fail nets: 1 nets break an antenna rule: net3496 on via4 at g_lane[3].u_mac_lane.u_hist_bank.u_macro/din0[0] (ratio 10.67, at most 6.00)
    FAIL  record       14 of 16 items passed, 0 s
            fail setup_slack_ns: 0.43665, recorded as 0.095124 (within 0.2)
            fail wire_length_um: 4.2198e+06, recorded as 4.0977e+06 (within 8.2e+04)

A net that reaches an SRAM input from met5 ends in a via4 on the pin's met4, and that cut alone breaks the kit's via4 ratio of 6 against the 0.06 um2 of gate area that the run-time SRAM view gives the pin. The flow's antenna repair does not count via4, so it saw nothing. The routing stage now puts a diode beyond the halo on every SRAM input whose net has a met5 route guide. The record failures are the move of the figures from S4 on L3, which the next ``--record`` run renews. The clock check passed port skew, which S4 had failed at 0.80 ns, and the pending row was removed.

Layouts L6 and L7
=================

The review of the clock structure (Hulun-IBOC design review, section Clock structure review) found 163 nets into the gate copies that neither the routing stage nor the clock report took for trunk nets. Layout L6 gave them the trunk rule and marked the original gate outputs as clock nets, and ``signoff run --only clocks,slack,electrical,antenna,routing`` passed every item (setup +0.238 ns, hold +0.096 ns, port skew 0.20 ns). The view read-back then showed that the met5 supply straps ended 8.28 um inside the west and east edges, inside the abstract's obstruction, so that the chip's grid could not reach them. Layout L7 draws them to the die edge. ``signoff run --only grid,placement,macros,routing,antenna,slack,electrical,clocks,ir`` passed all 9 checks on L7 (setup +0.234 ns, hold +0.094 ns, port skew 0.21 ns, IR drop 0.18%). Its first global route still ends with 79 tracks over capacity on 70 gcell edges, which the detailed router resolves.

A first run of ``make signoff`` at commit 6ac2a92 stopped in the view read-back: the LEF check added the areas of a pin's shapes, and the supply pins now overlap their own end pieces, so met5 seemed to cover 829 um2 more than the block. The check now takes the union of a pin's shapes (commit 633a642).

S6 and S7
=========

S6 took about 38 minutes from the empty build folder to the end of the sign-off: synthesis and the layout stages about 3 minutes, the views 79 s, and the sign-off about 33 minutes, bounded by DRC (1844 s, alongside the other checks). The sign-off passed every check::

    PASS  drc          3 of 3 items passed, 1844 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_output=134.2 synth_cells=74645 die_area_um2=5.7406e+06 core_area_um2=5.6619e+06 cell_area_um2=9.0616e+05 wire_length_um=4.2009e+06 power_mw=220.8 period_ns=10 setup_slack_ns=0.23361 hold_slack_ns=0.093999
    SIGNOFF PASS hulun_iboc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks then stopped at the first failing one, the clock report, whose width and stub failures are the pending trunk width miss (252 of 857 trunk nets with met5 at 1.60 um, 174 with more than 20 um per pin below met4, 3 with a met4 piece under 0.60 um). ``make signoff`` now runs the checks with ``-k``, and the remaining checks were run with ``make -k checks`` on the same build: the floorplan check on the floorplan and the placed design, its planted faults (129 faults found), the routed slack check (setup +0.120 ns, hold +0.095 ns by the flow's own extraction), the scan shift through all 16 chains with the resets inactive and active, the four-state simulation of the RTL and of the final netlist (no unknown control output after any reset), fresh hold at ff on S6's parasitics (+0.115 ns in func and shift), the planted faults of the clock gate fold and of the grade script, and the equivalence proof of the final netlist (exit 0 after 27 s) all passed. The clock report failed at ss, tt and ff on the trunk width alone; its insertion delay is 2.810 ns latest at ss, 1.521 ns at tt and 1.033 ns at ff.

S7, ``signoff run --release`` on the build of S6, passed every check as well, the comparison of the figures with ``runs/signoff.csv`` among them::

    PASS  drc          3 of 3 items passed, 1548 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hulun_iboc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

DRC ran without density checks (``note: density was not checked``), and the SRAMs were black boxes in DRC and LVS. Neither run judged the trunk width, which the statement of work asks of the project's clock report.

.. list-table:: Figures before and after
   :header-rows: 1

   * - figure
     - S4 (L3)
     - S6 (L7)
   * - setup slack at ss (ns)
     - +0.095
     - +0.234
   * - hold slack at ff (ns)
     - +0.060
     - +0.094
   * - latest clock arrival at ss (ns)
     - 5.53
     - 2.81
   * - port skew (ns)
     - 0.802
     - 0.214
   * - IR drop (%)
     - 0.043
     - 0.176
   * - power at tt (mW)
     - 220.6
     - 220.8
   * - wire length (mm)
     - 4,098
     - 4,201
