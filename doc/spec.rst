=========================
Hulun-IBOC specification
=========================

Hulun-IBOC equalizes and cancels the FM host of a hybrid IBOC signal for the two tuners of a car radio receiver. Each tuner delivers complex baseband at 1.488375 Msps. A fractionally spaced CMA equalizer restores the multipath-distorted host to constant envelope, a vectoring CORDIC demodulates it to MPX, and the filtered MPX is remodulated into a clean host reference. An LMS estimate of the host channel maps the reference onto the delayed received composite, and the difference, the digital sidebands, leaves at 744.1875 ksps together with MPX. The block is one flat level, ``hulun_iboc``, on sky130hd with twelve ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros and is clocked at 100 MHz. A three-lane derivative, ``hulun_iboc_l3``, is a second level made from the same RTL (section Three-lane derivative). Ports, registers and the ring protocol are given in the Hulun-IBOC interface description.

Parameters
==========

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 6 (3 to 8)
     - MAC lanes, two macros each
   * - ``NT_EQ``
     - 32 · LANES = 192
     - equalizer taps, at the input rate
   * - ``NT_CE``
     - 16 · LANES = 96
     - channel-estimate taps, at the output rate
   * - ``JC``
     - 16 · LANES = 96
     - equalizer centre tap
   * - ``G``
     - 7
     - lowpass group delay in output samples (15 taps)
   * - ``S``
     - 16
     - channel-estimate pre-cursor span in output samples
   * - ``P``
     - 2
     - channel-estimate lag in passes of one tuner
   * - ``DC``
     - JC + 2G + 2S = 142
     - composite delay in input samples
   * - ``LMS_HOLD``
     - 16 · LANES + 32 = 128
     - passes without channel-estimate update after a restore

Number formats and operators
============================

Samples, errors and references are complex words of two 16-bit two's-complement halves (Q1.15, I in the upper half of a memory word). Taps of both filters are Q2.14, so 1.0 is 16384. Every sum and product is exact, in as many bits as it needs, until one of the operators below reduces it.

.. list-table::
   :header-rows: 1

   * - operator
     - definition
   * - ``rnd_s(v)``
     - ``(v + 2^(s-1)) >>> s`` for s > 0, floor shift, and ``v`` for s = 0
   * - ``sat16(v)``
     - v clamped to [-32768, 32767]
   * - ``a · b``
     - complex product: (ar·br − ai·bi, ar·bi + ai·br)
   * - ``a · conj(b)``
     - (ar·br + ai·bi, ai·br − ar·bi)

An operator on a complex value acts on each half alone.

Function of one tuner
=====================

The two tuners are independent: they share the hardware but no state, and the outputs of one never depend on the samples, the timing or the configuration of the other. The equations below hold for each tuner ``t`` and index its own samples from 0 after the end of a dsp reset. Any sample with a negative index is zero.

Input pairs and passes
----------------------

Input samples ``x[k]`` are taken from the port in order. Samples ``x[2p]`` and ``x[2p+1]`` form pair ``p``. The arrival of ``x[2p+1]`` requests pass ``p``, and pass ``p`` produces equalizer output ``y[p]``, MPX output ``mpx[p]`` and, for p ≥ P, sideband output ``sb[p-P]``. Pass ``p`` uses the configuration that the dsp side holds at its first cycle.

Equalizer
---------

With ``w_j(p)`` the equalizer taps that pass ``p`` reads, j = 0 .. NT_EQ−1::

   y[p]     = sat16(rnd_14( sum_j w_j(p) · x[2p−1−j] ))
   w_j(p+1) = sat16( w_j(p) + rnd_15( e[p−1] · conj(x[2p−3−j]) ) )

The filter of pass ``p`` reads the taps before their update in the same pass. The update uses the error of the previous output (``e[−1] = 0``) and that output's regressor, which is two input samples older. The update is skipped (``w(p+1) = w(p)``) when the tuner's ``eq_freeze`` is set or pass ``p`` lies in a copy's freeze window (section Save and restore).

