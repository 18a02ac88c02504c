# Hulun-IBOC

Hulun-IBOC is the hybrid FM IBOC equalizer and host canceller of a car radio receiver, serving both of its tuners. For each tuner it takes complex baseband at 1.488375 Msps, restores the multipath-distorted FM host to constant envelope with a fractionally spaced CMA equalizer, demodulates it to MPX, remodulates it and passes it through an LMS estimate of the host channel, and subtracts the result from the delayed composite. The digital sidebands leave at 744.1875 ksps together with MPX. The block is one flat level, `hulun_iboc`, on sky130hd at 100 MHz, with six MAC lanes and twelve `sky130_sram_1kbyte_1rw1r_32x256_8` macros, for AEC-Q100 Grade 2. A three-lane derivative, `hulun_iboc_l3`, is a second flat level for a lower-cost receiver: the same RTL with three lanes (96 equalizer and 48 channel-estimate taps per tuner, 64.5 us of span), six macros and its own outline, built by the same flow from its own floorplan description (section Three-lane derivative).

![routed layout L17](doc/images/hulun_iboc.png)

The picture is routed layout L17, the layout of release 1.8 (run S40): release 1.3's layout L14 with the metal-only changes of `eco/saturate.eco` and `eco/snapshot.eco` and the clock buffer of `flow/eco_clock.tcl`. It is made by `scripts/picture.tcl` from the changed DEF and scaled to 640 x 560 pixels (a generated file; `make doc-picture` remakes the picture of the base layout).

**Sign-off: release 1.8 is signed off. On release 1.7's layout the inputs of the four centre inverters of clk_dsp read 0.404 ns of slew at ss, over the grade SDC's clock path limit of 0.40 ns, which the sign-off's electrical check does not judge. A clock buffer between the root's run and those inverters (layout L17) brings them to 0.284 ns, and an own check now judges every clock path pin against the limit. In a clean checkout of commit f4fbcfa, `make signoff` (run S40) rebuilt L14 to the byte, made the changes into L17 and gave SIGNOFF PASS with 30 checks, every own check passed, the clock path slew check among them (highest 0.395 ns), and `--release` on its build gave SIGNOFF PASS with 31 checks, record 16 of 16 (run S42; section Release 1.8). The change places one cell, so release 1.8 is not metal-only (Hulun-IBOC integration notes, section Clock buffer of release 1.8).**

**Release 1.7 is signed off. The status snapshot now holds through a dsp reset: the six-lane block takes the change in metal only on L14 (layout L16) and the derivative in a new layout (D3). In clean checkouts of commit 920328e, `make signoff` (run S36) rebuilt L14 to the byte, made both changes into L16 and gave SIGNOFF PASS with 30 checks, `make l3-signoff` (run S37) built D3 and gave SIGNOFF PASS with 29, every own check passed on both levels, and `--release` on their builds gave SIGNOFF PASS (runs S38 and S39; section Release 1.7).**

## Targets and results

Figures come from run S40 unless the run column names another: `make signoff` in a clean checkout of commit f4fbcfa with an empty build folder and the locked files beside it, which rebuilt layout L14 from release 1.3's sources, made the changes of releases 1.4 and 1.7 into layout L16 and the clock buffer of release 1.8 into layout L17, and ran `signoff run signoff/hulun_iboc.toml --record` and the project's own checks on L17. Release 1.7's figures (run S36, layout L16) and earlier ones stand beside them where they moved. Runs are described in `runs/README.rst`.

