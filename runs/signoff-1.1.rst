Whole run signoff-1.1
=====================

The whole run of release 1.1: ``make signoff THREADS=8`` from a clean checkout of commit 5b45afa with an empty build
folder, beside the locked limits, in 97 minutes. It rebuilt release 1.0 and signed it off, then built the
ECO on the 1.0 database and signed it off with its own configuration, and ran the own checks on each layout. The
result lines are in ``signoff-1.1/console.txt``, and both configurations' figures in ``signoff.csv``.

::

    SIGNOFF PASS dronne_ais: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dronne_ais-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.0 gives the figures of run signoff-west again, to the last digit, and every own check passes on its
layout.

The ECO
-------

The ECO configuration gives **SIGNOFF PASS** with 30 checks, the frozen check (6 of 6 items) and the lock check
among them. Against the 1.0 final layout no cell moved, was resized or was removed (fill aside), and pins, pin order,
outline and clock tree are unchanged but for the two new pclk sinks. The goals on the frozen figures pass: 239
cells added (189 cone cells, two scan flip-flops and 48 slew buffers on the new nets) against at most 239, and 445
nets rerouted. Equivalence with the patched synthesis and the register comparison with the patched RTL pass, the
bench passes with the patched testbench in all 12 runs, and the five mutant survivors are those of release 1.0
(runs/signoff-west.rst), none in the new logic. Every own check passes on the ECO layout: the four-state check and
the core reset release on the patched RTL, the scan shift through all 13 chains at 13,517 flip-flops (pclk chain
591), the outline and the clock tree.

After the run, ``make views`` built the 1.1 hand-off views from this build and read each back, and the abstract's
outline and 187 pins equal those of release 1.0:

::

    ABSTRACT PASS outline 5135.44 x 1283.84 um and 187 pins equal to build/handoff-1.0/dronne_ais.lef
    VIEWS PASS build/handoff

The layout picture ``layout.png`` is this run's ECO layout, drawn by ``make eco-picture``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 in this run
     - ECO in this run
   * - setup at ss, func
     - +0.488 ns
     - +0.488 ns
   * - setup at ss, shift
     - +6.939 ns
     - +6.861 ns
   * - hold at ff, func
     - +0.121 ns
     - +0.120 ns
   * - hold at ff, shift
     - +0.073 ns
     - +0.075 ns
   * - pclk skew and insertion, own check at ss
     - 0.023 ns, 1.638 ns
     - 0.030 ns, 1.653 ns
   * - static IR drop, power
     - 0.44% (7.88 mV), 170.69 mW
     - 0.44% (7.88 mV), 170.71 mW
   * - placed cells, cell area
     - 75,486, 927,691 um2
     - 75,725, 929,102 um2
   * - cells added, moved, resized, removed
     - not applicable
     - 239, 0, 0, 0
   * - nets rerouted
     - not applicable
     - 445
   * - scan flip-flops, pclk chain
     - 13,515, 589
     - 13,517, 591
   * - lines and branches covered
     - 98.6%, 96.7%
     - 99.0%, 96.8%
   * - mutants caught
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - DRC, LVS, router violations
     - 3 of 3, 11 of 11, 0
     - 3 of 3, 11 of 11, 0

Not run
-------

The sign-off command's release run on the ECO configuration (``signoff run signoff/dronne_ais_eco.toml --release``)
was not made in this session, so release 1.1 is not tagged yet. The hand-off views of the ECO were built from this
run's build with ``make views`` after the run.
