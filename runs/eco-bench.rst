ECO bench run eco-bench
=======================

After release 1.1 was tagged, the ECO's bench patch gained three tests of interrupt bit 3, for weaknesses that the
1.1 notes list. The RTL patch and the layout are those of release 1.1. Commit d533c79 holds the new patch.

What was added
--------------

- Stops run: the pass with core stops enables bit 3 and clears it before ``PASS_START``. At each stop inside the
  pass, ``IRQ_STATUS`` is read while the core is stopped and after the restart, and ``PASS_COUNT`` last. While the
  count has not advanced, bit 3 must read clear and ``irq`` must not rise. The pass end is then timed against the
  bound of the interface note, and bit 3 must clear with one write and still read clear 40 cycles later. The test
  fails if no stop fell inside the pass, or if the pass ended during the stops.
- Apb run: ``presetn`` across a pass end. Short passes over 136 channel A samples are timed first, then in eight
  rounds the release of ``presetn`` moves from 6 cycles before to 2 after the pass end, and in six rounds
  ``presetn`` falls at the end or 2 to 14 pclk cycles after it. After each round bit 3 must be set exactly when
  ``PASS_COUNT`` reads 1, ``PASS_COUNT`` may read only 0 or 1, a release more than four dsp_clk cycles before the
  end must count the completion, and one at the end or later, or a fall at the end or later, must lose it.
- Every timed pass end: every second timed pass polls ``STATUS`` one pclk cycle later, so that a pass end meets
  both read phases over a run.

The bracket of the latency was also off by one cycle. A read whose access phase opens at edge N shows the level
left by edge N-1, so bit 4 fell at edge N-2 or N-1. The previous bench took N-1 or N, so a latency of 10 cycles,
one over the bound of 9, could not fail, and its cross-check of the first ``IRQ_STATUS`` read against ``irq`` failed
a design with one extra register stage, which meets the bound. Both are corrected.

Seen failing
------------

Each new check was run on copies of ``apb_regs.sv`` with a planted fault, in a scratch Verilator build with its own
clock gate model (not the sign-off's run). The previous bench passed on the first, third and fifth of these.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Run
     - First failing line of the new bench
   * - bit 3 set when a core stop is acknowledged inside a pass
     - stops
     - ``IRQ_STATUS bit 3 set by core stop 0 in mid-pass (1 while stopped, 1 after the restart)``
   * - the first snapshot after ``presetn`` sets nothing
     - apb
     - ``presetn released -40.0 ns from the pass end: PASS_COUNT 1, IRQ_STATUS bit 3 0``
   * - the compare ignores ``core_valid``
     - apb
     - ``presetn released -14.0 ns from the pass end: PASS_COUNT 0, IRQ_STATUS bit 3 1``
   * - seven extra pclk stages on ``irq_set[3]``
     - apb, stops
     - ``regular pass: IRQ_STATUS bit 3 set 10 to 11 cycles after STATUS bit 4 fell, bound 9``
   * - eight extra stages
     - apb, stops, reset_alone
     - fails in all three runs

With one or six extra stages (a true worst latency of 9, the bound) the new bench passes, as it should. With seven
extra stages the reset_alone run still passes, because it times only one pass, so its fall is known to two edges
and a latency one over the bound is caught only in one of the two phases.

Result
------

The bench's own worst latencies from the fall of ``STATUS`` bit 4 are 2 to 3 cycles to bit 3 and 3 to 4 to
``irq`` in the apb run (six timed passes, three with delayed polling), and 3 to 4 and 4 to 5 in the stops run,
against 9 and 10. The additions cost about 107 us of simulated time in the apb run, a few tenths of a second.

The sign-off of the ECO configuration was run whole on commit d533c79, in a clean checkout beside the locked limits,
on a copy of the build folder of run signoff-1.1 in which only the ECO's patched sources were made again (the
testbench file alone differs; the patched RTL, the synthesis and the layout are the same files). It gives
**SIGNOFF PASS** with 31 checks, in 43 minutes. The result lines are in ``eco-bench/console.txt``.

::

    PASS  bench        18 of 18 items passed, 329 s
    PASS  gatesim      24 of 24 items passed, 1674 s
    PASS  mutants      2 of 2 items passed, 1893 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dronne_ais-eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (run release-1.1)
     - this run
   * - bench runs, simulated in all
     - 40.8 s
     - 27.2 s
   * - line and branch coverage
     - 99.0%, 96.8%
     - 99.0%, 96.8%
   * - mutants killed, all and control
     - 93%, 85%
     - 93%, 85%

The two runs' times were taken on one machine under different loads, so they don't measure the additions. Every
other figure of the run equals that of run release-1.1, and the five mutant survivors are the same.

Weaknesses that remain
----------------------

- Within one pass the fall of bit 4 is known only to two edges, and the bench times 8 passes in all.
- The stops inside a pass last 0.5 to 3 us, far less than the 0.8 ms that the interface note allows.
- A core reset swept across the completing cycle, ``presetn`` during a core stop or under sample traffic, and
  ``presetn`` cutting the ``PASS_START`` request itself are not tested.
- The ``presetn`` sweep positions rest on a constant of 4.5 dsp_clk cycles from the ``PASS_START`` edge to the pass
  end beyond ``PASS_CYCLES``, taken from a scratch probe. The sweep checks that both outcomes occur, but each
  position runs once on one seed.
- "Set once" is checked by a clear and a read 40 cycles later, not by counting ``irq`` pulses over a long window.
