Release run release-2.0
=======================

The release run of release 2.0, commit 0fd1b69, in a clean checkout beside the locked limits with an empty build
folder. ``make signoff THREADS=8`` rebuilt the block to GDS and ran the sign-off and every own check in one call,
in 43 minutes. The sign-off command's release run, ``signoff run signoff/dronne_ais.toml --release -j 8``, then
judged the same build in 41 minutes, and ``make views THREADS=8`` wrote and read back the hand-off views. Nothing
else ran beside the sign-off step of the make call but the clock gating fault check (``make check-gating-fault``,
in its own build folder), which passed. The result lines are in ``release-2.0/console.txt``.

::

    SIGNOFF PASS dronne_ais: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    GATING PROOF PASS 13611 register bits paired, 13694 comparisons of next states, SRAM inputs and outputs equal in every state in which the pairs are equal, reset values included
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dronne_ais: 30 passed; not applicable: frozen, rebuilt, levels, faults
    ABSTRACT PASS build/handoff/dronne_ais.lef: outline 5135.44 x 1283.84 um at origin 0 0, 187 pins with their shapes and order, equal to release 1.0 (commit 660ad61)

The release run adds the record check to the make call's 29 items, and it compares this build's figures with
``runs/signoff.csv`` of run signoff-2.0: all 19 pass. The figures are those of run signoff-2.0 to the last digit
(setup +0.431959 ns at ss in func, hold +0.128356 ns at ff, 118.431 mW, IR drop 3.817 mV, 60,664 synthesized cells,
77,357 placed, cell area 922,483 um2, overflow 297 at the first global route), since commits f33a591 to 0fd1b69
change no input of the flow. The own checks give the same lines as in signoff-2.0, and the clock gating proof,
new in ``make signoff``, passes in 6 minutes.

What was not run
----------------

``signoff/pending`` is empty and no item was waived. The sign-off configuration lists no fault of its own, so the
command's faults check is not applicable. The clock gating proof's own fault check ran in another checkout of
commit 0fd1b69, not in this clone.
