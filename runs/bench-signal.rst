Bench tests of the preamble forms, bin edges and residual rule, run bench-signal
================================================================================

Three tests were added to the bench for three faults of release 2.0's signal path: three of the four on-air forms of
the preamble are never found, clean bursts just below an edge between two lanes' bins are missed or cancelled
poorly, and an identical frame a whole number of buffer laps after a decoded one is dropped as a residual. The tests
are written from the behaviour that the specification will state after the repair, and each fails on release 2.0.
The run is the sign-off's design and bench checks on commit 99b6aa4, which holds release 2.0's RTL.

Cases
-----

``model/generate_signal_cases.py`` writes the cases. The burst generator now takes the first training bit, the NRZI
level before it and M.1371 ramps of 8 bits (a ramp-up at that level and an unmodulated ramp-down, both raised
cosines). The expected messages are made from the bursts themselves, because the model of release 2.0 shares the
faults.

.. list-table::
   :header-rows: 1

   * - Case
     - Bursts
     - Model of release 2.0
   * - ``preamble_forms``
     - one clean burst of each form, 800 LSB with 2 LSB rms noise per component, each within 100 Hz of its own lane's
       centre, two on each channel 1,010 and 1,410 samples behind the write position
     - sends 1 of 4
   * - ``bin_edge_zero``, ``bin_edge_outer``
     - noise-free, 601 LSB at -29.63 Hz and 333 LSB at 1,468.58 Hz, first training sample at channel sample 197
       after 1,198 samples
     - sends both; the first is taken in lane 4 and its subtraction leaves two failed hits
   * - ``bin_edge_phases``
     - noise-free, 800 LSB, 35.5 Hz below the edge at 0 Hz on channel A and 37.5 Hz below the one at 1,500 Hz on
       channel B, at phases found by ``--search 200`` (3 misses in 200 bursts)
     - sends neither
   * - ``residual_laps``
     - one clean burst on channel A and the identical frame 2,048 and 3,074 samples later, one pass for each
     - sends 2 of 3, the third dropped as a residual

Every test requires each expected message exactly once, with its start within two samples, no other message,
``MSG_SENT`` and ``MSG_COMMITTED`` equal to the messages received, and ``MSG_RESIDUAL`` at 0. ``bin_edge`` also
requires ``BURSTS_FAILED`` at 0, because a clean burst alone at a lane centre leaves no failed hit in the model
(86 of 86 bursts at 601 and 800 LSB with a threshold of 6,000).

Results on release 2.0
----------------------

.. list-table::
   :header-rows: 1

   * - Test (run it joins)
     - Simulated
     - Lines printed
   * - ``preamble_forms`` (l1_l2)
     - 0.80 ms
     - ``preamble_forms pass 0: 15 hits processed, 14 failed, 0 residual, 1 committed`` and three messages not
       received, those of training from 0 after -1, from 1 after +1 and from 1 after -1
   * - ``bin_edge`` (outer_lane)
     - 1.01 ms
     - ``bin_edge_zero: BURSTS_FAILED 2, a clean burst alone at a lane centre leaves none``; ``bin_edge_outer``
       passes; both messages of ``bin_edge_phases`` not received and ``BURSTS_FAILED 3``
   * - ``residual_laps`` (collisions)
     - 0.80 ms
     - ``residual_laps pass 2: 1 hits processed, 0 failed, 1 residual, 0 committed``, the third copy not received,
       and ``MSG_RESIDUAL 1``

The core's counts equal the model's in every pass.

To see the tests pass where release 2.0 is right, we also fed control copies of the cases (not committed): every
form changed to training from 0 after +1 (8 hits, 4 failed, 4 committed), the two ``bin_edge_phases`` bursts moved
to their lanes' centres (2 hits, 0 failed, 2 committed), and the third ``residual_laps`` copy moved 10 samples
later (committed in its pass). Each passes every check of its test.

Bench time
----------

The sign-off's bench took 39.4 s for the twelve runs before the tests, and 41.0 s and 39.0 s in two runs after
them, on a machine shared with other jobs. The tests add 2.62 ms to about 35 ms of simulated time, which is about
2.9 s at the bench's usual speed, so the bench stays under the 40 s of the sign-off only on a lightly loaded
machine.

Not run or weak
---------------

- The fixed bin-edge bursts decode on release 2.0 in this rendering of the ramps, so they do not show the missed
  start flag, and ``bin_edge_outer`` is taken in lane 6, not in the lane across the edge.
- The M.1371 standard leaves the ramps' modulation open. The cases take one choice, and a burst so close to a bin
  edge depends on such details to a fraction of a sample.
- The forms are fed two on a channel and decoded in one pass, not alone in the processing window.
- Cancellation near a bin edge is judged only by the failed hits that a lone burst leaves. Stacks of a strong and a
  weak burst at a bin edge are not fed.
- The tests have not been run on repaired RTL, and the model's correlator reference and residual rule still hold
  release 2.0's behaviour.
