Release run release-1.1
=======================

The sign-off command's release run on the ECO configuration, ``signoff run signoff/dronne_ais_eco.toml --release
-j 8``, in a clean checkout of commit edf2581 beside the locked limits, on the build folder of run signoff-1.1, in
46 minutes. It gives **SIGNOFF PASS** with 31 checks passed and none failed; not applicable: rebuilt, levels,
faults. The record check, which the whole run could only write, now compares the ECO's figures with
``runs/signoff.csv`` and passes 19 of 19 items. The lock check passes 1 of 1 and the frozen check 6 of 6, with the
two changes that ``frozen.except`` allows in the clock tree (the two new pclk sinks). The result lines are in
``release-1.1/console.txt``.

::

    PASS  frozen       6 of 6 items passed, 593 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dronne_ais-eco: 31 passed; not applicable: rebuilt, levels, faults

The run's figures line is the same, digit for digit, as that of the ECO configuration in run signoff-1.1: setup
+0.48848 ns, hold +0.074566 ns (shift mode), 170.71 mW, 60,533 synthesized cells, cell area 9.291e+05 um2. The
mutant survivors are the five of runs signoff-1.1 and signoff-west (25, 27, 97, 99 and 102), none in the new logic.

The build
---------

Commit edf2581 holds the RTL patch, bench patch, flow, constraints and sign-off files of commit 5b45afa, on which
run signoff-1.1 built both layouts. The commits between them change records and documents, and add the picture
target ``make eco-picture`` with its palette script; neither is an input of any stage that the sign-off reads. The
release run read the ECO's final DEF, GDS and parasitics as run signoff-1.1 wrote them: the build folder was not
remade in between (the final DEF's sha256 is 1d18a939..., the merged GDS's c87557ca...).

What was not run
----------------

The release run judges the ECO configuration only. Release 1.0 was signed off in the same whole run
(signoff-1.1, 29 checks) and had its own release run, release-1.0; it was not given a second release run here.
