=======================
Hulun-IBOC verification
=======================

The top-level testbench ``hulun_tb`` drives both tuners of ``hulun_iboc`` with an FM host and low-level sidebands through a multipath channel, and compares every ``sb`` and ``mpx`` output of each tuner, in index order, with the bit-exact reference model. The model is written from the Hulun-IBOC specification (section Function of one tuner) and the bench from the Hulun-IBOC interface description. Neither reads the RTL. The order of outputs between the two tuners is not checked, since the interface leaves it free.

Reference model
===============

``hulun_model_pkg`` holds one class, ``hulun_tuner_model``, for one tuner. A sample goes in, and every second sample runs a pass that returns ``y``, ``e``, ``mpx``, ``q``, ``sb`` and ``eps`` together with the status. It implements the rounding and saturation operators, both CORDICs, the MPX lowpass, the delayed tap updates with the regressor two input samples older, the lag P = 2, the composite delay DC = 142, the freeze bits, save and restore with the freeze window of passes s to s + 4 and the LMS hold through pass s + 127, the status with its cost average, and the start taps. The configuration is passed with each pass. A ring restore request is handed to the model before the pass that receives it.

A copy moves the words of each lane in ascending address order, a quarter per step (specification, section Save and restore), so the passes s + 1 to s + 3 of a restore filter with the first one, two and three quarters restored, and the fade_restore and ring runs compare those passes bit-exactly. One point is not fixed by the specification and is taken as follows: a ring request that meets an automatic trigger for the same pass waits four passes. It is never exercised.

Before the RTL existed the model was run alone on its own stimulus. On a single path without sidebands the equalizer error stays zero and the taps stay at their start values. The canceller then brings the sideband output 25 to 29 dB below the composite with ``ce_shift`` = 8, and the main host path lands on channel-estimate tap S = 16 with a phase error of about 0.02 rad. The same runs showed that step shifts of 4 for the equalizer and 6 for the channel estimate diverge at an input amplitude of 0.5. The loop gain of the CMA update is about 2^(1 − eq_shift) · 0.25 · 192 · 0.5, which is 3 at ``eq_shift`` = 4 and 0.19 at the default of 8. The register defaults are ``CONTROL`` = 0x0088 and ``CONV_THRESHOLD`` = 0x0600, and the model starts from them. Every run writes ``CONTROL`` before traffic, with the default value except where it tests other values, and the defaults themselves are run after each ring reset and both-domain reset.

Testbench
=========

Both tuners are driven at the decimator's cadence, one sample every (10^9 / 1.488375·10^6) / period_ns clk_dsp cycles (67.19 at 10 ns), from an accumulator of fractional cycles. The host carries tones of 40, 7.5 and 20 kHz deviation at amplitude 0.5, and the sidebands are random QPSK-like noise at −20 dB, or −30 dB where a run needs the cost average below ``CONV_THRESHOLD``. Each tuner has its own channel. The random source is the bench's own, so a reseeded simulator gives the same stimulus. Idle cycles carry random data with valid low. clk_ring runs at 40.012 ns, so its phase against clk_dsp drifts through the run.

A pass uses the configuration held at its first cycle, which the bench cannot see. The model therefore runs 200 cycles behind the inputs. For each ring write that changes a tuner's configuration or requests a restore, every pass requested from 170 cycles before the write to 120 cycles after it may be the first to use it, and the bench follows each choice as a separate history of the model. A history is dropped at its first output that differs from the DUT, and histories whose state has become equal are merged. The run fails when no history is left (the message gives the tuner, index and both values, and the pass at which the last write was taken), or when more than 64 stay open. These bounds assume that a pass starts within 170 cycles of its request and that a write reaches the dsp side within 1.2 us.

The following checks run throughout every run:

* every output of a checked tuner against the model, and after each drain the count of outputs against the model's count;
* ``*_valid`` of the sample outputs changes only at a clk_dsp edge, and ``ring_out_valid`` only at a clk_ring edge, so no partial transfer can appear (review finding R9);
* ``sb*`` and ``mpx*`` data hold while their valid is low, except on the edge on which the dsp domain enters reset (the second clk_dsp edge after ``rst_dsp_n`` falls), where they may take only the next output of their tuner in index order, as the model gives it;
* every sample output valid is low from that edge until samples are sent again (review finding R9);
* every ring flit leaves exactly once, one cycle after the input register took it, as the expected response or unchanged;
* ``ring_out_data`` holds while ``ring_out_valid`` is low, except on the entry edge of a ring reset, where it may take only the flit that the reset drops;
* the restore bit of ``CONTROL`` reads 1 in the response to the write that sets it and 0 within 30 ring cycles after;
* a watchdog at 20 ms of simulated time.

