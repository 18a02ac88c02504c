========================
Floorplan and clocking
========================

Hulun-IBOC is laid out as one flat block on sky130hd. The twelve memory banks stand in three rows on each side of a central spine, a lane's two banks side by side in one row, with horizontal bands of logic between the rows and along the north and south edges. The spine holds the sequencer, sum trees, error unit, demodulator, lowpass, remodulator, canceller and output registers, with the ring node at its north end. The clock enters at the middle of the south edge and climbs the spine. Figures below name their layout run (runs L2 of 22 December 2026, L6, L7 and L9 of 23 December 2026, each from ``make final`` and ``make clock-report`` on the synthesized netlist of 74,657 cells, and L10 and L11 of 23 December 2026 on the clock-gated netlist; L11 is the layout of record of release 1.2, built from commit f943707, and L9 that of release 1.1, built from commit 06de035).

The layout scripts are in ``flow/``, one for each stage. They serve both levels, each from its own floorplan description in ``flow/levels`` (section Three-lane derivative), and every object they place is found by query: macros by master name, with lane and bank taken from the instance name, pins by port name, flops by master and clock.

Outline
=======

The core is sized for 55% starting utilization at the RTL freeze, counted as standard cells, taps and macros over the core. The scan flops are swapped in before sizing, so their area is part of the count. The outline is held since: the floorplan sizes it from the freeze's cell area, not from the current netlist's.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after the scan swap
     - 773,589 um2
   * - macros, 12 of 479.78 x 397.5 um
     - 2,288,551 um2
   * - tap cells, one unithd site every 28 um of row
     - 52,057 um2 (41,606 cells)
   * - core area at 55%
     - 5,661,878 um2
   * - core
     - 2560.36 x 2211.36 um
   * - die (8.28 um and 8.16 um margins)
     - 2576.92 x 2227.68 um
   * - aspect ratio
     - 1.158

The height is first fixed by the three macro rows and four bands of 270 um, and the width then follows from the utilization. At this cell area that width (about 2490 um) is less than the least width that the columns need: four macros, four channels of 60 um and a spine of 400 um, 2560.36 um after rounding to the site grid. The width therefore takes that least value, and the bands shrink to 254.8 um so that the utilization stays at 55%. The specification's plan of 2.70 x 2.26 mm assumed 1.05 mm2 of cells; the netlist had 0.77 mm2.

The clock gates of release 1.2 removed enable muxes, and its netlist has 749,951 um2 of cells after the scan swap, which gives 54.54% starting utilization in the same outline (layouts L10 and L11). Sized from that area, the core would have come out 16.32 um lower, with bands of 250.4 um, and the first global route overflowed there by 356 tracks (Hulun-IBOC run records, section Outline, trunk margin and overflow).

Macros
======

Each macro has pins on all four edges: port 0 data, mask and clock on the bottom, port 0 address and controls on the left, three bits of the port 1 address and its select on the right, and port 1 data and clock on the top. The banks are never rotated. A mirrored bank (FN) swaps only its left and right pins, and each column takes the orientation that turns the nine port 0 side pins of both banks of a lane toward the channel between them. The port 1 side pins then face the spine (history banks) or the outer channel (coefficient banks).

.. list-table::
   :header-rows: 1

   * - column
     - banks
     - x of lower left (um)
     - orientation
   * - west outer
     - coefficient, lanes 0, 1, 2 from the bottom
     - 68.54
     - FN
   * - west inner
     - history, lanes 0, 1, 2 from the bottom
     - 608.58
     - N
   * - east inner
     - history, lanes 5, 4, 3 from the bottom
     - 1488.56
     - FN
   * - east outer
     - coefficient, lanes 5, 4, 3 from the bottom
     - 2028.60
     - N

The rows start at y = 266.05, 914.65 and 1570.15 um. Each row is moved by less than 3.5 um from its nominal place so that its top edge lies 1.15 um above a multiple of 6.9 um, inside the 0.8 to 1.5 um window in which columns of these macros route. Every position is on the 5 nm grid.

Every channel between macros, and between an outer macro and the core edge, is 60.26 um wide. The narrow channels carry no cell rows, so that repair buffers cannot be legalized into them and their tracks stay with the wires that cross them (Hulun-IBOC run records, section Global route overflow). The spine is 400.2 um wide. A hard halo of 10 um keeps cells off the macro edges, and soft blockages cover each narrow channel beside a macro row and its mouth 20 um into the bands, so that global placement leaves them to the wires.

Pins
====