CMA error
---------

::

   m[p] = rnd_15( yr[p]^2 + yi[p]^2 )          17 bits, unsigned
   d[p] = m[p] − R                             R: the modulus register
   e[p] = sat16( rnd_(15+eq_shift)( −(y[p] · d[p]) ) )

``y[p]·d[p]`` is the complex sample scaled by the real ``d[p]``. The sign is taken before rounding, so the lanes always add their update. With y at amplitude 0.5 the modulus is 8192, which is the reset value of ``R``.

Demodulator, MPX lowpass and remodulator
-----------------------------------------

The demodulator finds the phase ``phi[p]`` of ``y[p]`` with the vectoring CORDIC below, in units of 2^16 per turn, and forms the frequency ``f[p] = phi[p] − phi[p−1]`` modulo 2^16 as a signed 16-bit word (``phi[−1] = 0``). The lowpass is the 15-tap symmetric filter::

   mpx[p] = sat16( rnd_15( sum_(i=0..14) c_i · f[p−i] ) )

with c = (−43, −204, −465, −266, 1274, 4272, 7424, 8784, 7424, 4272, 1274, −266, −465, −204, −43), a Hamming-windowed sinc for 100 kHz at 744.1875 ksps whose sum is 32768. The remodulator integrates MPX into the phase ``theta[p] = theta[p−1] + mpx[p]`` modulo 2^16 (``theta[−1] = 0``) and turns it into the reference ``q[p]`` with the rotation CORDIC below, at amplitude 0.5 (16384 ± a few LSB).

CORDIC angle table ``A_i`` for i = 0 .. 13, round(atan(2^−i) · 2^16 / 2π): 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. Both CORDICs work on 18-bit signed X and Y, 16-bit Z that wraps, and arithmetic right shifts (floor), for 14 iterations i = 0 .. 13.

Vectoring (demodulator), from (I, Q) = y[p]:

#. If I < 0, then X = −I, Y = −Q, Z = 32768. Otherwise X = I, Y = Q, Z = 0.
#. For i = 0 .. 13: if Y ≥ 0, then X, Y, Z become X + (Y >>> i), Y − (X >>> i), Z + A_i. Otherwise they become X − (Y >>> i), Y + (X >>> i), Z − A_i. All three are computed from the values before the step.
#. phi[p] = Z.

Rotation (remodulator), from theta[p]:

#. Z = theta[p] as a signed 16-bit word, X = 9949, Y = 0. If bits 15:14 of theta[p] are 01 or 10, then X = −9949 and Z = theta[p] − 32768 (modulo 2^16).
#. For i = 0 .. 13: if Z ≥ 0 (signed), then X, Y, Z become X − (Y >>> i), Y + (X >>> i), Z − A_i. Otherwise they become X + (Y >>> i), Y − (X >>> i), Z + A_i.
#. q[p] = (sat16(X), sat16(Y)).

9949 is round(0.5 · 0.60725 · 32768), so the CORDIC gain brings the reference to 0.5.

Channel estimate and canceller
------------------------------

Pass ``p`` ≥ P works on output index ``n = p − P``. With ``h_k(n)`` the channel-estimate taps that pass reads, k = 0 .. NT_CE−1::

   c[n]      = sat16( rnd_14( sum_k h_k(n) · q[n−k] ) )
   comp[n]   = x[2n − 1 − DC]
   sb[n]     = sat16( comp[n] − c[n] )
   eps[n]    = sat16( rnd_(ce_shift)( sb[n] ) )
   h_k(n+1)  = sat16( h_k(n) + rnd_15( eps[n−1] · conj(q[n−1−k]) ) )

``eps[−1] = 0``. In passes p < P no channel-estimate work is done and no sideband leaves. The update is skipped when ``ce_freeze`` is set, when the pass lies in a copy's freeze window, or in the LMS hold after a restore.