Register values are read back against a shadow of the ring registers. ``STATUS`` is compared with the model only when the inputs are quiesced (streams stopped, outputs drained, then 1 us), because a snapshot may be up to 350 ns old (interface description, section Registers). After a dsp reset the bench waits 2000 cycles for the init sequence and the first copy before it sends samples again. A sample sent in the first cycle after the release, and the samples that both tuners send every 40 cycles in the next 150 cycles of the init, must be ignored, so no output may follow them.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - run
     - what it checks
     - findings covered
   * - workload
     - Both tuners on different two-path channels, tuner 1 0.33% faster so that the relative phase sweeps one output period over the run, 420 outputs. Prints ``FIGURE cycles_per_output`` from the input times of tuner 0 (samples 80 to the last) divided by the sideband outputs those samples produced after the drain. It is the power workload.
     - R7, R8
   * - convergence
     - Tuner 0 on 1.0 plus 0.3 at 3 samples, tuner 1 on the pre-cursor channel, −30 dB sidebands, 900 outputs. The model's cost average must fall below ``CONV_THRESHOLD`` within 800 outputs of tuner 0, and ``STATUS.converged``, polled over the ring every 100 outputs, must show it. The sideband power of tuner 1 over its last 200 outputs must be at least 10 dB below the composite.
     - R1, R7, second-review case 1
   * - fade_restore
     - Tuner 0 converges and saves, then its input drops to 0.15 for 30 outputs, so that the fade starts a restore in traffic. The outputs of the hold are recomputed from the restored channel estimate and the DUT's own MPX, and a model that ignores the hold must differ. A ring restore then follows in traffic. ``STATUS`` must show two restores.
     - R4, second-review case 2
   * - freeze
     - After 250 outputs, three rounds of ring writes while the inputs are quiesced: eq_freeze on one tuner and ce_freeze on the other, then swapped, then both. Each round runs 120 outputs against the model, and a model without the freeze must differ.
     - R2 (dsp side), R5
   * - ring
     - Every register written with 0x0000, 0xFFFF, 0xA5A5 and 0x5A5A and read back, writes to the read-only registers, 24 unmapped addresses, 96 back-to-back flits for other nodes and responses. Then 14 steps of the clk_ring phase by 0.73 ns, each with four back-to-back writes in traffic. Then restore requests in traffic: two 40 ns apart inside a handshake, one alone, a step-size write after it, and one for tuner 1, which must give two restores on tuner 0 and one on tuner 1. The lone request is written from idle right after a flit for node 6 at the same address, four other flits for node 6 and a read of ``CONTROL``, and ``CONTROL`` is read in each of the next nine ring cycles. It must read 0 within 6 ring cycles of the write (see below).
     - R5, second-review case 4
   * - reset_dsp
     - First 26 ``rst_dsp_n`` pulses of 200 ns around the status snapshot handshake (section Status snapshot across dsp resets). Then twelve pulses of 200 ns in mid-traffic, asserted 80 ns plus 13.7 ns · i after a ring write, so that they fall in each part of the transfer and at offsets across the clk_dsp cycle. Tuner 0 has eq_freeze set in the ring, and tuner 1 has ``FADE_THRESHOLD`` at 0xFFFF, so that its fade bit is set from the eighth output after every reset. ``STATUS`` of tuner 1 is read at the end of every segment and must show the fade. After each reset: a ``CONTROL`` write in the first ring cycle after the release, a sample in the first clk_dsp cycle and more samples during the init, ``STATUS`` and ``OVERRUNS`` at 0 during the init, every register read back, and the outputs up to the next reset against a model that starts from the ring's values. The segments around the sixth reset run 130 outputs, so that the far taps (equalizer taps 160 to 191, channel-estimate taps 80 to 95) adapt before it and are used after it. Then tuner 0 stops and three more resets are aimed so that the entry edge meets an sb1 output, from the latency of tuner 1's last output after its pair, at offsets of 0, −1 and +1 cycles. At least one of them must load the dropped sideband on that edge.
     - R2, R9
   * - reset_ring
     - Twelve ``rst_ring_n`` pulses of 200 ns in mid-traffic, asserted 0.01 to 39 ns before a clk_ring edge and 13 to 18 ring cycles after a write, while flits for node 6 and responses pass. ``FADE_THRESHOLD`` of tuner 1 is written as 0xFFFF again after each reset, and its fade is checked as in reset_dsp. Flits in flight may be dropped but never changed, a flit in the first ring cycle after the release must be dropped, the registers read back their defaults, and the dsp side must change from its values to the defaults at one pass. Then two more resets, each 1.6 us after a restore request for tuner 0, the second with one more write before the request, so that its copy falls on the other value of the copy toggle. Each request must restore exactly once.
     - R2, R9, second-review case 3
   * - reset_both
     - As reset_dsp, with both resets asserted and released together. The dsp side restarts from the register defaults.
     - R2, R9
   * - overrun
     - Tuner 0 floods while tuner 1 is compared with the model, then, after a dsp reset, tuner 1 floods while tuner 0 is compared. A flood sends 150 samples 9 cycles apart, 13 more in each later round. After each round ``OVERRUNS`` must equal the dropped samples exactly, or 255 once they pass it: the samples sent, less twice the outputs, less a sample left waiting for its pair, which one probe sample shows. Rounds go on until the count has passed 255 and one read was odd, at most eight. The flooded tuner must go on delivering outputs.
     - R7
   * - fullscale
     - First a pattern of almost half-turn phase steps, seven forward and eight back, with the equalizer frozen. Then ``eq_shift`` and ``ce_shift`` at 0, ``MODULUS`` at 0xFFFF and 0x0000, thresholds at 0xFFFF, and inputs clipped at 1.4, constant −32768, alternating full scale and random full scale. The saturation of y, the equalizer taps, e, MPX, the estimate c, sb and the channel-estimate taps must each occur at least once. Then, after a dsp reset and with both adaptations frozen at the start taps, each tuner receives a constant sample, (16007, 73) and (16102, −49), whose \|y\|^2 lies only 2 and 5 LSBs above the point at which the rounded modulus steps up. ``FADE_THRESHOLD`` is set to the rounded modulus, so ``STATUS`` must show no fade, and a modulus one LSB low would set it.
     - none
   * - saturate
     - Both counts of each tuner are driven past 255 with ``CONV_THRESHOLD`` at 0, so that no save starts a copy. Each tuner in turn, while the other streams and is compared, gets twelve bursts of 5 to 36 samples in consecutive cycles into its empty input FIFO. The first four samples are taken and the rest dropped, so the outputs stay compared with the model. ``OVERRUNS`` is read after each burst, at 31 to 238 dropped samples and then at 254, 255, 256 and 288, and must equal the count up to 255 and read 255 after. Then both tuners take ring restore requests. The first is written from idle and each later one in the middle of the copy before it, so that it waits and the copies follow every four passes. ``STATUS`` is compared with the model after 254 restores, after one more from idle, and after two more requests, the first from idle, whose restores must still run: a model without them must differ at the outputs, and ``STATUS`` must show 255. A dsp reset then clears both counts, which read 0 during the init and after traffic, and three more overruns and one restore read 3 and 1.
     - K7, K8, K9

