First full synthesis and the lane count
=======================================

The first synthesis of the whole RTL at six lanes ran at commit dd08118 with the func constraints and the grade set-up, at the slow corner (ss_100C_1v60), flat, in 7 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - planned cells
   * - mac_lane x6
     - 57,779
     - 7,921
     - 528,089
     - 63,600
   * - cma_error
     - 4,602
     - 635
     - 43,053
     - 6,000
   * - mpx_lowpass
     - 2,834
     - 661
     - 31,795
     - 5,000
   * - sum_tree
     - 2,035
     - 343
     - 18,918
     - 3,000
   * - ring_node
     - 1,267
     - 514
     - 17,592
     - 2,500
   * - input_stage
     - 1,051
     - 356
     - 13,012
     - 1,500
   * - remodulator
     - 1,040
     - 123
     - 8,247
     - 4,500
   * - fm_demod
     - 1,027
     - 107
     - 7,884
     - 4,500
   * - pass_sequencer
     - 945
     - 282
     - 11,375
     - 1,500
   * - canceller and output_stage
     - 1,113
     - 236
     - 10,597
     - 2,500
   * - top
     - 724
     - 514
     - 12,601
     -
   * - total
     - 74,417
     - 11,692
     - 703,162
     - about 95,000

The unit figures come from a synthesis that keeps the units as modules; the flat netlist has 74,607 cells, 11,544 of them registers, and 2.99 mm2 with the macros. The demodulator and remodulator run one CORDIC step a cycle and share one adder set each, which is why they lie far below their estimates. Synthesis estimated the clock met with 0.17 ns to spare.

Lane count
----------

The cell area is about a third under its estimate, so the lane count follows the placed area rule: the count whose macros and placed cells come nearest 3.34 mm2. The first placement of six lanes (after scan replacement and with taps) holds 0.774 mm2 of cells, 0.052 mm2 of taps and 2.289 mm2 of macros, 3.115 mm2 in all. A lane adds two macros (0.381 mm2) and about 0.097 mm2 of placed cells, so seven lanes would come to about 3.59 mm2. Six lies 0.225 mm2 from the target and seven 0.25 mm2, so LANES stays 6 with twelve macros.