| target | specification | measured | run | status |
|---|---|---|---|---|
| clk_dsp setup at ss_100C_1v60, 5% OCV and 5% aging | slack ≥ 0 at 10 ns | +0.384 ns (1.7: +0.364 ns) | S40 | met |
| hold at ff_n40C_1v95, aged capture clock | slack ≥ 0 | +0.070 ns (1.7: +0.069 ns); fresh hold +0.097 ns in func and shift | S40; own check on S40's parasitics | met |
| clk_ring 25 MHz, shift 20 MHz | slack ≥ 0 in both modes | 45 of 45 slack items (42 before shift timed the reset pins) | S40 | met |
| reset pins through the test-mode bypass, shift mode (release 1.6) | each pin within 10 ns of every register that it reaches | slack +0.647 ns at ss (tt +4.843 ns, ff +6.586 ns), as in S36; to the snapshot registers' load enable of release 1.7, 7.482 ns, slack +2.079 ns (S36) | S40 | met |
| insertion delay to every flop and macro clock pin | ≤ 4.0 ns at ss (target 3.5 ns) | 2.916 ns latest, 2.636 ns mean; tt 1.594 ns, ff 1.074 ns, read from the changed layout's DEF; the clock buffer of release 1.8 adds 0.26 ns (1.7: 2.658 ns, 2.378 ns) | S40 clock report | met |
| clock trunks on met4 and met5 at twice minimum width | 0.60 um met4, 3.20 um met5 | all 369 trunk nets: merged met4 no narrower than 0.60 um, met5 (1,651 um) no narrower than 3.20 um, at most 18.6 um per pin below met4 (allowance 20); the two nets of release 1.8's change 14.1 and 12.4 um per pin | S40 clock report, ss, tt and ff | met |
| clock pin slew at tt (sign-off) | ≤ 150 ps | 119 ps | S40 | met |
| port registers near the mean clock arrival | within 0.5 ns | 0.230 ns (1.7: 0.229 ns) | S40 | met |
| slew, capacitance, fanout, port buffers | 0.75 ns data, 0.40 ns clock, fanout 16; a buffer between each port and logic | electrical 19 of 19: no pin over the data limit, 0 ports meet logic; clock path pins at most 0.3950 ns at ss (`clk_dsp_tile6_0_0/A`), 0.2696 ns at tt, 0.1972 ns at ff, in func and shift, by the own check on the sign-off's parasitics, since the sign-off's electrical check does not judge the clock path limit (release 1.7's L16: 0.4039 ns at the centre inverters, over) | S40; own check `make clock-slew` | met |
| static IR drop, 5 mW per macro | ≤ 2% per rail | fed at the 162 met5 strap ends of each rail: VGND 0.574% (10.3 mV), VPWR 0.540% (9.7 mV) | S40 | met, estimate |
| power of the workload, tt | ≤ 200 mW (release 1.2) | 195.83 mW (1.7: 195.81 mW; 1.4: 195.80 mW); estimate (SRAM views typical only, no glitch power) | S40 | met |
| outline | aspect ≤ 1.3, 55% starting utilization, die ≤ 5,770,000 um2 | 2576.92 x 2227.68 um (5,740,560 um2), 1.158, unchanged by the changes | S40 | met |
| synthesized cells | about 95,000 (ceiling 190,000) | 71,487 for the current RTL (70,887 logic cells; 1.6: 70,866; 1.3: 70,627); synthesis of release 1.7's RTL maps 621 more cells from one changed enable term | S40 | under the estimate, LANES kept at 6 (`runs/01_first_synthesis.rst`) |
| throughput | ≤ 134.38 cycles per output | 134.2 | S40 bench | met |
| testbench, eleven runs on RTL and netlists | BENCH PASS | 15 of 15 bench items on RTL; 22 of 22 gate-level runs on the synthesized and the changed netlist from random and all-ones starts | S40 | met |
| counts stop at 255 (release 1.4) | `OVERRUNS` and `STATUS` [15:8] hold at 255 until a dsp reset | run `saturate` passes on RTL and both netlists; it fails on release 1.3's RTL (`OVERRUNS of tuner 0 reads 0 after 256 dropped samples`) | S36; `doc/verification.rst` | met |
| snapshot holds through a dsp reset (release 1.7) | reads answered on the first three clk_ring edges after `rst_dsp_n` falls return the last snapshot or 0 | run `reset_dsp` steps 26 dsp resets through every state of the handshake: 52 reads held, 26 zero, 312 later reads zero; it fails on release 1.6's RTL on the assertion `snapshot_held` (at both levels), which alone sees the fault at zero delay | S36; `doc/verification.rst` | met |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | S40 | met |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 (the survivors, `doc/verification.rst`) | S40 | met |
| equivalence and RTL match | proved | equiv 6 of 6 against the current RTL's netlist; rtl 7 of 7; own proof of the changed netlist against the current RTL exit 0 (no proof on the unchanged L14 netlist) | S40 | met |
| DRC, LVS | no marker | 0 markers (3 of 3); LVS 10 of 10 | S40 | met |
| scan shift through every chain | pass | 16 chains of the changed netlist, resets inactive and active; the changes use no spare flop | S40 own check | met |
| no control output unknown after reset | four-state simulation | RTL and the changed netlist, 0 unknown after each reset | S40 own check | met |
| metal-only changes (releases 1.4 and 1.7) | SIGNOFF PASS with frozen; no cell added, removed, resized or moved; nets rerouted ≤ nets whose pins change | S36: frozen 18 of 18; cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0; nets_rerouted 100 of the 100 changed nets (1.4: 93) | S36 | met |
| clock buffer (release 1.8) | SIGNOFF PASS with frozen; only the buffer, its fill and the removed fill cells excepted in the base layers and the clock tree | frozen 18 of 18; cells_added 1 (`clk_dsp_centre_feed`; the figures count no fill cell), cells_removed 0, cells_resized 0, cells_moved 0; nets_rerouted 102 of the 102 changed nets of both stages | S40 | met, not metal-only |
| masks of the changes | releases 1.4 and 1.7: mcon and metal and via only | mcon, met1 to met5 and via to via4 change; release 1.8 changes every layer at one spot of 11.04 x 2.72 um, the buffer and its fill, and the base layers equal L14's elsewhere (frozen base_layers with the listed exceptions); pins, pin order and outline unchanged, LEF pin order equal to L14's (272 pins) | S40, `make lef-order` | met for 1.4 and 1.7; 1.8 not metal-only |
| spares after the changes (releases 1.4, 1.7 and 1.8) | the used spares marked in the hand-off list | 51 in use (release 1.8 uses none): release 1.4's 48 in clusters c65 to c69 and release 1.7's `mux2_2`, `buf_4` and `inv_2` of c93 (10 `inv_2`, 8 `nand2_2`, 10 `nor2_2`, 5 `a21oi_2`, 3 `o21ai_2`, 6 `mux2_2`, 3 `xor2_2`, 6 `buf_4`); 1,171 spare, 88 whole clusters; no spare flop used | S40 own check (`make spares`) | met |
| largest distance from a logic cell to a whole cluster | ≤ 200 um, Manhattan, with every cluster spare (release 1.3) | 514.9 um after the changes, from `u_ring_node.in_data_q[17]` at the north edge to c70 (a figure: c65 to c69 and c93 are in use); 435.3 um on L15; 194.3 um on L14 | S40 own check | figure |
| base masks repeat | base DEF and GDS equal to the release build's | DEF sha256 79625cb2...7fed and GDS sha256 21231165...698e, as in `eco/base.sha256` | S40 (`make eco` base check) | met |
| global route without overflow | 0 before detailed routing | L14's first route: 99 tracks on 88 gcell edges (1.2, L11: 150 on 137), resolved by the detailed router (0 violations); the changes route their nets alone with 0 violations | L14 route log | open |
| release 1.8 sign-off | SIGNOFF PASS in `make signoff` and `--release` | S40: SIGNOFF PASS, 30 passed, L14 to the byte, every own check passed; S42 (`--release`): SIGNOFF PASS, 31 passed, frozen 18 of 18, record 16 of 16 | S40, S42 | met |
| release 1.7 sign-off | SIGNOFF PASS in `make signoff` and `--release` | S36: SIGNOFF PASS, 30 passed, L14 to the byte, every own check passed; S38 (`--release`): SIGNOFF PASS, 31 passed, frozen 18 of 18, record 16 of 16 | S36, S38 | met |
| release 1.6 sign-off | SIGNOFF PASS in `make signoff` and `--release` | S29: SIGNOFF PASS, 30 passed, L14 and L15 to the byte, every own check passed; S32 (`--release`): SIGNOFF PASS, 31 passed, record 16 of 16 | S29, S32 | met |
| release 1.4 sign-off | SIGNOFF PASS in `make signoff` and `--release` | S23: SIGNOFF PASS, 30 passed; S24 (`--release`): SIGNOFF PASS, 31 passed, record 16 of 16 | S23, S24 | met |
| release 1.3 sign-off | SIGNOFF PASS in `make signoff` and `--release` | S20: SIGNOFF PASS, 29 passed; S21 (`--release`): SIGNOFF PASS, 30 passed, record 16 of 16 | S20, S21 | met |
| spare flop rehearsal on L14 (after release 1.4) | a spare flop in a live scan register's place on its chain, clocked from a leaf cell within 100 um; SIGNOFF PASS with frozen excepting that flop, the leaf net and the changed nets; scan shift, fresh hold, clock report | SIGNOFF PASS, 30 passed; frozen 18 of 18 (clock tree: one sink added), nets_rerouted 7; scan shift through 16 chains (the spare on chain 6), fresh hold +0.039 ns in func and shift (own extraction), clock report passes at ss, tt and ff; own equivalence proof undecided; the tapped leaf net gained met4 and met5 wire | E6 | partly met, not a release |
| metal-only change rehearsal (release 1.3) | SIGNOFF PASS with frozen, cells_added 0, nets_rerouted ≤ nets whose pins change, clock report at ss, tt and ff | SIGNOFF PASS, 30 passed; frozen 18 of 18, cells_added 0, nets_rerouted 8 of 8; clock report passes at ss, tt and ff | E5 | met |

### Three-lane derivative `hulun_iboc_l3`

Figures come from run S35 unless the run column names another: `make l3-signoff` in a clean checkout of commit e394b0f beside the locked files with an empty build folder, which synthesized the derivative with release 1.7's RTL, built layout D3 (the same DEF and GDS to the byte as trial run S34 and as run S37 of the built commit), wrote and read back its hand-off views, ran `signoff run signoff/hulun_iboc_l3.toml --record` and then the project's own checks on D3. The six-lane block's figures (run S40, layout L17) stand beside them. Run S41, `make l3-signoff` in a clean checkout of f4fbcfa, rebuilt D3 to the byte and passed the sign-off and every own check again, the new clock path slew check among them.

| target | specification | measured | six-lane block (S40) | run | status |
|---|---|---|---|---|---|
| clk_dsp setup at ss_100C_1v60, 5% OCV and 5% aging | slack ≥ 0 at 10 ns | +0.705 ns (D2: +0.335 ns) | +0.384 ns | S35 | met |
| hold at ff_n40C_1v95, aged capture clock | slack ≥ 0 | +0.058 ns; fresh hold +0.082 ns in func and shift | +0.070 ns; fresh +0.097 ns | S35; own check on S35's parasitics | met |
| clk_ring 25 MHz, shift 20 MHz | slack ≥ 0 in both modes | 45 of 45 slack items | 45 of 45 | S35 | met |
| reset pins through the test-mode bypass, shift mode (release 1.6) | each pin within 10 ns of every register that it reaches | 7.930 ns at ss, slack +2.398 ns (tt +5.861 ns, ff +7.299 ns); to the snapshot registers' load enable +4.35 ns | 9.698 ns, +0.647 ns | S35 | met |
| insertion delay to every flop and macro clock pin | ≤ 4.0 ns at ss (target 3.5 ns) | 2.497 ns latest, 2.227 ns mean; tt 1.361 ns, ff 0.907 ns | 2.916 ns | S35 clock report | met |
| clock trunks on met4 and met5 at twice minimum width | 0.60 um met4, 3.20 um met5, at most 20 um a pin below met4 | all 247 trunk nets at 0.60 um on met4 and 3.20 um on met5, at most 18.0 um a pin below met4 | 18.6 um a pin | S35 clock report, ss, tt and ff | met |
| clock pin slew at tt | ≤ 150 ps | 122.3 ps | 119 ps | S35 | met |
| port registers near the mean clock arrival | within 0.5 ns | 0.213 ns | 0.230 ns | S35 | met |
| slew, capacitance, fanout, port buffers | 0.75 ns data, 0.40 ns clock, fanout 16 | electrical 19 of 19; clock path pins at most 0.3753 ns at ss (own check, run S41) | 19 of 19; 0.3950 ns | S35, S41 | met |
| static IR drop, 5 mW per macro | ≤ 2% per rail | VPWR 1.095% (19.7 mV), VGND 0.690% (12.4 mV), fed at 134 and 136 met5 strap ends | 0.540% / 0.574% | S35 | met, estimate |
| workload power at tt, by group | reported beside the six-lane block's | 107.95 mW: macros 46.0 mW, clock 23.5 mW, sequential 21.1 mW, combinational 17.3 mW (the sign-off's groups; D2: 107.33 mW) | 195.83 mW | S35 | reported (estimate) |
| outline | rectangle, aspect ≤ 1.3, 55% starting utilization, die ≤ 3,250,000 um2 | 1621.50 x 1857.76 um (3,012,358 um2), aspect 1.147, 54.84% | 5,740,560 um2 | S35 | met |
| first global route without overflow | 0 | 0 tracks, with a halo of 30 um and spine corner keepouts 70 um deep (D2's settings gave 15 tracks on 12 edges with the netlist of release 1.7) | 99 tracks on 88 edges | S35 route log, `make l3-first-route` | met |
| synthesized cells | planned 63,000 (ceiling 126,000) | 41,942 (41,570 logic cells); the plan's figure is corrected to 42,100, a third under it as for the six-lane block | 71,487 | S35 | under the estimate |
| throughput | ≤ 134.38 cycles per output | 134.2 | 134.2 | S35 bench | met |
| testbench, eleven runs at three lanes on RTL and netlists | BENCH PASS | 15 of 15 bench items, reset_dsp with the snapshot sweep; gatesim 22 of 22 on the synthesized and the final netlist | 15 of 15, 22 of 22 | S35 | met |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | same | S35 | met |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 (survivors in `doc/verification.rst`) | 28 of 30, 19 of 20 | S35 | met |
| equivalence and RTL match | proved | equiv 6 of 6, rtl 7 of 7; own proof of the final netlist against the RTL exit 0 | same | S35 | met |
| DRC, LVS | no marker | 0 markers (3 of 3), LVS 10 of 10 | same | S35 | met |
| scan shift through every chain | pass | 16 chains (15 of 465 flops on clk_dsp, 1 of 353 on clk_ring), resets inactive and active | 16 chains | S35 own check | met |
| four-state after each reset | no control output unknown | RTL and final netlist pass | same | S35 own check | met |
| spare clusters | every kind, ≤ 200 um from any logic cell to a whole cluster | 75 whole clusters, 975 cells; largest distance 153.1 um | 194.3 um on L14 | S35 own check (`make l3-spares`) | met |
| hand-off views | written and read back | GDS, LEF (macro `hulun_iboc_l3`, pins in port table order, their places along the edges moved from D2's), netlist, SDC per mode, grade script, Liberty at ss, tt and ff, SPEF, spare list, clock reports | same | S35 (`make l3-views`) | met |
| sign-off | SIGNOFF PASS in `make l3-signoff` and `--release` | release 1.7: S37 SIGNOFF PASS, 29 passed, D3 to the byte as S35; S39 (`--release`) SIGNOFF PASS, 30 passed, record 16 of 16 (release 1.6: S30, S31; release 1.5: S26, S27) | | S37, S39 | met |

## Building and testing

`make` rebuilds every result from committed files: the grade set-up, the SRAM view copies, synthesis, the layout stages, the GDS, the picture, the hand-off views and the clock report. Each stage is redone when the content of its inputs changes. `make views` writes the hand-off views into `build/handoff` and reads each back. `make signoff` rebuilds everything, runs the whole sign-off with its figures recorded in `runs/signoff.csv`, and then runs `make checks`, the project's own checks (scan shift, four-state simulation of RTL and netlist, fresh hold and clock path slew on the sign-off's parasitics, equivalence, floorplan, routed slack and clock reports, the supply feed points of the IR check, the spare cells, and the planted-fault cases of the floorplan check, the clock report, the feed points, the spare report, the grade script and the clock gate fold). The layout of record is the changed layout in `build/eco_clock`: `make release` makes the metal-only changes of `eco/saturate.eco` and `eco/snapshot.eco` on the routed base in `build/flow` (`make eco`, which first checks the base's DEF and GDS against `eco/base.sha256`, into `build/eco`), places the clock buffer of release 1.8 on that layout (`make eco-clock`, `flow/eco_clock.tcl`) and synthesizes the current RTL into `build/synth_rtl` (`make synth-rtl`), `make release-views` writes and reads back the hand-off views of the changed layout and compares its LEF pin order with the base's (`make lef-order`), and `make eco-faults`, `make eco-clock-faults`, `make eco-clock-report` and `make eco-picture` check and picture the changes. The sign-off and the own checks judge the changed layout (Hulun-IBOC integration notes, sections Metal-only changes and Clock buffer of release 1.8). `make clock-slew` judges every clock path pin against the grade SDC's clock path limit of 0.40 ns on the sign-off's parasitics, which the sign-off's electrical check leaves out (Hulun-IBOC own checks, section Clock path slew). `make clock-levels` and `make trunk-map` report the clock tree's levels and draw its trunk wiring, and `make power-breakdown` groups the sign-off's per-instance power.

The derivative builds with the same targets under `LEVEL=hulun_iboc_l3`, or their `l3-` forms (`make l3-final`, `make l3-views`, `make l3-checks`, `make l3-signoff`), into `build/l3` and `build/signoff/hulun_iboc_l3`, and `make` also builds its layout, picture, views and clock report. Each level's floorplan description (`flow/levels/hulun_iboc.tcl`, `flow/levels/hulun_iboc_l3.tcl`) gives what the flow once fixed to twelve macros; no script is copied per level. The derivative's sign-off runs the same own checks but the metal-only change and the LEF order, and adds `make l3-first-route`, which passes only when the first global route ends with no overflow (Hulun-IBOC own checks, section Three-lane derivative).

The test command, which CI runs through `.ci/run`, is:

    make ci

CI runs these at each level:

| level | in CI |
|---|---|
| `hulun_iboc` | the flow at full size through detailed routing and the final netlist and GDS on eight threads, the metal-only changes of releases 1.4 and 1.7 and the clock buffer of release 1.8; the floorplan and scan check and its planted faults; the routed slack and router violation check against `signoff/pending`; the planted faults of the clock report; the clock path slew check at ss on its own extraction, in func and shift, and its planted fault; the planted faults of both changes; the feed point table against the changed DEF and its planted faults; the spare report and its planted faults; `signoff run --early` on the placed DEF; the scan shift and four-state simulations of the changed netlist; the planted faults of the grade script and the clock gate fold; the equivalence proof of the changed netlist against the current RTL; beside the flow, `signoff run signoff/hulun_iboc.toml --only lock,design,bench,coverage,mutants`, whose bench holds the run `saturate` |
| `hulun_iboc_l3` | synthesis and the flow through detailed routing and the final netlist and GDS on four threads; the floorplan and scan check; the first global route check and its planted faults; the routed slack check against `signoff/pending_l3`; `signoff run signoff/hulun_iboc_l3.toml --early` on its placed DEF; the equivalence proof of its final netlist against the RTL; `signoff run signoff/hulun_iboc_l3.toml --only lock,design,bench`, its bench at three lanes |

The rest of the sign-off (timing after extraction, DRC, LVS, the gate-level runs, power and IR drop, and the derivative's coverage and mutant runs) and the own checks that read its parasitics run in `make signoff` and `make l3-signoff`, outside CI.

The time is shared so: the grade set-up and view copies that both levels read are made first. The six-lane flow then keeps its eight threads and is the longest path, while the derivative's part (four threads) and the bench runs take the other seven cores, and the six-lane checks run four at a time once the layout and the change stand. The derivative's early sign-off and equivalence proof run at the end of its part, while the six-lane route still runs. On a clean clone of a470e52 (release 1.8's build files and records) with an empty HOME and nothing else running, CI passed in 1,409 s, the six-lane route taking 695 s of it, the metal-only changes 141 s, the clock change 133 s and the derivative's route 228 s; the clock path slew check on its own extraction adds about four minutes among the six-lane checks. On 20873af, beside the last part of run S40, it passed in 1,425 s, and on 78dfd7e (release 1.7) in 888 s. Earlier CI times are listed in `runs/15_shift_resets.rst`, `runs/16_snapshot_hold.rst` and `runs/17_clock_root.rst`.

Needed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, OpenSTA, KLayout, Verilator, ImageMagick's `convert` for the README picture and the trunk map, and the sky130A PDK with OpenROAD-flow-scripts' sky130hd platform files. Everything that names the synthesis, layout, simulation or equivalence tool is in `tools/`.

## RTL freeze

The RTL was frozen at commit bf6439c (its RTL had not changed since cfc1be5). At that commit the placed design holds 773,589 um2 of standard cells after the scan swap, 52,057 um2 of taps and 2,288,551 um2 of macros, at 55.00% starting utilization in a core of 2560.36 x 2211.36 um (die 2576.92 x 2227.68 um, 5,740,560 um2, within the specification's goal of 5,770,000 um2). Layout L6 removes the rows from the narrow channels, which leaves 54.95%. The reference model and the testbench changed after the freeze up to release 1.1 (ring depths sized from the lane count, checks for two surviving mutants), the RTL did not.

Release 1.2 changes the RTL after the freeze to bring the workload power under 200 mW (`runs/10_power.rst`). Every change adds a `clock_gate` with `test_mode` on its test enable, so shift and capture clock every register as before, and the locked testbench and reference model are unchanged:

| change | where | reason |
|---|---|---|
| each SRAM port's clock passes only in cycles that select the port (`csb0`, `csb1` low) | `rtl/sram_256x32.sv` | the macro's view spends the same energy on every edge of a port's clock, selected or not: 15.3 mW (trial P1) |
| one gate each for the hand-off registers `x_out0`, `x_out1` and `r_out`, and gates for `comp_data`, the partial sums `psum_i` and `psum_q`, and `cma_err_q` and `lms_err_q` of each tuner | `rtl/mac_lane.sv` | these registers load on an enable, once per pass or per sample, and took a clock edge in every cycle |
| one gate for each slot of the input stage, the slots held as a packed register array | `rtl/input_stage.sv` | a slot loads once in four samples of its tuner; as an unpacked array with a gate per word the queue became a memory with write ports on different clocks, which the sign-off's RTL check could not map (run S13) |
| one gate for each tuner's reference register, and for the CMA and LMS error broadcasts | `rtl/hulun_iboc.sv` | they load only with their valid |
| the macro model flags a read of the word written in the same cycle only when both port clocks rose together | `model/sky130_sram_1kbyte_1rw1r_32x256_8.v` (the project's model, not the locked reference model) | a port whose clock stops keeps its sampled pins, and the old rule flagged stale samples (the freeze run of the testbench failed on it) |

The outline stays that of the freeze: the floorplan sizes it from the freeze's cell area, and the gated netlist's 749,951 um2 give 54.54% starting utilization in it. The specification (section Modes, scan and clock gating) lists the gate sites.

Release 1.4 changes two RTL files, so that a host that reads the counts seldom can tell 256 events from none. The other 15 files are release 1.3's, as the locked files hold them, and release 1.3's two files stay in `eco/base_rtl/`, from which the base layout is built:

| change | where | reason |
|---|---|---|
| the overrun count of each tuner adds one only below 255; the sample is still dropped | `rtl/input_stage.sv` | `OVERRUNS` [7:0] wrapped at 256 |
| the restore count of each tuner adds one only below 255; the restore still runs | `rtl/pass_sequencer.sv` | `STATUS` [15:8] wrapped at 256 |

The reference model stops the restore count at 255, run `overrun` expects the dropped count capped at 255, and the new run `saturate` drives each tuner past 255 overruns and 255 restores (Hulun-IBOC verification plan).

Release 1.7 changes one more RTL file, so that a status snapshot on its way to the ring side holds through a dsp reset. Release 1.3's version stays in `eco/base_rtl/` with the other two:

| change | where | reason |
|---|---|---|
| the status snapshot register loads only while the synchronized dsp reset is high; the assertion `snapshot_held` also checks the hold while the dsp domain is in reset | `rtl/ring_node.sv` | a dsp reset cleared the snapshot toggle and its acknowledge, so the register took the cleared status while the ring side could still take the snapshot sent before the reset |

Run `reset_dsp` steps 26 dsp resets through every state of the snapshot handshake and reads the status registers around each fall (Hulun-IBOC verification plan, section Status snapshot across dsp resets).

## Release 1.8

Release 1.8 brings every clock path pin of `hulun_iboc` under the grade SDC's clock path limit of 0.40 ns. On layout L16 of release 1.7 the root inverter of clk_dsp drove its 1,122 um met4 run and the inputs of the four centre inverters, which read 0.4028 to 0.4039 ns at ss in func and shift on the sign-off's parasitics. The sign-off passed L16, since its electrical check judges the SDC's data limit and Liberty's but not `set_max_transition -clock_path`; the flow's own screens read 0.3953 ns on the layout tool's extraction, which gives the double-width run about half the resistance. Three metal-only reroutes of the run, with spaced rules and the signal nets beside it ripped up, read 0.4045 to 0.4420 ns, and even a run with its met3 cut to met5's resistance 0.3989 ns (`runs/17_clock_root.rst`).

- `hulun_iboc`: layout L17 is L16 with one `clkbuf_16`, `clk_dsp_centre_feed`, in place of three fill cells beside the centre inverters (`flow/eco_clock.tcl`, a scripted stage on the routed layout). It takes the root's run alone, which keeps its wiring, and drives the four inverters: 0.236 ns at its input and 0.284 ns at theirs. The highest clock path pins are now the tile drivers of tile row 6 at 0.395 ns, as on L16. The buffer adds 0.26 ns of insertion delay at ss (latest 2.916 ns, limit 4.0 ns), and the port budgets' mean arrival moves from 2.20 to 2.43 ns, which the chip's balance of clk_dsp must take. The change places a cell, so every mask changes at that spot of 11.04 x 2.72 um (Hulun-IBOC integration notes, section Clock buffer of release 1.8).
- Own check: `make clock-slew` judges every pin of each clock's network against the limit in func and shift at ss, tt and ff, on the sign-off's parasitics (Hulun-IBOC own checks, section Clock path slew). It stands in for the part of the sign-off's electrical check that judges no clock path limit. On L16 it fails with the four centre inverters at 0.4039 to 0.4028 ns, the sign-off's figures, and `make clock-slew-faults` sees it fail on a clock root weakened to `clkinv_1`.
- `hulun_iboc_l3`: D3 is unchanged. Its shorter root run leaves the centre inverters' inputs at 0.375 ns at ss, under the limit (run S41).

It is built from commit f4fbcfa. In clean checkouts of that commit beside the locked files, with empty build folders:

- `make signoff` (run S40) rebuilt L14 with the DEF and GDS of `eco/base.sha256`, made the metal-only changes into L16 and the clock buffer into L17, and gave SIGNOFF PASS with 30 checks, frozen 18 of 18 with cells_added 1 and nets_rerouted 102 among them, and every own check passed, the clock path slew check at every corner and mode among them. Setup at ss is +0.384 ns (L16: +0.364 ns), hold at ff +0.070 ns, and the power 195.83 mW.
- `make l3-signoff` (run S41) rebuilt D3 to the byte and gave SIGNOFF PASS with 29 checks, every own check passed.
- `signoff run signoff/hulun_iboc.toml --release` on S40's build (run S42) gave SIGNOFF PASS with 31 checks, frozen 18 of 18 and record 16 of 16 among them (its DRC took 2,848 s).

      S40:
      PASS  electrical   19 of 19 items passed, 449 s
      PASS  slack        45 of 45 items passed, 474 s
      PASS  frozen       18 of 18 items passed, 667 s
      PASS  clocks       16 of 16 items passed, 699 s
      PASS  drc          3 of 3 items passed, 3011 s
      SIGNOFF PASS hulun_iboc: 30 passed; not applicable: rebuilt, levels, faults, record
      CLOCK SLEW PASS: every pin at or under 0.400 ns, the highest 0.3950 ns at clk_dsp_tile6_0_0/A
      S41:
      SIGNOFF PASS hulun_iboc_l3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      CLOCK SLEW PASS: every pin at or under 0.400 ns, the highest 0.3753 ns at clk_dsp_centre_south_outer/A

Runs S40 to S42 are recorded in `runs/17_clock_root.rst`, and `runs/signoff.csv` holds S40's figures. Commits after f4fbcfa: 8a8b2e6 mends the clock slew check's own extraction, which read two of the five cut resistances and passed L16 at 0.3973 ns, and now reads all five and fails on a missing one; 20873af runs that check in CI; the rest change documents and records only.

## Release 1.7

Release 1.7 holds the status snapshot through a dsp reset. Until release 1.6 a dsp reset let the snapshot register take the cleared status while the ring side could still take the snapshot sent before the reset, so a read of `STATUS` or `OVERRUNS` answered on the first three clk_ring edges after `rst_dsp_n` fell could return a word that was never a snapshot. The register now loads only while the dsp domain is out of reset, and such a read returns the last snapshot or 0 (Hulun-IBOC interface description, section Registers). The assertion `snapshot_held` checks the hold through the reset, and run `reset_dsp` steps 26 dsp resets through every state of the snapshot handshake; on the RTL of release 1.6 it fails on the assertion. The transfer set of the configuration copy needed no change (Hulun-IBOC design review, section Snapshot hold review).

- `hulun_iboc`: layout L16 is L14 with the metal-only changes of releases 1.4 and 1.7. `eco/snapshot.eco` uses the mux, buffer and inverter spares of cluster c93, 41 edits on 7 nets, and adds, removes, moves or resizes no cell. The NAND2_1 that drives the enable's inverse reaches no unused spare within the slew limit, and one trial that passed the change stage's own timing failed the sign-off's slew check (run S33), so the list takes the enable from the INV4 that roots one of the two enable trees (`runs/16_snapshot_hold.rst`).
- `hulun_iboc_l3`: layout D3 is a new layout of the derivative from its flow, with a macro halo of 30 um and spine corner keepouts 70 um deep, since D2's settings left 15 tracks of overflow in the first global route of the new netlist. Its die, macros and grid are D2's. Its pins keep their edges, layers and order, but their places along the edges moved, so a chip that placed D2 must join the pins of D3's LEF (Hulun-IBOC interface description, section Three-lane derivative).

It is built from commit 920328e. In clean checkouts of that commit beside the locked files, with empty build folders:

- `make signoff` (run S36) rebuilt L14 with the DEF and GDS of `eco/base.sha256`, made both changes into L16 (100 changed nets, 51 spares in use), and gave SIGNOFF PASS with 30 checks, frozen 18 of 18 with nets_rerouted 100 among them, and every own check passed (4,253 s). Setup, hold, clock and IR drop equal L15's, and the power is 195.81 mW against 195.80 mW. The path from `rst_dsp_n` through the new gate to the snapshot registers takes 7.482 ns in shift at ss, slack +2.079 ns, and the worst shift reset path keeps its 9.698 ns (+0.647 ns).
- `make l3-signoff` (run S37) built D3 with the DEF and GDS of runs S34 and S35 (sha256 f22c2bb9... and 2dc221d7...), gave SIGNOFF PASS with 29 checks and passed every own check, the first global route check among them (2,003 s). Setup at ss is +0.705 ns, hold +0.058 ns, and the worst shift reset path 7.930 ns (+2.398 ns).
- `signoff run signoff/hulun_iboc_l3.toml --release` on S37's build (run S39) gave SIGNOFF PASS with 30 checks, record 16 of 16, and `signoff run signoff/hulun_iboc.toml --release` on S36's build (run S38) SIGNOFF PASS with 31 checks, frozen 18 of 18 and record 16 of 16 among them (1,841 s).

      S36:
      PASS  lock         2 of 2 items passed, 0 s
      PASS  bench        15 of 15 items passed, 128 s
      PASS  electrical   19 of 19 items passed, 477 s
      PASS  slack        45 of 45 items passed, 495 s
      PASS  frozen       18 of 18 items passed, 625 s
      PASS  drc          3 of 3 items passed, 2586 s
      SIGNOFF PASS hulun_iboc: 30 passed; not applicable: rebuilt, levels, faults, record
      S37:
      PASS  lock         2 of 2 items passed, 0 s
      PASS  slack        45 of 45 items passed, 235 s
      PASS  drc          3 of 3 items passed, 1412 s
      SIGNOFF PASS hulun_iboc_l3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first trial of the six-lane change (run S33, commit 4ee4ad1) failed the sign-off's electrical check on slew, at a spare OAI21 used as a repeater that the change stage's own timing had passed. Runs S33 to S39 are recorded in `runs/16_snapshot_hold.rst`, and `runs/signoff.csv` holds S36's and S37's figures.

Commits after 920328e change documents and records only. The scripts and lists of both metal-only changes run at 920328e as part of the build of `hulun_iboc`, and the derivative has none. The rehearsal lists, which no layout of record needs, stay in `eco/` outside the build and CI: `eco/rehearsal.eco` ran at 8e8893c (E5) and `eco/rehearsal_flop.eco` at 4881c7c (E6). The documents changed the derivative's pin map in `doc/interface.rst`, outside the port table that the views read, and `make l3-views` and `make release-views` on 78dfd7e wrote the same 18 and 36 hand-off files to the byte as the builds of S37 and S36.

## Release 1.6

Release 1.6 changes the shift constraints and keeps both layouts. The shift constraints had held `rst_dsp_n` and `rst_ring_n` at 1 by case analysis, so the path from each reset pin through the test-mode bypass of its reset synchronizers to the clear pins was timed in neither mode. Without the case analysis the reset bound of the crossing constraints (10 ns from the pin, no hold check) now times each pin in shift mode to the clear pins of its own domain and to the synchronous clears of the other domain's half of the handshakes, and the crossing list gives that bypass an entry of its own. The integration notes (section Test) give the window in which a tester may change a reset while `test_mode` is 1, and state that its lower edge, 5 ns after a clock edge, is not timed. CI now runs the derivative's early sign-off and the equivalence proof of its final netlist. The layout flow reads only the func constraints, whose content is unchanged, so L14, L15 and D2 come out to the byte.

It is built from commit a038b60. In clean checkouts of that commit beside the locked files, with empty build folders:

- `make signoff` (run S29) rebuilt L14 with the DEF and GDS of `eco/base.sha256`, made release 1.4's change into L15, and gave SIGNOFF PASS with 30 checks and every own check passed (3,869 s). Its shift report lists the reset paths, the worst `rst_dsp_n` to `u_remodulator.q_valid` at 9.698 ns, slack +0.648 ns at ss. All other figures are S23's.
- `make l3-signoff` (run S30) rebuilt D2 with its DEF and GDS of release 1.5, gave SIGNOFF PASS with 29 checks and every own check passed (1,610 s). The worst reset path takes 9.428 ns, slack +0.906 ns at ss. All other figures are S26's.
- `signoff run signoff/hulun_iboc_l3.toml --release` on S30's build (run S31) gave SIGNOFF PASS with 30 checks, record 16 of 16, and `signoff run signoff/hulun_iboc.toml --release` on S29's build (run S32) gave SIGNOFF PASS with 31 checks, frozen 18 of 18 and record 16 of 16 among them.

      S29:
      PASS  lock         2 of 2 items passed, 0 s
      PASS  slack        45 of 45 items passed, 375 s
      PASS  exceptions   3 of 3 items passed, 630 s
      PASS  frozen       18 of 18 items passed, 661 s
      PASS  drc          3 of 3 items passed, 2549 s
      SIGNOFF PASS hulun_iboc: 30 passed; not applicable: rebuilt, levels, faults, record
      S30:
      PASS  lock         2 of 2 items passed, 0 s
      PASS  slack        45 of 45 items passed, 166 s
      PASS  drc          3 of 3 items passed, 1240 s
      SIGNOFF PASS hulun_iboc_l3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The recorded exception figures moved with the change (exceptions 11 to 10 at both levels, endpoints under an exception 656 to 5,596 in `hulun_iboc` and 656 to 4,708 in `hulun_iboc_l3`), and `runs/signoff.csv` holds S29's and S30's rows. Commits after a038b60 change documents and records only (`runs/signoff.csv` with S29's and S30's rows among them); `doc/interface.rst`, whose port table the hand-off views read, gained text outside that table, and `make l3-views` on dd94d2d wrote the same 18 hand-off files to the byte as on a038b60, as `make release-views` on e1f8f3c did for the 36 files of L14's and L15's views. Runs S29 to S32 are recorded in `runs/15_shift_resets.rst`.

## Release 1.5

Release 1.5 adds the three-lane derivative `hulun_iboc_l3` as a second product and keeps the six-lane block as release 1.4 left it. It is built from commit 4525137. In a clean checkout of that commit beside the locked files, with an empty build folder:

- `make l3-signoff` (run S26) synthesized the derivative (42,093 cells), built layout D2, wrote and read back its hand-off views, gave SIGNOFF PASS under `hulun_iboc_l3` with 29 checks (the lock compared in full, the figures recorded in `runs/signoff.csv`), and passed every own check on D2: the floorplan check and its planted faults, the first global route (no overflow) and its planted faults, routed slack, the clock report at ss, tt and ff and its planted faults, the feed points and their faults, the spare report (150.6 um) and its faults, scan shift, four-state on RTL and netlist, fresh hold, the gate copy fold's fault and the own equivalence proof (exit 0). It took 3,244 s.

      PASS  lock         2 of 2 items passed, 0 s
      PASS  gatesim      22 of 22 items passed, 957 s
      PASS  ir           2 of 2 items passed, 1018 s
      PASS  lvs          10 of 10 items passed, 1454 s
      PASS  drc          3 of 3 items passed, 2404 s
      SIGNOFF PASS hulun_iboc_l3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- `signoff run signoff/hulun_iboc_l3.toml --release` on that build (run S27) gave SIGNOFF PASS with 30 checks, the recorded figures within their bounds among them (2,314 s):

      PASS  lock         2 of 2 items passed, 0 s
      PASS  drc          3 of 3 items passed, 2298 s
      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS hulun_iboc_l3: 30 passed; not applicable: frozen, rebuilt, levels, faults

- `make signoff` (run S28) rebuilt the six-lane base L14 with its DEF and GDS equal to `eco/base.sha256`, made release 1.4's change into L15 with S23's DEF and GDS to the byte (14e42022...dcc8d and cc608584...eb65), and gave SIGNOFF PASS with 30 checks and S23's figures (setup +0.364 ns, hold +0.069 ns, 195.8 mW; its recorded rows of `runs/signoff.csv` came out unchanged), and every own check passed (exit 0 in 7,422 s, beside S26 and S27):

      PASS  lock         2 of 2 items passed, 0 s
      PASS  frozen       18 of 18 items passed, 1217 s
      PASS  drc          3 of 3 items passed, 4494 s
      SIGNOFF PASS hulun_iboc: 30 passed; not applicable: rebuilt, levels, faults, record


The derivative's floorplan puts one lane in each of three macro rows, its coefficient bank west of the spine and its history bank east of it, both turning their port 0 pins to the spine, where the lane's logic, the sum tree and the CMA error unit stand; samples enter on the west edge, results leave on the east, the ring uses the north edge and the clock pin stands at mid-south, as for the six-lane block. Its design review (Hulun-IBOC design review, section Derivative review, V1 to V10) came before the first layout of record, and its trials F1 to F14 (Hulun-IBOC run records, section Derivative floorplan trials) found the first global route's overflow at the spine's corners and beside the met4 straps: a lower density, the spine's macro edges on the gcell grid, soft blockages at the spine corners, a macro halo of 20 um and a met4 strap pitch of 434.24 um took it from 37 tracks to none. The longer strap pitch costs IR drop: 1.34% on VPWR against the six-lane block's 0.57%, within the specification's 2%. One flow serves both levels, and the six-lane build with it gives release 1.3's and release 1.4's bytes.

![routed layout D2 of the derivative](doc/images/hulun_iboc_l3.png)

The picture is routed layout D2 (run S26), made by `scripts/picture.tcl` and scaled to 640 x 560 pixels (a generated file, `make l3-doc-picture`).

Besides the derivative, release 1.5 changes the testbench (a level file per top, three new checks; the six-lane runs print what they printed before) and the interface description, which now states that `ring_out_data` may take the flit that a ring reset drops on the reset's entry edge, as the RTL of release 1.4 does; the testbench found the case at both levels. No RTL file changed.

Commits after 4525137 change no file that the build or either sign-off reads but `runs/signoff.csv` (S26's recorded rows of `hulun_iboc_l3`) and the Makefile's `ci` target (commit a56816e, which runs the six-lane checks of CI four at a time); the other later commits carry records, documents and the pictures.

Open items of release 1.5 are release 1.4's six-lane items below; the derivative meets every target.

## Release 1.4

Release 1.4 is built from commit 08fccef. In a clean checkout of that commit beside the locked files, with an empty build folder, `make signoff` (run S23) rebuilt layout L14 from release 1.3's sources with its DEF and GDS equal to `eco/base.sha256`, made the change of `eco/saturate.eco` into layout L15, synthesized the current RTL as the reference netlist, wrote and read back every hand-off view of L15 (its LEF pin order equal to L14's), gave SIGNOFF PASS on L15 under the level name `hulun_iboc` (the lock compared in full, figures recorded in `runs/signoff.csv`) and then passed every own check on it:

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 762 s
    PASS  frozen       18 of 18 items passed, 769 s
    PASS  gatesim      22 of 22 items passed, 988 s
    PASS  rtl          7 of 7 items passed, 1679 s
    PASS  drc          3 of 3 items passed, 3135 s
    SIGNOFF PASS hulun_iboc: 30 passed; not applicable: rebuilt, levels, faults, record

`signoff run signoff/hulun_iboc.toml --release --out build/signoff/release` on that build (run S24) gave SIGNOFF PASS:

    PASS  frozen       18 of 18 items passed, 766 s
    PASS  drc          3 of 3 items passed, 3026 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hulun_iboc: 31 passed; not applicable: rebuilt, levels, faults

The change gates the four counters with 48 spare cells of clusters c65 to c69 and the base's own nets. The counters' flops are `sdfrtp_1` at the north end of the spine, and a flop output reaches only about 190 um within the 0.75 ns slew limit, so the bits are taken in c67, c66 and c68 and the further gates stand in the neighbouring clusters, with hops from the weaker spares kept to about 150 um. The restore counters are gated at the early input of their enable NORs, so the late enable terms keep their paths. Four trials on L14 led to the list (Hulun-IBOC run records, section Saturating counts). The sign-off's frozen table starts from L14's DEF, keeps the base layers, placement, clock tree, ports, pins, pin order and outline, allows wiring only on mcon and the metal and via layers, and excepts the 93 nets whose pins the list changes; `make eco` fails when that list differs from the nets that it changed. The change stage routes those nets alone and holds every other wire, the clock trunks among them. The changed nets are drawn over the cells in `runs/images/eco_l15.png` (the north end of the spine, clusters c65 to c69 and the counters) and, zoomed on cluster c68, below (`runs/images/eco_l15_c68.png`, both from `make eco-picture` on S23's build):

![changed nets of L15 around cluster c68](runs/images/eco_l15_c68.png)

Release 1.4 also writes the GDS without time stamps, so the base GDS repeats to the byte and its sha256 is checked beside the DEF's, and the clock report and the change stage set the platform's layer resistances on a database read from a DEF, whose vias had read at 0 ohm: the clock report of L14 now reads 2.658 ns at ss from either database (release 1.3's open item).

After the release, rehearsal E6 tried a change that keeps the function and uses a spare flop on L14: the spare flop of cluster c08 takes the place of the live register `u_mpx_lowpass.partial_last` on its leaf net `clk_dsp_leaf_468_net` (12.3 um from the spare) and on chain 6, with the live register's output left open (`eco/rehearsal_flop.eco`, judged against release 1.3's RTL through `eco/base_design.json` and `signoff/hulun_iboc_rehearsal.toml`). Its whole sign-off gave SIGNOFF PASS with 30 checks, frozen 18 of 18 with the flop, the leaf net and the changed nets excepted, cells_added 0 and nets_rerouted 7; scan shift through the 16 chains, fresh hold in both modes and the clock report at ss, tt and ff passed on the changed layout. The own equivalence proof of that netlist ended undecided, and the leaf net gained met4 and met5 wire, both listed below (Hulun-IBOC run records, section Rehearsal E6). E6 is not a release.

Commits after 08fccef change no file that the build or the sign-off of `signoff/hulun_iboc.toml` reads but `runs/signoff.csv` (S23's and E6's recorded figures), the Makefile's `ci` target (commit 4881c7c, which runs the bench beside the flow in CI), and, with rehearsal E6, `make/eco.mk` (its planted live-output case joins a net of the base instead of one of `eco/saturate.eco`) and `scripts/eco_except.py` (which also accepts, in the except list, cells that the change list edits); `make eco` and `make eco-faults` pass on the release build with both. The other later commits carry records, documents and pictures.

Open items of release 1.4:

| open item | figure | cause |
|---|---|---|
| first global route without overflow | L14's: 99 tracks on 88 gcell edges, cleared by the detailed router with no violation | the same places as on L11; the change routes its 93 nets alone |
| spare reach at the north end of the spine | 435.3 um from the farthest logic cell (`input161`, by the ring node) to a whole cluster, against the 200 um aim of release 1.3 | the change used c65 to c69, the clusters within reach of the ring node's counters (design review K2) |
| antenna fix by a metal-only change | no spare diode | as in release 1.3 |
| spare flop clock reach | 63 of 94 spare flops within 100 um of a leaf buffer with room (release 1.3's figure) | as in release 1.3 |
| spare flop rehearsal E6 (design review S1, S2, S6) | SIGNOFF PASS, but the own equivalence proof of the changed netlist is undecided after 3,000 s (1,041 compare points), and the tapped leaf net `clk_dsp_leaf_468_net` gained 12 met4 and 3 met5 shapes where the specification (section Spare flops) joins a spare's clock on met1 to met3 | the change stage routes every changed net on met1 to met5, and no layer limit for a tapped leaf net exists yet; the proof's hints pair the replaced register, whose output is now open (reasoning) |
| spare flop in a live register's chain place | E6 puts the spare in the live register's place on chain 6, as asked of the rehearsal; the specification (section Spare flops) keeps the live flop on its chain and moves only its functional loads | the two ways differ; the specification was not changed after the build |

## Release 1.3

Release 1.3 is built from commit 248c063. In a clean checkout of that commit beside the locked files, with an empty build folder, `make signoff` (run S20) rebuilt layout L14 from the RTL, with the same DEF to the byte as its trial P8 (sha256 79625cb2...7fed, held in `eco/base.sha256`), wrote and read back every hand-off view, the spare list among them, gave SIGNOFF PASS (29 checks passed, the lock, electrical, DRC and LVS among them, figures recorded in `runs/signoff.csv`) and then passed every own check, the clock report at ss, tt and ff and the spare report among them:

    PASS  electrical   19 of 19 items passed, 572 s
    PASS  lvs          10 of 10 items passed, 1812 s
    PASS  drc          3 of 3 items passed, 3203 s
    SIGNOFF PASS hulun_iboc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

`signoff run signoff/hulun_iboc.toml --release --out build/signoff/release` on that build (run S21) gave SIGNOFF PASS with 30 checks passed, the recorded figures within their bounds among them (record 16 of 16):

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hulun_iboc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The RTL, testbench, reference model and limits are those of release 1.2, and the lock check passed in both runs.

Release 1.3 adds 94 clusters of 13 spare cells to the base layers: a scan flop with reset, two inverters, two NAND2, two NOR2, an AOI21, an OAI21, a MUX2, an XOR2, a BUF4 and the cluster's tie cell, every input tied and every output open, off the clock nets and the scan chains. On L14 the largest distance from a logic cell to a whole cluster is 194.3 um against the aim of 200 um (`make spares`). The specification (section Spare flops) says how a spare flop is clocked and scanned after a change. `make eco` makes a metal-only change from a committed list of pin edits on the routed release database: it edits connections of spare and live cells only, routes the changed nets alone with every other wire held, and writes the DEF, GDS, netlist and views. Its rehearsal E5 on L14 (the inverter pair of cluster 77 repeating a net 545 um from its driver, and the NAND2 of cluster 78 standing in for a live NAND2 93 um away) passed the change stage's own checks and planted faults, the clock report at ss, tt and ff, and the whole sign-off with the change configuration:

    PASS  frozen       18 of 18 items passed, 754 s
    SIGNOFF PASS hulun_iboc-eco: 30 passed; not applicable: rebuilt, levels, faults, record

with cells_added 0, cells_removed 0, cells_moved 0 and nets_rerouted 8, the eight nets whose pins the change list changes. The rehearsal is not a release. The trials, runs and rehearsal are in the Hulun-IBOC run records, section Spare cells, with a picture of the change.

Three flow changes came with the spares: clock gate copies drive pins within 90 um, since a spread copy reached 152 ps of clock pin slew at tt on the first spare layout; the flow reads a run-time copy of the cell LEF without the li1 pin ports whose mcon only the GDS holds, since run S16 (layout L12, commit 41dc479) failed DRC rule ct.1_b on one such pin; and the routed repair rounds buffer any register that repair leaves on an input port's net (commit 9243cd0), since run S18 (layout L13, commit 4303518) failed the sign-off's port buffer rule on `rst_ring_n`, whose only buffer the tree stage's design repair had replaced by one that took part of the loads. On L14 that port drives two buffers alone.

Commits after 248c063 change no file that the build or the sign-off of `signoff/hulun_iboc.toml` reads but `runs/signoff.csv`, which carries the figures that S20 and E5 recorded in their checkouts; `eco/base.sha256` (read by `make eco`) holds L14's DEF sha256, and the other later commits carry records, documents and the pictures.

Open items of release 1.3:

| open item | figure | cause |
|---|---|---|
| first global route without overflow | 99 tracks on 88 gcell edges (L11: 150 on 137), cleared by the detailed router with no violation | the same places as on L11; no spare sits on a gcell that overflowed in L14's own first route |
| antenna fix by a metal-only change | no spare diode; the change route cures antennas by layer change only | a cluster diode was in trial P4, whose trunk net missed the clock report by 1.1 um, and moving trunk cells off the straps (P5) left 1,493 shorts |
| spare flop clock reach | 63 of 94 spare flops within 100 um of a leaf buffer under 16 pins, 62 of a gate copy under 8; farthest 649 um (S20's spare report) | two thirds of the registers hang on gate copies; a change takes its flop from a cluster within 100 um of a leaf cell with room |
| rehearsal coverage | E5 uses no spare flop, leaf net or scan chain | tried after release 1.4 by rehearsal E6 (section Release 1.4) |
| clock report read from the flow's database | 2.658 ns at ss from the flow's database, 2.675 ns from the same layout read back from its DEF; equal capacitance, other resistance per net | found and mended in release 1.4: the read-back database had no via resistance |

## Release 1.2

Release 1.2 is built from commit f943707. In a clean checkout of that commit beside the locked limits, with an empty build folder, `make signoff` (run S14) rebuilt layout L11 from the RTL, wrote and read back every hand-off view, gave SIGNOFF PASS (29 checks passed, the lock among them, figures recorded in `runs/signoff.csv`) and then passed every own check, the clock report at ss, tt and ff among them. `signoff run signoff/hulun_iboc.toml --release` on that build (run S15) gave SIGNOFF PASS, 30 checks passed, the recorded figures within their bounds among them. The workload power is 194.84 mW against 222.2 mW in release 1.1, from clock gates on the SRAM ports and on the registers that load on an enable (section RTL freeze) and a clock tree without its row level. The sign-off's IR check is now fed at the ends of the met5 straps, where the chip feeds the block. The outline, the clock and the function are those of release 1.1. The trials and the breakdown of the power are in `runs/10_power.rst`, the sign-off runs in `runs/11_signoff_s13_s15.rst`.

Run S13, the same command on commit 0b283a7 (layout L10, 193.17 mW), failed the sign-off's RTL check on an unmapped memory cell and two own checks (chain lengths, and a planted fault of the clock report that shorted on the new layout). Commits fa3c624, 30c9bce and f943707 fix the three.

Commits after f943707 up to release 1.3 change no file that the build or the sign-off reads but `runs/signoff.csv`, which carried the figures that run S14 recorded in its checkout, as `--record` wrote them, until release 1.3's records replaced them with S20's; the other later commits carry records, documents and the picture.

Open items of release 1.2:

| open item | figure | cause |
|---|---|---|
| first global route without overflow, and not above release 1.1's | 150 tracks on 137 gcell edges (L11; L10: 128 on 115; L9: 78 on 67), cleared by the detailed router with no violation | the same places as on L9, lane 1's channel, the lower inner corner of lane 2's history bank and the east bands, each fuller; the tree, its gate copies and the repairs add 3,200 cells after placement against 2,500 on L9 (`runs/10_power.rst`, section Outline, trunk margin and overflow) |

## Release 1.1

Release 1.1 is built from commit 06de035. In a clean checkout of that commit beside the locked limits, with an empty build folder, `make signoff` (run S11) rebuilt layout L9 from the RTL, gave SIGNOFF PASS with 29 checks and passed every own check; `--release` on that build (run S12) gave SIGNOFF PASS with 30. The same checkout rebuilt L9 again for release 1.2's records with the same first global route and power (222.2 mW). Its open item was the first global route's overflow, 78 tracks on 64 entries of the congestion report (`runs/05_congestion.rst`).

## Release history

| release | built commit | runs | verdict | open items |
|---|---|---|---|---|
| 1.8 | f4fbcfa | S40 (`make signoff`), S41 (`make l3-signoff`), both in clean checkouts with the lock compared; S42 (`--release`) | S40 SIGNOFF PASS, 30, L14 to the byte; S41 SIGNOFF PASS, 29, D3 to the byte; S42 SIGNOFF PASS, 31; every own check passes on both levels, the clock path slew check among them | release 1.4's six-lane items; release 1.8 not metal-only |
| 1.7 | 920328e | S36 (`make signoff`), S37 (`make l3-signoff`), both in clean checkouts with the lock compared; S38 and S39 (`--release`); trials S33 (six lanes, failed electrical) and S34, and S35 (`make l3-signoff` of e394b0f) | S36 SIGNOFF PASS, 30, L14 to the byte; S37 SIGNOFF PASS, 29, D3 to the byte; S38 SIGNOFF PASS, 31; S39 SIGNOFF PASS, 30; every own check passes on both levels | release 1.4's six-lane items, with the spare reach now 514.9 um |
| 1.6 | a038b60 | S29 (`make signoff`), S30 (`make l3-signoff`), both in clean checkouts with the lock compared; S31 and S32 (`--release`) | S29 SIGNOFF PASS, 30, L14 and L15 to the byte; S30 SIGNOFF PASS, 29, D2 to the byte; S31 SIGNOFF PASS, 30; S32 SIGNOFF PASS, 31; every own check passes on both levels | release 1.4's six-lane items |
| 1.5 | 4525137 | S26 (`make l3-signoff`, clean checkout, lock compared), S27 (`--release` of the derivative), S28 (`make signoff` of the six-lane block); trial S25 | S26 SIGNOFF PASS, 29; S27 SIGNOFF PASS, 30; S28 SIGNOFF PASS, 30, L14 and L15 to the byte; every own check passes on both levels | release 1.4's six-lane items |
| 1.4 | 08fccef | S23 (`make signoff`, clean checkout, lock compared), S24 (`--release`); trial S22 on 2c9c965; spare flop rehearsal E6 after the release | S23 SIGNOFF PASS, 30; S24 SIGNOFF PASS, 31; every own check passes on the changed layout | first global route overflow (L14), spare reach by the ring node, no spare diode, spare flop clock reach |
| 1.3 | 248c063 | S20 (`make signoff`, clean checkout, lock compared), S21 (`--release`); rehearsal E5 | S20 SIGNOFF PASS, 29; S21 SIGNOFF PASS, 30; every own check and the clock report pass; E5 SIGNOFF PASS, 30, frozen 18 of 18 | first global route overflow, no spare diode, spare flop clock reach, rehearsal coverage |
| 1.3 build L13 (not released) | 4303518 | S18 (`make signoff`, clean checkout, lock compared); S19 stopped; rehearsal E4 | S18 SIGNOFF FAIL, 28 of 29 (port buffer of `rst_ring_n`); E4 frozen 18 of 18, DRC not reached | port buffer, fixed in 9243cd0 |
| 1.2 | f943707 | S14 (`make signoff`, clean checkout, lock compared), S15 (`--release`) | SIGNOFF PASS in both; clock report passes; 194.84 mW | first global route overflow, above 1.1's |
| 1.1 | 06de035 | S11 (`make signoff`, clean checkout, lock compared), S12 (`--release`) | SIGNOFF PASS in both; clock report passes | first global route overflow |
| 1.0 | 633a642 | S6 (`make signoff`, clean checkout, no lock beside it), S7 (`--release`) | SIGNOFF PASS in both; clock report failed on the trunk width (252 of 857 trunk nets with met5 at 1.60 um, 174 with more than 20 um per pin below met4) | trunk width, first global route overflow |

Commits after 633a642 that change files the build or the sign-off reads: bfd9e13 and 0b512fa (`Makefile`: `make signoff` runs the checks with `-k`, and the target `doc-picture`), e24734a (`doc/spec.rst`, which the sign-off reads as the specification: both reset synchronizer stages are scan flops; and `runs/signoff.csv`, S6's recorded figures).

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: function, number formats, schedule, memories, clocks, resets, modes, and the three-lane derivative |
| `doc/interface.rst` | ports, ring flits, registers and the outcome where requests meet |
| `doc/floorplan.rst` | outline, macros, pins, power grid, scan, spare cells, clock tree with its level budget, and routing |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/verification.rst` | the test plan and its results |
| `doc/checks.rst` | the project's own checks beside the sign-off |
| `doc/integration.rst` | hand-off views, what the chip integration must provide, metal-only changes and the clock buffer of release 1.8 |
| `runs/` | run table and records |
| `tools/README.rst` | tool versions and which tool runs each step |