Second-review cases
===================

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - check
     - run
   * - Composite delay with a pre-cursor: a first arrival of 0.7 and a reflection of 1.0 about 10 us (15 input samples) later must still be cancelled.
     - Tuner 1 runs on this channel. Over its last 200 outputs the sideband power must lie at least 10 dB below the composite power, with the outputs bit-exact throughout.
     - convergence
   * - After a restore the channel estimate must not adapt on references made by the faded taps.
     - Outputs against the model through the LMS hold of 128 passes. Independently of the model's update logic, every sideband output of passes s + 5 to s + 127 is recomputed from the restored channel-estimate set and the reference rebuilt from the DUT's MPX outputs, and must match. A model without the hold must differ from the DUT.
     - fade_restore
   * - A reset just before a clock edge while the ring node holds a flit for another node must never show a corrupted flit, and the dsp side must never load mixed settings.
     - ``rst_ring_n`` asserted 0.01 to 39 ns before a clk_ring edge with other nodes' flits in every cycle. A flit that leaves must equal the one sent, bit for bit. The dsp side is followed from its old settings to the defaults, and any mix of a write with the defaults fails the output comparison.
     - reset_ring
   * - Restore requests are a register bit in merged copies: a step-size write after a request must not restore again, two requests 40 ns apart merge into one, and each separated request restores once.
     - A ``MODULUS`` write starts a handshake, and two restore writes follow 80 and 120 ns later inside it. Then a separate request, a ``CONTROL`` write with bit 10 clear, and a request on tuner 1. The model histories carry one restore per request, and ``STATUS`` must show two restores on tuner 0 and one on tuner 1.
     - ring

Results
=======

The figures below come from the sign-off bench check of the testbench at commit 1c3ed27 against the RTL at commit cfc1be5, built as that check builds it (``--binary --timing``).

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - run
     - result
     - figures
   * - workload
     - pass
     - ``cycles_per_output`` 134.199 (762 samples over 51,130 cycles gave 381 of 381 sideband outputs)
   * - convergence
     - pass
     - tuner 0 converged at output 163 and saved at 167, ``STATUS`` showed it by output 200; tuner 1 sideband power −13.8 dB against the composite, 3.8 dB inside the −10 dB bound
   * - fade_restore
     - pass
     - restore at pass 277; 123 hold outputs recomputed, none differ; a model without the hold differs in 167 outputs
   * - freeze
     - pass
     - a model without the freeze differs in 119 to 238 outputs per round and tuner
   * - ring
     - pass
     - two restores on tuner 0, one on tuner 1; the request from idle read 0 five ring cycles after its write
   * - reset_dsp
     - pass
     - 15 resets; one of the three aimed resets loaded the dropped sb1 output on the entry edge; the fade of tuner 1 showed in ``STATUS`` after each reset (42 resets from release 1.7, section Status snapshot across dsp resets)
   * - reset_ring
     - pass
     -
   * - reset_both
     - pass
     -
   * - overrun
     - pass
     - tuner 0: two rounds, 267 dropped, ``OVERRUNS`` 11; tuner 1: three rounds, 419 dropped, ``OVERRUNS`` 163
   * - fullscale
     - pass
     - y, taps, e, MPX, c, sb and channel-estimate taps saturated in both tuners
   * - saturate
     - pass
     - in both tuners ``OVERRUNS`` 254, 255, 255 and 255 after 254, 255, 256 and 288 dropped samples, ``STATUS`` [15:8] 254, 255 and 255 after 254, 255 and 257 restores; a model without the last two restores differs in 48 and 47 outputs; after the dsp reset 0 and 0, then 3 and 1; 180,978 clk_dsp cycles

The ten runs simulate 1,031,899 clk_dsp cycles together, 0.13% more than the 1,030,571 of the testbench before commit 1c3ed27, and took 3.5 s of simulation in that check. The run before took 6.8 s, so the wall time follows the load of the machine more than the testbench. Before the interface description allowed the data outputs to load on the reset entry edge, reset_dsp failed on exactly that load (``mpx1 data changed while valid was low, 2 cycles after the last dsp reset was asserted``). A scratch copy of the testbench that expects the dropped output plus one on that edge fails reset_dsp with the same message, so the rule still rejects a wrong value.

The saturate row comes from the sign-off bench check (``--only bench,coverage,mutants``) of the release 1.4 RTL, in which both counts stop at 255, with the testbench that added the run. There the run took 2.8 s of simulation, and the ten earlier runs 1,031,811 cycles in 12.6 s together, so the run adds 17.5% to the cycles of the testbench. Most of its cycles are the 257 restores of each tuner, since a copy takes four passes of its tuner and both tuners together fill the schedule.

