Whole sign-off run on the frozen layout
=======================================

Run ``signoff-whole``: ``make signoff THREADS=8`` from an empty build folder at commit 60dfd86. The
clock-trunk trials of ``clock-trunk.rst`` ran beside it, marked to be the first ended on a shortage of memory. It
took 110 minutes, with a peak of about 47 GB in use on the machine. The console lines are in
``signoff-whole/console.txt``.

What the run gave
-----------------

The run reached its verdict this time::

    FAIL  rtl          4 of 6 items passed, 5753 s
            fail macros: 9 of 468 macro inputs differ from the RTL: u_msg_buffer.msg_ram.u_macro/addr1[0], ...
            fail registers: 642 of 12837 registers' next states differ from the RTL: u_corr_bank.group_taps[0][48], ...
    PASS  drc          3 of 3 items passed, 6307 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row dronne_ais:record:run: remove the row
    SIGNOFF FAIL dronne_ais (not signed off): 28 passed; failed: rtl, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed: equivalence with the synthesized netlist, crossings, DRC and LVS on the merged GDS,
timing in both modes at every corner, electrical limits, the grid, IR drop, bench, coverage, mutants and gate-level
simulation. The run wrote its figures as the first rows of runs/signoff.csv.

The register comparison
-----------------------

Naming array bits as the RTL reader does brought the unpaired registers from 1,433 of 8,090 to 642 of 12,837.
points.txt in the check's folder shows what is left:

- 576 bits of the correlator window's ring and 36 of the broadcast taps exist on both sides under other names.
  These are two-dimensional arrays, and synthesis joins their rows where only constant indexes reach them, so
  ``ring[5][190]`` of the RTL has no partner and ``ring[0][192]`` of the netlist has none either.
- The stream unit's and the pass scheduler's state registers are recoded, and the message buffer's binary and Gray
  write pointers share bits, so their registers and the registers that they feed do not pair.
- 594 further registers (lane sums, products, CORDIC and Viterbi metrics) are not proved and rest on the check's
  random runs, which found no difference.

The equivalence checker proves the placed netlist equal to the RTL in CI, and the sign-off's own equiv check proves the final
netlist equal to the synthesized one, so these are pairing failures and not differences in function. The
next commit listed the affected units under ``[[retimed]]``, as the check's description allows for registers
that synthesis moved, so that they would rest on the random runs too. That made the check fail on more registers
(``signoff-trunk.rst``) and the list was taken back. Both rows stay open.

Own checks
----------

Scan shift (13 chains, longest 1,201), the four-state reset check, the core reset release (edge 3 of 4) and the
outline (46.11%, 4.000) pass. The clock-tree check fails on dsp_clk insertion, 5.584 ns against 3.5 ns, with
0.226 ns of skew.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - setup slack, ss_100C_1v60, func
     - +0.251 ns
   * - hold slack, ff_n40C_1v95
     - +0.136 ns
   * - dsp_clk mean arrival at ss, sign-off's clock skew
     - 5.25 ns, 0.265 ns
   * - router markers, DRC, LVS
     - 0, 3 of 3, 11 of 11
   * - IR drop, power
     - 0.44%, 168 mW (SRAMs typical only, estimates)
   * - cells after synthesis, placed cells, cell area, utilization
     - 59,955, 76,013, 919,033 um2, 47.9%
   * - line and branch coverage, mutants (all, control)
     - 98.6%, 96.7%, 90%, 85%
