Whole sign-off run on the frozen RTL
====================================

Run ``signoff-frozen``: ``make signoff THREADS=8`` from an empty build folder at commit 11edc49 (RTL of 104e264),
followed by ``signoff run --only drc,lvs -j 4`` on the GDS merged again at commit fee1eb2.

What the run gave
-----------------

The whole run did not finish. After 4,186 s, with every check up to ``exceptions`` reported, the sign-off process was
ended by the kernel's out-of-memory killer (17 GB resident), because the CI rehearsal and a separate DRC run shared
the machine with it. ``rtl``, ``mutants``, ``routing``, ``levels``, ``goals``, ``faults`` and ``record`` did not
report, no report.json was written and runs/signoff.csv got no row. The own checks ran after it.

Lines from the console::

    PASS  equiv        6 of 6 items passed, 1229 s
    PASS  crossings    12 of 12 items passed, 1384 s
    FAIL  lvs          1 of 3 items passed, 1436 s
            fail gds/cells: 6 cells differ between the GDS and the database: u_sample_buffer.sample_ram_0.u_macro
            (sky130_sram_2kbyte_1rw1r_32x512_8) is not at (3233.57, 910.33) in the GDS, ...
    PASS  bench        18 of 18 items passed, 3399 s
    PASS  coverage     3 of 3 items passed, 3449 s
    PASS  slack        48 of 48 items passed, 3836 s
    PASS  gatesim      24 of 24 items passed, 4111 s
    PASS  ir           2 of 2 items passed, 4104 s

Causes and fixes
----------------

- Crossings. The entries are now drawn per held word and per synchronizer, and the pass status bit reaches its
  synchronizer from a register. All 12 items pass, against four failing items in the first whole run.
- LVS. The three north-row SRAMs (flipped, FS) were one macro height low in the GDS. The merge gave KLayout relative
  LEF paths, which its DEF reader takes from the DEF's folder, so with the build folder named relatively the SRAM
  LEFs were not read and a flipped macro had no height. The merge now takes absolute paths and stops on a missing
  LEF. On the merged GDS of the same DEF, ``--only drc,lvs`` passes: LVS 11 of 11, DRC 3 of 3.
- Register pairing. Synthesis now names array bits as the sign-off's RTL reader does. The ``rtl`` check did not
  report in this run, so whether the 1,433 unmatched registers are gone is not known yet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - This run
   * - dsp_clk setup, ss_100C_1v60, func
     - +0.161 ns
     - +0.251 ns
   * - hold, ff_n40C_1v95 (worst over both modes)
     - +0.095 ns
     - +0.136 ns
   * - removal, ff_n40C_1v95
     - not recorded
     - +0.157 ns
   * - static IR drop
     - 0.44%
     - 0.44%
   * - crossing items failing
     - 4
     - 0
   * - DRC, LVS
     - 15 markers (npc.2), clean
     - clean, clean (after the merge fix)
   * - dsp_clk insertion, own check
     - 5.29 to 5.52 ns
     - 5.584 ns (limit 3.5), skew within 0.6
   * - bench pass_cycles, workload
     - 59,479 for 40 bursts (0.55)
     - 65,383 for 40 bursts (0.60), from the CI run of the same commit

Not run or not judged here: ``rtl``, ``mutants`` (the CI run of the same commit caught 27 of 30 over all modules and
17 of 20 in the control set, both over their bars), ``routing``,
``levels``, ``goals``, ``faults`` and ``record``.