Against the RTL of release 1.3 (commit 945ebd8), whose counts wrap, the saturate run fails at the first read past the top (``OVERRUNS of tuner 0 reads 0 after 256 dropped samples``). With the pass sequencer of release 1.3 alone it fails on the restore count (``STATUS of tuner 0 reads 00000100, the model gives 0000ff00 after 1194 passes``). The overrun run of release 1.3 expected the dropped count modulo 256 and failed on the new RTL (``OVERRUNS of tuner 0 reads 255 after 267 dropped samples``), so it now expects 255 past the top. Its only odd reads then lie above 255, and it no longer catches the mutant with bit 5 of the overrun increment inverted (section Mutants). The saturate run reads odd counts below 255 and fails on that mutant at its first read (``OVERRUNS of tuner 0 reads 63 after 31 dropped samples``).

The ten runs were also built with random initial values (``--x-initial unique``, ``+verilator+rand+reset+2``) against the RTL at commit afc3f46. With seed 1 they passed. With seed 2 every run stopped at 5 ns, before the reset synchronizers had acted, on the RTL assertion ``a_one_job`` of the MPX lowpass (new frequency while the filter is busy), which is not qualified by reset. That build was not repeated for the current testbench.

Status snapshot across dsp resets
---------------------------------

From release 1.7 the status snapshot register loads only while the dsp domain is out of reset (Hulun-IBOC specification, section Configuration and status transfer). The RTL assertion ``snapshot_held`` of the ring node requires the register to hold on every clk_dsp edge after one on which a snapshot toggle is on its way or the dsp domain is in reset. Before release 1.7 it was disabled during a dsp reset, and the register took the cleared status on the first clk_dsp edge after reset entry.

reset_dsp starts with 26 dsp resets that step through the snapshot handshake. ``CONV_THRESHOLD`` of both tuners is 0xFFFF, so the first output sets the converged bit. After each release and 280 clk_dsp cycles for the init, a burst of 6 to 14 samples into each tuner's empty FIFO gives two outputs, which are compared with the model, ``STATUS`` 0x0001 and ``OVERRUNS`` 2 to 10. All four registers are read back exactly. The next reset falls on the clk_dsp negedge 800 + (k mod 13) cycles after the release, k = 0 to 25. The handshake restarts from one state at each release and takes 3 clk_ring cycles (12 clk_dsp cycles) in steady state, so 13 consecutive cycles meet every state of it. During each reset one low phase of clk_ring is stretched, so that its first edge after the release comes 6 ns (k < 13) or 21 ns (k ≥ 13) after it and a ring edge near the fall lies before it in one sweep and after it in the other. Around each fall 17 reads of the four status registers are answered in consecutive clk_ring cycles, from the edge before the fall to the 15th after. On edges up to 0 a read must equal the value before the reset, on edges 1 to 3 that value or 0, and from edge 4 on 0 (Hulun-IBOC interface description, section Registers).