Pins are placed by interface, and within its region each pin is placed where its cells are, by a second pin placement after the first global placement.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - region
     - layer
   * - ``bb0_*``, ``bb1_*``
     - west
     - south band, beside the input stage
     - met3
   * - ``sb0_*``, ``sb1_*``, ``mpx0_*``, ``mpx1_*``
     - east
     - from the south edge to the middle of the second band
     - met3
   * - ``ring_in_*``, ``ring_out_*``, ``rst_ring_n``
     - north
     - 180 um either side of the middle
     - met2
   * - ``clk_ring``
     - north
     - middle
     - met4
   * - ``clk_dsp``
     - south
     - middle, below the trunk
     - met4
   * - ``rst_dsp_n``
     - south
     - 40 um either side of the middle
     - met2
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - whole edge
     - met2

Power grid
==========

The grid has met1 rails on the cell rows, met4 straps of 1.6 um every 217.12 um for each net and met5 straps of 1.6 um at a 27.2 um pitch. The met5 straps are the block's supply pins (``VPWR``, ``VGND``) and run on over the macros, where each of them drops vias onto the vccd1 and vssd1 rings of the macro, which are met4 on its left and right edges. Cell pins VPWR and VPB join ``VPWR``, VGND and VNB join ``VGND``, and the macros' vccd1 and vssd1 join them too. The static drop limit of the specification is 2% on each rail, with 5 mW taken for every macro. Each met4 strap drops a stack of vias onto every rail it crosses, which closes four met2 tracks and a met3 track in each row, so the met4 straps stand far apart. The grid script's estimate of 0.2 mV for a rail between two met4 straps left out the current that the straps and vias carry; the sign-off measured 0.19% (3.5 mV) on layout L5 (run S5) and 0.18% (3.2 mV) on layout L7 with ideal feeds along the met5 strap pins. The met5 straps run to the west and east die edges, where the chip's grid joins them, and since release 1.2 the sign-off feeds each rail there alone, at both ends of each strap (``signoff/feed_points.toml``, written by ``scripts/feed_points.py``). Fed so, the drop is 0.669% on VGND and 0.599% on VPWR on layout L9 at 222.2 mW (run IR1), and 0.616% and 0.567% on layout L11 at 194.84 mW (run S14), against the 2% limit. The worst points lie in the east band below the middle macro row, farthest from both edges. The layout flow does not measure the drop.

Placement and scan
==================

Every flop but the first stage of a ``sync_cell`` is swapped for its scan twin before the outline is sized (11,533 flops, 4 first stages kept), with its scan enable on ``scan_en``. After a first global placement the flops are stitched by location into 16 chains. Flops are grouped by the clock port behind them (a gated clock belongs to its master) and the chains are shared between the groups in proportion to their flops. Within a group, each chain takes a vertical strip of equal count and runs north up its west half and back south down its east half, so that both ends lie at the south edge. The tie that holds each ``scan_out`` low in the netlist is removed, and a chain never ends on a flop whose output already drives a port. A chain ends on a flop that the reset of its domain clears or sets. Where a strip holds no such flop, its chain takes the nearest one from another chain of its clock group and gives that chain its own member nearest the one taken, so that the lengths stay within one flop (on layout L10 chain 12 took its end from chain 13, 85.9 um from its south end; layout L11 needs no such exchange).

.. list-table::
   :header-rows: 1

   * - clock
     - chains
     - flops per chain
   * - ``clk_dsp``
     - 15
     - 745 or 746
   * - ``clk_ring``
     - 1
     - 353

The placement is timing driven and routability driven at a target density of 0.6, and its congestion estimate is given the router's layer capacities and aimed at 85% of them, followed by design repair, legalization, detailed improvement and a second repair from the final places. A buffer stands on every port, between the pin and its register. The mode constraints hold ``scan_en`` and ``test_mode`` at 0, and repair leaves a constant net alone. Design repair therefore runs with both free, so that both get buffer trees. Hold repair runs a second time with ``scan_en`` at 1, for the shift path from each flop to the next scan input, and setup repair a second time with ``test_mode`` at 1, for the resets that pass around their synchronizers in shift.

Spare cells
===========

