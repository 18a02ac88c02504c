# Hulun-IBOC

Hulun-IBOC is the hybrid FM IBOC equalizer and host canceller of a car radio receiver, serving both of its tuners. For each tuner it takes complex baseband at 1.488375 Msps, restores the multipath-distorted FM host to constant envelope with a fractionally spaced CMA equalizer, demodulates it to MPX, remodulates it and passes it through an LMS estimate of the host channel, and subtracts the result from the delayed composite. The digital sidebands leave at 744.1875 ksps together with MPX. The block is one flat level, `hulun_iboc`, on sky130hd at 100 MHz, with six MAC lanes and twelve `sky130_sram_1kbyte_1rw1r_32x256_8` macros, for AEC-Q100 Grade 2.

![routed layout L7](doc/images/hulun_iboc.png)

The picture is routed layout L7, made by `scripts/picture.tcl` from its DEF in run S6 and scaled to 640 x 560 pixels by `make doc-picture`, which remakes it from the current layout (a generated file).

**Sign-off: SIGNOFF PASS in run S6, with one specification target missed.** The whole sign-off (`signoff run signoff/hulun_iboc.toml --record`) passed all 28 of its checks on layout L7, DRC and LVS among them, and the `--release` run S7 passed all 29. The project's own clock report still fails on one target of the statement of work, the double width of the clock trunks on met5: the router moves every met5 wire wider than 2.0 um down to met3, three approaches different in kind missed, and the row stands in `signoff/pending` with its figure and cause. The statement of work accepts the block when that report shows every trunk on met4 or met5 at double width, so the block is not accepted on this point. The first global route also still ends with some overflow, which the detailed router resolves. Every other own check passes on run S6's build.

## Targets and results

Figures come from run S6 unless the run column names another: `make signoff` in a clean checkout of commit 633a642 with an empty build folder, which rebuilt layout L7 from the RTL and ran `signoff run signoff/hulun_iboc.toml --record` and the project's own checks. Runs are described in `runs/README.rst`.

| target | specification | measured | run | status |
|---|---|---|---|---|
| clk_dsp setup at ss_100C_1v60, 5% OCV and 5% aging | slack ≥ 0 at 10 ns | +0.234 ns | S6 | met |
| hold at ff_n40C_1v95, aged capture clock | slack ≥ 0 | +0.094 ns; fresh hold +0.115 ns | S6; own check on S6's parasitics | met |
| clk_ring 25 MHz, shift 20 MHz | slack ≥ 0 in both modes | 42 of 42 slack items, shift setup +7.92 ns | S6 | met |
| insertion delay to every flop and macro clock pin | ≤ 4.0 ns at ss (target 3.5 ns) | 2.81 ns latest, 2.47 ns mean; tt 1.52 ns, ff 1.03 ns | S6 clock report | met |
| clock trunks on met4 and met5 at twice minimum width | 0.60 um met4, 3.20 um met5 | of 857 trunk nets, 252 run on met5 at 1.60 um, 174 have more than 20 um per pin below met4 and 3 have a met4 piece under 0.60 um; met4 runs at 0.60 um | S6 clock report | missed, pending after three approaches |
| clock pin slew at tt (sign-off) | ≤ 150 ps | 104 ps | S6 | met |
| port registers near the mean clock arrival | within 0.5 ns | 0.214 ns | S6 | met |
| slew, capacitance, fanout | 0.75 ns data, 0.40 ns clock, fanout 16 | no pin over | S6 | met |
| static IR drop, 5 mW per macro | ≤ 2% per rail | 0.18% (3.2 mV), ideal feeds at the met5 strap pins | S6 | met, estimate |
| power of the workload, tt | (recorded) | 220.8 mW, estimate (SRAM views typical only) | S6 | recorded |
| outline | aspect ≤ 1.3, 55% starting utilization, die ≤ 5,770,000 um2 | 2576.92 x 2227.68 um (5,740,560 um2), 1.158, 54.95% | S6 | met |
| synthesized cells | about 95,000 (ceiling 190,000) | 74,645 (73,871 logic cells) | S6 | under the estimate, LANES kept at 6 (`runs/01_first_synthesis.rst`) |
| throughput | ≤ 134.38 cycles per output | 134.2 | S6 bench | met |
| testbench, ten runs on RTL and netlists | BENCH PASS | 10 of 10 on RTL; 20 of 20 on both netlists from random and all-ones starts | S6 | met |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | S6 | met |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 (the three survivors are equivalent, `doc/verification.rst`) | S6 | met |
| equivalence and RTL match | proved | equiv 6 of 6; rtl 7 of 7, with 2,792 of 35,447 points resting on 20,000 random cycles; own proof exit 0 | S6 | met |
| DRC, LVS | no marker | 0 DRC markers (3 of 3); LVS 10 of 10 | S6 | met |
| scan shift through every chain | pass | 16 chains, resets inactive and active | S6 own check | met |
| no control output unknown after reset | four-state simulation | RTL and final netlist, 0 unknown after each reset | S6 own check | met |
| global route without overflow | 0 before detailed routing | 79 tracks on 70 gcell edges, resolved by the detailed router (0 violations) | L7 route log | open |