On the RTL without the hold, the bench check fails reset_dsp, overrun, fullscale and saturate on ``snapshot_held`` (at both levels, in a scratch copy of commit 2b17304 with the load condition of release 1.6), reset_dsp at 28,845 ns, the first reset of the sweep. A scratch probe of the handshake at each fall showed every clk_dsp cycle of the handshake met in both sweeps, 20 of the 26 resets entering reset with a toggle on its way, and 13 of those taken by the ring side after the clk_dsp edge on which the register without the hold reloads. Each port check of the sweep failed on a scratch fault of the ring node made for it (a changed non-zero word taken on edges 1 to 3, the answer not cleared from edge 4, one tuner's snapshot for both), and on scratch faults of the testbench (reset before the status is ready, no status set). The check of a dropped read was not made to fail. The sweep adds 218,028 ns (21,803 clk_dsp cycles, 11%) to reset_dsp at both levels and prints::

   26 dsp resets 800 to 812 clk_dsp cycles after the release before them, at clk_ring phases 6.0 and 21.0 ns
   status reads on the first three ring edges after the fall: 52 held, 26 zero; 312 later reads zero
   42 dsp resets, 1 output data loads of a dropped transfer on the entry edge

Mutants
=======

The sign-off mutant check (``--only bench,mutants``, default draw) was run on the RTL at commit cfc1be5 with the testbench before and after commit 1c3ed27. The draw is the same in both, because it follows the RTL alone. In both, one mutant of each draw was proved equivalent, and one control mutant (``ce_phase`` stuck at 1 in the coefficient read enable) was set aside by the check's rule, because it changes only reads that no output uses.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - testbench
     - all modules
     - control logic
     - survivors
   * - ce209a9
     - 28 of 30
     - 17 of 20
     - snapshot synchronizer stage 2, input-ring base bit 4, lane 3 partial-sum load, register-write decode, lane 2 datapath clock enable
   * - 1c3ed27
     - 29 of 30
     - 18 of 20
     - input-ring base bit 4, lane 3 partial-sum load, lane 2 datapath clock enable

The check took 399 s before and 353 s after, on four cores (an intermediate run took 448 s). Each check below was added for a mutant that survived an earlier testbench, and each was seen to fail on it:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - mutant
     - run
     - check
   * - bit 5 of the overrun increment inverted (input stage)
     - overrun
     - exact ``OVERRUNS`` at an odd count
   * - ``sb1_valid`` never reset (output stage)
     - reset_dsp
     - valid low from the entry edge, on the aimed resets
   * - ring reset never reaches the dsp half of the handshake
     - reset_ring
     - one restore per request across a ring reset
   * - init writes only odd words of lane 5's coefficient bank
     - reset_dsp, overrun
     - far taps compared after a dsp reset
   * - tuner 0 always first when both tuners wait (pass sequencer)
     - overrun
     - tuner 1 compared while tuner 0 floods
   * - status acknowledge set during a dsp reset (ring node)
     - overrun
     - ``STATUS`` and ``OVERRUNS`` around a dsp reset
   * - ring side of the status snapshot synchronizer inverted (ring node)
     - reset_dsp
     - fade of tuner 1 in ``STATUS`` after every reset
   * - every flit whose address decodes to a register sets the dirty flag, written or not (ring node)
     - ring
     - restore request from idle reads 0 within 6 ring cycles

The inverted snapshot stage leaves two inversions in the loop of the snapshot handshake, so the toggle no longer alternates by itself. Edges left in the loop when a reset ends keep it moving, but after some dsp resets none is left, and the ring side then never takes a snapshot again, so ``STATUS`` and ``OVERRUNS`` read 0. In a scratch build of reset_dsp with this mutation the snapshot stopped after the first dsp reset and after several later ones, while other resets started it again. The runs had expected 0 there, because no status bit is set within a segment after a dsp reset, and the overrun run's single dsp reset happened to leave the loop moving. With the fade of tuner 1 held at 1 the mutant fails reset_dsp at the first check after the first reset (``STATUS of tuner 1 reads 00000000 without the fade that the model holds after 79 passes``).

The register-write mutant lets reads, responses, other nodes' flits and idle data with a register address start copies. The copies carry the values already held, and a write that meets one waits for its acknowledge, which stays within the two handshakes that the specification allows for a write. In the specification (section Configuration and status transfer) a copy is started by the dirty flag, which writes and the ends of resets set, and the interface description gives other nodes' flits and reads no effect. A request written from idle therefore starts its own copy at once and is cleared one handshake later. At zero delay the design reads 0 in the fifth ring cycle after the write (the copy is loaded two cycles after the write and acknowledged three later). The mutant starts a copy on the read of ``CONTROL`` just before the request, which then waits for it and reads 0 only in the eighth cycle. The bound of six cycles passes the design with one cycle to spare and fails the mutant. The mutant fails the ring run with ``the restore request of tuner 0, written from idle, still read 1 6 ring cycles after its write``.

These survive, and each is equivalent by the reasoning given:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - reason
   * - bit 4 of the input-ring base of a pass inverted (pass sequencer)
     - Every access of a pass to its tuner's 64-word input ring adds a constant to the base modulo 64, and this holds for the filter and update reads, the stores, the hand-off and the composite read alike. The mutant moves every sample by 32 words in every pass, which only renames the words of the ring. The init zeroes the whole ring after each dsp reset, so no output changes. The check's proof did not finish.
   * - partial-sum load enable of lane 3 stuck at 1
     - The sum tree's first stage registers the partial sums in every cycle, and its valid pipeline uses only the cycle after a load of the last tap. In that cycle the mutant holds the value that the design loads. Loads in other cycles change only values that nothing reads.
   * - clock-gate enable of lane 2's datapath stuck at 1
     - Every register behind the gate is read only in a cycle that follows an edge at which a tap occupies the stage before it. The gate passes that edge in the design too, so each register is reloaded before use, and the accumulator is cleared at the first tap of each phase. The extra edges load values that are overwritten before they are read. Only power changes, which no port shows.

A scratch copy of the ring run sent four pairs of restore requests for tuner 0, two ring cycles apart from idle, among read requests. Each pair gave one restore: requests that reach the dsp side before the tuner's waiting restore starts cause one restore (specification, section Save and restore, and interface description, section Restore request), and both copies of a pair land before the same pass. The testbench's own runs do not make that case.

Mutants after the clock gates
-----------------------------

The RTL of commit ec41a49 puts clock gates on the SRAM ports and on the registers that load on an enable. With the locked testbench the sign-off mutant check (``--only lock,design,bench,coverage,mutants``, default draw, which changed with the RTL) caught 27 of 30 mutants of the whole design and 18 of 20 of the control logic, against bars of 26 and 14. Coverage stayed at 100% of lines and 99.7% of branches. The check's proof step decided none of the five survivors, because its prover could not model the netlist: the input stage's slot queue, one gate for each slot, had become a memory with write ports on different clocks (a ``$mem_v2`` cell). The verdicts below come from reading the RTL, the specification and the testbench, and for survivors 14 and 92 also from scratch builds of the bench with assertions compiled in (fullscale, reset_dsp and overrun, each run unmutated and mutated). With the queue as a packed register array (commit fa3c624, run S14) the draw is the same, and the check's prover proved survivors 0 and 107 equivalent, which agrees with the reasoning below, so 14, 27 and 92 remain.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - reason
   * - 0: bit 10 of ``mpx_data`` cleared on the hold path of the lowpass output register
     - Equivalent. The mutated input is the value that the register keeps while ``sum_done`` is low, so bit 10 is cleared only at a later edge, never at the load. ``mpx_valid`` follows ``sum_done`` by one cycle, and the output stage and the remodulator read ``mpx_data`` only with ``mpx_valid``, at the edge that follows the load.
   * - 14: clock inverted at the CLK pin of lane 4's partial-sum clock gate
     - Equivalent at zero delay, not in the cell. The registers load at the falling edge of the last-tap cycle instead of the next rising edge, with the same value, and the sum tree takes the pair sum only at the rising edge after. In the scratch runs every change of lane 4's partial sum came exactly 5 ns earlier with the same value. In the routed design the path into these registers takes about 8.5 ns at ss, so with half a cycle lane 4 would load a sum that is still settling. Static timing and the equivalence check see the inversion (on a small module of the same structure the equivalence checker failed with the registers' clock pins named). No RTL stimulus can kill it.
   * - 27: bit 4 of the input-ring base of a pass inverted
     - Equivalent, as recorded above for the same mutant before the clock gates.
   * - 92 (control): ``ce_phase`` stuck at 1 in the coefficient read enable
     - Equivalent at the ports under the project's macro model only. Port 1 of every coefficient bank then reads in every cycle, and during each init its idle address 32 meets the init write of word 32, which the specification (section Memories) calls undefined in the macro. The model makes only that read unknown, and nothing uses it. The lanes' bank assertion stops every scratch run at 715 ns (``read and write of word 32 in one cycle``), but the mutant check simulates the design without its assertions. This is a weakness of the bench, which is locked.
   * - 107 (control): ``tuner`` of the MPX lowpass never reset
     - Equivalent. The register is loaded by the first ``f_valid`` after reset, and until then the valid flags of the pipeline are low, so the values that it selects are never accumulated or sent out.

