Pin access of the spare groups, run eco-2.1-pin-access
=======================================================

Before the wiring of release 2.1 was written, ``make eco-pin-access THREADS=8`` analysed every signal pin of the four
spare groups within reach of the changed logic (``spare_4_3``, ``spare_4_4``, ``spare_5_3``, ``spare_5_4``) on the
routed database of release 2.0, rebuilt from commit 36f6ca6. Its final DEF equals that of run release-2.0 byte for
byte.

Method
------

``flow/eco_pin_access.tcl`` gives every open spare pin a probe net in its own session, runs the router's
``pin_access``, and takes each pin's access points. An access point is free when the met1 pad of an mcon on it, in
either direction, keeps the met1 spacing from every routed shape of another net (wires, vias and the met1 rails),
and no other net's li1 or mcon lies on it. Shapes of the group's own tie nets count apart, since a used spare is cut
from its tie. A pin with no free access point counts as a missing spare. With the wiring script given, the analysis
fails if any pin that it uses is blocked.

Result
------

::

    PIN ACCESS 48 spare cells in 4 groups, 48 open pins given probe nets
    PIN ACCESS 13486 routed shapes on li1, mcon and met1 near the groups
    PIN ACCESS 144 pins, 8 without a free access point, which count as missing spares
    PIN ACCESS PASS every pin that eco/spares.tcl uses has a free access point

Eight pins of six spares are covered by routing of other nets and were left out of the mapping:

.. list-table::
   :header-rows: 1

   * - Spare
     - Blocked pins
     - Covering nets (first of the list)
   * - ``spare_4_3_nand_1``
     - Y
     - ``u_burst_estimator._0979_``, ``_1408_``, ``_1409_``
   * - ``spare_5_3_buffer_0``
     - A
     - ``u_pass_scheduler._1117_``
   * - ``spare_5_3_buffer_1``
     - A
     - ``net444``, ``u_pass_scheduler.retry_offset[0]``
   * - ``spare_5_3_inverter_1``
     - A, Y
     - ``net444``, ``u_pass_scheduler.retry_offset[0]``
   * - ``spare_5_4_mux_0``
     - X
     - ``clknet_leaf_14_pclk``, ``u_apb_regs._0194_``
   * - ``spare_5_4_nand_1``
     - B, Y
     - ``_2927_``, ``u_pass_scheduler._0841_``

The 84 pins of the 27 spares that the wiring uses all have free access points, the fewest being 3 (``Y`` of
``spare_5_4_nand_0``). In group ``spare_5_3`` the blocked inverter was replaced by a NAND2 with both inputs on one
net.

Seen failing
------------

A wiring file that uses ``spare_5_4_mux_0`` gives::

    PIN ACCESS FAIL 1 pins that the wiring script uses are blocked, see .../pin_access.rpt

Not checked
-----------

The analysis judges access on li1, mcon and met1 only, with a square pad. Whether the router then reaches each pin
is judged by the route itself, which ended with no violation (``eco-2.1-first.rst``).
