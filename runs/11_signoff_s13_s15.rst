==============================
Sign-off runs S13 to S15
==============================

Every run used the committed thread counts (eight for the layout, four for the simulator and the equivalence checker), 23 December 2026, each in a clean checkout beside the locked limits with an empty build folder under ``/var/cache/hulun``.

S13 is ``make signoff`` in a clean checkout of 0b283a7 (layout L10). The layout was the same as trial P11's, DEF and netlist equal byte for byte. It passed 28 checks, the lock, DRC and LVS among them, with 193.17 mW of workload power, and stopped in the RTL check::

    ERROR rtl          0 of 1 items passed, 228 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/hulun_pkg.sv:28: ERROR: syntax error, unexpected ':'
    SIGNOFF FAIL hulun_iboc (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

The check's own script run by hand on the design named the memory: ``Not mapping memory \slot in module \input_stage (write clock 1 is incompatible with other clocks)``. The input stage's four slots per tuner were an unpacked array, and with one clock gate for each slot its write ports had different clocks, which the memory mapper leaves alone. Synthesis had mapped the same array to flops. Commit fa3c624 makes the queue a packed register array of the same 2 x 4 x 32 flops, and the check's script then leaves no memory. The failed reading also kept the mutant check's prover from deciding any survivor.

Two own checks failed on S13's build as well. The floorplan check holds the chain lengths of one clock within one flop, and chain 12, which had taken its end from chain 13, was 746 flops long against 744 (``fail: chains of clk_dsp range from 744 to 746 flops``). Commit 30c9bce gives the lending chain the borrower's member nearest the end taken, which was seen on P11's placement to keep 745 and 746. The planted long met3 run of the clock report's faults started at the first point of the clk_dsp wire, which on L10 lies at the root inverter inside the core, and touched two signal nets, so the extraction stopped (``RCX-0577``) before the report could fail for the planted reason. Commit f943707 starts it at the wire's lowest point, the port pin, below the core. The case then passed on S13's build. Equivalence (exit 0, 1,201 gate copies folded), scan shift, four-state, fresh hold, the feed points and the other planted faults passed on S13's build.

S14 is ``make signoff`` in a clean checkout of f943707 (layout L11, release 1.2). The sign-off took 60 minutes, bounded by DRC, and the whole command 80 minutes, while other runs shared the machine::

    PASS  rtl          7 of 7 items passed, 1713 s
    PASS  ir           2 of 2 items passed, 1451 s
    PASS  lvs          10 of 10 items passed, 1831 s
    PASS  drc          3 of 3 items passed, 3570 s
    figures: bench_cycles_per_output=134.2 synth_cells=70627 die_area_um2=5.7406e+06 core_area_um2=5.6619e+06 cell_area_um2=9.0119e+05 wire_length_um=4.2708e+06 power_mw=194.84 period_ns=10 setup_slack_ns=0.2303 hold_slack_ns=0.076007 ...
    SIGNOFF PASS hulun_iboc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its further figures: IR drop with the strap-end feeds 0.616% (11.1 mV at ``clk_dsp_tile4_5_5``) on VGND and 0.567% (10.2 mV) on VPWR, port skew 0.268 ns, clock pin slew 143.6 ps at tt (limit 150 ps; L9: 124.8), shift setup +8.07 ns, mutants 28 of 30 and 19 of 20 with one of each draw proved equivalent, ``rtl`` 133 of 133 outputs proved equal to the RTL. The project's own checks then all passed on that build: floorplan on the floorplan and the placed design (and its planted faults found), routed slack (setup +0.120 ns, hold +0.091 ns, no router violation), the clock report at ss, tt and ff (latest 2.689 ns at ss, worst trunk net 18.1 um per pin below met4), the clock report's planted faults, the feed point table and its planted faults, scan shift with resets inactive and active, four-state of RTL and final netlist, fresh hold (+0.108 ns func and shift, on S14's parasitics), the gate copy fold's and the grade script's planted faults, and the equivalence proof (exit 0; 1,252 gate copies folded).

The power breakdown of S14 (``make power-breakdown`` on its build)::

   instances' power 134.84 mW, plus 12 macros x 5.0 mW = 194.84 mW

   group                      cells  internal_mW  switching_mW  total_mW
   macro                         12        31.68          0.16     31.95
   clock root                     1         0.01          0.11      0.12
   clock centre                   4         0.03          0.31      0.34
   clock half row                47         0.85          2.37      3.22
   clock tile                   303         5.45         10.07     15.52
   clock leaf buffer            496         4.34          4.18      8.52
   clock gate or copy          1343         6.77          3.48     10.25
   clock clk_ring tree           62         0.14          0.13      0.27
   flop gated                  7392        14.23          1.44     15.68
   flop free                   4144        16.82          0.79     17.61
   logic                     395762         9.92         21.44     31.35

S15 is ``signoff run signoff/hulun_iboc.toml --release --out build/signoff/release`` on the build of S14::

    PASS  drc          3 of 3 items passed, 3565 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hulun_iboc: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run`` in a clean clone of f943707 with an empty HOME) passed in 1,513 s, while S14's own checks and S15 ran beside it.
