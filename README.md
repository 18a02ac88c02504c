# Hulun-IBOC

Hulun-IBOC is the hybrid FM IBOC equalizer and host canceller of a car radio receiver, serving both of its tuners. For each tuner it takes complex baseband at 1.488375 Msps, restores the multipath-distorted FM host to constant envelope with a fractionally spaced CMA equalizer, demodulates it to MPX, remodulates it and passes it through an LMS estimate of the host channel, and subtracts the result from the delayed composite. The digital sidebands leave at 744.1875 ksps together with MPX. The block is one flat level, `hulun_iboc`, on sky130hd at 100 MHz, with six MAC lanes and twelve `sky130_sram_1kbyte_1rw1r_32x256_8` macros, for AEC-Q100 Grade 2.

![layout L2 of sign-off run S3](doc/images/hulun_iboc.png)

The picture is routed layout L2 (sign-off run S3), made by `scripts/picture.tcl` from its DEF and scaled down (a generated file; `make picture` remakes it from the current layout).

**The design is not signed off.** The last whole sign-off run, S4 on layout L3, passed 27 checks, DRC and LVS among them, and ended in SIGNOFF FAIL on the clock port skew and on two pending rows that the layout had already closed (since removed). Each miss stands in `signoff/pending` with its figure and cause.

## Targets and results

Figures come from sign-off run S4 (`signoff run signoff/hulun_iboc.toml --record` on layout L3, built from commit 94b5690, with the sign-off configuration of commit d4d855e) unless the run column names another. Runs are described in `runs/README.rst`.

| target | specification | measured | run | status |
|---|---|---|---|---|
| clk_dsp setup at ss_100C_1v60, 5% OCV and 5% aging | slack ≥ 0 at 10 ns | +0.095 ns | S4 | met |
| hold at ff_n40C_1v95, aged capture clock | slack ≥ 0 | +0.060 ns (fresh hold +0.109 ns on L2) | S4; own check on L2 with S3's parasitics | met |
| clk_ring 25 MHz, shift 20 MHz | slack ≥ 0 in both modes | 42 of 42 slack items, shift setup +8.06 ns | S4 | met |
| insertion delay to every flop and macro clock pin | ≤ 4.0 ns at ss | 5.53 ns latest, 4.01 ns mean | L3 clock report | missed |
| clock trunks on met4 and met5 at twice minimum width | 0.60 um met4, 3.20 um met5 | met4 0.60 um; met5 at 1.60 um | L3 clock report | missed on met5 |
| clock pin slew at tt (sign-off) | ≤ 150 ps | 84 ps | S4 | met |
| port registers near the mean clock arrival | within 0.5 ns | 0.802 ns; 0.581 ns after the ECO | S4; ECO round E3 | missed |
| slew, capacitance, fanout | 0.75 ns data, 0.40 ns clock, fanout 16 | no pin over | S4 | met |
| static IR drop, 5 mW per macro | ≤ 2% per rail | 0.043% (ideal feeds at every met5 strap pin) | S4 | met, estimate |
| power of the workload, tt | (recorded) | 220.6 mW, estimate (SRAM views typical only) | S4 | recorded |
| outline | aspect ≤ 1.3, 55% starting utilization | 2576.92 x 2227.68 um, 1.158, 55.00% | L3 floorplan | met |
| synthesized cells | about 95,000 (ceiling 190,000) | 74,645 (73,871 logic cells) | S4 | under the estimate, LANES kept at 6 (`runs/01_first_synthesis.rst`) |
| throughput | ≤ 134.38 cycles per output | 134.199 | S4 bench | met |
| testbench, ten runs on RTL and netlists | BENCH PASS | 10 of 10 runs on RTL; 20 of 20 on both netlists from random and all-ones starts | S4 | met |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | S4 | met |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | S4 | met |
| equivalence and RTL match | proved | equiv 6 of 6; rtl 7 of 7, with 2,793 of 35,447 points resting on 20,000 random cycles; own job exit 0 on L2 | S4, own check | met |
| DRC, LVS | no marker | 0 DRC markers, LVS 10 of 10 | S4 | met |
| scan shift through every chain | pass | 16 chains, resets inactive and active | own check on L2 | met |
| no control output unknown after reset | four-state simulation | RTL passes; netlist has `scan_out` unknown after reset | own check on L2 | missed on the netlist |

## Building and testing

`make` rebuilds every result from committed files: the grade set-up, the SRAM view copies, synthesis, the layout stages, the GDS and the picture. Each stage is redone when the content of its inputs changes. `make signoff` runs the whole sign-off, and `make checks` runs the project's own checks (scan shift, four-state simulation, fresh hold, equivalence, floorplan and clock reports).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the flow at full size through detailed routing and the final netlist and GDS, the floorplan and scan check (and its planted-fault test), the routed slack and router violation check against `signoff/pending`, `signoff run --early` on the placed DEF, the scan shift and four-state simulations, the equivalence of the routed netlist with the RTL, and `signoff run signoff/hulun_iboc.toml --only lock,design,bench,coverage,mutants`.

Needed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, OpenSTA, KLayout, Verilator and the sky130A PDK with OpenROAD-flow-scripts' sky130hd platform files. Everything that names the synthesis, layout, simulation or equivalence tool is in `tools/`.

## RTL freeze

The RTL is frozen at commit bf6439c (its RTL has not changed since cfc1be5). At that commit the placed design holds 773,589 um2 of standard cells after the scan swap, 52,057 um2 of taps and 2,288,551 um2 of macros, at 55.00% starting utilization in a core of 2560.36 x 2211.36 um (die 2576.92 x 2227.68 um). Later RTL changes need a reason from a report, a review or a failing test.

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: function, number formats, schedule, memories, clocks, resets, modes |
| `doc/interface.rst` | ports, ring flits, registers and the outcome where requests meet |
| `doc/floorplan.rst` | outline, macros, pins, power grid, scan, clock tree and routing |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/verification.rst` | the test plan and its results |
| `doc/checks.rst` | the project's own checks beside the sign-off |
| `doc/integration.rst` | hand-off views and what the chip integration must provide |
| `runs/` | run table and records |
| `tools/README.rst` | tool versions and which tool runs each step |
