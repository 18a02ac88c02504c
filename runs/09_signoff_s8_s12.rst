==============================
Sign-off runs S8 to S12
==============================

Every run used the committed thread counts (eight for the layout, four for the simulator and the equivalence checker), 23 December 2026.

S8 is three starts that were stopped before a verdict: on commit 5d601c3 during placement, once the routed report of trial T11 showed row nets at 0.42 ns of clock slew; on commit 4d5da93 during the sign-off, because its checkout did not stand beside the locked limits and the lock would not have been compared; and the third was replaced after CI on a clean clone of 4d5da93 found the floorplan check still looking for the old literal router call (fixed in e112c47).

S9 is ``make signoff`` in a clean checkout of e112c47 beside the locked limits (layout L8). It passed 28 checks, the lock, DRC and LVS among them, and failed electrical::

    FAIL  electrical   17 of 19 items passed, 331 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer25566/A 0.7599 ns (at most 0.75), load_slew32127/X 0.7558 ns (at most 0.75)

Both pins lie on the test_mode buffer tree, which the mode constraints hold constant, so the routing stage's count of slew misses saw no slew there; the flow's own extraction reads 0.67 ns on that net with the pin free. Commit 06de035 counts misses with scan_en and test_mode free, against 85% of the grade's data slew limit (layout L9; design review item D8). ``signoff run --only slack,electrical,clocks,antenna,routing`` on L9 passed all five before the release run.

S11 is ``make signoff`` in a clean checkout of 06de035 beside the locked limits, with an empty build folder (layout L9, release 1.1). The views took 57 s and the sign-off about 23 minutes, bounded by DRC (1374 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 263 s
    PASS  slack        42 of 42 items passed, 267 s
    PASS  clocks       16 of 16 items passed, 373 s
    PASS  lvs          10 of 10 items passed, 764 s
    PASS  drc          3 of 3 items passed, 1374 s
    figures: bench_cycles_per_output=134.2 synth_cells=74645 die_area_um2=5.7406e+06 core_area_um2=5.6619e+06 cell_area_um2=9.1602e+05 wire_length_um=4.2165e+06 power_mw=222.2 period_ns=10 setup_slack_ns=0.26116 hold_slack_ns=0.0755 ...
    SIGNOFF PASS hulun_iboc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its further figures: port skew 0.245 ns, clock pin slew 124.8 ps at tt, IR drop 0.23% (4.07 mV), mean clock arrival at the registers 2.335 ns at ss, 1.339 ns at tt and 0.909 ns at ff. The project's own checks then all passed on that build: floorplan (and its 129 planted faults found), routed slack (setup +0.102 ns, hold +0.091 ns, no router violation), the clock report at ss, tt and ff, the clock report's planted faults, scan shift with resets inactive and active, four-state of RTL and final netlist, fresh hold (+0.106 ns func, +0.118 ns shift, on S11's parasitics), the gate copy fold's and the grade script's planted faults, and the equivalence proof (exit 0; 981 gate copies folded).

S12 is ``signoff run signoff/hulun_iboc.toml --release --out build/signoff/release`` on the build of S11::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hulun_iboc: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run`` in a clean clone with an empty HOME) passed on 4d5da93's successor e112c47 in 661 s and on 06de035 in 553 s.
