========================
Floorplan and clocking
========================

Hulun-IBOC is laid out as one flat block on sky130hd. The twelve memory banks stand in three rows on each side of a central spine, a lane's two banks side by side in one row, with horizontal bands of logic between the rows and along the north and south edges. The spine holds the sequencer, sum trees, error unit, demodulator, lowpass, remodulator, canceller and output registers, with the ring node at its north end. The clock enters at the middle of the south edge and climbs the spine. Figures below name their layout run (runs L2 of 22 December 2026 and L6 of 23 December 2026, each from ``make final`` and ``make clock-report`` on the synthesized netlist of 74,657 cells).

The layout scripts are in ``flow/``, one for each stage, and every object they place is found by query: macros by master name, with lane and bank taken from the instance name, pins by port name, flops by master and clock.

Outline
=======

The core is sized for 55% starting utilization, counted as standard cells, taps and macros over the core. The scan flops are swapped in before sizing, so their area is part of the count.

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

The height is first fixed by the three macro rows and four bands of 270 um, and the width then follows from the utilization. At this cell area that width (about 2490 um) is less than the least width that the columns need: four macros, four channels of 60 um and a spine of 400 um, 2560.36 um after rounding to the site grid. The width therefore takes that least value, and the bands shrink to 254.8 um so that the utilization stays at 55%. The specification's plan of 2.70 x 2.26 mm assumed 1.05 mm2 of cells; the netlist has 0.77 mm2.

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

The grid has met1 rails on the cell rows, met4 straps of 1.6 um every 217.12 um for each net and met5 straps of 1.6 um at a 27.2 um pitch. The met5 straps are the block's supply pins (``VPWR``, ``VGND``) and run on over the macros, where each of them drops vias onto the vccd1 and vssd1 rings of the macro, which are met4 on its left and right edges. Cell pins VPWR and VPB join ``VPWR``, VGND and VNB join ``VGND``, and the macros' vccd1 and vssd1 join them too. The static drop limit of the specification is 2% on each rail, with 5 mW taken for every macro. Each met4 strap drops a stack of vias onto every rail it crosses, which closes four met2 tracks and a met3 track in each row, so the met4 straps stand far apart. The grid script's estimate of 0.2 mV for a rail between two met4 straps left out the current that the straps and vias carry; the sign-off measures 0.19% (3.5 mV) on layout L5 (run S5) and 0.18% (3.2 mV) on layout L7, with ideal feeds at the met5 strap pins, against the 2% limit. The layout flow does not measure the drop. The met5 straps run to the west and east die edges, where the chip's grid joins them.

Placement and scan
==================

Every flop but the first stage of a ``sync_cell`` is swapped for its scan twin before the outline is sized (11,533 flops, 4 first stages kept), with its scan enable on ``scan_en``. After a first global placement the flops are stitched by location into 16 chains. Flops are grouped by the clock port behind them (a gated clock belongs to its master) and the chains are shared between the groups in proportion to their flops. Within a group, each chain takes a vertical strip of equal count and runs north up its west half and back south down its east half, so that both ends lie at the south edge. The tie that holds each ``scan_out`` low in the netlist is removed, and a chain never ends on a flop whose output already drives a port.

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

The placement is timing driven and routability driven at a target density of 0.6, and its congestion estimate is given the router's layer capacities and aimed at 90% of them, followed by design repair, legalization, detailed improvement and a second repair from the final places. A buffer stands on every port, between the pin and its register. The mode constraints hold ``scan_en`` and ``test_mode`` at 0, and repair leaves a constant net alone. Design repair therefore runs with both free, so that both get buffer trees. Hold repair runs a second time with ``scan_en`` at 1, for the shift path from each flop to the next scan input, and setup repair a second time with ``test_mode`` at 1, for the resets that pass around their synchronizers in shift.

Clock
=====

