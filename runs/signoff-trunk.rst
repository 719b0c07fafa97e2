Whole sign-off run with the inverter trunk
==========================================

Run ``signoff-trunk``: ``make signoff THREADS=8`` from an empty build folder at commit 526e7c0, which holds the
clock trunk of ``clock-trunk.rst`` (commit a7006e6) and a ``[[retimed]]`` list of the units whose registers the
comparison with the RTL could not pair. It took 90 minutes. The console lines are in ``signoff-trunk/console.txt``.
The flow reproduced the trial ``trunk-final`` exactly (dsp_clk 4.007 to 4.417 ns in the final stage).

What the run gave
-----------------

::

    FAIL  rtl
            fail registers: 3016 of 5259 registers' next states differ from the RTL: u_remodulator.multiplier[2], ...
            fail macros: 50 of 468 macro inputs differ from the RTL: u_msg_buffer.msg_ram.u_macro/addr0[0], ...
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dronne_ais (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, with the new trunk in the layout: timing in both modes at every corner, electrical
limits, clocks, DRC (3 of 3), LVS (11 of 11), antennas, the grid, IR drop, crossings, equivalence with the
synthesized netlist, bench, coverage, mutants and gate-level simulation.

The retimed list
----------------

With six units listed, the check compared 5,259 registers in place of 12,837 and failed 3,016 of them, and 50 macro
inputs in place of 9. The registers downstream of the listed ones, in the remodulator among others, now differ in
the random runs, most likely because the unpaired registers start them from unrelated states. The list was taken
out again (commit 0d3c2ce), so the check stands as in ``signoff-whole.rst``: 642 registers and 9 macro inputs, both
in ``signoff/pending``.

Own checks
----------

Scan shift, the four-state reset check, the core reset release (edge 3 of 4) and the outline (46.11% at the
floorplan, 48.04% routed, 4.000) pass. The clock-tree check fails on dsp_clk insertion only::

    clock dsp_clk: 10822 sinks (15 macro clock pins, 124 ungated), insertion 4.417 ns (limit 3.5) at
    u_corr_bank.g_group[1].g_lane[6].u_lane.metric[11]$_DFFE_PP_/CLK, skew 0.410 ns (limit 0.6)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-whole (60dfd86)
     - This run
   * - setup slack, ss_100C_1v60, func
     - +0.251 ns
     - +0.311 ns
   * - hold slack, ff_n40C_1v95
     - +0.136 ns
     - +0.139 ns
   * - worst removal, ff_n40C_1v95
     - +0.157 ns
     - +0.159 ns
   * - dsp_clk insertion and skew, own check
     - 5.584 ns, 0.226 ns
     - 4.417 ns, 0.410 ns
   * - dsp_clk mean arrival at ss, sign-off's clock skew
     - 5.25 ns, 0.265 ns
     - 4.14 ns, 0.323 ns
   * - placed cells, cell area, utilization
     - 76,013, 919,033 um2, 47.9%
     - 75,334, 926,464 um2, 48.0%
   * - IR drop, power
     - 0.44%, 168 mW
     - 0.44%, 169 mW (SRAMs typical only, estimates)
