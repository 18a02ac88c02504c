=================================
Hulun-IBOC interface description
=================================

The block exchanges samples with the front-end decimator on its west edge, delivers sidebands and MPX on its east edge, and is configured over the register ring on its north edge. Functions and formats are those of the Hulun-IBOC specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_dsp``
     - in
     -
     - 100 MHz, pin at mid-south
   * - ``rst_dsp_n``
     - in
     - async
     - dsp domain reset, active low, at least 200 ns
   * - ``clk_ring``
     - in
     -
     - 25 MHz, asynchronous to clk_dsp
   * - ``rst_ring_n``
     - in
     - async
     - ring domain reset, active low, at least 200 ns
   * - ``bb0_valid``, ``bb1_valid``
     - in
     - clk_dsp
     - one input sample of tuner 0 or 1 in this cycle
   * - ``bb0_i[15:0]``, ``bb0_q[15:0]`` (bb1 alike)
     - in
     - clk_dsp
     - sample, Q1.15
   * - ``sb0_valid``, ``sb1_valid``
     - out
     - clk_dsp
     - one sideband sample in this cycle
   * - ``sb0_i[15:0]``, ``sb0_q[15:0]`` (sb1 alike)
     - out
     - clk_dsp
     - sideband sample ``sb[n]``
   * - ``mpx0_valid``, ``mpx1_valid``
     - out
     - clk_dsp
     - one MPX sample in this cycle
   * - ``mpx0_data[15:0]`` (mpx1 alike)
     - out
     - clk_dsp
     - ``mpx[p]``, 2^16 per turn per output sample
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - in
     - clk_ring
     - incoming flit
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - out
     - clk_ring
     - outgoing flit, one cycle after the incoming one
   * - ``scan_en``, ``test_mode``
     - in
     -
     - 0 in func mode; 1 and 1 in shift
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - both
     - scan chains; scan_out is low until the chains are stitched

Every input is registered at the port and every output comes from a register. The streams are valid-only: there is no back-pressure, a sample is taken in every cycle whose valid is high, and the outputs leave in index order of their tuner. Data outputs hold their last value while valid is low, except on the edge on which their domain enters reset (the dsp domain for ``sb*`` and ``mpx*``, the ring domain for ``ring_out_data``), where they may take the value of the transfer that the reset drops. The two tuners' outputs are independent, and their order against each other is free.

Samples are not accepted while the dsp domain is in reset, during the init sequence that follows it, or before the first configuration copy after it. A sample that arrives then is ignored and not counted. A sample that arrives while its tuner's input FIFO holds four samples is dropped and counted as an overrun (``OVERRUNS``, which stops at 255). The input stream of that tuner continues with the next sample, so its later pairs are shifted by one.

Ring flits
==========

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:30
     - kind
     - 0 write request, 1 read request, 2 write response, 3 read response
   * - 29:24
     - node
     - destination node; this block is node 5
   * - 23:16
     - address
     - register address
   * - 15:0
     - data
     - write data, or read data in a response

The node forwards every valid flit one clk_ring cycle after its input register has taken it, so a flit presented before edge n leaves from the output register after edge n + 1. A request whose node field is 5 is turned into its response in place: a write request writes the register and returns as a write response carrying the value now held in it, and a read request returns as a read response with the register's value. A response keeps the request's node and address fields, and only kind and data change. Responses and flits for other nodes pass unchanged. An access to an unmapped or read-only address has no effect and returns data 0 for a write and the value (0 if unmapped) for a read. While the ring domain is in reset no flit is accepted or forwarded.

Registers
=========

Tuner t has its registers at 16t + offset.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0
     - ``CONTROL``
     - rw
     - 0x0088
     - [3:0] eq_shift, [7:4] ce_shift, [8] eq_freeze, [9] ce_freeze, [10] restore (request), [15:11] zero
   * - 1
     - ``MODULUS``
     - rw
     - 0x2000
     - R, unsigned, Q1.15
   * - 2
     - ``CONV_THRESHOLD``
     - rw
     - 0x0600
     - converged when the cost average is below it
   * - 3
     - ``FADE_THRESHOLD``
     - rw
     - 0x0800
     - fade counts outputs whose modulus is below it
   * - 4
     - ``STATUS``
     - ro
     - 0x0000
     - [0] converged, [1] fade, [2] saved set valid, [7:3] zero, [15:8] restores, stopping at 255
   * - 5
     - ``OVERRUNS``
     - ro
     - 0x0000
     - [7:0] input overruns, stopping at 255, [15:8] zero

The status registers show a snapshot of the dsp side. A read is answered from a snapshot taken less than 290 ns before the answer (within 8 clk_ring cycles), and less than 350 ns before it (within 9) for the first snapshot after a ring reset. A pass's converged and fade bits reach the status that the snapshot takes in pass cycle 47, and its saved bit and restore count in the cycle after the last pass of the copy (cycle 67 of pass s + 3). ``OVERRUNS`` counts a dropped sample one clk_dsp cycle after the input register took it. The snapshot's age adds to these figures.