Survivors 0, 27 and 107 were reasoned only. For survivor 14 no gate-level simulation with delays was run, and no mutated netlist was timed or checked for equivalence. With assertions compiled in and a random start, the unmutated design fails ``a_one_job`` of the remodulator at 5 ns, because in two-state simulation the synchronized reset can start at 1, so a bench with assertions would also need a defined start for that reset.

Lane counts
===========

The specification accepts three to eight lanes. A sign-off testbench may not override a parameter, so the configuration of ``hulun_iboc`` runs six lanes and that of the three-lane derivative runs three (section Three-lane derivative). Before the derivative existed, the ten runs were repeated at ``LANES`` = 3 and 8 in scratch builds made as the sign-off bench check builds the testbench (Verilator, ``--binary --timing``, seed 1), from the RTL at commit cfc1be5 and the testbench at commit 1c3ed27. In two copies ``LANES`` was changed: the model's package, and the testbench's instance, which took the model's ``LANES`` as the parameter of ``hulun_iboc``. Commit 1c3ed27 also sized the aimed resets and the LMS hold check from ``DC`` and ``LMS_HOLD``, which had assumed six lanes. Before that, the hold check failed at three lanes on its own bound of 100 outputs, where the hold has 75, and at eight lanes the run after the fade ended before the hold of 160 passes did.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - lanes
     - result
     - figures
   * - 3
     - 10 of 10 pass
     - ``cycles_per_output`` 134.199; tuner 0 converged at output 149 and saved at 153; tuner 1 −16.7 dB; restore at pass 233 with 75 hold outputs, none differ; two restores on tuner 0 and one on tuner 1; 3.4 s of simulation
   * - 8
     - 0 of 10 pass
     - every run fails in the output comparison, at sideband index 127 or, in fullscale, MPX index 148 (listed miss below)
   * - 8, model rings sized from ``LANES``
     - 10 of 10 pass
     - ``cycles_per_output`` 134.199; tuner 0 converged at output 175 and saved at 179; tuner 1 −14.6 dB; restore at pass 313 with 155 hold outputs, none differ; two restores on tuner 0 and one on tuner 1; 4.4 s of simulation

At eight lanes the model is at fault, not the RTL. Its sample ring holds 256 samples (``X_DEPTH``) and its reference ring 128 (``Q_DEPTH``), which serve at most seven lanes. The equalizer of pass p reads ``x[2p−1−j]`` for j up to ``NT_EQ`` − 1 = 255 and its update ``x[2p−3−j]``, up to 258 samples back, and the channel estimate reads references up to ``NT_CE`` + P + 1 = 131 passes back. The model returns 0 for a sample beyond its ring and reads a newer reference in place of an older one, so that its outputs differ from index 127 on. The first failing case is in workload: ``tuner 1 sb index 127: dut (4205, 1941), model (4209, 1958)``. The model now sizes both rings from ``LANES`` (``X_DEPTH`` the power of two at or above ``NT_EQ`` + 8, ``Q_DEPTH`` the one at or above ``NT_CE`` + P + 8), which gives 256 and 128 at six lanes, as before, and 512 and 256 at eight. With the committed model and testbench in a scratch build whose package and instance take ``LANES`` = 8 (Verilator 5.046, kit cell models with ``FUNCTIONAL``), all ten runs pass at eight lanes (23 December 2026). The row with the failing runs is kept as the record of the fault.

Three-lane derivative
=====================

The derivative ``hulun_iboc_l3`` places the ``hulun_iboc`` RTL with ``LANES`` = 3 under its own top. It is tested by the same testbench, model and own benches as ``hulun_iboc``, with no copy of any of them. What differs between the levels stands in one level file for each level, under ``tb/levels/`` and named after the level's top. Each design file lists its level file first among the testbench files.

.. list-table::
   :header-rows: 1

   * - level file
     - design file
     - ``HULUN_TOP``
     - ``LANES``
   * - ``tb/levels/hulun_iboc.sv``
     - ``design.json``
     - ``hulun_iboc``
     - 6
   * - ``tb/levels/hulun_iboc_l3.sv``
     - ``design_l3.json``
     - ``hulun_iboc_l3``
     - 3

The macro ``HULUN_TOP`` names the module that ``hulun_tb``, ``four_state_tb`` and ``scan_shift_tb`` place as ``dut``, so the design stands as ``hulun_tb.dut`` at both levels and no parameter is overridden. The package ``hulun_level_pkg`` gives ``LANES`` to the model, which derives every lane-dependent size from it. The testbench takes its lane-dependent bounds from the model's constants: the hold window of fade_restore from ``NT_CE`` and ``LMS_HOLD``, the aimed resets of reset_dsp from ``DC`` and ``P``, and the length of the rounding segment of fullscale from ``JC``. Its other counts (outputs per run, the 96 flits for other nodes in the ring run, the bound of 800 outputs in convergence) do not depend on the lane count.

