Power recovery for release 1.2
==============================

Release 1.1 (layout L9, run S11) drew 222.2 mW in the sign-off's workload power at tt: 162.2 mW in the per-instance list and the specification's 5 mW for each of the twelve macros on top. Release 1.2 brings that to 200 mW or less with the outline, the clock and the function of release 1.1. Every trial below is a full layout from the synthesized netlist with eight threads unless noted, built in a copy of the working tree with its own build folder (``/var/cache/hulun/pN``), and judged at the first global route, by the flow's own routed slack and by the clock report. Each power figure is ``signoff run signoff/hulun_iboc.toml --only power`` on the routed layout, with its own ``--out``, on the same workload run, whole.

Where the power goes
--------------------

``make power-breakdown`` (``scripts/power_breakdown.py``) groups the sign-off's ``power/instances.tsv`` by kind, unit and cell. On layout L9, rebuilt from commit 06de035 (first global route, power and per-instance figures equal to S11's)::

   instances' power 162.20 mW, plus 12 macros x 5.0 mW = 222.20 mW

   group                      cells  internal_mW  switching_mW  total_mW
   macro                         12        46.03          0.17     46.31
   clock root                     1         0.01          0.11      0.12
   clock centre                   4         0.03          0.26      0.29
   clock half row                33         0.60          1.40      2.00
   clock row                    103         1.78          1.03      2.81
   clock tile                   287         5.26          9.19     14.45
   clock leaf buffer            664         6.06          6.32     12.37
   clock gate or copy           990         6.10          3.72      9.82
   clock clk_ring tree           59         0.15          0.13      0.28
   flop gated                  5396        15.24          1.42     16.65
   flop free                   6141        25.40          0.88     26.27
   logic                     398600         9.77         21.04     30.82

   unit                             cells  total_mW  gated_flops  gated_mW  free_flops  free_mW
   g_lane[*].u_mac_lane              8680     86.26         4536     15.82        3236    15.04

The logic count includes fill and tap cells, and logic that synthesis flattened counts under the top level. The macros take 46.3 mW, almost all of it internal power on the clock pins: the macro's Liberty view gives each port 9.59 pJ per rising clock edge whatever ``csb`` holds (read with OpenSTA at tt), and both ports of all twelve macros were clocked in every cycle. The clock tree cells take 42.1 mW and the free-running flops 26.3 mW. Among the free flops are registers that load only on an enable, for example each lane's error registers, which load once per tuner in a sample period of 134 cycles. A flop's clock pin costs about 4.1 uW at 100 MHz, a ``clkbuf_16`` about 18 uW of internal power, a ``clkbuf_8`` 9 and a ``clkbuf_4`` 4.8.

Levers
------

.. list-table::
   :header-rows: 1
   :widths: 8 36 12 12 32

   * - trial
     - change
     - power (mW)
     - gain (mW)
     - result
   * - P0
     - release 1.1 (layout L9, run S11)
     - 222.20
     -
     - first global route 78 tracks over capacity
   * - P1
     - a clock gate on each SRAM port, enabled by its select (six threads)
     - 206.88
     - 15.32
     - macros 46.31 to 31.96 mW; routed with no violation, flow setup +0.138 ns, hold +0.091 ns; overflow 126
   * - P2
     - P1 and gates on the registers that load on an enable, the read data capture registers at the SRAM pins among them
     - 195.58
     - 11.30 on P1
     - free flops 26.27 to 14.72 mW; routed, flow setup +0.096 ns; clock report FAIL, 9 trunk nets over 20 um per pin; overflow 1,399 on met2 in lane 1's channel
   * - P3
     - P2 and every trunk and leaf driver sized from its load for a slew of 0.25 ns (1,597 of 1,850 leaf cells, 255 of 315 tile and all 114 row drivers smaller)
     - not measured
     -
     - trunk routing did not converge: 233 nets over the allowance after the first pass, 192 of them worse after the met4 and met5 pass, single-net tries still running after 30 minutes; stopped
   * - P4
     - P2 with the capture registers back on the free clock (the RTL of release 1.2), tree of L9
     - not measured
     -
     - routing stage failed with 10 violations between two half-row nets of row 4; 7 trunk nets over the allowance
   * - P5
     - P4 without the row level, small tiles joined inward (at least three leaf cells; six threads)
     - not measured
     -
     - routed; clock report FAIL on 6 tile nets of two and three pins (20.7 to 38.1 um per pin); latest arrival 2.726 ns at ss
   * - P6
     - P5 with at least four leaf cells per tile, and span cuts that keep four in each part
     - 194.53
     - 27.67 on P0
     - routed with no violation, flow setup +0.082 ns; clock report passes (worst 19.94 um per pin); die 16.32 um lower than L9's; overflow 356
   * - P7
     - P6 with the outline held at the RTL freeze's, and a chain end taken from a neighbouring chain
     - 193.68
     - 0.85 on P6
     - die 2576.92 x 2227.68 um; flow setup +0.097 ns, hold +0.096 ns; clock report passes (worst 19.95 um per pin); overflow 166
   * - P8
     - P7 with every trunk pass aiming at 16 um per pin
     - not measured
     -
     - the met4 and met5 pass over 268 nets ended with 1,100 violations and 255 nets took their wiring back; stopped
   * - P9
     - P7 with a margin pass for trunk nets above 18 um per pin
     - not measured (placement of P7)
     -
     - 20 nets above 18 reduced to 2, worst 19.39 um per pin; flow setup +0.101 ns
   * - P10
     - P7 with the placer aiming at 85% of the router's capacities
     - not measured
     -
     - overflow 128 tracks on 115 edges; flow setup +0.103 ns, hold +0.099 ns
   * - P11, L10
     - P10 and the margin pass (commit 0b283a7)
     - 193.17 (run S13)
     - 29.03 on P0
     - every trunk net at 18 um per pin or less; flow setup +0.103 ns, hold +0.098 ns; overflow 128; clock report passes at ss, tt and ff; sign-off failed its RTL check (run S13)
   * - L11
     - L10 with the input stage's slot queue as a packed array and the chain-end exchange (commit f943707)
     - 194.84 (run S14)
     - 27.36 on P0
     - SIGNOFF PASS; worst trunk net 18.1 um per pin; flow setup +0.120 ns, hold +0.091 ns; overflow 150 tracks on 137 gcell edges; clock report passes at ss, tt and ff

