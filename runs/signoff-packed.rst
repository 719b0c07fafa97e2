Whole sign-off run with packed arrays
=====================================

Run ``signoff-packed``: ``make signoff THREADS=8`` from an empty build folder at commit 264d5fd, which declares the
arrays whose rows synthesis joined as packed arrays. The flow took 15 minutes and the sign-off 68 minutes on this
machine. The console lines are in ``signoff-packed/console.txt``.

Cause
-----

The register comparison with the RTL had left 642 registers unpaired in ``signoff-whole`` and ``signoff-trunk``.
Synthesis joins rows of unpacked arrays that only constant indexes reach (``ring[1][192]`` for the RTL's
``ring[5][0]``), as its manual states for the register policy ``keep`` with bit naming; the RTL readers of the
sign-off do not. A comparison of register names, between a synthesis of commit 31e56dc and the same RTL read by
Yosys with ``read_slang``, flattened, found 1,332 netlist registers without a name in the RTL: the correlator
window's ring (1,152), the broadcast registers ``group_taps``, ``group_index``, ``group_first`` and
``group_last`` (102), the stage arrays of every synchronizer (60) and four tap arrays and two decision arrays of
the Viterbi detector (18). After commit 264d5fd the same comparison pairs every register of the netlist; the 39
RTL registers left are ones that nothing reads, which synthesis removes.

The register policy's list option (``-like``) was tried first with the names of the RTL's bits: synthesis took
the joined rows as the listed places and wrote the same netlist, so it was not used.

No function changed. A bench, coverage and mutant run of the new RTL, before this run, gave the same pass cycles
(65,383 for 40 bursts) and reset-run cycles (45,539) as ``signoff-trunk``, and the same six surviving mutants. An
equivalence proof of the new netlist against the old RTL ended undecided (3,158 registers without a partner by
name), so it proves nothing either way and is not counted.

What the run gave
-----------------

::

    FAIL  rtl          7 of 9 items passed, 3496 s
            fail pending/registers: nothing fails under the pending row dronne_ais:rtl:registers: remove the row
            fail pending/macros: nothing fails under the pending row dronne_ais:rtl:macros: remove the row
            note: not a full proof: 709 of 41087 compare points rest on 20000 random cycles (...)
    SIGNOFF FAIL dronne_ais (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

The register and macro-input comparisons with the RTL pass; the check failed only on the two pending rows that
now cover nothing, which were removed after the run. 709 of 41,087 compare points rest on the random runs, as the
check allows. Every other check passed.

Own checks
----------

Four-state reset, core reset release (edge 3 of 4), scan shift (13 chains, longest 1,201) and the outline (45.94%
at the floorplan, 48.01% routed, aspect 4.000) pass. The clock-tree check fails on dsp_clk insertion only::

    clock dsp_clk: 10822 sinks (15 macro clock pins, 124 ungated), insertion 4.357 ns (limit 3.5) at
    u_corr_bank.g_group[1].g_lane[5].u_lane.part_re[13]$_DFF_P_/CLK, skew 0.233 ns (limit 0.6)

That sink is near the pin: its tap carries 1.44 ns of delay cells. ``clock-balance.rst`` traces this to the
balancing target.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-trunk (526e7c0)
     - This run
   * - setup slack, ss_100C_1v60, func
     - +0.311 ns
     - +0.590 ns
   * - hold slack, ff_n40C_1v95
     - +0.139 ns
     - +0.139 ns
   * - dsp_clk insertion and skew, own check
     - 4.417 ns, 0.410 ns
     - 4.357 ns, 0.233 ns
   * - sign-off clock latency and skew
     - 4.14 ns, 0.323 ns
     - 4.04 ns, 0.282 ns
   * - cells after synthesis, placed cells
     - 59,955, 75,334
     - 60,196, 77,626
   * - die, core
     - 5,124.40 x 1,281.12 um
     - 5,135.44 x 1,283.84 um (6,593,083 um2), core 5,115.20 x 1,262.08 um
   * - cell area, utilization routed
     - 926,464 um2, 48.04%
     - 937,392 um2, 48.01%
   * - IR drop, power
     - 0.44%, 169 mW
     - 0.44%, 170 mW (SRAMs typical only, estimates)
   * - lines, branches, mutants
     - 98.6%, 96.7%, 90% and 85%
     - 98.6%, 96.7%, 90% and 85%