.. list-table::
   :header-rows: 1

   * - constant
     - rule
     - six lanes
     - three lanes
   * - ``NT_EQ``, equalizer taps
     - 32 · LANES
     - 192
     - 96
   * - ``NT_CE``, channel-estimate taps
     - 16 · LANES
     - 96
     - 48
   * - ``JC``, centre tap
     - 16 · LANES
     - 96
     - 48
   * - ``DC``, composite delay
     - JC + 2G + 2S
     - 142
     - 94
   * - ``LMS_HOLD``, passes
     - 16 · LANES + 32
     - 128
     - 80
   * - ``X_DEPTH``, model sample ring
     - power of two at or above NT_EQ + 8
     - 256
     - 128
   * - ``Q_DEPTH``, model reference ring
     - power of two at or above NT_CE + P + 8
     - 128
     - 64

The derivative's design file lists the eleven runs of ``hulun_iboc`` with the same arguments. The make targets of the own benches read the RTL files and the top from the design file in ``SIM_DESIGN`` (by default ``DESIGN_JSON`` where the Makefile sets it, else ``design.json``) and add the level file after the RTL, for example ``make four-state SIM_DESIGN=design_l3.json CHECK_DIR=build/l3/checks``.

Results at three lanes
----------------------

The figures come from the sign-off checks of the derivative's configuration, each run with ``-j 4`` in a copy of the working tree with the RTL of release 1.4 and the testbench of this section: ``signoff run signoff/hulun_iboc_l3.toml --only design,bench --out out/l3_bench4``, ``--only coverage --out out/l3_coverage2`` and ``--only mutants --out out/l3_mutants2``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - run
     - result
     - figures
   * - workload
     - pass
     - ``cycles_per_output`` 134.199 (762 samples over 51,130 cycles gave 381 of 381 sideband outputs), within the specification's 134.38
   * - convergence
     - pass
     - tuner 0 converged at output 149 and saved at 153, ``STATUS`` showed it by output 200; tuner 1 sideband power −16.7 dB against the composite
   * - fade_restore
     - pass
     - restore at pass 233; 75 hold outputs recomputed, none differ; a model without the hold differs in 143 outputs
   * - freeze
     - pass
     - a model without the freeze differs in 119 to 237 outputs per round and tuner
   * - ring
     - pass
     - two restores on tuner 0, one on tuner 1; the request from idle read 0 five ring cycles after its write
   * - reset_dsp
     - pass
     - 15 resets; one of the three aimed resets loaded the dropped sb1 output on the entry edge (42 resets from release 1.7)
   * - reset_ring
     - pass
     - 12 loads of a dropped flit on the entry edge of a ring reset
   * - reset_both
     - pass
     - 12 resets; 12 loads of a dropped flit on the entry edge of a ring reset
   * - overrun
     - pass
     - tuner 0: two rounds, 267 dropped, ``OVERRUNS`` 255; tuner 1: three rounds, 419 dropped, ``OVERRUNS`` 255
   * - fullscale
     - pass
     - y, taps, e, MPX, c, sb and channel-estimate taps saturated in both tuners; no fade with the modulus on its threshold
   * - saturate
     - pass
     - ``OVERRUNS`` and the restore count as at six lanes; a model without the last two restores differs in 46 and 47 outputs; 180,979 clk_dsp cycles

The eleven runs simulate 1,204,095 clk_dsp cycles in 15.0 s of simulation, against the 40 s that the check allows. Coverage of the RTL is 100% of lines (918 of 918) and 99.7% of branches (348 of 349). The arm not reached is the test-mode bypass of ``reset_sync``, since every run holds ``test_mode`` low.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 52

   * - testbench
     - all modules
     - control logic
     - survivors
   * - before the checks below
     - 26 of 30
     - 17 of 20
     - 4, 12, 15, 24, 96, 104, 106
   * - with them
     - 28 of 30
     - 18 of 20
     - 12, 15, 96, 104

The bars are 26 of 30 and 14 of 20. The draw differs from that of ``hulun_iboc``, because the instance names carry ``u_iboc``. Three checks were added for survivors of the first draw, and each fails the mutant that it was written for:

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - mutant
     - run
     - check
   * - 4: bit 5 of the in-phase square sum stuck at 0 (CMA error unit)
     - fullscale
     - modulus on its fade threshold (``STATUS of tuner 0 reads 00000002, the model gives 00000000``)
   * - 24: bit 19 of ``ring_out_data`` cleared on its hold path (ring node)
     - ring
     - ``ring_out_data`` holds while ``ring_out_valid`` is low
   * - 106: input stage accepts samples during the init (pass sequencer)
     - reset_dsp, overrun
     - samples sent during the init reach no output (``mpx0_valid is 1 from the edge on which the dsp domain entered reset``)

These survive, for the reasons given. None of them was proved by the check, and the reasons were not tried in a simulation.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - reason
   * - 12: test enable of lane 0's hand-off clock gate stuck at 0
     - Shows only with ``test_mode`` high, which the interface gives as 0 in func mode, where the gate follows its enable as in the design. In shift the gate would stop the clock of its registers, so a scan shift simulation of a netlist with this fault would see it.
   * - 15: first stage of the snapshot acknowledge synchronizer never reset
     - The reset of either domain reaches both halves of the handshake, and a reset of the minimum length lasts 20 clk_dsp cycles, so the first stage has sampled the reset source before the reset ends. At most the acknowledge arrives one cycle earlier after a dsp reset, which no port shows.
   * - 96 (control): LMS error valid stuck at 1 in the tuner 0 clock-gate enable of lane 2
     - The broadcast error and its tuner are loaded together, only with the valid, so the register reloads the same error. After a dsp reset it may take a stale error of tuner 0 before the first new one, but lane 2 updates taps 32 to 47 from references that are still zero in the first 32 passes after the init, so the stale error changes no tap.
   * - 104 (control): history bank port 1 of lane 2 read in every cycle
     - Adds reads that no output uses. A read of a word in the cycle of its write is undefined in the macro and made unknown by the macro model, and nothing reads that value. The assertion of the lanes would see such a read, but the mutant check simulates the design without its assertions.

