# Hulun-IBOC

Hulun-IBOC is the hybrid FM IBOC equalizer and host canceller of a car radio receiver, serving both of its tuners. For each tuner it takes complex baseband at 1.488375 Msps, restores the multipath-distorted FM host to constant envelope with a fractionally spaced CMA equalizer, demodulates it to MPX, remodulates it and passes it through an LMS estimate of the host channel, and subtracts the result from the delayed composite. The digital sidebands leave at 744.1875 ksps together with MPX. The block is one flat level, `hulun_iboc`, on sky130hd at 100 MHz, with six MAC lanes and twelve `sky130_sram_1kbyte_1rw1r_32x256_8` macros, for AEC-Q100 Grade 2.

![routed layout L9](doc/images/hulun_iboc.png)

The picture is routed layout L9, made by `scripts/picture.tcl` from its DEF in run S11 and scaled to 640 x 560 pixels by `make doc-picture`, which remakes it from the current layout (a generated file).

**Sign-off: SIGNOFF PASS in runs S11 and S12, and the clock report passes: release 1.1 meets the acceptance of the statement of work.** The whole sign-off (`signoff run signoff/hulun_iboc.toml --record`) passed all 29 of its checks on layout L9, the lock, DRC and LVS among them, and the `--release` run S12 passed all 30. The project's clock report, which the statement of work names for acceptance, passes at ss, tt and ff: every one of the 438 trunk nets runs at 0.60 um on met4 and at 3.20 um wherever it uses met5, with no more than 20 um per pin below met4. The trunks run on met4 in both directions and use met5 only to hop over the met4 straps, where the plan had met5 branches over the macros (`doc/floorplan.rst`, section Trunk nets). The first global route still ends with some overflow, which the detailed router resolves. Every other own check passes on run S11's build.

## Targets and results

Figures come from run S11 unless the run column names another: `make signoff` in a clean checkout of commit 06de035 with an empty build folder and the locked limits beside it, which rebuilt layout L9 from the RTL and ran `signoff run signoff/hulun_iboc.toml --record` and the project's own checks. Runs are described in `runs/README.rst`.

| target | specification | measured | run | status |
|---|---|---|---|---|
| clk_dsp setup at ss_100C_1v60, 5% OCV and 5% aging | slack ≥ 0 at 10 ns | +0.261 ns | S11 | met |
| hold at ff_n40C_1v95, aged capture clock | slack ≥ 0 | +0.076 ns; fresh hold +0.106 ns | S11; own check on S11's parasitics | met |
| clk_ring 25 MHz, shift 20 MHz | slack ≥ 0 in both modes | 42 of 42 slack items, shift setup +7.93 ns | S11 | met |
| insertion delay to every flop and macro clock pin | ≤ 4.0 ns at ss (target 3.5 ns) | 2.78 ns latest, 2.50 ns mean; tt 1.53 ns, ff 1.04 ns | S11 clock report | met |
| clock trunks on met4 and met5 at twice minimum width | 0.60 um met4, 3.20 um met5 | all 438 trunk nets: merged met4 no narrower than 0.60 um, met5 (830 um, hops over the straps) no narrower than 3.20 um, at most 19.9 um per pin below met4 (allowance 20) | S11 clock report, ss, tt and ff | met |
| clock pin slew at tt (sign-off) | ≤ 150 ps | 125 ps | S11 | met |
| port registers near the mean clock arrival | within 0.5 ns | 0.245 ns | S11 | met |
| slew, capacitance, fanout | 0.75 ns data, 0.40 ns clock, fanout 16 | no pin over | S11 | met |
| static IR drop, 5 mW per macro | ≤ 2% per rail | 0.23% (4.07 mV), ideal feeds at the met5 strap pins | S11 | met, estimate |
| power of the workload, tt | (recorded) | 222.2 mW, estimate (SRAM views typical only) | S11 | recorded |
| outline | aspect ≤ 1.3, 55% starting utilization, die ≤ 5,770,000 um2 | 2576.92 x 2227.68 um (5,740,560 um2), 1.158, 54.95% | S11 | met |
| synthesized cells | about 95,000 (ceiling 190,000) | 74,645 (73,871 logic cells) | S11 | under the estimate, LANES kept at 6 (`runs/01_first_synthesis.rst`) |
| throughput | ≤ 134.38 cycles per output | 134.2 | S11 bench | met |
| testbench, ten runs on RTL and netlists | BENCH PASS | 10 of 10 on RTL; 20 of 20 on both netlists from random and all-ones starts | S11 | met |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | S11 | met |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 (the three survivors are equivalent, `doc/verification.rst`) | S11 | met |
| equivalence and RTL match | proved | equiv 6 of 6; rtl 7 of 7; own proof exit 0, 981 clock gate copies folded | S11 | met |
| DRC, LVS | no marker | 0 markers (3 of 3); LVS 10 of 10 | S11 | met |
| scan shift through every chain | pass | 16 chains, resets inactive and active | S11 own check | met |
| no control output unknown after reset | four-state simulation | RTL and final netlist, 0 unknown after each reset | S11 own check | met |
| global route without overflow | 0 before detailed routing | 78 tracks on 64 gcell edges (L7: 79 on 70), resolved by the detailed router (0 violations) | L9 route log | open |