Spare cells stand in every standard-cell area so that a fix found after the base layers are made needs new metal and via masks only. They are grouped in clusters of thirteen cells, two rows of about 23 um, one above the other, and every cluster holds every kind:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs tied
     - kept for
   * - ``sdfrtp_1``
     - 1
     - low
     - a register bit, with or without reset (a counter bit of the input stage, a state bit of the sequencer, a ring node register). A scan flop, so that a later change can put it on a chain, and with a reset pin, held low while it is spare, so that its state is known from power-up.
   * - ``inv_2``
     - 2
     - low
     - a changed polarity, or, as a pair, a repeater on a net that a change lengthens
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - high
     - a term added to or taken from an enable or a condition, the most common control fix
   * - ``a21oi_2``, ``o21ai_2``
     - 1 each
     - high
     - an AND-OR term of next-state logic in one cell
   * - ``mux2_2``
     - 1
     - low
     - a select or a load enable added in front of a register
   * - ``xor2_2``
     - 1
     - low
     - a counter or compare bit, or a conditional inversion
   * - ``buf_4``
     - 1
     - low
     - a buffer for a net whose load a change raises
   * - ``conb_1``
     - 1
     -
     - the cluster's tie cell. Its LO output holds 13 inputs and its HI output 14, both within the fanout limit of 16.

The inputs that are held high are those of the NAND, NOR and AND-OR cells, so that each cell's output rests at a static level, and those held low are the rest. Every output is left open. No spare input reaches a clock net or a scan chain: the flop's CLK, SCE, SCD, D and RESET_B all lie on the tie net, so it adds no load to any clock, is clocked by no edge and stays at 0.