The own benches ran at three lanes as well. The four-state simulation passed on the RTL (``make four-state SIM_DESIGN=design_l3.json CHECK_DIR=out/l3_checks``) and on the synthesized netlist of the derivative (``make four-state-netlist`` with ``CHECK_NETLIST`` set to it), with no unknown control output after any reset. The scan shift simulation was not run, because the derivative has no scan-inserted netlist yet. The gate-level check of the sign-off bench was not run, because the derivative has no routed netlist yet.

With the level files and the added checks, ``hulun_iboc`` gives every line that its runs printed before (``--only design,bench --out out/six_bench4``), and the new lines. The mutant check (``--only mutants --out out/six_mutants``) caught 28 of 30 and 19 of 20 there, with the survivors 14, 27 and 92 of section Mutants after the clock gates, and coverage (``--only coverage --out out/six_coverage``) stayed at 100% of lines and 99.7% of branches.

Sensitivity
===========

Each of the following faults was put into a scratch copy of the model, and the ten runs were repeated against the same RTL. Every fault failed at least one run, which shows that the comparisons and the status checks can fail.

.. list-table::
   :header-rows: 1

   * - fault in the model
     - runs that failed
   * - lowpass centre coefficient 8785 instead of 8784
     - all ten, at the first MPX output that differs by one LSB
   * - LMS hold of 127 passes instead of 128
     - fade_restore
   * - freeze window s to s + 3 instead of s to s + 4
     - convergence, fade_restore, ring, fullscale

Limits of the testbench
=======================

* Outputs of a tuner in overrun are counted but not compared, because which samples the FIFO drops depends on pass timing that the interface does not fix.
* ``STATUS`` is compared only with the inputs quiesced. The convergence run polls it during traffic for the converged bit alone.
* The sat16 of ``eps`` cannot be reached, because rnd_s of a 16-bit value with s ≥ 0 stays within 16 bits. The fullscale run does not ask for it.
* The histories assume that a pass starts within 170 cycles of its request and that a ring write reaches the dsp side within 1.2 us. The specification bounds them at 70 cycles, for requests of one tuner at least 134 cycles apart, and at 280 ns. The workload run's tuner 1, 0.33% fast, sends some pairs 133 cycles apart. In a scratch run at that cadence its passes still started within 70 cycles, and within 93 cycles when tuner 0 sent a sample in every cycle.
* The 40 ns merge of two restore requests assumes that the handshake started by the preceding write is still in flight 120 ns after it. The specification gives a handshake as 4 or 5 clk_ring cycles (160 or 200 ns) from load to load.
* The bench waits 2000 cycles after a dsp reset for the init and the first copy, which the integration notes (section Resets) bound at 259 cycles when the ring is released no later.
* The convergence and fade_restore runs use −30 dB sidebands, which were chosen while the default ``CONV_THRESHOLD`` was 0x0200. Convergence at the default of 0x0600 with −20 dB sidebands is not run.
* The aimed resets of reset_dsp assume that tuner 1, with tuner 0 stopped, delivers each output a fixed number of cycles after its pair. The run fails if none of them meets an output.
* The exact overrun count assumes that at most one sample is left waiting for its pair after a flood has drained.
* The bursts of the saturate run assume that the first pair of a burst leaves the input FIFO when its pass ends (specification, section Schedule), so that a burst of at most 36 samples into an empty FIFO drops all but the first four. Its chained restore requests assume that each lands on the dsp side within the copy before it. A request is written 30 cycles after the pair of the copy's third pass, about 240 cycles before the pass that starts the next copy, and a write reaches the dsp side within 280 ns.
* The restore request from idle is held to 6 ring cycles. The design reads 0 in the fifth at zero delay, and in the sixth when every synchronizer takes its toggle one edge late (a scratch run with each synchronizer input 9.9 ns late), so the bound leaves no cycle for that case.
* Only the RTL assertion ``snapshot_held`` sees a status snapshot that changes while the ring side may take it. At zero delay the RTL without the hold of release 1.7 answers only what the interface allows (the last snapshot or 0 on the first three clk_ring edges after the fall), and with assertions off it passes reset_dsp. The gate-level runs and the mutant check simulate without assertions, so a mutant that drops the reset term of the snapshot load would survive.
* The snapshot sweep of reset_dsp waits 280 clk_dsp cycles after each release for the init, which the integration notes bound at 259. If the init grew past that, its burst samples would be ignored and the output comparison would fail.
* The fade check after each reset needs every modulus of tuner 1 below 0xFFFF, which fails only where both halves of y are at −32768. The reset runs do not reach full scale.
* Three lanes run in the sign-off configuration of the derivative. Other lane counts than three and six run only in the scratch builds described above, outside the sign-off configuration and CI. Eight lanes are a listed miss of the model.
* On the entry edge of a ring reset the RTL loads ``ring_out_data`` with the flit that the reset drops while ``ring_out_valid`` is low (12 times in each of reset_ring and reset_both, at both levels). The interface description (section Ports) stated the case for the dsp domain only, and now states it for the ring domain too; the RTL is that of release 1.4. The testbench accepts exactly that flit there and nothing else.
* The kit clock-gate cell needs a simulation model outside the sign-off check. Runs outside it used a behavioural latch and gate that is not part of the repository.