``clk_dsp`` is built by ``flow/cts.tcl`` as a tiled tree before any other clock step, and the tree builder makes only the tree of ``clk_ring`` from its north pin. Every clock pin of ``clk_dsp``, gated or free, flop or macro, is reached through the same six levels:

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
     - centre of the core, one for each group of tile rows (south and north, inner and outer)
     - a run along the spine to its rows (at most 1.0 mm), the row drivers of those rows
   * - row
     - ``clkbuf_16``
     - middle of the core at the height of its tile row, one for every five tile drivers of a half row
     - a run halfway to the outermost tile of the half (about 560 um)
   * - tile
     - ``clkbuf_16``
     - halfway between the middle and the outermost tile of the half row
     - at most five taps or gate copies of one tile within 200 um (half perimeter)
   * - tap or gate copy
     - ``clkbuf_16`` tap, or a copy of the ``sdlclkp_4`` clock gate
     - at the centre of its pins
     - a tap feeds at most 96 pins within 250 um, a gate copy at most 28 gated pins within 150 um, through leaf buffers
   * - leaf
     - ``clkbuf_8``
     - at the centre of its pins
     - at most 14 clock pins within 120 um

Tile rows follow the floorplan: one for each band of logic, cut into eight columns of 320 um across the core, and one for the spine beside each macro row, cut into its two halves. A pin beside a macro row but outside the spine belongs to the nearest band. The tile drivers of a band stand in the band, so no trunk driver is pushed into a channel by legalization.

A copy of a clock gate takes GATE and SCE from the nets of its original (or from repair buffers on them), and CLK from the tile driver of its own cluster. The copies of one gate drive disjoint sets of its registers, so each register sees the same enable as in the netlist. Each gate is copied once for every cluster of at most 28 of its registers, 384 copies of the nine gates in all. The gates thus stand one level above the leaves, where the free registers have their taps, and no gate drives a tree across the die. Root and centre drivers are inverters, which drive the long runs in about half the time of a buffer, and their two inversions cancel. Row and tile buffers drive at most five trunk loads, and the centre inverters up to 14 row buffers. No run is longer than about 1.1 mm, since a ``clkbuf_16`` at the end of a longer run breaks the 0.40 ns clock slew limit.

Level budget
------------

The budget is taken at ss, 1.60 V, 100 C, with the 5% aging and 5% variation derates of the grade set-up (cell delays late by 1.1025, nets by 1.05) and the kit's max extraction rules. Wires of the trunk are 0.60 um met4 (0.078 ohm/um) and 3.20 um met5 (0.009 ohm/um), each about 0.19 fF/um with its neighbours. A millimetre of met4 adds about 7 ps of wire delay to its far end, and a millimetre of met5 about 1 ps, so the trunk's delay is set by the capacitance that each driver sees: about 0.23 ns per millimetre of run for a ``clkbuf_16`` and 0.15 ns for a ``clkinv_16``. The budget gives each level its load and its delay at that load from the kit's tables, and the measured figures come from the deepest path of clock trial C12 (routed, extracted with max rules, see the clock report below).

.. list-table::
   :header-rows: 1

   * - level
     - load (pF)
     - budget (ns)
     - measured on the latest path (ns)
   * - clock pin to the root
     - 0.04
     - 0.11
     - 0.11
   * - root, 1.1 mm and four inverters
     - 0.35
     - 0.40
     - 0.40 (including the run to the centre)
   * - centre, up to 1.0 mm and up to 13 row drivers
     - 0.28
     - 0.45
     - 0.46
   * - row, about 560 um and up to five tile drivers
     - 0.17
     - 0.55
     - 0.56
   * - tile, up to 560 um and up to five taps or gates
     - 0.11
     - 0.50
     - 0.47
   * - gate copy, two leaf buffers within 150 um
     - 0.06
     - 0.60
     - 0.57
   * - leaf, up to 14 pins within 120 um
     - 0.03
     - 0.40
     - 0.35
   * - total to the latest pin
     -
     - 3.01
     - 2.90

The sum stays 0.5 ns under the specification's target of 3.5 ns, and 1.1 ns under its limit of 4.0 ns. The mean arrival of gated registers lies 0.03 ns after that of free ones at ss and 0.02 ns before it at ff, so neither kind leads at every corner. Every clock slew stays under 0.37 ns (tile 0.34, row 0.36, root 0.37 ns), against the limit of 0.40 ns.

Trunk nets
----------