The delay ``DC`` places the main host path on tap S of the estimate, so that paths up to S output samples (21.5 us) earlier than the one the demodulator follows can still be cancelled. ``comp[n]`` is read in pass n + P, when it lies DC + 2P input samples behind the newest stored sample. At L lanes the history holds 32 · L + 32 samples of the delay line, so DC + 2P = 16 · L + 2G + 2S + 2P must stay below it: 2G + 2S + 2P ≤ 16 · L + 31, which bounds the lowpass to G ≤ 21 at three lanes. At six lanes the sample lies 146 samples back, in lane 4.

Status
------

After each output ``y[p]``::

   cost[p]  = |m[p] − R|                                    17 bits
   avg      = avg + ((cost[p] − avg) >>> 5)                 17 bits, 65535 after reset
   converged = avg < conv_threshold
   fade_count = (m[p] < fade_threshold) ? min(fade_count + 1, 8) : 0
   fade      = fade_count == 8

Save and restore
----------------

The coefficient bank holds a converged set beside the active taps. A copy moves all of one tuner's active taps (equalizer and channel estimate) to the converged set (save) or back (restore). It runs in the housekeeping of four consecutive passes of that tuner, s to s + 3, a quarter of the words in each, in ascending address order in each lane, after the pass's own write-backs have drained.

* A save starts when ``converged`` rises at output p, with s = p + 1. At its last step the saved set becomes valid.
* A restore starts when ``fade`` rises at output p while a saved set is valid, with s = p + 1. It also starts for a restore request from the ring (interface description, section Restore request), with s the first pass of the tuner after the dsp side has received it. A ring request starts a restore whether or not a saved set is valid. Without one it restores the converged set, which after a dsp reset holds the start taps. At its last step the tuner's restore count increments, unless it holds 255, where it stays until a dsp reset clears it. The restore runs in either case.
* A trigger that falls in passes s to s + 3 of a running copy is dropped, except a ring request, which waits and starts at pass s + 4. A restore wins over a save at the same output, and the save is dropped. The dsp side holds one waiting ring request per tuner, which starts only at a pass where no fade or save trigger starts a copy, so ring requests that land before it starts cause one restore.
* Both updates are skipped in passes s to s + 4 (the freeze window), so a saved set is one snapshot and errors formed from partly restored taps are discarded. Pass s + 4 filters with the whole restored set.
* After a restore the channel-estimate update is skipped further, through pass s + LMS_HOLD − 1. The reference line of 96 samples, the lowpass and the lag must first hold only samples made with the restored equalizer (s + 4 + 14 + 96 + P + 1 < s + 128), otherwise the restored estimate adapts on faded references.

After a dsp reset the active equalizer taps are ``w_JC = (16384, 0)`` and zero elsewhere, the channel-estimate taps are zero, the converged set equals the active set, no saved set is valid, and the history is zero.

Schedule
========

At 100 MHz an output period is 134.37 cycles, and a tuner delivers two samples in it, 67 or 68 cycles apart. The pass sequencer runs one pass at a time in all lanes in lock-step. A waiting request runs next. When both tuners wait, the tuner that did not run the last pass goes first, so an overrunning tuner cannot hold off the other:

.. list-table::
   :header-rows: 1

   * - pass cycle
     - work in every lane
   * - 0 to 31
     - equalizer tap i of the lane: filter MAC, and update of the same tap with the previous output's regressor
   * - 32 to 47
     - channel-estimate tap k of the lane: filter MAC and LMS update
   * - 48 to 66
     - housekeeping: write-backs drain, new pair into lane 0, delay-line hand-off between lanes, reference sample into the reference line, composite read, copy step

Two passes and their housekeeping take at most 134 cycles, the shortest time between two requests of one tuner, so the engine keeps up with both tuners at any relative phase, and a pass starts at most one pass of the other tuner after its request. Counted from the clk_dsp edge on which the input register takes x[2p+1], pass p starts 3 cycles later with the engine idle and at most 70 cycles later. Without overrun, mpx[p] leaves in pass cycle 72, at most 142 cycles after x[2p+1] is taken (75 with the engine idle), and sb[p−P] leaves in pass cycle 60 of the same pass, always 12 cycles before mpx[p].