After ``rst_dsp_n`` falls, reads answered on the first three clk_ring edges return the last snapshot or 0, and reads answered from the fourth edge on return 0. The reads stay 0 until the first snapshot after the release, which every read answered from the sixth clk_ring edge after ``rst_dsp_n`` rises carries, and they also read 0 before the first snapshot after a ring reset.

The restore count and the overrun count of a tuner each count up by one and stop at 255, where they hold until the dsp domain is reset, which clears them to 0. A count at 255 no longer shows later events, although an overrun still drops its sample and a restore still runs.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write against the dsp side's use of a register
     - the dsp side uses the shadow copy, which changes only between passes: a pass uses the values held at its first cycle, whole, and never a mix of two writes
   * - two ring writes within one handshake
     - they merge: the copy after the first carries the later value, and every value reaches the dsp shadows within the bound of the specification (section Configuration and status transfer)
   * - save or restore against passes
     - a copy step runs in the housekeeping of the tuner's own pass after its write-backs; that tuner's updates stop for the whole copy and one pass after (specification, section Save and restore)
   * - read and write of one memory word in one cycle
     - never happens (specification, section Memories)
   * - both tuners wait for a pass
     - the tuner that did not run the last pass runs first
   * - input overrun
     - the new sample is dropped and counted; samples already held are kept
   * - overrun or restore at a count of 255
     - the sample is dropped and the restore runs, and the count stays at 255
   * - dsp reset in the cycle of an overrun or restore
     - the reset clears the count, and the first event after the release counts 1

Restore request
---------------

Writing ``CONTROL`` with bit 10 set raises the tuner's restore request in the ring domain. The request stays raised, and reads back as 1, until a configuration copy that carries it has been acknowledged. It is then cleared, unless it was written again after that copy's transfer set was loaded. The copy lands on the clk_dsp edge on which the dsp shadows take it, and the first read that returns the bit as 0 is answered on the fifth clk_ring edge after the landing at the latest (less than 170 ns). Writing bit 10 as 0 does not clear it. Requests that reach the dsp side before the tuner's waiting restore starts cause one restore (specification, section Save and restore). Writes that merge into one copy therefore cause one, and so do two copies that carry the request and both land before the tuner's next pass. A request causes its restore also when the restore count stands at 255, but the count no longer shows it. Two requests cause two restores when the first has started its restore before the second lands on the dsp side. One case repeats a restore: when the dsp domain is reset after a copy carrying the request has landed but before its acknowledge reaches the ring side, the request stays raised and the next copy carries it again.

Three-lane derivative
=====================

The three-lane derivative ``hulun_iboc_l3`` has the ports of ``hulun_iboc`` listed in section Ports, with the same names, directions, clocks and meanings. The ring flits, the register map and the outcomes where requests meet are those of sections Ring flits, Registers and Where requests meet. Its abstract lists the 272 pins in the order of the port table with the supplies last, as the abstract of ``hulun_iboc`` does. Only the places of the pins differ, because the die of the derivative is 1621.50 x 1857.76 um.

.. list-table:: Pin map of hulun_iboc_l3, layout D3 (run S35), from its DEF and its abstract
   :header-rows: 1

   * - ports
     - edge
     - layer
     - pins
     - along the edge (um)
   * - ``bb0_*``, ``bb1_*``
     - west
     - met3
     - 66
     - y = 20.59 to 167.77
   * - ``mpx0_*``, ``mpx1_*``
     - east
     - met3
     - 34
     - y = 26.71 to 94.33
   * - ``sb0_*``, ``sb1_*``
     - east
     - met3
     - 66
     - y = 369.43 to 647.17
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - north
     - met2
     - 33
     - x = 832.30 to 988.84
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - north
     - met2
     - 33
     - x = 843.80 to 956.64
   * - ``rst_ring_n``
     - north
     - met2
     - 1
     - x = 859.90 to 860.04
   * - ``clk_ring``
     - north
     - met4
     - 1
     - x = 810.68 to 811.28
   * - ``clk_dsp``
     - south
     - met4
     - 1
     - x = 810.68 to 811.28
   * - ``rst_dsp_n``
     - south
     - met2
     - 1
     - x = 848.40 to 848.54
   * - ``test_mode``, ``scan_en``
     - south
     - met2
     - 2
     - x = 876.00 to 876.14 and 836.90 to 837.04
   * - ``scan_in[15:0]``
     - south
     - met2
     - 16
     - x = 243.50 to 1347.64
   * - ``scan_out[15:0]``
     - south
     - met2
     - 16
     - x = 372.30 to 1430.44
   * - ``VPWR``, ``VGND``
     - west and east
     - met5
     - 67 and 68 straps
     - y = 20.96 to 1844.96, each rail every 27.2 um

The spans are the outer edges of the pin shapes, with x from the west die edge and y from the south die edge. The two clock pins face each other across the die, 0.23 um east of the middle of the core (x = 810.75 um). Pin shapes have the sizes of those of ``hulun_iboc``, so every pin reaches 0.485 um (met2), 0.8 um (met3) or 2 um (met4) into the die.