A trunk net is a clock net that drives no register or macro clock pin: the root, centre, row and tile nets, and the nets of taps and gate copies, which drive leaf buffers. The global router keeps trunk nets on met4 and met5. The grade rule of twice the minimum width and spacing (0.60 um on met4, 3.20 um on met5) is then given to them for detailed routing, since a net that carries a rule during global routing is kept off the clock layers. The router moves every met5 wire wider than 2.0 um down to met3, with or without the met5 straps and at the kit's track pitch or twice it, so the trunks take the met4 part of the rule alone and run on met5 at its minimum width of 1.6 um. This misses the specification's double width on met5, and ``scripts/clock_report.tcl`` lists each such net.

Earlier structures
------------------

Layouts L2 and L3 used a fishbone with one clock gate per lane. Each lane gate drove about 760 registers spread over two bands through a tree of four levels that the tree builder made, eight levels in all, and the latest pin arrived at 5.53 ns at ss. The trials that led to the tiled tree are recorded in the Hulun-IBOC run records, section Clock tree rebuild.

Routing
=======

Signals use met1 to met5 and trunk nets met4 and met5. The global router sees 55% of met1, 65% of met2 and 90% of met3 to met5. After global routing the design is repaired for slew, setup (0.1 ns margin) and hold (0.05 ns margin), and once more for slew, and antennas are repaired with diodes. An sram input that a net reaches from met5 gets a diode beyond the halo, because the via4 on the pin alone breaks the kit's via4 antenna ratio. After detailed routing the design is extracted with the max rules for setup at ss and the min rules for hold at ff, the parasitics are read back as SPEF, and it is repaired and routed again where it changed, in up to three rounds until setup and hold each keep 0.05 ns. Filler cells close the rows. On layout L7 the first global route still ends with 79 tracks over capacity on 70 gcell edges, at the lower mouth of lane 1's channel and the inner corners of the history banks, which the detailed router resolves with no violation left.

Results
=======

The figures are those of layout L7 in run S6 (``make signoff`` in a clean checkout of commit 633a642, eight threads).

.. list-table:: Layout L7, run S6
   :header-rows: 1

   * - stage or check
     - result
   * - placement to final views
     - about 3 minutes in all; routed setup +0.120 ns and hold +0.095 ns by the flow's own extraction, no router violation
   * - clock report, latest / earliest / mean of latest arrival at ss, tt and ff (ns)
     - 2.810 / 1.805 / 2.467, 1.521 / 1.009 / 1.364, 1.033 / 0.685 / 0.923
   * - sign-off slack, electrical, clocks
     - pass: setup +0.234 ns at ss, hold +0.094 ns at ff, port skew 0.214 ns, clock pin slew 104 ps at tt
   * - sign-off placement, macros, grid, routing, antenna, IR, DRC, LVS
     - pass: IR drop 0.18%, DRC 0 markers, LVS 10 of 10
   * - trunk nets
     - 857; 252 with met5 at 1.60 um, 174 with more than 20 um per pin below met4, 3 with a met4 piece under 0.60 um

Layout L2, with the fishbone, gave 5.534 ns latest at ss, and the sign-off found its port skew at 0.80 ns (run records Sign-off run S3 and Clock tree rebuild).

Checks
======

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the floorplan and on the placed design. It checks the starting utilization (55% within one point), the aspect ratio, each macro's lane, bank, row, column, orientation, grid and top edge, the channels, spine and bands, the halos and soft blockages, the edge of every pin and the layer of the supply pins, that every flop but a synchronizer's first stage is a scan flop on ``scan_en``, that the 16 chains trace from ``scan_in`` to ``scan_out`` through every scan flop once without mixing clocks or ending on a first stage, the chain lengths within each clock, and the routing layers that the flow scripts set. ``make check-floorplan-faults`` plants a rotated bank, a sample pin on the east edge and an open chain in a copy of the placed design, and passes only when the check rejects all three.

``make clock-report`` runs ``scripts/clock_report.tcl`` at ss, tt and ff on the routed design with extracted parasitics. It lists the insertion delay to every clock pin, and the layers, lengths and widths of every trunk net. It walks the tree from the clock ports, and fails when the latest arrival at ss exceeds 4.0 ns, when a trunk net has more wire below met4 than 20 um for each of its pins, or when any met4 or met5 wire of a trunk net is under twice the minimum width. In run S6 it fails at every corner on the trunk width alone.
