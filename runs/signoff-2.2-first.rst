First layout of release 2.2, runs place-2.2-first and signoff-2.2-first
======================================================================

Release 2.2 carries seven repairs of release 2.0 (``bench-2.2.rst``). Its first layouts decided the outline, the
scan chain bound and one RTL change, and showed one miss of the clock tree that stays open.

Outline and scan chains (place-2.2-first)
-----------------------------------------

On release 1.0's outline, the repaired netlist (the preamble-form repair without the bin-edge merge, 68,283 cells
and 15,877 registers after synthesis against 60,672 and 13,517) failed the CI floorplan check, flow through global
placement at 4 threads::

    utilization 47.53% at the floorplan with scan flip-flops and taps, 48.96% placed
    MISS floorplan utilization 47.53%, target 46%
    MISS chain 0 has 1460 flip-flops, over 1212
    chains on dsp_clk: [1460, 1460, 1460, 1460, 1460, 1460, 1460, 1460, 1452]
    FLOORPLAN CHECK FAIL

The preamble-form repair adds about 100,000 um2 of cells (the bank keeps the best lane's training for the last
twelve offsets, 1,440 registers, and each lane has the start flag's conjugate sums) and about 2,300 core
flip-flops. The outline is therefore sized again at 46% and 4:1 from the netlist (``flow/floorplan.tcl``), with
release 1.0's pin edges, order and offsets and the north pins moved up with the edge, and the core chains are held
to 1,475, since a tenth core chain would need new scan ports. The same netlist then gave::

    FLOORPLAN core 5202.14 x 1283.84 um, die 5222.38 x 1305.60 um, 6818339 um2
    FLOORPLAN 185 signal pins placed as in release 1.0's abstract, those on the north edge 21.76 um higher
    utilization 45.99% at the floorplan with scan flip-flops and taps, 47.45% placed
    FLOORPLAN CHECK PASS

The die-area goal of 6,593,100 um2 is missed and stands in ``signoff/pending``.

Whole run at commit 9eebb35 (signoff-2.2-first)
-----------------------------------------------

``make signoff THREADS=8 RECORD=`` from a clean clone of commit 9eebb35 (the repaired sources with the bin-edge
merge), beside the locked limits. A run of commit e9d4958, without the bin-edge merge, was stopped during its
sign-off before this one, to leave the memory to it. ::

    SIGNOFF FAIL dronne_ais (not signed off): 27 passed; failed: rtl, record; open: goals; not applicable: frozen, rebuilt, levels, faults
    FAIL  rtl          5 of 6 items passed, 3129 s
            fail registers: 56 of 15715 registers' next states differ from the RTL: u_corr_bank.best_form[0], ...
            note: 162 registers of the RTL have no partner: u_corr_bank.kept_training[6][16], ...
    CLOCK TREE FAIL dsp_clk insertion 3.589 ns over 3.5

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.0 (run release-2.0)
     - signoff-2.2-first
   * - synthesized cells, cell area placed
     - 60,664, 922,483 um2
     - 67,478, 1,055,500 um2
   * - die
     - 6,593,083 um2
     - 6,818,339 um2
   * - setup at ss, hold at ff (func)
     - +0.432, +0.128 ns
     - +0.243, +0.132 ns
   * - power on the workload, static IR drop
     - 118.43 mW, 0.21%
     - 127.83 mW, 0.22%
   * - dsp_clk insertion and skew, own check
     - 3.413, 0.368 ns
     - 3.589, 0.420 ns
   * - global route overflow, router and antenna violations
     - 297, 0, 0
     - 3,359, 0, 0
   * - mutants, coverage of lines and branches
     - 26 of 30 and 17 of 20, 99.0% and 96.8%
     - 27 of 30 and 16 of 20, 99.2% and 97.3%

Cause and fix of the register comparison. Synthesis joined the rows of the bank's ``kept_training`` array, so the
netlist's names of its 216 bits did not follow the RTL's rows, and every register fed from it was unproved. The
array is declared packed since commit bc9ff38, as the arrays of commit 264d5fd were. The ``record`` failure is
this run's own: it ran without recording, so it compared its figures with release 2.0's.

The core clock's insertion delay. The latest sink is a read register of ``sample_ram_3``, and the balance's target,
the latest tap that has no delay cell, is 3.56 ns on extracted wires (3.62 ns on the placement's estimate), where
release 2.0's tree stood at 3.41 ns. At the clock stage of this run, on its placed database, four variants of the
trunk's settings (taps split above 160 sinks instead of 240, logic taps 260 um apart instead of 320, leaves of 18
sinks instead of 24, spine segments of 1,400 and 1,000 um instead of 2,000) left the target at 3.62 to 3.75 ns. The
miss stands in ``signoff/pending`` with its cause not found.

Own checks: ``XCHECK PASS``, ``RESET RELEASE PASS``, ``RESET DOMAINS PASS 10 groups, 2145 registers``,
``SCAN SHIFT PASS 13 chains, 15859 flip-flops ... (longest 1458)``, ``OUTLINE PASS utilization 46.04%``. The clock
gating proof did not run, because its reference patch no longer applied to the repaired correlator (mended in commit
a1b82d0, after this run's commit).