A pair waits in its tuner's input FIFO (4 samples) until its own pass ends. The housekeeping writes it to the history in pass cycles 64 to 66, and its two places take samples that are on the port from the cycle after the pass (cycle 67) on. A sample that finds the FIFO full is dropped, and the tuner's overrun count shows it one cycle after the input register took it. A sample that is on the port in the last cycle of a pass that drains a full FIFO is dropped, and the next one is taken. The count stops at 255 and holds until a dsp reset clears it. From the cycle the last partial sum of a pass is registered in the lanes to the cycle its error is at every lane's update multipliers, at most 12 cycles pass, for both the CMA and the LMS error. Each lane holds both errors for each tuner.

Memories
========

Each lane owns a coefficient bank and a history bank (``sram_256x32``: port 0 read-write, port 1 read-only, inputs registered on the rising edge, read data valid after the falling edge and registered at the next rising edge in a register at the macro's pins).

.. list-table::
   :header-rows: 1

   * - bank
     - words
     - port 1
     - port 0
   * - coefficient
     - tuner t: 48t + i equalizer tap i, 48t + 32 + k channel-estimate tap k; 128 + the same for the converged set
     - filter read of the tap, which also feeds its update
     - write-back of the updated tap; copy writes
   * - history
     - tuner t: 96t to 96t + 63 input ring, 96t + 64 to 96t + 95 reference ring
     - filter read of the regressor
     - in MAC cycles the update's regressor (input ring plus 2, reference ring plus 1); in housekeeping new samples, hand-off and composite read

Lane L holds equalizer taps j = 32L + i and channel-estimate taps k = 16L + k'. A read and a write of one word in one cycle are undefined in the macro and never happen: the write-back of a tap lags its read by the update pipeline and never meets a read of that word, and copies use the ports only after the write-backs. An assertion in the RTL checks every bank in every cycle.

After a dsp reset an init sequence writes every word of both banks, 256 words in the first 256 cycles after the domain leaves reset (start taps in both sets, zero history), and no input is accepted until it has finished and the first configuration copy has arrived.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_dsp``
     - 10 ns
     - everything but the ring node
   * - ``clk_ring``
     - 40 ns, asynchronous to clk_dsp
     - ring node, its registers and its half of the transfer

``rst_dsp_n`` and ``rst_ring_n`` are asynchronous and active low. Each passes through a ``reset_sync`` in its own domain, two flops that synchronize both assertion and release, so every flop of a domain enters and leaves reset on the same clock edge, the second edge of its clock after the pin falls and the second edge after the pin rises. The next edge is the first that takes a flit, or a sample into the input register (samples are accepted once the init and the first copy are done, section Memories). An edge less than 10 ns after the pin changes may not count. Each reset is also synchronized into the other domain, where it clears that domain's half of any handshake in flight from the third edge of that domain's clock after the pin falls. Data registers that feed outputs or crossings (the transfer set among them) have no reset and are qualified by a valid or a handshake that has one. The valid outputs (``sb*_valid``, ``mpx*_valid``, ``ring_out_valid``) are cleared on the edge on which their domain enters reset, so a transfer in flight is dropped whole.

Each reset must stay low for at least 200 ns, which covers the two synchronizer stages of the slower clock plus a margin of one clk_ring cycle.

.. list-table::
   :header-rows: 1

   * - event
     - dsp side
     - ring side
   * - rst_dsp_n alone
     - taps, history, status, FIFOs and shadows return to their reset values; outputs stop; init runs after release, then waits for a configuration copy
     - registers keep their values; the copy in flight is abandoned; a new whole-set copy starts once both halves are out of reset
   * - rst_ring_n alone
     - keeps running on its shadows; the copy in flight is abandoned; the next copy loads the register defaults
     - registers return to defaults, the restore request is cleared, ring_out stops; a whole-set copy starts after release
   * - both
     - as for rst_dsp_n
     - as for rst_ring_n

Configuration and status transfer
---------------------------------

Registers written from the ring live in the clk_ring domain. A toggle handshake copies the whole register set into clk_dsp shadows, each toggle through a two-flop ``sync_cell``, with the data held stable in a ring-side transfer set (the qualified scheme). The transfer set is loaded from the registers only while no handshake is in flight and is held until the acknowledge returns, because the ring cannot be stalled. A dirty flag, set by every write and at the end of either reset, starts the next copy, so back-to-back writes merge. A handshake takes 4 clk_ring cycles from one load of the transfer set to the next, or 5 when a synchronizer takes its toggle one edge late. A write reaches the dsp shadows at most 6 clk_ring and 4 clk_dsp cycles (280 ns) after the clk_ring edge on which the input register takes its flit, and at least 2 clk_ring and 3 clk_dsp cycles (100 ns) after it. A status snapshot returns the same way, continuously (interface description, section Registers). The snapshot register loads only while the dsp domain is out of reset, so it holds through a dsp reset until the ring side, which enters the reset on its second clk_ring edge after ``rst_dsp_n`` falls, has stopped taking it. The transfer set needs no such hold: a ring reset loads it again from the third clk_ring edge after ``rst_ring_n`` falls, when the dsp side has stopped landing copies since its second clk_dsp edge. The dsp shadows reset to the register defaults.

Modes, scan and clock gating
============================

Modes are ``func`` and ``shift``. Shift runs both clocks at 20 MHz with ``scan_en`` and ``test_mode`` at 1. In test_mode each ``reset_sync`` passes its reset pin straight through, so that a value shifted through a reset synchronizer never resets a domain during shift. Both stages of each ``reset_sync`` are therefore scan flops. Every flop but the first stage of a data synchronizer (``sync_cell``) is a scan flop, on 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``), none mixing clocks and none ending on a synchronizer's first stage. The scan ports stand in the RTL with the outputs tied low, and the chains are stitched in the layout.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``clock_gate``, with test_mode on the test enable, so that every register takes every edge in shift. They stand at these places:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - gated clock
     - enable
   * - each lane's datapath
     - a pass in progress
   * - the demodulator, the lowpass, the remodulator
     - a sample to process
   * - each port of each SRAM (``clk0``, ``clk1``)
     - the port selected (``csb0`` or ``csb1`` low)
   * - each lane's hand-off registers (``x_out0``, ``x_out1``, ``r_out``), one gate each
     - the hand-off read of that register
   * - the composite register, partial sums and error registers of each lane (one per tuner for the errors)
     - their load
   * - each slot of the input stage, the reference registers (one per tuner), the error broadcasts
     - their load

