Whole run signoff-2.0
=====================

The whole run of release 2.0: ``make signoff THREADS=8`` from a clean checkout of commit f33a591 with an empty build
folder. The flow, the sign-off and the own checks ran in one call. The sign-off command of that call was killed by
the machine's memory limit about 16 minutes in, after 10 checks had passed, because two clock gating proofs started
beside it took 20 GB each. The own checks of the call then ran and passed. The sign-off was then run again on the
same build, alone (``signoff run signoff/dronne_ais.toml -D build=build -j 12 --record``), and that run's result is
the one below. Between the two, a hand-off abstract was written from this build with another thread count, which
rebuilt the route and final stages, and they were built again at 8 threads; the final stage's reports are those of
the first build to the last digit (core clock 3.045 to 3.413 ns, skew 0.368 ns).

::

    SIGNOFF PASS dronne_ais: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    XCHECK PASS 1516 checks of 8 control outputs after reset, none unknown
    RESET RELEASE PASS 150 releases, 100 while stopped, every region out of reset by dsp_clk edge 3 (limit 4)
    SCAN SHIFT PASS 13 chains, 13517 flip-flops, each pattern at scan_out after exactly its chain's length (longest 1201); 60 spare flip-flops outside the chains
    OUTLINE PASS utilization 45.79% at the floorplan with 390 spare cells (target 46 +- 1%), 47.78% in the layout, aspect 4.000 (target 4.00 +- 0.02)
    CLOCK TREE PASS skew/insertion at ss_100C_1v60: dsp_clk 0.368/3.413 ns, smp_clk 0.074/2.791 ns, pclk 0.046/1.692 ns, bus_clk 0.031/2.044 ns
    ABSTRACT PASS outline 5135.44 x 1283.84 um at origin 0 0, 187 pins with their shapes and order, equal to release 1.0 (commit 660ad61)

The abstract line comes from ``flow/lef_compare.py`` on the abstract written from this build's final layout. The
clock gating proof was not part of the run (``runs/gating-proof.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (run signoff-1.1)
     - release 2.0 (this run)
   * - power at tt on the workload
     - 170.694 mW
     - 118.43 mW
   * - clock, sequential, combinational, macro power
     - 27.19, 48.06, 30.46, 64.98 mW
     - 22.35, 33.07, 30.06, 32.96 mW
   * - setup at ss, func and shift
     - +0.488 ns, +6.939 ns
     - +0.432 ns, +6.526 ns
   * - hold at ff, func and shift
     - +0.121 ns, +0.073 ns
     - +0.128 ns, +0.128 ns
   * - dsp_clk insertion and skew (own check)
     - 3.243 ns, 0.293 ns
     - 3.413 ns, 0.368 ns
   * - static IR drop
     - 0.44% (7.88 mV)
     - 0.21% (3.82 mV)
   * - synthesized cells, registers
     - 60,196, 13,515
     - 60,672, 13,517
   * - placed cells, cell area
     - 75,486, 927,691 um2
     - 77,357, 922,483 um2
   * - utilization at the floorplan
     - 45.94%
     - 45.79% with the spare cells
   * - global route overflow (first route)
     - 697
     - 297
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - mutants, all and control
     - 93%, 85%
     - 87%, 85%
   * - coverage, lines and branches
     - 99.0%, 96.8%
     - 99.0%, 96.8%

The layout has 26 clock gates in 239 copies, and 30 spare groups of 13 cells. The power by unit and kind is in
``power-2.0-table.rst``, from the same generator as ``power-1.0-table.rst``.

What was not run or not met
---------------------------

- The clock gating proof is undecided (``signoff/pending``).
- ``make views`` was not run as a whole on this build; only the abstract was written and compared.
- The lock check is not applicable in a clone outside the project folder, since it has no lock to compare; in the
  project's own folder ``signoff lock`` gives LOCK PASS on the same commit's tree.