The first two levers carry the gain. Gating the SRAM ports saves what the macros spent on edges of unselected ports (15.3 mW). Gating the registers that load on an enable moved 6,141 free flops at 26.3 mW to 4,144 at 17.7 mW (P6), and the gates that this took cost 0.3 mW more than the ones of L9. In P2 the read data capture registers at the SRAM pins were gated as well. The breakdown of P2 gave that about 0.4 mW, which was not measured on its own. They stay on the free clock, since the gain is small and the trials that followed were to change the tree alone.

Sizing the trunk and leaf drivers from their loads (P3) is rejected. Smaller drivers made the tile and leaf nets longer for the same slew, and the trunk routing then did not converge within the stub allowance. Removing the row level is kept. On L9 its 103 ``clkbuf_16`` drew 2.81 mW and cost 0.37 to 0.41 ns of insertion for hops of a few tens of microns. Without it the half-row drivers drive the tile drivers directly (P5 and later), and L11 has 47 half-row drivers at 3.22 mW in place of 33 half-row and 103 row drivers at 4.81 mW. Gate copies and leaf buffers were not sized down, for the reason of P3. Fewer toggles on data that no output uses in idle cycles were not tried: the target was met without them, and the lanes' MACs are busy in most cycles of the 134-cycle schedule.

Outline, trunk margin and overflow
----------------------------------

The floorplan had sized the outline from the cell area of the netlist. With the clock gates the enable muxes went (4,059 ``a22o_1`` became 2,316), the cell area after the scan swap fell from 773,589 to 749,951 um2, and P6 came out 16.32 um lower, which cost about 26,600 tracks of routing resource and raised the first global route's overflow to 356. The outline is now sized from the cell area at the RTL freeze, so it stays at 2576.92 x 2227.68 um and the starting utilization moves to 54.5%. On that outline one vertical strip of the clk_dsp flops held only data registers without reset, which cannot end a scan chain, so the stitch stopped (``chain 12 has no flop reset by rst_dsp_n that can drive scan_out``). Such a chain now takes the nearest end of another chain of its clock group (85.9 um from its south end on P7).

The trunk passes end as soon as a net is within 20 um per pin below met4, so the worst nets sat at 19.9. Aiming every pass at 16 (P8) put 268 nets into one met4 and met5 pass, where they crowd the same tracks. A margin pass now routes each net above 18 um per pin alone once more on met4 and met5 and keeps the better wiring. On P11 it took 8 such nets to 18 or less, and on L11 18 nets to one at 18.1.

The first global route of L9 ended 78 tracks over capacity on 67 gcell edges, by the router's summary line (its congestion report lists 64 entries, the figure given for release 1.1); L10's report lists 108 entries. P7 ended at 166 on 145, in the same places as L9 (lane 1's channel, where nets cross between the halves of lane 1 in the bands above and below its row, the lower inner corner of lane 2's history bank, and the east bands around x = 1400 to 1900 um), each about twice as full. After placement the tree, its 1,310 gates and copies and the repairs added 3,213 cells, against 2,517 on L9, and the placer had aimed at 90% of the router's capacities to leave room for 2,800. At 85% (P10) the overflow is 128 tracks on 115 edges. Two changes with a cause behind each, the outline and the placer's target, brought it from 356 to 128 tracks. L11, whose netlist differs from L10's in the input stage's queue alone, ends at 150 tracks on 137 edges, so some 20 tracks come and go with the placement itself. The detailed router clears it with no violation left, as on L9, but it stays above release 1.1's figure and is listed open.

Static IR drop with strap-end feeds
-----------------------------------

The sign-off's IR check had fed each rail along the whole length of every met5 strap (0.23%, 4.07 mV on L9). ``signoff/feed_points.toml`` now gives it one met5 point at each end of each strap, 162 points for each rail. Run IR1, ``--only ir`` on L9 with release 1.1's power (checkout of 06de035 with the feed table), read 0.669% (12.0 mV) on VGND at instance ``_077343_`` (1473.38, 1107.04 um) and 0.599% (10.8 mV) on VPWR, against the specification's 2%. At release 1.2's power, on layout L11 (run S14, 194.84 mW), the drop is 0.616% (11.1 mV at ``clk_dsp_tile4_5_5``, 1866.68, 845.92 um) on VGND and 0.567% (10.2 mV) on VPWR. The worst points lie in the east band below the middle macro row, half way between the west and east feeds. The grid needed no change.

Not done
--------

Glitch power is left out, because the sign-off's activity comes from a simulation without cell delays, and the macros' power rests on their typical-only Liberty view plus the specification's 5 mW each, so every figure above is an estimate. Trials P1 and P5 used six threads, so their layouts differ from an eight-thread build of the same scripts. Trials P1 to P6 were built before a restart of the machine, which removed their build folders; P6 was rebuilt from the same scripts for its power figure.