## Building and testing

`make` rebuilds every result from committed files: the grade set-up, the SRAM view copies, synthesis, the layout stages, the GDS, the picture, the hand-off views and the clock report. Each stage is redone when the content of its inputs changes. `make views` writes the hand-off views into `build/handoff` and reads each back. `make signoff` rebuilds everything, runs the whole sign-off with its figures recorded in `runs/signoff.csv`, and then runs `make checks`, the project's own checks (scan shift, four-state simulation of RTL and netlist, fresh hold on the sign-off's parasitics, equivalence, floorplan, routed slack and clock reports, and the planted-fault cases of the floorplan check, the grade script and the clock gate fold).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the flow at full size through detailed routing and the final netlist and GDS, the floorplan and scan check (and its planted-fault test), the routed slack and router violation check against `signoff/pending`, `signoff run --early` on the placed DEF, the scan shift and four-state simulations, the planted faults of the grade script and the clock gate fold, the equivalence of the routed netlist with the RTL, and `signoff run signoff/hulun_iboc.toml --only lock,design,bench,coverage,mutants`.

Needed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, OpenSTA, KLayout, Verilator, ImageMagick's `convert` for the README picture only, and the sky130A PDK with OpenROAD-flow-scripts' sky130hd platform files. Everything that names the synthesis, layout, simulation or equivalence tool is in `tools/`.

## RTL freeze

The RTL is frozen at commit bf6439c (its RTL has not changed since cfc1be5). At that commit the placed design holds 773,589 um2 of standard cells after the scan swap, 52,057 um2 of taps and 2,288,551 um2 of macros, at 55.00% starting utilization in a core of 2560.36 x 2211.36 um (die 2576.92 x 2227.68 um, 5,740,560 um2, within the specification's goal of 5,770,000 um2). Layout L6 removes the rows from the narrow channels, which leaves 54.95%. The reference model and the testbench changed after the freeze (ring depths sized from the lane count, checks for two surviving mutants), the RTL did not.

## Release 1.0

Release 1.0 is built from commit 633a642; the commits after it carry only its records and documents. In a clean checkout of that commit with an empty build folder, `make signoff` (run S6) rebuilt layout L7 from the RTL, wrote and read back every hand-off view, and gave SIGNOFF PASS (28 checks passed, figures recorded in `runs/signoff.csv`). `signoff run signoff/hulun_iboc.toml --release` on that build (run S7) gave SIGNOFF PASS, 29 checks passed, the recorded figures within their bounds among them. Every figure of the table above was compared with those runs.

The project's own checks on that build pass, but for the clock report, which fails on the one open item:

| open item | figure | cause |
|---|---|---|
| clock trunks at double width on met5 (statement of work, section Grade change) | 252 of 857 trunk nets with met5 at 1.60 um against 3.20 um, 174 with more than 20 um per pin below met4, 3 with a met4 piece under 0.60 um (run S6 clock report) | the router moves every met5 wire whose half width plus spacing exceeds 2.6 um down to met3; drawing the trunks first at 3.2 um held every trunk but left the signal routing beside them with 1,222 violations (`runs/06_trunk_width.rst`) |
| first global route without overflow | 79 tracks on 70 gcell edges, cleared by the detailed router with no violation (layout L7) | demand at the mouth of lane 1's channel and at the inner corners of the history banks (`runs/05_congestion.rst`) |

The sign-off command passes the design, and the statement of work accepts it only with every trunk at double width, so release 1.0 goes out with the trunk width open.

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: function, number formats, schedule, memories, clocks, resets, modes |
| `doc/interface.rst` | ports, ring flits, registers and the outcome where requests meet |
| `doc/floorplan.rst` | outline, macros, pins, power grid, scan, clock tree with its level budget, and routing |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/verification.rst` | the test plan and its results |
| `doc/checks.rst` | the project's own checks beside the sign-off |
| `doc/integration.rst` | hand-off views and what the chip integration must provide |
| `runs/` | run table and records |
| `tools/README.rst` | tool versions and which tool runs each step |
