Dronne-AIS releases
===================

Release 1.1
-----------

Release 1.1 adds the pass-completed interrupt, ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 3 (interface note,
Interrupts), as a functional ECO on the routed database of release 1.0. ``rtl/``, ``constraints/``, the flow
scripts of 1.0 and ``signoff/dronne_ais.toml`` are unchanged, so ``make`` rebuilds the 1.0 database first. The
change stands in ``eco/`` as patches of the RTL and the testbench. ``make eco`` applies them to a copy of the sources
in the build folder, synthesizes the copy, and brings the changed registers' logic into the 1.0 database
(``flow/eco_cones.py``, ``flow/eco.tcl``). The reference model covers no register, so it has no patch. No crossing
was added, since the bit is taken from the core counter snapshot that ``PASS_COUNT`` already uses.

What changed in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

- 239 cells were added: 189 of the changed registers' fan-in cones as the patched synthesis gives them, the two new
  flip-flops as scan flip-flops, and 48 buffers that slew repair added on the new nets. No 1.0 cell was moved,
  resized or removed. Two 1.0 cells of the old ``irq`` and read data cones lost their loads and stay in place.
- The new cells stand in sites that fill held, nearest their drivers and loads in the APB logic. 346 fill cells were
  removed where they stand, and 523 smaller ones fill what they left beside them.
- 445 nets were rerouted, as the sign-off's frozen check counts them: the new nets and every released net that
  gained or lost a pin, the pclk leaf, reset and scan enable nets among them. All other wires are those of 1.0.
- The two new flip-flops join the pclk scan chain, which grows from 589 to 591.

Sign-off
~~~~~~~~

Run signoff-1.1 (commit 5b45afa, 97 minutes from a clean checkout) gives SIGNOFF PASS for release 1.0 and for the
ECO configuration, and every own check passes on both layouts. The sign-off's release run on the ECO configuration,
release-1.1 (a clean checkout of commit edf2581 on the build of signoff-1.1, 46 minutes), gives SIGNOFF PASS with
31 checks, the frozen, goals and record checks among them, and the same figures as the whole run. Release 1.1 is
tagged ``v1.1``, on the commit that adds the release run's record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup at ss, func and shift
     - +0.488 ns, +6.939 ns
     - +0.488 ns, +6.861 ns
   * - hold at ff, func and shift
     - +0.121 ns, +0.073 ns
     - +0.120 ns, +0.075 ns
   * - static IR drop, power at tt
     - 0.44% (7.88 mV), 170.69 mW
     - 0.44% (7.88 mV), 170.71 mW

The 1.0 layout has no spare cells, so this ECO changes the base layers while every 1.0 cell keeps its place. A later
metal-only change would need spare cells placed in the base layers first (a few of each common gate and some scan
flip-flops, inputs tied, near each unit), or the two unloaded cells above, which are too few to serve.

Bench after the tag
~~~~~~~~~~~~~~~~~~~

After ``v1.1`` the ECO's bench patch gained tests of bit 3 across core stops inside a pass and across ``presetn``
at a pass end, and it now polls ``STATUS`` in both read phases. The bracket of the latency in the tagged bench was
one cycle off, so a latency of 10 cycles against the bound of 9 could not fail there. Run eco-bench (commit
d533c79) signs off the ECO configuration with the new bench, SIGNOFF PASS with 31 checks, and the layout, RTL and
figures are those of release 1.1.

Release 1.0
-----------

Release 1.0 of ``dronne_ais`` is tagged ``v1.0``. It is the block as signed off by run signoff-west (flow and RTL
of commit a0ae9ef) and by the sign-off command's release run release-1.0 on the same build, both SIGNOFF PASS, with
every own check passing and nothing pending.

What is delivered
~~~~~~~~~~~~~~~~~

- RTL (``rtl/``), frozen at commit 104e264 with one later change for the register comparison (264d5fd).
- Constraints of the functional and shift modes (``constraints/``).
- The flow that rebuilds the layout from a clean checkout (``make signoff``), and the hand-off views built from its
  final database by ``make views`` into ``build/handoff/``: GDS, LEF abstract, timing models at ss, tt and ff,
  netlists with and without supplies, SPEF for the max, nom and min extractions, and the SDC of both modes.
- The integration notes (*Dronne-AIS integration*) and the reset and restart results (*Dronne-AIS reset and
  restart results*).

Changes since run signoff-balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The logic stands at the west edge of the strip and the SRAMs directly east of it, so the core clock's far sinks
  are 0.95 mm nearer its pin. dsp_clk insertion is 3.243 ns against 3.5 ns (4.019 ns before).
- The core clock trunk has branch buffers for the logic's taps, split taps and one level of leaves.
- Shift-mode constraints now check removal from presetn into the other three domains (worst +0.073 ns at ff).
- The testbench builds in about two minutes in place of twenty, and checks that capture writes wait through a burst
  rebuild.

Known limits
~~~~~~~~~~~~

- SRAM timing, power and IR drop rest on the kit's typical-only SRAM views and are estimates. The timing models
  carry no OCV derate, uncertainty or path exception, which the chip's constraints must bring.
- The design is 60,196 cells after synthesis against the estimate of 37,000.
- Five mutants survive (one is reachable only after two million capture resets, four change no port).
- Only static IR drop was analysed, against the whole 3% budget; the share between block and chip is the chip's
  owner's to set.
- No scan capture mode is constrained and no fault coverage figure comes with the block.
