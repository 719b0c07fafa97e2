Release run release-2.2
=======================

The release run of release 2.2, commit 50f54c6, in a clean checkout beside the locked limits with an empty build
folder. ``make signoff THREADS=8 RECORD=`` rebuilt the block to GDS and ran the sign-off and every own check in one
call, in 58 minutes. The sign-off command's release run, ``signoff run signoff/dronne_ais.toml --release -j 8``, then
judged the same build in 48 minutes, and ``make views THREADS=8`` wrote and read back the hand-off views in 3. Nothing
else ran beside it. The result lines are in ``release-2.2/console.txt``.

::

    SIGNOFF PASS dronne_ais: 30 passed; not applicable: frozen, rebuilt, levels, faults
    CLOCK TREE PASS skew/insertion at ss_100C_1v60: dsp_clk 0.408/3.371 ns, smp_clk 0.108/2.564 ns, pclk 0.026/1.903 ns, bus_clk 0.057/1.971 ns
    GATING PROOF PASS 16228 register bits paired, 16311 comparisons of next states, SRAM inputs and outputs equal in every state in which the pairs are equal, reset values included
    PASS  rtl          7 of 7 items passed, 1959 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dronne_ais: 30 passed; not applicable: frozen, rebuilt, levels, faults
    ABSTRACT PASS build/handoff/dronne_ais.lef: outline 5222.38 x 1305.6 um at origin 0 0, 187 pins with their shapes and order, equal to release 2.2, release 1.0's table (commit 660ad61) with its outline
    VIEWS PASS build/handoff

The make call gives 30 checks, the record check among them, since ``RECORD=`` leaves ``runs/signoff.csv`` as run
signoff-2.2-review wrote it, and all 19 figures match. The figures are those of that run to the last digit (setup
+0.40301 ns at ss in func, hold +0.12329 ns at ff, 129.23 mW, 68,611 synthesized cells, die 6,818,339 um2), because
commits 7970f44 to 50f54c6 change no input of the flow. The register comparison with the RTL, which ran out of memory
in run signoff-2.2-review, passes 7 of 7 items in both sign-offs here.

The own abstract comparison runs against the table of release 2.2's boundary and passes. It fails on the same
abstract against release 1.0's table, as it must::

    ABSTRACT FAIL build/handoff/dronne_ais.lef: 159 differences from release 1.0 (commit 660ad61)

and on a copy of the abstract with ``bus_clk`` moved by one track along the north edge::

    ABSTRACT DIFFERENCE pin bus_clk shapes differ: met2 1487.8 1305.115 1487.94 1305.6 missing, met2 1488.26 1305.115 1488.4 1305.6 new
    ABSTRACT FAIL moved_pin.lef: 1 difference from release 2.2, release 1.0's table (commit 660ad61) with its outline

What was not run
----------------

``signoff/pending`` holds only release 2.1's row, which belongs to another configuration, and no item of this one was
waived. The configuration lists no fault of its own, so the command's faults check is not applicable. The clock
gating proof's fault check ran in the same checkout after the views, in 16 minutes, and catches both wrong enables::

    wrong_clock_enable: GATING PROOF FAIL 1536 comparisons differ from the reference, such as next:u_corr_bank.u_window.ring[1463], ...
    wrong_memory_enable: GATING PROOF FAIL 2 comparisons differ from the reference, such as u_msg_buffer.msg_ram.u_macro.csb1, ...
