Bench of the release 2.2 repairs, run bench-2.2
===============================================

Release 2.2 repairs seven faults of release 2.0. Each fault has a test of its own, and each test was run twice: on
release 2.0's RTL with the new bench (the sign-off's design and bench checks, or the own check for the reset-domain
fault), where it must fail for the fault's reason, and on the repaired sources of commit 9eebb35, where it must pass.
The cases come from the model (``model/generate_signal_cases.py``, ``model/generate_stream_cases.py``), and the
first three tests are described with their cases in ``bench-signal.rst``.

.. list-table::
   :header-rows: 1

   * - Fault, test (run it joins)
     - Release 2.0's RTL
     - Commit 9eebb35
   * - three preamble forms never found, ``preamble_forms`` (l1_l2)
     - ``preamble_forms pass 0: 15 hits processed, 14 failed, 0 residual, 1 committed``, and the messages of training
       from 0 after -1, from 1 after +1 and from 1 after -1 not received
     - ``preamble_forms pass 0: 17 hits processed, 13 failed, 0 residual, 4 committed``, pass
   * - bursts below a bin edge, ``bin_edge`` (outer_lane)
     - ``bin_edge_zero: BURSTS_FAILED 2, a clean burst alone at a lane centre leaves none``;
       ``bin_edge_phases: expected message 431053ff 000000c3 0000c2bf not received``, likewise 66103363, and
       ``BURSTS_FAILED 3``
     - ``bin_edge_zero``, ``bin_edge_outer``: 1 hit, 0 failed, 1 committed; ``bin_edge_phases``: 2 hits, 0 failed,
       2 committed; pass
   * - a frame a whole number of buffer laps later dropped, ``residual_laps`` (collisions)
     - ``residual_laps pass 2: 1 hits processed, 0 failed, 1 residual, 0 committed``, message 451033ce not received
     - each of passes 0 to 2: 2 hits, 1 failed, 0 residual, 1 committed; pass
   * - a message ending in 0x8000_0000 taken for a cut packet, ``abort_payload`` (l1_l2)
     - ``the receiver took the 12-byte message 1 times and the 16-byte one 2 times``
     - pass
   * - presetn overlapping a joint core and stream reset, ``presetn_overlap`` (reset_alone)
     - ``stream: message 6540bca2 sent where an abort packet was due``, ``the receiver takes a packet of 6 words, 2
       of them cut before packet 6540bca2``, ``the message decoded after the resets reached the receiver 0 times``
     - pass
   * - power-on in mid-packet, ``power_on_cut`` (reset_min)
     - ``power-on reset in mid-packet: no abort packet within 2000 ns``, ``1 packets taken by the receiver, the new
       message 0 times``
     - pass
   * - a reset of one domain tearing what it must keep, ``make check-reset-domains``
     - ``RESET DOMAINS FAIL 8 of 9 groups``, each failing register named with its path, for example
       ``smp_rst_n -> ... -> u_sample_fifo.entry[0][0]``
     - ``RESET DOMAINS PASS 10 groups, 2145 registers``

The whole bench on commit 9eebb35 gives ``PASS bench 18 of 18 items passed`` with ``bench_pass_cycles=74124``,
``bench_pass_bursts=90`` and ``bench_reset_run_cycles=47251`` (release 2.0: 65,383, 40 and 45,539). The pass-time
ratio is 74,124 / (49,152 + 1,500 x 90) = 0.40 against the limit of 1.10. Every test of release 2.0's bench also
changed its expectations where the stream's framing changed: the stream monitor now takes packets as the
interface note's receiver does, and every test that begins with a power-on first takes the abort packet that
follows it. On release 2.0's RTL every one of the twelve runs therefore fails, first on
``power-on reset: no abort packet within 2000 ns``.

The reset run
-------------

With the new framing the 200-reset run failed at its own seed 2 with ``SMP_DROPPED rose by 10 with the source
below the drain rate``. The cause is in the bench: after the reset-free stretch the run's core resets follow each
other within a few tens of nanoseconds, the core reads almost nothing for about 16 us, and the FIFO fills from the
25% source, which the specification allows (a full FIFO drops and counts). Release 2.0 passed the same seed only by
a margin of two entries (62 of 64), and seed 40 failed on release 2.0 too (``SMP_DROPPED rose by 6``). The run now
waits eight core cycles after each core reset of its list. Seeds 2, 13, 24 and 40 to 52 then pass, in 45,352 to
48,210 core cycles against the limit of 50,000.

What is not met
---------------

- The twelve runs took 47 s together in this run on a loaded machine (53 and 57 s in others), against the 40 s that
  the sign-off advises, so mutants and gate-level runs take longer. Release 2.0's bench took 37.5 s. The preamble
  forms raised the false hits three to four times (the single case processes 29 hits for one message, against 8),
  which lengthens every pass with bursts, and the new tests add about 3 ms of simulated time.
- Cancellation near a bin edge stays about 3.6 dB worse than at a lane centre (model test
  ``test_cancellation_near_edges_as_at_centres``, kept as an expected failure): the bench's ``bin_edge`` test requires only that a lone
  clean burst leaves no failed hit.
- Form 3 (training from 1 after level -1) needs about 1.5 dB more signal than the other forms, and a weaker burst of
  forms 2 and 3 at a subtracted burst's start may only be found in a later pass. No bench test holds these.
