Whole sign-off run with the new balancing target
================================================

Run ``signoff-balance``: ``make signoff THREADS=8`` from an empty build folder at commit d95d866, which takes the
core clock's balancing target afresh in every round (``clock-balance.rst``) on the RTL of commit 264d5fd. The flow
took 14 minutes and the sign-off 70. The console lines are in ``signoff-balance/console.txt``. The flow reproduced
the trial ``balance-free`` exactly (4.019 ns of dsp_clk insertion in the final stage).

What the run gave
-----------------

::

    PASS  rtl          7 of 7 items passed, 3509 s
    PASS  mutants      2 of 2 items passed, 4167 s
    SIGNOFF PASS dronne_ais: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check of the sign-off passed, in both modes and at every corner; the sign-off's own verdict is SIGNOFF PASS.
The N/A checks had nothing to judge: no frozen start, no rebuilt view, no hardened block, no fault list, and the
record check writes figures (``--record``) without comparing them. The register comparison with the RTL rests on
the random runs for part of its compare points, as the check allows.

The project's own clock-tree check still fails, so the block is not ready for release as a whole::

    clock dsp_clk: 10822 sinks (15 macro clock pins, 124 ungated), insertion 4.019 ns (limit 3.5) at
    u_sample_buffer.sample_ram_1.u_macro/clk0, skew 0.349 ns (limit 0.6)

The other own checks pass: four-state reset, core reset release (edge 3 of 4), scan shift (13 chains, longest
1,201) and the outline (45.94% at the floorplan, 47.80% routed, aspect 4.000).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-packed (264d5fd)
     - This run
   * - setup slack, ss_100C_1v60, func
     - +0.590 ns
     - +0.137 ns, u_viterbi.held_error[16] to u_viterbi.unwrapped[19]
   * - setup slack, ss_100C_1v60, shift
     - +6.94 ns
     - +7.02 ns
   * - hold slack, ff_n40C_1v95
     - +0.139 ns
     - +0.144 ns
   * - worst removal, ff_n40C_1v95
     - not read
     - +0.145 ns
   * - dsp_clk insertion and skew, own check
     - 4.357 ns, 0.233 ns
     - 4.019 ns, 0.349 ns
   * - sign-off clock latency and skew
     - 4.04 ns, 0.282 ns
     - 3.66 ns, 0.322 ns
   * - cells after synthesis, placed cells
     - 60,196, 77,626
     - 60,196, 75,231
   * - cell area, utilization routed
     - 937,392 um2, 48.01%
     - 923,636 um2, 47.80%
   * - IR drop, power
     - 0.44%, 170 mW
     - 0.44%, 169 mW (SRAMs typical only, estimates)
   * - lines, branches, mutants
     - 98.6%, 96.7%, 90% and 85%
     - 98.6%, 96.7%, 90% and 85%

The setup margin fell by 0.45 ns, with 0.12 ns more skew in the tree. The worst path, read again after the run
with the router's timer on the final DEF and its max-corner parasitics at ss_100C_1v60 (slack +0.112 ns there),
launches from ``u_viterbi.held_error[16]`` on ``trunk_tap_45``, the latest east tap without delay cells, at
3.958 ns, and captures at ``u_viterbi.unwrapped[19]`` on ``trunk_tap_33`` at 3.414 ns after the edge, behind one
delay cell. The spread that the balancing leaves between taps thus falls on this path. It still meets.
