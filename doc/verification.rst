=======================
Hulun-IBOC verification
=======================

The top-level testbench ``hulun_tb`` drives both tuners of ``hulun_iboc`` with an FM host and low-level sidebands through a multipath channel, and compares every ``sb`` and ``mpx`` output of each tuner, in index order, with the bit-exact reference model. The model is written from the Hulun-IBOC specification (section Function of one tuner) and the bench from the Hulun-IBOC interface description. Neither reads the RTL. The order of outputs between the two tuners is not checked, since the interface leaves it free.

Reference model
===============

``hulun_model_pkg`` holds one class, ``hulun_tuner_model``, for one tuner. A sample goes in, and every second sample runs a pass that returns ``y``, ``e``, ``mpx``, ``q``, ``sb`` and ``eps`` together with the status. It implements the rounding and saturation operators, both CORDICs, the MPX lowpass, the delayed tap updates with the regressor two input samples older, the lag P = 2, the composite delay DC = 142, the freeze bits, save and restore with the freeze window of passes s to s + 4 and the LMS hold through pass s + 127, the status with its cost average, and the start taps. The configuration is passed with each pass. A ring restore request is handed to the model before the pass that receives it.

Two points are not fixed by the specification and are taken as follows. A copy moves the words of each lane in ascending address order, a quarter per step, so the passes s + 1 to s + 3 of a restore filter with the first one, two and three quarters restored. A ring request that meets an automatic trigger for the same pass waits four passes. The RTL agrees with the first (the fade_restore and ring runs compare the partly restored passes bit-exactly). The second is never exercised.

Before the RTL existed the model was run alone on its own stimulus. On a single path without sidebands the equalizer error stays zero and the taps stay at their start values. The canceller then brings the sideband output 25 to 29 dB below the composite with ``ce_shift`` = 8, and the main host path lands on channel-estimate tap S = 16 with a phase error of about 0.02 rad. The same runs showed that the register defaults (``eq_shift`` = 4, ``ce_shift`` = 6) diverge at an input amplitude of 0.5. The loop gain of the CMA update is about 2^(1 − eq_shift) · 0.25 · 192 · 0.5, which is 3 at ``eq_shift`` = 4, and the LMS update diverges more slowly at ``ce_shift`` = 6. Every run therefore writes ``CONTROL`` = 0x0088 before traffic, except where it tests other values. The defaults are still run after each ring reset and both-domain reset, where outputs are compared bit-exactly while they saturate.

Testbench
=========

Both tuners are driven at the decimator's cadence, one sample every (10^9 / 1.488375·10^6) / period_ns clk_dsp cycles (67.19 at 10 ns), from an accumulator of fractional cycles. The host carries tones of 40, 7.5 and 20 kHz deviation at amplitude 0.5, and the sidebands are random QPSK-like noise at −20 dB, or −30 dB where a run needs the cost average below ``CONV_THRESHOLD``. Each tuner has its own channel. The random source is the bench's own, so a reseeded simulator gives the same stimulus. Idle cycles carry random data with valid low. clk_ring runs at 40.012 ns, so its phase against clk_dsp drifts through the run.

A pass uses the configuration held at its first cycle, which the bench cannot see. The model therefore runs 200 cycles behind the inputs. For each ring write that changes a tuner's configuration or requests a restore, every pass requested from 170 cycles before the write to 120 cycles after it may be the first to use it, and the bench follows each choice as a separate history of the model. A history is dropped at its first output that differs from the DUT, and histories whose state has become equal are merged. The run fails when no history is left (the message gives the tuner, index and both values, and the pass at which the last write was taken), or when more than 64 stay open. These bounds assume that a pass starts within 170 cycles of its request and that a write reaches the dsp side within 1.2 us.

The following checks run throughout every run:

* every output of a checked tuner against the model, and after each drain the count of outputs against the model's count;
* ``*_valid`` of the sample outputs changes only at a clk_dsp edge, and ``ring_out_valid`` only at a clk_ring edge, so no partial transfer can appear (review finding R9);
* ``sb*`` and ``mpx*`` data hold while their valid is low;
* every ring flit leaves exactly once, one cycle after the input register took it, as the expected response or unchanged;
* the restore bit of ``CONTROL`` reads 1 in the response to the write that sets it and 0 within 30 ring cycles after;
* a watchdog at 20 ms of simulated time.

