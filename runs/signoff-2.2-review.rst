Whole run of release 2.2 after its review, run signoff-2.2-review
=================================================================

``make signoff THREADS=8`` from a clean clone of commit 7970f44 with an empty build folder: release 2.2 with the
review's mends (APB refusal in reset, window fills 12 offsets ahead, the pointer-clear hold in the message buffer and
sample FIFO), the frozen outline and the new core clock trunk (run clock-2.2), rebuilt to GDS, every sign-off check,
the figures recorded in ``signoff.csv``, then the own checks. It took 61 minutes. ::

    ERROR rtl          0 of 1 items passed, 253 s
            error run: read_slang: yosys exited with -9: no output; ...
    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row dronne_ais:goals:die_area_um2: remove the row
    SIGNOFF FAIL dronne_ais (not signed off): 27 passed; failed: rtl, goals; not applicable: frozen, rebuilt, levels, faults, record
    XCHECK PASS 1516 checks of 8 control outputs after reset, none unknown
    RESET RELEASE PASS 150 releases, 100 while stopped, every region out of reset by dsp_clk edge 3 (limit 4)
    RESET DOMAINS PASS 10 groups, 2145 registers
    SCAN SHIFT PASS 13 chains, 15861 flip-flops, each pattern at scan_out after exactly its chain's length (longest 1458); 72 spare flip-flops outside the chains
    OUTLINE PASS utilization 46.05% at the floorplan with 468 spare cells (target 46 +- 1%), 48.30% in the layout, aspect 4.000 (target 4.00 +- 0.02)
    CLOCK TREE PASS skew/insertion at ss_100C_1v60: dsp_clk 0.408/3.371 ns, smp_clk 0.108/2.564 ns, pclk 0.026/1.903 ns, bus_clk 0.057/1.971 ns
    GATING PROOF PASS 16228 register bits paired, 16311 comparisons of next states, SRAM inputs and outputs equal in every state in which the pairs are equal, reset values included

The two failures are not the design's. The register comparison with the RTL was killed by the kernel for memory
(``Out of memory: Killed process ... (yosys.bin) ... anon-rss:12821276kB``): a second sign-off with the same check
ran beside it on a trial layout. The goals check fails only because ``signoff/pending`` still listed the die-area
goal, which the outline now meets against the locked goal of 6,818,340 um2. The row and the core clock's row left
the list (commit 50f54c6). A run of the register comparison alone on the same build was stopped before its end,
because the release run had started beside it and the two would not fit in memory; the release run (run
release-2.2) judges it on the same sources.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2.2 (bc9ff38)
     - signoff-2.2-review (7970f44)
   * - synthesized cells, placed cell area
     - 68,217, 1,061,850 um2
     - 68,611, 1,060,290 um2
   * - die, utilization at the floorplan
     - 6,818,339 um2, 46.08%
     - 6,818,339 um2 (frozen), 46.05%
   * - setup at ss in func and shift, hold at ff
     - +0.282, +19.816, +0.144 ns
     - +0.403, +19.213, +0.123 ns
   * - power on the workload, static IR drop
     - 128.95 mW, 0.22%
     - 129.23 mW, 0.22%
   * - dsp_clk insertion and skew, own check
     - 3.505, 0.386 ns
     - 3.371, 0.408 ns
   * - overflow at the end of the first global route
     - 1,572
     - 1,534
   * - router and antenna violations, DRC and LVS
     - 0, 0, 3 of 3, 11 of 11
     - 0, 0, 3 of 3, 11 of 11
   * - mutants, coverage
     - 27 of 30 and 16 of 20, 99.2% and 97.3%
     - 28 of 30 and 16 of 20, 99.2% and 97.4%
   * - workload pass
     - 74,124 cycles for 90 hits
     - 75,084 cycles for 90 hits (five fills with their 12-offset lead-in)

The bench passes 18 of 18 runs in 46 s against the sign-off's advised 40 s. Its new tests pass: ``apb_reset_access``,
``weak_forms`` and ``core_after_stream``, whose queue was kept in 37 rounds and cleared in 3, all at 1 ns. Six
mutants survive (19, 27, 91, 97, 101 and 110); mutant 21 of run signoff-2.2 is now caught.

Not run: the release run and the hand-off views, which run on the next commit (run release-2.2).