## Building and testing

`make` rebuilds every result from committed files: the grade set-up, the SRAM view copies, synthesis, the layout stages, the GDS, the picture, the hand-off views and the clock report. Each stage is redone when the content of its inputs changes. `make views` writes the hand-off views into `build/handoff` and reads each back. `make signoff` rebuilds everything, runs the whole sign-off with its figures recorded in `runs/signoff.csv`, and then runs `make checks`, the project's own checks (scan shift, four-state simulation of RTL and netlist, fresh hold on the sign-off's parasitics, equivalence, floorplan, routed slack and clock reports, and the planted-fault cases of the floorplan check, the clock report, the grade script and the clock gate fold). `make clock-levels` and `make trunk-map` report the clock tree's levels and draw its trunk wiring.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the flow at full size through detailed routing and the final netlist and GDS, the floorplan and scan check (and its planted-fault test), the routed slack and router violation check against `signoff/pending`, the planted faults of the clock report, `signoff run --early` on the placed DEF, the scan shift and four-state simulations, the planted faults of the grade script and the clock gate fold, the equivalence of the routed netlist with the RTL, and `signoff run signoff/hulun_iboc.toml --only lock,design,bench,coverage,mutants`.

Needed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, OpenSTA, KLayout, Verilator, ImageMagick's `convert` for the README picture and the trunk map, and the sky130A PDK with OpenROAD-flow-scripts' sky130hd platform files. Everything that names the synthesis, layout, simulation or equivalence tool is in `tools/`.

## RTL freeze

The RTL is frozen at commit bf6439c (its RTL has not changed since cfc1be5). At that commit the placed design holds 773,589 um2 of standard cells after the scan swap, 52,057 um2 of taps and 2,288,551 um2 of macros, at 55.00% starting utilization in a core of 2560.36 x 2211.36 um (die 2576.92 x 2227.68 um, 5,740,560 um2, within the specification's goal of 5,770,000 um2). Layout L6 removes the rows from the narrow channels, which leaves 54.95%. The reference model and the testbench changed after the freeze (ring depths sized from the lane count, checks for two surviving mutants), the RTL did not.

## Release 1.1

Release 1.1 is built from commit 06de035. In a clean checkout of that commit beside the locked limits, with an empty build folder, `make signoff` (run S11) rebuilt layout L9 from the RTL, wrote and read back every hand-off view, gave SIGNOFF PASS (29 checks passed, the lock among them, figures recorded in `runs/signoff.csv`) and then passed every own check, the clock report at ss, tt and ff among them. `signoff run signoff/hulun_iboc.toml --release` on that build (run S12) gave SIGNOFF PASS, 30 checks passed, the recorded figures within their bounds among them. The RTL and the testbench are those of release 1.0; the layout changed in its clock tree and in the way its trunk nets are routed (`runs/06_trunk_width.rst`, sections Cause of T7's failure and Approach D).

Commits after 06de035 change no file that the build or the sign-off reads but `runs/signoff.csv`, which carries the figures that run S11 recorded in its checkout, as `--record` wrote them; the other later commits carry records, documents and pictures.

Open item of release 1.1:

| open item | figure | cause |
|---|---|---|
| first global route without overflow | 78 tracks on 64 gcell edges, cleared by the detailed router with no violation (layout L9; L7: 79 on 70) | demand at the mouth of lane 1's channel and at the inner corners of the history banks (`runs/05_congestion.rst`) |

## Release history

| release | built commit | runs | verdict | open items |
|---|---|---|---|---|
| 1.1 | 06de035 | S11 (`make signoff`, clean checkout, lock compared), S12 (`--release`) | SIGNOFF PASS in both; clock report passes | first global route overflow |
| 1.0 | 633a642 | S6 (`make signoff`, clean checkout, no lock beside it), S7 (`--release`) | SIGNOFF PASS in both; clock report failed on the trunk width (252 of 857 trunk nets with met5 at 1.60 um, 174 with more than 20 um per pin below met4) | trunk width, first global route overflow |

Commits after 633a642 that change files the build or the sign-off reads: bfd9e13 and 0b512fa (`Makefile`: `make signoff` runs the checks with `-k`, and the target `doc-picture`), e24734a (`doc/spec.rst`, which the sign-off reads as the specification: both reset synchronizer stages are scan flops; and `runs/signoff.csv`, S6's recorded figures).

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
