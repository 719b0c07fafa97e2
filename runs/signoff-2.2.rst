Whole run of release 2.2, run signoff-2.2
=========================================

``make signoff THREADS=8`` from a clean clone of commit bc9ff38 beside the locked limits, with an empty build folder:
release 2.2's sources rebuilt to GDS, every sign-off check, the figures recorded in ``signoff.csv``, then the own
checks. The flow took 4 minutes and the sign-off 51. The clock gating proof stopped in its elaboration, on a
name that ``axis_out.sv`` used before declaring it; commit 1c80049 moves the declaration, and the proof and its
fault check then ran on that commit against the same build (the layout's netlist does not depend on the order of
declarations). ::

    SIGNOFF OPEN dronne_ais (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.8183e+06 (at most 6.5931e+06) [open: ...]
    XCHECK PASS 1516 checks of 8 control outputs after reset, none unknown
    RESET RELEASE PASS 150 releases, 100 while stopped, every region out of reset by dsp_clk edge 3 (limit 4)
    RESET DOMAINS PASS 10 groups, 2145 registers
    SCAN SHIFT PASS 13 chains, 15859 flip-flops, each pattern at scan_out after exactly its chain's length (longest 1458); 72 spare flip-flops outside the chains
    OUTLINE PASS utilization 46.08% at the floorplan with 468 spare cells (target 46 +- 1%), 48.32% in the layout, aspect 4.000 (target 4.00 +- 0.02)
    CLOCK TREE FAIL dsp_clk insertion 3.505 ns over 3.5

and on commit 1c80049, the same build::

    GATING PROOF PASS 16226 register bits paired, 16309 comparisons of next states, SRAM inputs and outputs equal in every state in which the pairs are equal, reset values included
    wrong_clock_enable: GATING PROOF FAIL 1536 comparisons differ from the reference, such as next:u_corr_bank.u_window.ring[1463], ...
    wrong_memory_enable: GATING PROOF FAIL 2 comparisons differ from the reference, such as u_msg_buffer.msg_ram.u_macro.csb1, ...

Every sign-off check passes but the die-area goal, which ``signoff/pending`` lists: the repairs no longer fit
release 1.0's outline at 46%. The register comparison with the RTL passes 7 of 7 items since the kept training is a
packed array (run signoff-2.2-first). The core clock's insertion delay misses the specification's 3.5 ns by 5 ps at a
lane register behind its gate (``u_corr_bank.g_group[0].g_lane[1].u_lane.segments[3]``), with a skew of 0.386 ns;
that miss stands in ``signoff/pending``, as in run signoff-2.2-first, where it was 3.589 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.0 (run release-2.0)
     - signoff-2.2-first (9eebb35)
     - signoff-2.2 (bc9ff38)
   * - synthesized cells, placed cell area
     - 60,664, 922,483 um2
     - 67,478, 1,055,500 um2
     - 68,217, 1,061,850 um2
   * - die
     - 6,593,083 um2
     - 6,818,339 um2
     - 6,818,339 um2
   * - setup at ss in func and shift, hold at ff
     - +0.432, +6.526, +0.128 ns
     - +0.243, not read, +0.132 ns
     - +0.282, +19.816, +0.144 ns
   * - power on the workload, static IR drop
     - 118.43 mW, 0.21%
     - 127.83 mW, 0.22%
     - 128.95 mW, 0.22%
   * - dsp_clk insertion and skew, own check
     - 3.413, 0.368 ns
     - 3.589, 0.420 ns
     - 3.505, 0.386 ns
   * - router and antenna violations, DRC and LVS
     - 0, 0, 3 of 3, 11 of 11
     - 0, 0, 3 of 3, 11 of 11
     - 0, 0, 3 of 3, 11 of 11
   * - mutants, coverage of lines and branches
     - 26 of 30 and 17 of 20, 99.0% and 96.8%
     - 27 of 30 and 16 of 20, 99.2% and 97.3%
     - 27 of 30 and 16 of 20, 99.2% and 97.3%
   * - pass figures of the workload
     - 65,383 cycles, 40 hits, ratio 0.60
     - 74,124 cycles, 90 hits, ratio 0.40
     - 74,124 cycles, 90 hits, ratio 0.40

Power stays under the target of 136.5 mW, 128.95 mW against 118.43 mW in release 2.0: the bank's new registers and
the false hits of the other preamble forms, which burst processing now takes, cost about 10 mW. The first global
route ended with an overflow of 1,572 tracks on 1,430 gcell edges, none short of tracks, and detailed routing with
no violation. The SRAMs' timing and power rest on the kit's typical-only views and are estimates.

What was not run: the sign-off command's release run and ``make views``, whose abstract comparison with release
1.0's table cannot pass on the grown outline. No hand-off views of release 2.2 exist.
