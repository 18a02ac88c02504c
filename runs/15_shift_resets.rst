==========================================
Reset pins in shift mode, runs S29 to S32
==========================================

Until release 1.5 the shift constraints held ``rst_dsp_n`` and ``rst_ring_n`` at 1 by case analysis. They came in after run S2, whose shift recovery check failed by 0.52 ns on ``rst_dsp_n`` through the test-mode bypass, and they removed that check without shortening the path. With ``test_mode`` at 1 each ``reset_sync`` passes its pin straight to the clear pins of its domain, while func holds ``test_mode`` at 0 and times only the synchronizers' second stage to those pins. The paths from the reset pins through the bypass were therefore timed in neither mode, and the 10 ns reset bound of the crossing constraints acted only on the synchronizers' first stage. The layout flow already repaired these paths to the bound, since its second round of setup repair runs with ``test_mode`` at 1 against the func constraints.

Commit f3d58d8 drops the case analysis, so the reset bound times each pin in shift to the clear pins of its own domain and to the synchronous clears of the other domain's handshake half. The crossing list gives the bypass in shift an entry of its own (scheme other), and the integration notes (section Test) give the window in which a tester may change a reset while ``test_mode`` is 1. The layouts did not move: the six-lane build gave L14 with the DEF and GDS of ``eco/base.sha256`` and L15 with S23's, and the derivative's build gave D2's DEF and GDS (fa3f7416...054e, b7dc713b...874c) again. Commit a038b60 adds the derivative's early sign-off and equivalence proof to CI.

.. list-table:: Shift mode at ss, worst path of the reset bound
   :header-rows: 1

   * - level
     - run
     - endpoint
     - arrival
     - required
     - slack
   * - ``hulun_iboc``, L15
     - S29
     - ``u_remodulator.q_valid`` RESET_B, from ``rst_dsp_n``
     - 9.698 ns
     - 10.346 ns
     - +0.648 ns
   * - ``hulun_iboc_l3``, D2
     - S30
     - ``u_iboc.u_mpx_lowpass.history[0][7][11]`` RESET_B, from ``rst_dsp_n``
     - 9.428 ns
     - 10.334 ns
     - +0.906 ns

The required time is the bound plus the flop's recovery margin at ss. At tt and ff the same paths have +4.843 / +6.586 ns (six lanes) and +5.000 / +6.695 ns (three lanes). Each path crosses the ``reset_sync`` mux and 23 (six lanes) or 28 (three lanes) buffers, the port buffer among them, which the flow's repair placed for the 10 ns bound. Before the change the worst shift setup slack was that of a data path, +7.76 ns (S23) and +7.74 ns (S26).

.. code-block:: text

   Startpoint: rst_dsp_n (input port)
   Endpoint: u_iboc.u_mpx_lowpass.history[0][7][11]$_DFFE_PP0P_
   Path Group: path delay
   ...
        9   42.0248    0.3304    0.5288    9.4261 ^ rebuffer9113/X (sky130_fd_sc_hd__buf_2)
                       0.3304    0.0018    9.4279 ^ u_iboc.u_mpx_lowpass.history[0][7][11]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
                                 10.0000   10.0000   max_delay
                                  0.3336   10.3336   library recovery time
                                            0.9057   slack (MET)

Runs
====

S29 and S30 ran in clean checkouts of a038b60 beside the locked files with empty build folders, at the committed thread counts, 25 December 2026, side by side; S31 and S32 ran on their builds, each with a report folder of its own.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
     - time
   * - S29
     - ``make signoff`` of ``hulun_iboc``: L14 and L15 rebuilt, ``--record``, then the own checks
     - SIGNOFF PASS, 30 passed; L14 and L15 to the byte; every own check passed
     - 3,869 s
   * - S30
     - ``make l3-signoff``: D2 rebuilt, ``--record``, then the own checks
     - SIGNOFF PASS, 29 passed; every own check passed
     - 1,610 s
   * - S31
     - ``signoff run signoff/hulun_iboc_l3.toml --release --out build/signoff/release_l3`` on S30's build
     - SIGNOFF PASS, 30 passed; record 16 of 16
     - 1,330 s
   * - S32
     - ``signoff run signoff/hulun_iboc.toml --release --out build/signoff/release`` on S29's build
     - SIGNOFF PASS, 31 passed; frozen 18 of 18, record 16 of 16
     - 1,966 s

Slack counts 45 items at both levels against 42 before: shift now has a recovery item at each corner. The worst shift setup item is a reset path too, to a data pin of the ring node's other half (``rst_dsp_n`` to ``ring_out_data[15]`` through the status mask, +3.73 ns at ss, in the derivative) or to an antenna diode's input (+2.05 ns, six lanes). The recorded exception figures moved, and ``runs/signoff.csv`` holds them: the derivative's exceptions fell from 11 to 10 (the case analysis) while the endpoints under an exception rose from 656 to 4,708 and the timed endpoints from 33,627 to 35,313; the six-lane block's from 11 to 10, from 656 to 5,596 and from 52,623 to 54,753. Every other recorded figure is unchanged. The crossing check notes the new entry as listed with a reason and not verified, and it does not search shift mode, which only shifts the chains.

Not timed: the reset pins keep no hold or removal check in either mode, so the lower edge of the tester's window (no sooner than 5 ns after a rising edge) rests on the latest clock arrival at ss and the flops' removal times, not on a timed path.

Commits after a038b60 change documents and records only. The hand-off views read the port table of the interface description, whose text outside that table changed in dd94d2d: ``make l3-views`` on dd94d2d in S30's checkout wrote the same 18 view files to the byte, and ``make release-views`` on e1f8f3c in S29's checkout the same 36 files of L14's and L15's views.

CI
==

``make ci`` through ``.ci/run`` with an empty HOME, each in a clean clone under ``/var/cache``:

.. list-table::
   :header-rows: 1

   * - commit
     - beside
     - result
   * - 5c621a7 (release 1.6's build files and records)
     - nothing
     - passed in 854 s; six-lane route 508 s; the derivative's part ended after about 360 s, its early sign-off ``SIGNOFF PARTIAL``, 4 passed, and its equivalence proof exit 0 after 19 s
   * - dd94d2d (release 1.6's build files; the derivative's early sign-off and equivalence proof in its part)
     - sign-off S29's DRC and own checks
     - passed in 816 s; six-lane route 493 s; the derivative's part ended after 310 s, its early sign-off ``SIGNOFF PARTIAL``, 4 passed, and its equivalence proof exit 0 after 18 s
   * - a56816e (release 1.5's build files, six-lane checks four at a time)
     - nothing
     - passed in 1,656 s; six-lane route 967 s
   * - 2840b05 (checks one after another)
     - sign-off S28's own checks
     - passed in 1,941 s, over the 30 minutes
   * - 4881c7c (the bench beside the flow)
     - sign-off S23
     - passed in 1,719 s
   * - 2b9cab1 (release 1.4's build files)
     - nothing
     - passed in 1,380 s
   * - 44c8e3b (release 1.3's records)
     - nothing
     - passed in 1,449 s
   * - 8e8893c (release 1.3's build files)
     - sign-offs S21 and E5
     - passed in 1,440 s
   * - ef8eca3 (before the port buffer fix)
     - nothing
     - passed in 1,546 s
   * - f943707 (release 1.2)
     - nothing
     - passed in 1,513 s

The run times of this release's CI are about half those of release 1.5's on the same flow (the six-lane route took 493 s against 967 s) with the same tool versions. The stage logs name no cause, and the figures are given as measured.