The read data registers at the SRAM pins stay on the free clock. A port whose clock is gated keeps its sampled pins, so the macro's undefined read and write of one word can only arise in a cycle in which both ports are clocked.

Spare flops
-----------

Each spare cluster holds one ``sdfrtp_1`` (Hulun-IBOC floorplan and clocking, section Spare cells). While spare it has every input on its cluster's low tie, so it is held in reset, adds no load to any clock and lies on no scan chain. A metal-only change that puts it into use clocks it as follows:

- CLK is cut from the tie and joined, on met1 to met3, to the leaf net of the registers that the new bit belongs to: a ``clk_dsp`` leaf buffer under 16 pins for a free register, the gate copy of its enable under 8 pins for a gated one, or a ``clk_ring`` leaf near the ring node. The leaf cell must lie within 100 um of the flop, since a change can add no buffer, and the spare report gives each spare flop's nearest leaf buffer and gate copy with room. A trunk net is never tapped, because trunk nets keep met4 and met5 at double width. The new pin adds one load and its wire to that leaf net, so the clock report and the sign-off's clock checks are run again on the changed layout.
- RESET_B goes to the synchronized reset of the flop's domain, as the nearby registers have it, or to the cluster's high tie for a register without reset. A register that resets to 1 is the spare flop between the cluster's two inverters.
- Left off the chains, SCE and SCD stay on the low tie. The flop is then neither loaded nor observed in shift, and the logic that only it feeds or observes is not covered by scan. In shift mode it still takes the capture edge of its clock.
- To join a chain, SCE goes to ``scan_en`` and the flop is inserted between two neighbouring flops of one of the shorter chains on the same leaf net (SCD from the previous Q, its Q to the next SCD), so the chain lengths of ``clk_dsp`` stay within one flop. The test patterns must then be generated again, and scan shift and hold in shift mode are checked on the changed layout.
- A live scan flop that a spare replaces keeps its Q on its chain, and only its functional loads move.

