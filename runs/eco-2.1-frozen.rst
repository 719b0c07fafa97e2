Frozen check of the metal-only change, runs eco-2.1-frozen-1 and -2
===================================================================

The change's configuration ``signoff/dronne_ais_eco.toml`` holds a ``[frozen]`` table with the routed 2.0 layout
as its start. The entry for the layers was tried on the layout of run eco-2.1-first before it was relied on, with
``signoff run signoff/dronne_ais_eco.toml --only frozen``.

First try
---------

The first entry listed the wiring layers, mcon to met4 with their vias, taken as the layers that may change, and no
exception:

::

    FAIL  frozen       4 of 13 items passed, 169 s
            fail clock_tree: 1 changes: spare_5_3_flop_0 (was on trunk_tap_99_leaf_12.X, is on clkbuf_leaf_5_pclk.X)
            fail layer/mcon: 47 changes: _3296_ (L1M1_PR new at 1071.57 891.31), ...
            fail layer/met1: 64 changes: ...
            ...
            fail layer/met4: 23 changes: ...

The check holds the listed layers unchanged, so the entry said the opposite of what was meant. The clock tree item
named the one flip-flop whose clock pin moved, as the plan foresaw (review finding M5).

Second try
----------

The entry now lists the layers that must not change, via4 and met5, which carry the power grid. li1 cannot be listed,
since every new mcon via carries a small li1 pad inside the pin it lands on; the mask list holds li1 instead, by
its merged polygons (``eco-2.1-masks.rst``). The exception names ``spare_5_3_flop_0`` as the failure printed it,
with its reason.

::

    PASS  frozen       8 of 8 items passed, 163 s
            note: clock_tree: frozen.except allows 1 changes

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - base_layers, clock_tree (one allowed change), pins, pin_order, outline
     - 0 changes
   * - layer/via4, layer/met5
     - 0 changes
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 70

The change touched 51 nets; the router moved wires of 19 more to make way, on the wiring layers only.

Mask list
---------

``make mask-list THREADS=8`` compared the GDS of release 2.0 with the trial's, layer by layer as an XOR of merged
polygons (3 minutes 46 seconds). The generated table is ``eco-2.1-masks.rst``.

::

    MASK LIST PASS masks changed: mcon met1 via met2 via2 met3 via3 met4

li1 has 25 more shapes, the via pads, and an empty merged XOR. No layer below mcon changed.
