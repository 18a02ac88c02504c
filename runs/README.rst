====
Runs
====

Each row is one layout of the full design (six lanes, twelve macros, or the three-lane derivative where the row says so) or one sign-off run on it. Layout runs give the flow's own slack at ss with max extraction rules. Area is standard cells after the scan swap, taps and macros over the core at placement. Sign-off runs read a saved copy of the layout (``build/snapN``) through the configuration's ``flow`` and ``synth`` variables, so that the flow could go on meanwhile. A layout built from a working tree is named by the commit it started from.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - WNS / TNS setup (ns)
     - hold WNS (ns)
     - global route overflow
     - router DRC
     - utilization
     - record
   * - synthesis 1
     - dd08118
     - synthesis, 74,607 cells
     - +0.17 (estimate)
     -
     -
     -
     -
     - ``01_first_synthesis.rst``
   * - L0 (snapshot S1)
     - 9025017 and working tree
     - GDS
     - -0.74 / -0.75
     - 0.00
     - not kept
     - 0
     - 55.0%
     - ``02_signoff_s1_s2.rst``
   * - L1 (snapshot S2)
     - 430d105 and working tree
     - GDS
     - 0.00 / 0.00
     - 0.00
     - not kept
     - 0
     - 55.0%
     - ``02_signoff_s1_s2.rst``
   * - L2 (snapshot S3)
     - bf6439c and working tree
     - GDS
     - 0.00 / 0.00
     - 0.00
     - 572 gcell edges after the first global route, 0 after detailed routing
     - 0
     - 55.0% (57.6% routed)
     - ``03_signoff_s3.rst``, floorplan and clocking reference
   * - L3 (snapshot S4)
     - 94b5690
     - GDS
     - -0.09 / -0.30 (sign-off: +0.095)
     - 0.00
     - 528 gcell edges after the first global route, 0 after detailed routing
     - 0
     - 55.0% (57.7% routed)
     - ``04_eco_port_skew.rst``
   * - E3 (ECO on L3)
     - flow/eco.tcl at cab4703, round 3
     - routed DEF
     - -0.05 (sign-off: +0.094)
     - 0.09
     - incremental
     - 0
     - 57.7%
     - ``04_eco_port_skew.rst``
   * - L4
     - 06eaa64 (old clock tree)
     - GDS
     - +0.119 (sign-off: +0.210)
     - +0.095
     - 73 tracks on 62 edges after the first global route
     - 0
     - 54.95%
     - ``05_congestion.rst``
   * - T5 (trunk wiring trial on L3)
     - f9a5ff8 on L3's clock tree
     - routed DEF
     - -0.09 (sign-off: +0.112)
     - +0.093
     - as L3
     - 0
     - 55.0%
     - ``06_trunk_width.rst``
   * - C2 to C12 (clock trials on L3's placement)
     - 626847d and its trials
     - routed DEF
     - 0.00 (C12 sign-off: +0.323)
     - 0.00
     - 957 to 1,682 edges
     - 0
     - 55.0%
     - ``07_clock_tree.rst``
   * - L5 (snapshot S5)
     - bc5e9ce
     - GDS
     - +0.262 (sign-off: +0.437)
     - +0.098
     - 85 tracks on 74 edges after the first global route
     - 0
     - 54.95%
     - ``07_clock_tree.rst``
   * - L6
     - aefffc8
     - GDS
     - +0.106
     - +0.097
     - 86 tracks on 78 edges after the first global route
     - 0
     - 54.95%
     - ``07_clock_tree.rst``
   * - L7 (runs S6, S7)
     - 6ac2a92, 633a642
     - GDS
     - +0.120 (sign-off: +0.234)
     - +0.095
     - 79 tracks on 70 edges after the first global route
     - 0
     - 54.95%
     - ``08_signoff_s5_s6.rst``
   * - T8 (trunk wiring of T7 on L7's tree)
     - dbe6e34 with ``flow/trunk_wires.tcl`` of 4a15681
     - first signal route
     - not timed
     -
     - 79 tracks on 68 gcell edges (the signals' global route)
     - 1,150 (1,148 between trunk nets)
     - 54.95%
     - ``06_trunk_width.rst``, section Cause of T7's failure
   * - T9 to T25 (approach D)
     - 5d601c3 to 4d5da93 and working trees
     - routed DEF (T9 to T11, T13, T14, T20 to T23); trunk pass (T12, T15 to T17); scratch stages (T18, T19)
     - +0.076 to +0.285 where routed
     - +0.041 to +0.097
     - as L7
     - 0 where routed
     - 54.95%
     - ``06_trunk_width.rst``, section Approach D
   * - L8 (T24; run S9)
     - 4d5da93, e112c47
     - GDS
     - +0.100 (sign-off: +0.258)
     - +0.091
     - 78 tracks on 64 gcell edges after the first global route
     - 0
     - 54.95%
     - ``06_trunk_width.rst``, ``09_signoff_s8_s12.rst``
   * - L9 (T26; runs S11, S12)
     - 06de035
     - GDS
     - +0.102 (sign-off: +0.261)
     - +0.091
     - 78 tracks on 64 gcell edges after the first global route
     - 0
     - 54.95%
     - ``06_trunk_width.rst``, ``09_signoff_s8_s12.rst``
   * - P1
     - 06de035 and working tree (SRAM port gates), six threads
     - GDS
     - +0.138 (power 206.88 mW)
     - +0.091
     - 126 tracks after the first global route
     - 0
     - 54.95%
     - ``10_power.rst``
   * - P2
     - as P1, with register gates and gated capture registers
     - GDS
     - +0.096 (power 195.58 mW)
     -
     - 1,399 tracks
     - 0
     - 54.95%
     - ``10_power.rst``; clock report failed
   * - P3 to P5
     - P2 with tree sizing (P3), capture registers free (P4), no row level (P5)
     - P3 stopped in trunk routing, P4 failed routing, P5 GDS
     -
     -
     - P3: 339 tracks
     -
     -
     - ``10_power.rst``; P5 clock report failed
   * - P6
     - ec41a49 with the tree of afe0795
     - GDS
     - +0.082 (power 194.53 mW)
     - +0.092
     - 356 tracks on 304 gcell edges
     - 0
     - 54.5% (die 16.32 um lower)
     - ``10_power.rst``
   * - P7
     - P6 with the outline and scan stitch of 73a55df
     - GDS
     - +0.097 (power 193.68 mW)
     - +0.096
     - 166 tracks on 145 gcell edges
     - 0
     - 54.5%
     - ``10_power.rst``
   * - P8 to P10
     - P7 with stub target 16 (P8), margin pass (P9), placer at 85% (P10)
     - P8 stopped in trunk routing, P9 and P10 GDS
     - P9 +0.101, P10 +0.103
     - P10 +0.099
     - P10: 128 tracks on 115 gcell edges
     - 0
     - 54.5%
     - ``10_power.rst``
   * - L10 (P11; run S13)
     - 0b283a7
     - GDS
     - +0.103 (sign-off: +0.215; power 193.17 mW)
     - +0.098
     - 128 tracks on 115 gcell edges after the first global route
     - 0
     - 54.54%
     - ``10_power.rst``, ``11_signoff_s13_s15.rst``
   * - L11 (runs S14, S15)
     - f943707
     - GDS
     - +0.120 (sign-off: +0.230; power 194.84 mW)
     - +0.091
     - 150 tracks on 137 gcell edges after the first global route
     - 0
     - 54.54%
     - ``10_power.rst``, ``11_signoff_s13_s15.rst``
   * - P1 to P5 (spare trials)
     - cef4959 to f1c7d94 and working trees
     - GDS (P5 stopped in detailed routing)
     - +0.101 to +0.158
     - +0.090 to +0.097
     - 89 to 150 tracks after the first global route
     - 0 (P5: 1,493)
     - 54.54%
     - ``12_spares.rst``
   * - L12 (run S16)
     - 41dc479
     - GDS
     - +0.158 (sign-off: +0.421; power 195.91 mW)
     - +0.095
     - 134 tracks on 112 entries of the congestion report
     - 0 (sign-off DRC: one merged mcon, ct.1_b)
     - 54.54%
     - ``12_spares.rst``
   * - L13 (runs S18, S19)
     - 4303518
     - GDS
     - +0.194 (sign-off: +0.364; power 195.78 mW)
     - +0.093
     - 99 tracks on 82 entries of the congestion report
     - 0
     - 54.54%
     - ``12_spares.rst``
   * - E4 (metal-only change on L13)
     - 04ca9f3, ``make eco`` with ``eco/rehearsal.eco``
     - changed DEF, GDS and netlist
     - +0.193
     - +0.093
     - (change route only)
     - 0
     - 54.54%
     - ``12_spares.rst``
   * - L14 (runs S20, S21)
     - 248c063
     - GDS
     - +0.193 (sign-off: +0.364; power 195.78 mW)
     - +0.093
     - 99 tracks on 88 gcell edges after the first global route
     - 0
     - 54.54%
     - ``12_spares.rst``
   * - E5 (metal-only change on L14)
     - 8e8893c, ``make eco`` with ``eco/rehearsal.eco``
     - changed DEF, GDS and netlist
     - +0.193
     - +0.093
     - (change route only)
     - 0
     - 54.54%
     - ``12_spares.rst``
   * - X1 (change trial on L14)
     - working tree of 945ebd8, ``make eco`` with a first saturating list
     - changed DEF, GDS and netlist; change check failed
     - +0.188
     - +0.093
     - (change route only)
     - 0
     - 54.54%
     - ``13_saturate.rst``
   * - X2 (change trial on L14)
     - working tree of 945ebd8, second list
     - changed DEF, GDS and netlist; change check failed
     - -0.897
     - +0.092
     - (change route only)
     - 0
     - 54.54%
     - ``13_saturate.rst``
   * - X3 (change trial on L14)
     - working tree of 945ebd8, third list
     - changed DEF, GDS and netlist; change check failed (8 slew misses)
     - +0.193
     - +0.092
     - (change route only)
     - 0
     - 54.54%
     - ``13_saturate.rst``
   * - X4, L15 (runs S22, S23, S24, S28, S29, S32)
     - 2c9c965 and 08fccef, ``make eco`` with ``eco/saturate.eco``; rebuilt by S28 from 4525137 and by S29 from a038b60 to the byte
     - changed DEF, GDS and netlist
     - +0.193 (sign-off: +0.364; power 195.80 mW)
     - +0.092
     - (change route only)
     - 0
     - 54.54%
     - ``13_saturate.rst``
   * - E6 (spare flop rehearsal on L14)
     - 4881c7c with the rehearsal's files, ``make eco`` with ``eco/rehearsal_flop.eco``
     - changed DEF, GDS and netlist
     - +0.193
     - +0.093
     - (change route only)
     - 0
     - 54.54%
     - ``13_saturate.rst``
   * - D1 (derivative ``hulun_iboc_l3``)
     - working tree of e658b5e, ``make l3-final``
     - GDS
     - +0.303
     - +0.094
     - 1 track on 1 gcell edge after the first global route
     - 0
     - 54.88%
     - ``14_derivative.rst``
   * - D2 (derivative, runs S25, S26, S27, S30, S31)
     - working tree of 4703b76 (the flow that 87aa148 committed); rebuilt by S26 from 4525137 and by S30 from a038b60 to the byte
     - GDS
     - +0.090 (sign-off: +0.335; power 107.33 mW)
     - +0.066
     - 0 after the first global route
     - 0
     - 54.88%
     - ``14_derivative.rst``
   * - X9, L16 (runs S36, S38)
     - 920328e, ``make eco`` with ``eco/saturate.eco`` and ``eco/snapshot.eco``; trials X5 to X8 before it
     - changed DEF, GDS and netlist
     - +0.193 (sign-off: +0.364; power 195.81 mW)
     - +0.093
     - (change route only)
     - 0
     - 54.54%
     - ``16_snapshot_hold.rst``
   * - D3 (derivative, runs S34, S35, S37, S39)
     - 4811f9f (halo 30 um, corners 70 um deep; trials F15 to F18 before it), ``make l3-final``
     - GDS
     - +0.539 (sign-off: +0.705; power 107.95 mW)
     - +0.081
     - 0 after the first global route (D2's settings: 15 tracks on 12 gcell edges)
     - 0
     - 54.84%
     - ``16_snapshot_hold.rst``
   * - L17 (runs S40, S42)
     - f4fbcfa, ``make eco-clock`` on L16; trials R1 to R3, B1 and B2 before it
     - changed DEF, GDS and netlist
     - +0.215 (sign-off: +0.384; power 195.83 mW)
     - +0.080
     - (change route only)
     - 0
     - 54.54%
     - ``17_clock_root.rst``


.. list-table:: Sign-off runs
   :header-rows: 1

   * - run
     - layout
     - verdict
     - failed checks
   * - S1
     - L0
     - SIGNOFF FAIL, stopped during DRC
     - rtl, structure, equiv, crossings, power, ir (netlist not readable), lvs, gatesim, parasitics, electrical, slack, clocks, sdc
   * - S2
     - L1
     - stopped during DRC
     - slack (recovery in shift), lvs (SRAM positions in the GDS), clocks (port skew, clock pin slew), rtl (re-encoded sequencer registers)
   * - S3
     - L2
     - SIGNOFF FAIL, 26 passed
     - crossings (a stale shift-mode entry), electrical (5 clock buffer inputs at 0.781 ns), clocks (port skew 0.764 ns), record (no ``signoff.csv`` yet)
   * - S4
     - L3, with ``--record``
     - SIGNOFF FAIL, 27 passed
     - electrical (two pending rows for slew that L3 had closed, since removed), clocks open (port skew 0.802 ns)
   * - S5
     - L5 (snapshot ``build/snap8``)
     - SIGNOFF FAIL, 28 passed
     - antenna (one SRAM input net, via4 ratio 10.67 against 6), record (figures moved since S4)
   * - S6
     - L7, ``make signoff`` in a clean checkout of 633a642, with ``--record``
     - SIGNOFF PASS, 28 passed
     - none; the project's clock report fails on the pending trunk width
   * - S7
     - L7, the build of S6, with ``--release``
     - SIGNOFF PASS, 29 passed
     - none
   * - S8
     - L7's successors T11 and L8, three starts
     - stopped: in placement on 5d601c3 (row slew found in T11); during the sign-off on 4d5da93 (checkout not beside the locked limits); replaced after CI found the floorplan check's route test failing
     - none judged
   * - S9
     - L8, ``make signoff`` in a clean checkout of e112c47 beside the locked limits, with ``--record``
     - SIGNOFF FAIL, 28 passed
     - electrical (two test_mode buffer pins at 0.760 and 0.756 ns of slew); own checks not run
   * - S11
     - L9, ``make signoff`` in a clean checkout of 06de035 beside the locked limits, with ``--record``
     - SIGNOFF PASS, 29 passed
     - none; every own check passed, the clock report at ss, tt and ff among them
   * - S12
     - L9, the build of S11, with ``--release``
     - SIGNOFF PASS, 30 passed
     - none; the recorded figures within their bounds
   * - IR1
     - L9, ``--only ir`` in a checkout of 06de035 with the strap-end feed table
     - 1 passed
     - none; VGND 0.669%, VPWR 0.599%
   * - S13
     - L10, ``make signoff`` in a clean checkout of 0b283a7 beside the locked limits, with ``--record``
     - SIGNOFF FAIL, 28 passed
     - rtl (an unmapped memory cell in the RTL reading); own checks: floorplan (chain lengths 744 to 746) and the clock report's planted faults failed
   * - S14
     - L11, ``make signoff`` in a clean checkout of f943707 beside the locked limits, with ``--record``
     - SIGNOFF PASS, 29 passed
     - none; every own check passed, the clock report at ss, tt and ff among them
   * - S15
     - L11, the build of S14, with ``--release``
     - SIGNOFF PASS, 30 passed
     - none; the recorded figures within their bounds
   * - S16
     - L12, ``make signoff`` in a clean checkout of 41dc479 beside the locked files, with ``--record``
     - SIGNOFF FAIL, 28 passed
     - drc (rule ct.1_b, one merged mcon on an ``sdfstp_2`` SET_B pin); every own check passed
   * - S18
     - L13, ``make signoff`` in a clean checkout of 4303518 beside the locked files, with ``--record``
     - SIGNOFF FAIL, 28 passed
     - electrical (port_buffers: ``rst_ring_n`` meets a register beside its buffer); DRC passed; every own check passed, the clock report at ss, tt and ff among them
   * - S19
     - L13, the build of S18, with ``--release``
     - stopped
     - none judged; it judges the build that S18 failed
   * - E4
     - the changed layout of E4 against L13, ``signoff run signoff/hulun_iboc_eco.toml --record`` in a checkout of 04ca9f3 beside the locked files
     - stopped by the memory limit during DRC
     - electrical (the same port buffer item as the base); frozen 18 of 18, cells_added 0, nets_rerouted 8; every other check up to LVS passed
   * - S20
     - L14, ``make signoff`` in a clean checkout of 248c063 beside the locked files, with ``--record``
     - SIGNOFF PASS, 29 passed
     - none; every own check passed, the clock report at ss, tt and ff and the spare report among them
   * - S21
     - L14, the build of S20, with ``--release``
     - SIGNOFF PASS, 30 passed
     - none; the recorded figures within their bounds (record 16 of 16)
   * - E5
     - the changed layout of E5 against L14, ``signoff run signoff/hulun_iboc_eco.toml --record`` in a checkout of 8e8893c beside the locked files
     - SIGNOFF PASS, 30 passed
     - none; frozen 18 of 18, cells_added 0, nets_rerouted 8
   * - S22
     - L15, trial: ``signoff run signoff/hulun_iboc.toml`` in a checkout of 2c9c965 beside the locked files, on a trial build of the same files
     - SIGNOFF PASS, 31 passed
     - none; frozen 18 of 18, cells_added 0, nets_rerouted 93; every own check passed
   * - S23
     - L15, ``make signoff`` in a clean checkout of 08fccef beside the locked files, with ``--record``
     - SIGNOFF PASS, 30 passed
     - none; frozen 18 of 18, cells_added 0, nets_rerouted 93; every own check passed on L15, the clock report at ss, tt and ff, the spare report and the equivalence proof against the current RTL among them
   * - E6
     - the changed layout of rehearsal E6 against L14, ``signoff run signoff/hulun_iboc_rehearsal.toml --record`` in a checkout of 4881c7c with the rehearsal's files, beside the locked files
     - SIGNOFF PASS, 30 passed
     - none; frozen 18 of 18, cells_added 0, nets_rerouted 7; the own equivalence proof undecided (``13_saturate.rst``)
   * - S24
     - L15, the build of S23, with ``--release``
     - SIGNOFF PASS, 31 passed
     - none; the recorded figures within their bounds (record 16 of 16)
   * - S25
     - D2, trial: ``signoff run signoff/hulun_iboc_l3.toml`` on a snapshot of D2 from a checkout beside the locked files
     - SIGNOFF FAIL, 29 passed
     - record only (no row of the derivative in ``signoff.csv`` yet)
   * - S26
     - D2, ``make l3-signoff`` in a clean checkout of 4525137 beside the locked files, with ``--record``
     - SIGNOFF PASS, 29 passed
     - none; every own check passed, the first global route, the clock report at ss, tt and ff and the spare report among them
   * - S27
     - D2, the build of S26, with ``--release``
     - SIGNOFF PASS, 30 passed
     - none; the recorded figures within their bounds (record 16 of 16)
   * - S28
     - L15, ``make signoff`` of ``hulun_iboc`` in a clean checkout of 4525137 beside the locked files, with ``--record``
     - SIGNOFF PASS, 30 passed
     - none; L14 and L15 rebuilt with the DEF and GDS of ``eco/base.sha256`` and of S23, S23's figures; every own check passed
   * - S29
     - L15, ``make signoff`` in a clean checkout of a038b60 beside the locked files, with ``--record``; shift mode times the reset pins
     - SIGNOFF PASS, 30 passed
     - none; L14 and L15 rebuilt to the byte, S23's figures, shift reset paths slack +0.648 ns at ss; every own check passed
   * - S30
     - D2, ``make l3-signoff`` in a clean checkout of a038b60 beside the locked files, with ``--record``
     - SIGNOFF PASS, 29 passed
     - none; D2 rebuilt to the byte, S26's figures, shift reset paths slack +0.906 ns at ss; every own check passed
   * - S31
     - D2, the build of S30, with ``--release`` and its own report folder
     - SIGNOFF PASS, 30 passed
     - none; the recorded figures within their bounds (record 16 of 16)
   * - S32
     - L15, the build of S29, with ``--release`` and its own report folder
     - SIGNOFF PASS, 31 passed
     - none; frozen 18 of 18, the recorded figures within their bounds (record 16 of 16)
   * - S33
     - trial of release 1.7's change list X7 on L14, ``make signoff`` in a clean checkout of 4ee4ad1 beside the locked files, with ``--record``
     - SIGNOFF FAIL, 29 passed
     - electrical (slew at ss in func and shift: ``spare_c66_oai21/Y`` and ``spare_c93_nand2_0/A`` at 1.091 ns, at most 0.75 ns)
   * - S34
     - D3, trial: ``make l3-signoff`` in a clean checkout of 4ee4ad1 beside the locked files, with ``--record``
     - SIGNOFF PASS, 29 passed
     - none; every own check passed
   * - S35
     - D3, ``make l3-signoff`` in a clean checkout of e394b0f beside the locked files, with ``--record``
     - SIGNOFF PASS, 29 passed
     - none; D3 to the byte as S34; every own check passed; the derivative's figures of the documents
   * - S36
     - L16, ``make signoff`` in a clean checkout of 920328e beside the locked files, with ``--record``
     - SIGNOFF PASS, 30 passed
     - none; L14 rebuilt with the DEF and GDS of ``eco/base.sha256``; frozen 18 of 18, cells_added 0, nets_rerouted 100; every own check passed
   * - S37
     - D3, ``make l3-signoff`` in a clean checkout of 920328e beside the locked files, with ``--record``
     - SIGNOFF PASS, 29 passed
     - none; D3 to the byte as S34 and S35; every own check passed
   * - S38
     - L16, the build of S36, with ``--release`` and its own report folder
     - SIGNOFF PASS, 31 passed
     - none; frozen 18 of 18, the recorded figures within their bounds (record 16 of 16)
   * - S39
     - D3, the build of S37, with ``--release`` and its own report folder
     - SIGNOFF PASS, 30 passed
     - none; the recorded figures within their bounds (record 16 of 16)
   * - S40
     - L17, ``make signoff`` in a clean checkout of f4fbcfa beside the locked files, with ``--record``
     - SIGNOFF PASS, 30 passed
     - none; L14 rebuilt with the DEF and GDS of ``eco/base.sha256``; frozen 18 of 18, cells_added 1, nets_rerouted 102; every own check passed, the clock path slew check at ss, tt and ff in func and shift among them (highest 0.3950 ns)
   * - S41
     - D3, ``make l3-signoff`` in a clean checkout of f4fbcfa beside the locked files, with ``--record``
     - SIGNOFF PASS, 29 passed
     - none; D3 to the byte as S35; every own check passed, the clock path slew check among them (highest 0.3753 ns)
   * - S42
     - L17, the build of S40, with ``--release`` and its own report folder
     - SIGNOFF PASS, 31 passed
     - none; frozen 18 of 18, the recorded figures within their bounds (record 16 of 16)

``signoff.csv`` is written by the sign-off command's ``--record`` option and committed as it wrote it: the rows of ``hulun_iboc`` are run S20's figures (before them, S14's; runs S16 and S18 failed and their figures are in the run records), and the rows of ``hulun_iboc-eco`` are run E5's, recorded under the change configuration's own name. Since release 1.4 the rows of ``hulun_iboc`` are run S23's figures of L15, and the rows of ``hulun_iboc-rehearsal`` run E6's. The rows of ``hulun_iboc_l3`` are run S26's figures of D2. Since release 1.6 the rows of ``hulun_iboc`` are run S29's and those of ``hulun_iboc_l3`` run S30's, which differ from S23's and S26's only in the exception figures. Since release 1.7 the rows of ``hulun_iboc`` are run S36's figures of L16 and those of ``hulun_iboc_l3`` run S37's of D3. Since release 1.8 the rows of ``hulun_iboc`` are run S40's figures of L17 and those of ``hulun_iboc_l3`` run S41's of D3.