Register values are read back against a shadow of the ring registers. ``STATUS`` is compared with the model only when the inputs are quiesced (streams stopped, outputs drained, 1 us for two handshakes), because the snapshot may be two handshakes old. After a dsp reset the bench waits 2000 cycles for the init sequence and the first copy before it sends samples again, and a sample sent in the first cycle after the release must be ignored.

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
     - Every register written with 0x0000, 0xFFFF, 0xA5A5 and 0x5A5A and read back, writes to the read-only registers, 24 unmapped addresses, 96 back-to-back flits for other nodes and responses. Then 14 steps of the clk_ring phase by 0.73 ns, each with four back-to-back writes in traffic. Then restore requests in traffic: two 40 ns apart inside a handshake, one alone, a step-size write after it, and one for tuner 1, which must give two restores on tuner 0 and one on tuner 1.
     - R5, second-review case 4
   * - reset_dsp
     - Twelve ``rst_dsp_n`` pulses of 200 ns in mid-traffic, asserted 80 ns plus 13.7 ns · i after a ring write, so that they fall in each part of the transfer and at offsets across the clk_dsp cycle. Tuner 0 has eq_freeze set in the ring. After each: a ``CONTROL`` write in the first ring cycle after the release, a sample in the first clk_dsp cycle, ``STATUS`` and ``OVERRUNS`` at 0 during the init, every register read back, and 60 outputs against a model that starts from the ring's values.
     - R2, R9
   * - reset_ring
     - Twelve ``rst_ring_n`` pulses of 200 ns in mid-traffic, asserted 0.01 to 39 ns before a clk_ring edge and 13 to 18 ring cycles after a write, while flits for node 6 and responses pass. Flits in flight may be dropped but never changed, a flit in the first ring cycle after the release must be dropped, the registers read back their defaults, and the dsp side must change from its values to the defaults at one pass.
     - R2, R9, second-review case 3
   * - reset_both
     - As reset_dsp, with both resets asserted and released together. The dsp side restarts from the register defaults.
     - R2, R9
   * - overrun
     - Tuner 1, then tuner 0, sends 160 samples 9 cycles apart. The other tuner is compared with the model throughout. ``OVERRUNS`` must equal the samples that produced no output (less one when a sample is left waiting for its pair), and the flooded tuner must go on delivering outputs afterwards.
     - R7
   * - fullscale
     - First a pattern of almost half-turn phase steps, seven forward and eight back, with the equalizer frozen. Then ``eq_shift`` and ``ce_shift`` at 0, ``MODULUS`` at 0xFFFF and 0x0000, thresholds at 0xFFFF, and inputs clipped at 1.4, constant −32768, alternating full scale and random full scale. The saturation of y, the equalizer taps, e, MPX, the estimate c, sb and the channel-estimate taps must each occur at least once.
     - none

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

The figures below come from the ten runs of the testbench of this commit against the RTL at commit afc3f46, built as the sign-off bench check builds it (``--binary --timing``). The sign-off bench check on the RTL at commit ffe16eb gave the same results.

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
     - tuner 0 converged at output 322 and saved at 326, ``STATUS`` showed it by output 400; tuner 1 sideband power −13.8 dB against the composite, 3.8 dB inside the −10 dB bound
   * - fade_restore
     - pass
     - restore at pass 437; 123 hold outputs recomputed, none differ; a model without the hold differs in 167 outputs
   * - freeze
     - pass
     - a model without the freeze differs in 119 to 237 outputs per round and tuner
   * - ring
     - pass
     - two restores on tuner 0, one on tuner 1
   * - reset_dsp
     - fail
     - ``mpx1 data changed while valid was low, 2 cycles after the last dsp reset was asserted`` (cycle 62,900)
   * - reset_ring
     - pass
     -
   * - reset_both
     - pass
     -
   * - overrun
     - pass
     - tuner 1: 400 samples, 131 MPX outputs, ``OVERRUNS`` 137; tuner 0: 620 samples, 242 outputs, ``OVERRUNS`` 136
   * - fullscale
     - pass
     - y, taps, e, MPX, c, sb and channel-estimate taps saturated in both tuners

The ten runs take 3.6 s together in the sign-off bench check. The failure in reset_dsp is a miss of the RTL against the interface description (section Ports), which says that data outputs hold their value while valid is low. On the edge on which the dsp domain enters reset the valid output is cleared, as required, but the data register still loads the output that was in flight. The run stays in as a listed miss.

The ten runs were also built with random initial values (``--x-initial unique``, ``+verilator+rand+reset+2``) against the RTL at commit afc3f46. With seed 1 they gave the results above. With seed 2 every run stopped at 5 ns, before the reset synchronizers had acted, on the RTL assertion ``a_one_job`` of the MPX lowpass (new frequency while the filter is busy), which is not qualified by reset.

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
* The histories assume that a pass starts within 170 cycles of its request and that a ring write reaches the dsp side within 1.2 us. Neither bound is stated in the specification.
* The 40 ns merge of two restore requests assumes that the handshake started by the preceding write is still in flight 120 ns after it. The interface gives a handshake as about 200 ns.
* The bench waits 2000 cycles after a dsp reset for the init and the first copy. The specification does not bound that time.
* With −20 dB sidebands the cost average settles near 1000, above the default ``CONV_THRESHOLD`` of 512, so the convergence and fade_restore runs use −30 dB sidebands.
* The kit clock-gate cell needs a simulation model outside the sign-off check. Runs outside it used a behavioural latch and gate that is not part of the repository.