Three-lane derivative
=====================

``hulun_iboc_l3`` is a second flat level for a lower-cost receiver. Its top contains the ``hulun_iboc`` RTL of this specification with ``LANES`` = 3, as instance ``u_iboc``, and holds no logic of its own. The function, number formats, schedule, memories, clocks and resets, modes, scan and clock gating are those of the sections above, taken at three lanes. The ports, ring flits and register map are those of ``hulun_iboc`` (Hulun-IBOC interface description, section Three-lane derivative), and so are the grade set-up, the port budgets and the limits on insertion delay, slew, fanout and IR drop.

Each tuner has 96 equalizer taps and 48 channel-estimate taps, 32 and 16 in each lane. The equalizer taps lie one input sample apart, so the equalizer spans 96 / 1.488375 Msps = 64.5 us. The channel-estimate taps lie one output sample apart, and 48 / 744.1875 ksps gives the same 64.5 us. Both spans are half those of ``hulun_iboc``. The parameters that depend on the lane count follow from their definitions in section Parameters:

.. list-table::
   :header-rows: 1

   * - name
     - ``hulun_iboc``
     - ``hulun_iboc_l3``
   * - ``LANES``
     - 6
     - 3
   * - ``NT_EQ``
     - 192
     - 96
   * - ``NT_CE``
     - 96
     - 48
   * - ``JC``
     - 96
     - 48
   * - ``DC``
     - 142
     - 94
   * - ``LMS_HOLD``
     - 128
     - 80

G, S and P are unchanged, so the estimate still reaches paths up to 21.5 us earlier than the one the demodulator follows. The composite sample lies DC + 2P = 98 input samples behind the newest stored sample, within the 128 that three lanes hold, in lane 2. The LMS hold after a restore covers a reference line of 48 samples: s + 4 + 14 + 48 + P + 1 = s + 69 < s + 80.

A pass takes the same 48 MAC cycles in every lane, and two passes with their housekeeping take at most 134 cycles, so the derivative keeps up with both tuners as ``hulun_iboc`` does. The workload run of the testbench at three lanes measures 134.199 cycles per output (run S35), against the goal of 134.38. The three lanes own six ``sram_256x32`` macros, a coefficient bank and a history bank each, with the word layout of section Memories.

.. list-table:: What differs between the levels
   :header-rows: 1

   * - quantity
     - ``hulun_iboc``
     - ``hulun_iboc_l3``
   * - MAC lanes
     - 6
     - 3
   * - taps per tuner, equalizer / channel estimate
     - 192 / 96
     - 96 / 48
   * - span of each filter
     - 129.0 us
     - 64.5 us
   * - SRAM macros
     - 12
     - 6
   * - outline target
     - aspect ratio at most 1.3, 55% starting utilization, die at most 5,770,000 um2
     - aspect ratio at most 1.3, 55% starting utilization, die at most 3,250,000 um2
   * - die as laid out
     - 2576.92 x 2227.68 um, layout L17
     - 1621.50 x 1857.76 um, layout D3
   * - synthesized cells
     - 71,487 (70,887 logic cells), run S40
     - 41,942 (41,570 logic cells), run S35
   * - workload power at tt (estimate)
     - 195.83 mW, run S40
     - 107.95 mW, run S35

The derivative has no power target, and its power is given as a figure. The Hulun-IBOC integration notes, section Three-lane derivative, give its outline, pins, supplies and clock figures.
