Release run release-1.0
=======================

The sign-off command's release run, ``signoff run signoff/dronne_ais.toml --release -j 8``, in a clean checkout of
commit 7112fd3 on the build of run signoff-west, in 30 minutes. It gives **SIGNOFF PASS** with 29 checks passed and
none failed; not applicable: lock, frozen, rebuilt, levels, faults. The record check, which the whole run could only
write, now compares the figures with ``runs/signoff.csv`` and passes 19 of 19 items. The result lines are in
``release-1.0/console.txt``.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dronne_ais: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Commit 7112fd3 holds the design, flow, constraints and sign-off files of a0ae9ef, on which run signoff-west built
the layout; the commits between them change only records and documents.

The build
---------

Before the release run the build folder's layout stages were rebuilt once: a ``make picture`` called with the build
folder's absolute path renamed the stage stamps, which hash file names, and the next ``make`` in the checkout rebuilt
floorplan to GDS while the release run was starting. The rebuilt final DEF is byte for byte the one that run
signoff-west judged (sha256 d028099f...), and the release run read it. The merged GDS differs in its bytes
(861a45a4... in signoff-west, 85ba3959... here) because the merge writes a time stamp: a third merge of the same DEF
gave a third hash and, by KLayout's layout comparison, the same geometry as the GDS that the release run read.