Clusters stand on one line along the middle of each of the four bands, 140 um apart or less (19 per band), and in three rows of two in the spine beside each macro row, 100 um in from the spine's edges. Along a band a logic cell lies at most 70 um across and 125 um up or down from a cluster (195 um), and in the spine at most 100 um across and 66 um up or down (166 um), against the aim of 200 um (Manhattan) from any logic cell to the nearest whole cluster. The north band's line covers the ring node's corner. A site moves by up to 60 um across and 45 um up or down until a box of 26 x 6 um around it stays 20 um clear of the macros' halos, the soft blockages at the channel mouths and every gcell that was over capacity in the first global route of layout L11 or of trial P2, the first layout with spares (``flow/spare_keepout.txt``, written by ``scripts/congestion_boxes.py`` from those routes' congestion reports). That keeps the clusters out of lane 1's channel, the lower inner corner of lane 2's history bank and the hot spots of the east bands, where routing is already short of tracks.

``flow/spares.tcl`` adds the clusters after the timing-driven global placement, ahead of design repair and legalization. The cells and their tie nets are dont_touch, so repair never sizes, buffers or removes them, and after the first legalization they are FIRM, so later legalizations move other cells around them. The scan chains are stitched before the spares exist, so no chain passes through a spare flop. The clock tree reaches no spare.

Clock
=====

``clk_dsp`` is built by ``flow/cts.tcl`` as a tiled tree before any other clock step, and the tree builder makes only the tree of ``clk_ring`` from its north pin. Every clock pin of ``clk_dsp``, gated or free, flop or macro, is reached through the same five cells:

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - placed
     - drives
   * - root
     - ``clkinv_16``
     - beside the south pin
     - one met4 run up the middle to the centre of the core (1.1 mm), four centre drivers
   * - centre
     - ``clkinv_16``
     - in a line 20 um above the centre of the core, one for each group of tile rows (south and north, inner and outer)
     - a run along the spine to its rows, the half-row drivers of those rows
   * - half row
     - ``clkbuf_16``
     - at the middle of the core at the height of its tile row, in two staggered lines
     - one run out to at most eight tile drivers that stand together, halfway to the outermost tile of the half (about 560 um)
   * - tile
     - ``clkbuf_16``
     - halfway between the middle and the outermost tile of the half row, in two lines 16.32 um apart, 14 um along the row, offset by half that
     - at most eight and at least four leaf cells of one tile within 300 um (half perimeter)
   * - leaf
     - ``clkbuf_8`` leaf buffer (``clkbuf_16`` where it drives a macro pin), or a copy of the ``sdlclkp_4`` clock gate
     - at the centre of its pins
     - a leaf buffer at most 16 clock pins within 120 um, a gate copy at most 8 gated pins within 120 um

Tile rows follow the floorplan: two for each band of logic, its lower and upper half, cut into eight columns of 320 um across the core, and one for the spine beside each macro row, cut into its two halves. A pin beside a macro row but outside the spine belongs to the nearest band row. A tile with fewer than four leaf cells joins the next tile inward in its half row, and a tile is cut for its span only into parts of at least four, because a trunk net of two or three pins uses up the stub allowance with the met3 hops over the met4 straps alone (up to 38.1 um per pin on trial P5). The tile drivers of a band stand in the band, so no trunk driver is pushed into a channel by legalization.

A copy of a clock gate takes GATE and SCE from the nets of its original (or from repair buffers on them), and CLK from the tile driver of its own tile. The copies of one gate drive disjoint sets of its registers, so each register sees the same enable as in the netlist. Each gate is copied once for every cluster of at most 8 of its registers, 1,343 gate cells of the 91 gates in all (layout L11; L9 had 990 of nine). The gate copies and the leaf buffers are the leaf cells: every net above them is a trunk net, and every net below them is a leaf net that reaches only register and macro clock pins. A gate copy drives fewer pins than a leaf buffer because the gate cell is the weaker driver; at 16 pins its edge at tt reached 0.2 ns, against the sign-off's 150 ps at a clock pin (trial T9). Root and centre drivers are inverters, which drive the long runs in about half the time of a buffer, and their two inversions cancel.

The number of cells at each level follows from the limits: 496 leaf buffers and 1,343 gate cells under 303 tile drivers, 47 half-row drivers and 4 centre drivers (layout L11). Each limit comes from a measured miss: a half-row driver with ten loads spread along its run reached 0.53 ns of slew (trial T21), the root with seven centre inverters 0.51 ns (T13), and ten runs side by side along a half row could not pass one another on met4 (T20); the trials are recorded in the Hulun-IBOC run records, section Approach D. Release 1.1 had a row level between the half-row and the tile drivers, 103 ``clkbuf_16`` of at most three tile drivers each (a row driver with seven tile drivers spread along its row reached 0.42 ns, T11). Each cost 0.37 to 0.41 ns for a hop of a few tens of microns, and the level drew 2.8 mW, so release 1.2 drives the tile drivers from the half-row drivers, up to eight that stand together (Hulun-IBOC run records, section Levers).

Level budget
------------

The budget is taken at ss, 1.60 V, 100 C, with the 5% aging and 5% variation derates of the grade set-up (cell delays late by 1.1025, nets by 1.05) and the kit's max extraction rules. A level's delay is the latest arrival at the inputs of a cell's loads less the arrival at its own input, so it holds the cell and the wire that it drives. ``make clock-levels`` (``scripts/clock_levels.tcl``) gives, for layout L11 (commit f943707), the largest load and delay of each level over all its cells, and the levels of the path to the latest pin:

.. list-table::
   :header-rows: 1

   * - level
     - largest load (pF)
     - largest delay (ns)
     - on the latest path: load (pF) / delay (ns)
     - largest slew at its loads (ns)
   * - clock pin to the root
     -
     - 0.107
     - - / 0.107
     -
   * - root
     - 0.377
     - 0.416
     - 0.377 / 0.416
     - 0.392
   * - centre
     - 0.305
     - 0.479
     - 0.230 / 0.414
     - 0.336
   * - half row
     - 0.228
     - 0.598
     - 0.227 / 0.598
     - 0.358
   * - tile
     - 0.237
     - 0.633
     - 0.202 / 0.615
     - 0.372
   * - leaf buffer
     - 0.061
     - 0.457
     -
     - 0.181
   * - gate copy
     - 0.051
     - 0.574
     - 0.033 / 0.540
     - 0.260
   * - total
     -
     - 2.807 (the largest of every level, gate before leaf)
     - 2.690 (latest pin 2.689 by the clock report)
     -

No path can be longer than the sum of each level's largest delay, 2.81 ns, which stays 0.69 ns under the specification's target of 3.5 ns and 1.19 ns under its limit of 4.0 ns; the latest pin, a partial-sum register of lane 5, arrives at 2.69 ns (L9: 2.78 ns with the row level). The half-row drivers now drive the tile drivers directly, and their runs and the tile runs take longer than before (0.60 and 0.63 ns at most), but the row level's 0.37 to 0.41 ns are gone. The mean arrival of gated registers lies after that of free ones at every corner, by 0.087 ns at ss, 0.024 ns at tt and 0.009 ns at ff (clock report of L11; L9: 0.081, 0.019 and 0.004 ns). On the layout tool's extraction every clock slew stays under 0.40 ns, the root's highest at 0.392 ns. The sign-off's extraction gives the root's 0.60 um met4 run about 1.7 times that resistance, and on layout L16 of release 1.7 the root's loads read up to 0.404 ns there, over the grade SDC's clock path limit; release 1.8 puts a clock buffer between the run and the centre inverters (section Clock buffer below).

Clock buffer
------------

From release 1.8 the six-lane layout of record has one cell more on every clk_dsp path: the clock buffer ``clk_dsp_centre_feed`` (``clkbuf_16``) stands in the line of the four centre inverters, at the centroid of their inputs, takes the root's run alone, and drives the four inverters over the wiring between them. ``flow/eco_clock.tcl`` places it on the routed layout of release 1.7 in place of three fill cells (Hulun-IBOC integration notes, section Clock buffer of release 1.8), so ``flow/cts.tcl``, which builds the base layout and the derivative, keeps the five levels of the table above. The root then drives 0.204 pF, the run and the buffer's input, and the buffer 0.155 to 0.175 pF. On the sign-off's parasitics of layout L17 at ss the buffer's input reads 0.236 ns of slew and the centre inverters' inputs 0.284 ns, against 0.404 ns on L16, and the highest clock path pins are now the tile drivers of tile row 6 at 0.395 ns, as on L16. The buffer adds 0.26 ns to the latest arrival at ss, 2.916 ns against 2.658 ns (clock report of L17).

Trunk nets
----------

A trunk net is a clock net that drives no register or macro clock pin: the port nets, the root, centre, half-row and tile nets, and the nets of the ``clk_ring`` tree above its leaves, 364 nets on layout L11 (438 on L9). The grade rule asks for them on met4 and met5 at twice the minimum width, 0.60 um on met4 and 3.20 um on met5. The router moves a met5 wire whose half width plus spacing exceeds 2.6 um down to met3, and a trunk net routed among the signals with the grade rule ends below met4 (Hulun-IBOC run records, section Clock trunk nets at double width). ``flow/trunk_wires.tcl`` therefore routes the trunk nets first and alone, with every other net held: each gets a comb at rule width, a first pass on all layers gives it a starting route, a pass on met4 and met5 alone then takes it off the lower layers, and nets still faulty are routed one at a time with five layer ranges and comb heights. A margin pass then routes each net above 18 um per pin below met4 alone once more on met4 and met5, so that the tree keeps some of the allowance for a later change of placement. A pass is judged by the router's check as well as by layers and widths, and a net that comes out of a pass worse takes its wiring back. The signals are then routed around the held trunk wiring, in the first detailed route and in every repair round.

The trunks run on met4, the horizontal runs against its preferred direction, and reach met5 only where they hop over the met4 straps (2,599 um of met5 on four trunk nets of L11, at 3.20 um; 830 um on six of L9). Two trunk nets on met4 cross only through met5 or through met3 within the stub allowance, so the tree keeps its long runs few and its drivers apart, as above. This departs from the plan's met5 branches over the macros; the double width holds on both layers. ``scripts/clock_report.tcl`` merges each trunk net's met4 and met5 wires and via enclosures and judges the narrowest width of the merged shape, and allows wire below met4 up to 20 um for each pin of the net.

Earlier structures
------------------

Layouts L2 and L3 used a fishbone with one clock gate per lane. Each lane gate drove about 760 registers spread over two bands through a tree of four levels that the tree builder made, eight levels in all, and the latest pin arrived at 5.53 ns at ss. Layouts L5 to L7 used a tiled tree with taps and gate copies of 28 registers above leaf buffers, 857 trunk nets, whose drops met one another where tile drivers, taps and gate copies stood together (trial T8). The trials are recorded in the Hulun-IBOC run records, sections Clock tree rebuild, Cause of T7's failure and Approach D.

Routing
=======

Signals use met1 to met5 and trunk nets met4 and met5, apart from their pin stubs. The flow reads a run-time copy of the cell LEF (``scripts/cell_lef.py``) without the li1 pin ports that hold an mcon of the cell's GDS which the LEF leaves out, SET_B of the ``sdfstp`` and ``sdfsbp`` cells among them, because a via that the router drops on such a port merges with that mcon into a cut longer than the kit allows (run S16, rule ct.1_b). Those pins are reached on their met1 straps. The global router sees 55% of met1, 65% of met2 and 90% of met3 to met5. After global routing the design is repaired for slew, setup (0.1 ns margin) and hold (0.05 ns margin), and once more for slew, and antennas are repaired with diodes. An sram input that a net reaches from met5 gets a diode beyond the halo, because the via4 on the pin alone breaks the kit's via4 antenna ratio. After detailed routing the design is extracted with the max rules for setup at ss and the min rules for hold at ff, the parasitics are read back as SPEF, and it is repaired and routed again where it changed, in up to three rounds until setup and hold each keep 0.05 ns. Filler cells close the rows. The trunk nets are routed before the signals (section Trunk nets above), and the signals' detailed route and every repair round route around their held wiring; the rounds end only with no slew or capacitance violation left as well. On layout L11 the first global route ends with 150 tracks over capacity on 137 gcell edges (L9: 78 on 67), in lane 1's channel, at the lower inner corner of lane 2's history bank and in the east bands between x = 1400 and 2100 um, which the detailed router resolves with no violation left. The placer aims at 85% of the router's capacities, since the clock tree, its gate copies and the repairs add about 3,200 cells after placement (Hulun-IBOC run records, section Outline, trunk margin and overflow).

Results
=======

The figures are those of layout L9 in run S11 (``make signoff`` in a clean checkout of commit 06de035, eight threads); the layout is the one that commit 06de035 builds, to the byte.

.. list-table:: Layout L9, run S11
   :header-rows: 1

   * - stage or check
     - result
   * - placement to final views
     - about 5 minutes in all, the routing stage 135 s of it; routed setup +0.100 ns and hold +0.091 ns by the flow's own extraction, no router violation
   * - clock report, latest / earliest / mean of latest arrival at ss, tt and ff (ns)
     - 2.783 / 1.791 / 2.503, 1.533 / 1.010 / 1.387, 1.035 / 0.687 / 0.936; PASS at each corner
   * - trunk nets
     - 438, every one at 0.60 um or wider on met4 and 3.20 um or wider on met5 (merged), at most 19.9 um per pin below met4
   * - sign-off slack, electrical, clocks
     - pass: setup +0.261 ns at ss, hold +0.076 ns at ff, port skew 0.245 ns, clock pin slew 125 ps at tt
   * - sign-off placement, macros, grid, routing, antenna, IR, DRC, LVS
     - pass: IR drop 0.23% (4.07 mV), DRC 0 markers (3 of 3), LVS 10 of 10

Layout L7 (run S6) gave 2.810 ns latest at ss and left 252 of its 857 trunk nets with met5 at 1.60 um; layout L2, with the fishbone, gave 5.534 ns latest at ss, and the sign-off found its port skew at 0.80 ns (run records Sign-off run S3, Clock tree rebuild and Approach D).

Checks
======

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the floorplan and on the placed design. It checks the starting utilization (55% within one point), the aspect ratio, each macro's lane, bank, row, column, orientation, grid and top edge, the channels, spine and bands, the halos and soft blockages, the edge of every pin and the layer of the supply pins, that every flop but a synchronizer's first stage is a scan flop on ``scan_en``, that the 16 chains trace from ``scan_in`` to ``scan_out`` through every scan flop once without mixing clocks or ending on a first stage, the chain lengths within each clock, and the routing layers that the flow scripts set. ``make check-floorplan-faults`` plants a rotated bank, a sample pin on the east edge and an open chain in a copy of the placed design, and passes only when the check rejects all three.

``make clock-report`` runs ``scripts/clock_report.tcl`` at ss, tt and ff on the routed design with extracted parasitics. It lists every register and macro clock pin of both clocks with its latest and earliest arrival, slew, kind (gated, free or macro) and whether its register lies on a port path, and for every trunk net its rule, pins, lengths on met4, met5 and below, and the narrowest width of its merged met4 and met5 shapes (``scripts/trunk_widths.py``). It walks the tree from the clock ports, and fails when the latest arrival at ss exceeds 4.0 ns, when a trunk net has more wire below met4 than 20 um for each of its pins, when the merged met4 or met5 of a trunk net is anywhere narrower than twice the layer's minimum width, or when a trunk net is not routed. The spread of the port registers about the mean and the clock pin slew are printed as figures; the sign-off's clocks and electrical checks judge them. ``make clock-report-faults`` plants a trunk net's met5 at 1.60 um, a met3 run over the stub allowance and a clock 1.5 ns late, one at a time, and passes only when the report rejects each alone. ``make clock-levels`` gives the level figures of the budget above, and ``make trunk-map`` the map of the trunk wiring and its figures.

Three-lane derivative
=====================

``hulun_iboc_l3`` is laid out by the same scripts as ``hulun_iboc``, from the floorplan description ``flow/levels/hulun_iboc_l3.tcl``. The description sets the outline rule, the macro columns and lane order, the halo, the spine corners, the strap pitch, the placement density, the clock tile columns and the spare columns. The other rules are shared. The reasons below are those of the derivative's review (Hulun-IBOC design review, section Derivative review, findings V1 to V10) and of its trials (Hulun-IBOC run records, section Derivative floorplan trials). Figures are those of layout D3, the layout of record since release 1.7, built by run S35 (``make l3-signoff`` in a clean checkout of commit e394b0f) and read from the reports in ``build/l3/flow/reports``. D3 keeps the outline, macro places and power grid of layout D2, the layout of record up to release 1.6, and differs from it in the halo and the spine corners (section Halo, spine corners and density below).

Each of the three macro rows holds one lane, lane 0 at the bottom. Its coefficient bank stands west of the spine (MY, FN in the DEF) and its history bank east of it (R0, N in the DEF), so both turn their port 0 side pins to the spine, and the lane's logic stands in the spine between its banks. The port 1 side pins face the outer channels. Samples enter on the west edge of the south band, the sum trees and the CMA error unit stand in the middle of the spine, the outputs leave on the east edge below the middle of the band above lane 0, and the ring node is at the north end of the spine. The error broadcast reaches every lane's row within 570 um. The six-lane lane order would have left the east bottom slot empty and put lane 2 a spine and a macro row away from the sum trees (V2).

Outline
-------

The six-lane rule, bands of 270 um under four macro columns, would give the derivative an aspect ratio of 2.19 (V1). Its description gives an aspect ratio of 1.15 instead, and the bands share the height that the three macro rows leave. At 1.0 the south band held 60 pin slots for the 66 ``bb*`` pins (trial F3, V3). The core is sized for 55% starting utilization from the cell area after the scan swap at the derivative's first synthesis, which the outline is held to.

.. list-table:: Outline of layout D3, from ``reports/1_floorplan.rpt`` and ``floorplan.log``
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after the scan swap, at the first synthesis
     - 452,906 um2 (453,162 um2 in the netlist of D3)
   * - macros, 6 of 479.78 x 397.5 um
     - 1,144,275 um2
   * - tap cells, estimated at one unithd site every 28 um of row beside halos of 20 um (sizing of D2)
     - 26,071 um2 (D3: 23,414 um2 placed, 18,713 cells)
   * - core area at 55% (sizing of D2)
     - 2,951,368 um2
   * - core at aspect 1.15 (sizing of D2)
     - 1602.00 x 1842.30 um
   * - core after rounding to 677 rows and to the gcell grid
     - 1604.94 x 1841.44 um
   * - die (8.28 um and 8.16 um margins)
     - 1621.50 x 1857.76 um (3,012,358 um2)
   * - aspect ratio, starting utilization
     - 1.147, 54.84%

The flow does not report the tap estimate or the core before rounding, so the rows marked as the sizing of D2 give the figures worked out with the halo of 20 um. D3 is sized with its halo of 30 um and rounds to the same core and die. Its starting utilization counts the taps it places and the cells of its own netlist.

The height is rounded to whole rows. The width is rounded up to the site grid and then widened by less than one gcell (six sites in D2) so that both macro edges that face the spine lie on the global router's 6.9 um gcell grid (x = 552.00 and 1069.50 um, 80 and 155 gcells). With the edges off the grid, the gcells cut by a macro along the spine kept half their vertical tracks and overflowed (trial F6, V4). For the same reason the two channels widen from 60.26 um to 63.94 um. The spine is 517.50 um wide, and the bands between the macro rows are 161.29, 161.40, 161.40 and 164.85 um high from the south, against the 150 um that the floorplan check holds them to.

.. list-table:: Macros of layout D3
   :header-rows: 1

   * - column
     - banks
     - x of lower left (um)
     - orientation
   * - west
     - coefficient, lanes 0, 1, 2 from the bottom
     - 72.22
     - MY
   * - east
     - history, lanes 0, 1, 2 from the bottom
     - 1069.50
     - R0

The rows start at y = 169.45, 728.35 and 1287.25 um, each with its top edge 1.15 um above a multiple of 6.9 um, as in ``hulun_iboc``. The channels between each macro and the core edge carry no cell rows (1002 rows removed) and take soft blockages with their mouths, as in ``hulun_iboc``.

Halo, spine corners and density
-------------------------------

The halo is 30 um, and soft blockages cover the corners of the spine beside the top and bottom edge of every macro, 70 um into the spine and 80 um along the macro, plus the 20 um mouth. The met4 pins on those edges (``dout1`` on the top, ``din0`` and ``dout0`` on the bottom) turn their wires into the spine there, and with the six-lane halo of 10 um and no corner blockages every overflowed gcell edge of the first global route stood at such a corner (trial F1, V4). The trials on the derivative's first netlist settled on a halo of 20 um and corners 40 um deep (F7, F10), and with these and the strap pitch below the first global route of D2 had no overflow.

The netlist of release 1.7 moved the placement, and with the settings of D2 its first global route overflowed by 15 tracks on 12 gcell edges, at the spine corners of the macros and at the mouths of the channels by the spine. Corners 70 um deep alone left 9 tracks on 8 edges, and a halo of 30 um alone also 9 on 8. With both, the first global route of D3 ends with no overflow (``make l3-first-route`` in run S35).

Global placement aims at a density of 0.45 against 0.60 in ``hulun_iboc``, because at 0.60 the placer packed the spine and left the bands almost empty. Density alone did not remove the overflow (trials F4, F5), nor did the placer without its routability mode (F8, F9, F11, F13).

Power grid
----------

The grid is that of ``hulun_iboc`` apart from the met4 pitch: a met4 strap of each net every 434.24 um instead of 217.12 um, VGND at x = 21.85, 456.09, 890.33 and 1324.57 um and VPWR 217.12 um east of each. With the corners cleared, the last overflowed gcell edge of layout D1 (one met3 track at x = 883 um in the spine) stood beside a met4 strap, whose via stacks close met2 and met3 tracks in every row they cross (V5). With this pitch the first global route of D2 ended with no overflow, where D1 had 1 track on 1 edge.

The review estimated the drop of the wider pitch at about 0.8 mV, taking the worst point of a rail 217 um from a strap. Run S35 measured 1.095% (19.7 mV) on VPWR and 0.690% (12.4 mV) on VGND of D3, within the specification's 2% but far above that estimate and above the 0.540% and 0.574% of ``hulun_iboc`` (run S23). The met4 straps stop at the macro halos, so at the height of a macro row the cell rails of the spine are fed by one strap of each net alone, VPWR at x = 673.21 um and VGND at x = 890.33 um. The worst point of VPWR lies in the spine beside lane 1, 364 um from that strap, and the worst point of VGND in the spine beside lane 0, 302 um from it (Hulun-IBOC integration notes, section Three-lane derivative).

Clock
-----

The clk_dsp tree has the five levels of ``hulun_iboc`` and the same cells and limits. Its tile rows follow the derivative's floorplan: a lower and an upper row in each of the four bands and one spine row beside each macro row, eleven in all, with the band rows cut into eight columns of 200.6 um. A last share of fewer than four leaf cells at the inner end of a half row joins the share before it, which is split again if it then holds more than eight. Without that rule routed trial F2 left ``clk_dsp_tile10_4_0_net`` with 2 pins and 48.5 um below met4, over the allowance of 20 um a pin (V6). ``hulun_iboc`` has no half row that ends on such a share, so its tree is unchanged.

.. list-table:: Clock tree of layout D3, from ``cts.log``, the clock reports and ``reports/spares.rpt``
   :header-rows: 1

   * - level
     - cells
   * - centre drivers
     - 4
   * - half-row drivers
     - 34
   * - tile drivers
     - 199
   * - leaf buffers
     - 339
   * - clock gates and their copies
     - 807
   * - trunk nets, clk_dsp and clk_ring
     - 247, each at 0.60 um on met4, met5 at 3.20 um on the 9 nets that use it (924 um)

The largest wire below met4 is 18.0 um per pin (``clk_dsp_tile2_4_4_net``), and the clock report passes at ss, tt and ff.

Spare cells
-----------

The clusters are those of ``hulun_iboc``, on the middle line of each band (12 per band) and in the spine beside each macro row. The spine holds three evenly spaced columns of clusters (x = 638, 810 and 983 um) at three heights beside each macro row, because with the six-lane placement, 100 um inside each spine edge, a cell in the middle of the 518 um spine lay about 227 um from the nearest cluster, against the aim of 200 um (V7). D3 has 75 clusters of 13 cells, 48 in the bands and 27 in the spine, and the farthest logic cell lies 153.1 um from a whole cluster (``make l3-spares`` in run S35). No gcell of the derivative's first global route overflowed, so its spare keepout file is empty.

Scan chains
-----------

The 7,328 scan flops (4 synchronizer first stages kept) are stitched into 15 chains of 465 flops on clk_dsp and one of 353 on clk_ring (``reports/scan_chains.rpt``), with the rules of ``hulun_iboc`` (section Placement and scan), so every chain ends on a flop that its domain's reset clears or sets. Thirteen clk_dsp chains end within 120 um of the south edge, chains 0 and 4 at y = 610.7 and 830.3 um, and chain 15 at the ring node (y = 1795.9 um). The 75 spare flops are on no chain. In the own checks of run S35 on D3 the scan shift simulation passed through all 16 chains of the final netlist with the resets inactive and active.
