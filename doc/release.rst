Dronne-AIS releases
===================

Each release is named by its commit in this repository, which holds no tags. Release 1.0 is commit 660ad61,
release 1.1 commit d735996, release 2.0 commit 0fd1b69 and release 2.2 commit 50f54c6. Each builds from a clean checkout of its commit: ``make signoff THREADS=8`` rebuilds the
layout and runs the sign-off and the own checks, and for release 1.1 it builds the 1.0 layout first and the ECO on
it (about 100 minutes at 8 threads). ``make views`` then writes that release's hand-off views.

Release 2.2
-----------

Release 2.2 is a base-layer build of release 2.0 with seven repairs, the three mends of their review and no new
function, so ``ID`` still reads 0x4149_5301. The repairs and mends are listed in the plan (*Dronne-AIS plan*, section
Release 2.2): all four preamble forms found, bursts near a lane's bin edge decoded, the residual rule on absolute
starts, the nine-word abort packet with one that follows every power-on, pointers and counters that a reset of one
domain cannot tear, APB accesses refused while the APB domain is in reset, window fills that give every form its
training, and a pointer clear that no read can overtake.

The repaired netlist no longer fits release 1.0's outline at 46%, so the outline was sized again at 46% and 4:1 and
froze there: 5,222.38 x 1,305.60 um, 6,818,339 um2, which the specification's die-area goal now gives. The signal
pins keep release 1.0's edges, order and offsets along the edge, and those on the north edge move up by 21.76 um, so
the SoC's abstract changes (*Dronne-AIS integration*, section Changes in release 2.2).

Release 2.2 is commit 50f54c6. Its release run, release-2.2 (``runs/release-2.2.rst``), in a clean checkout of that
commit with an empty build folder, gives SIGNOFF PASS in ``make signoff THREADS=8`` (30 checks, every own check
passing, the figures those of run signoff-2.2-review to the last digit) and in the sign-off command's release run on
that build, and ``make views THREADS=8`` writes and reads back the hand-off views, whose abstract equals the table
of release 2.2's boundary (``flow/abstract-2.2.txt``). The views of release 2.2 replace those of release 2.0.

Release 2.1 (not made)
----------------------

Release 2.1 was to be the block's first metal-only change on release 2.0: interrupt bit 4 (pass started), a gap of
four ``dsp_clk`` cycles between passes, and ``ID`` 0x4149_5321 (interface note, Release 2.1).
The spare cells of release 2.0 cannot carry it, so no 2.1 layout is released and no cell was added. Release 2.2,
the next base-layer build, carries none of its function.

What was tried, from a checkout of commit a8d3c26 (``runs/eco-2.1-pin-access.rst``, ``runs/eco-2.1-first.rst``,
``runs/eco-2.1-frozen.rst``):

- Pin access of the four spare groups near the change: 8 of 144 pins are covered by routing, and every pin of the
  27 spares that the wiring uses has a free access point.
- The wiring (``eco/spares.tcl``) routes with no violation and no antenna fault, changes no cell (added, removed,
  resized and moved all 0), and reroutes 70 nets. Equivalence with the resynthesized patched RTL, timing in both
  modes at both corners, the clock checks, the crossings and the frozen check pass.
- Five nets between spare groups exceed the 0.75 ns slew limit at ss, worst 1.11 ns. Every spare has a 1x output and
  the groups stand 236 to 253 um apart, and the group next to the APB logic has too few cells for the logic there.
- The mask list of the trial names mcon, met1, via, met2, via2, met3, via3 and met4, with li1 unchanged when merged.

No hand-off views, release run or release commit of 2.1 were made.

What it would take: the function in the sources of a base-layer release. For later metal-only changes, spares with
2x outputs (buf_2, inv_2, nand2_2, mux2_2, dfrtp_2), which drive one grid pitch in about 0.5 ns at ss, or a group
of twice the content inside the APB logic.

The bench work of release 2.1 landed in both configurations. The bench takes the release's identity from its
package, the change's patch ``eco/tb.patch`` sets it and adds the change's own runs (``eco/tests.txt``), and the
new runs of existing function run on release 2.0 and on the patched sources alike. The trial applies only to
release 2.0's sources, so it is outside the build and CI. From a checkout of commit a8d3c26, ``make eco`` rebuilds
the trial layout on the 2.0 database and ``make eco-signoff`` judges it with the change's configuration, which stays
open on the slew miss (``signoff/pending``).

Release 2.0
-----------

Release 2.0 is a new base-layer build of the block with the outline, pins and pin order of release 1.0, so the
SoC's abstract does not change. It carries the pass-completed interrupt of release 1.1 in the main sources, gates the
core's clocks to cut power, and adds spare cells for later metal-only changes. Release 2.0 is commit 0fd1b69, and
its release run release-2.0 (``runs/release-2.0.rst``) signs it off: ``make signoff`` from a clean checkout with an
empty build folder gives SIGNOFF PASS with 29 checks and every own check passes, the clock gating proof among them,
and the sign-off command's release run on that build gives SIGNOFF PASS with 30 checks. The figures
equal those of the earlier whole run signoff-2.0 (``runs/signoff-2.0.rst``) to the last digit.

What changed
~~~~~~~~~~~~

- Clock gates: the two ports of every SRAM, the correlation window's rings, each lane's held sums and metric, the
  bank's peak registers and the Viterbi detector's loaded registers, 26 gates in the RTL (plan, Release 2.0). In the
  layout each gate stands as copies beside the leaf buffers of its registers, 239 copies in all.
- The gated RTL is proved equal to release 1.1's register by register, with each gate read as an enable and the
  test inputs low (``make check-gating``): all 13,611 register bits pair with release 1.1's, and every next state,
  SRAM input and block output is equal. The proof fails on each of two wrong enables (``runs/gating-proof.rst``).
- 30 groups of spare cells (below).
- The core clock's trunk carries the gates (plan, Clock tree), and the functional SDC keeps ``presetn``'s hold paths
  into the other domains timed.

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

Both releases on the sign-off's workload run at tt, 32 mW of which is the configuration's 4 mW for each SRAM's array
and cannot change. By unit and by kind (``flow/power_table.py``, tables in ``runs/power-1.0-table.rst`` and
``runs/power-2.0-table.rst``):

- release 1.0: 170.69 mW, of it clock 27.19, sequential 48.06, combinational 30.46 and SRAMs 64.98 mW;
- release 2.0: 118.43 mW, of it clock 22.35, sequential 33.07, combinational 30.06 and SRAMs
  32.96 mW.

The SRAM ports' gates give the largest saving, since the macros' view charges every clock edge. Over the workload's
fill stretch, where no pass runs, the block draws 154.61 mW in release 1.0 and 97.45 mW in release 2.0.

Figures
~~~~~~~

Run release-2.0 gives setup +0.432 ns at ss in func, hold +0.128 ns at ff in func and
+0.128 ns in shift, static IR drop 0.21%, dsp_clk insertion 3.413 ns and skew 0.368 ns, and
utilization 45.79% at the floorplan with the spare cells. The outline is release 1.0's, 5,135.44 x 1,283.84 um, and
the abstract's 187 pins equal that release's in shape and order.

Spare cells for a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group has two ``dfrtp_1`` flip-flops, with the reset tied inactive and the clock on the nearest core leaf (or a
``pclk`` leaf in group ``spare_5_4``), and two each of ``nand2_1``, ``nor2_1``, ``inv_1``, ``mux2_1`` and ``buf_1``.
Every input is tied by the group's ``conb_1`` and every output is open. A metal-only change takes the cells it needs
from the groups nearest the logic that it changes (``runs/spare-cells.rst`` gives each group's place), cuts their
tie connections, and wires them on met1 to met4 alone (``flow/eco_metal.tcl``, tried for release 2.1 above). A
flip-flop that needs a reset takes the domain's release net in place of its tie. The spares are
0.35% of the cell area of release 2.0's routed layout (run signoff-2.0), fewer than the plan's 1%, because the logic
region is smaller than the plan assumed.

Known limits
~~~~~~~~~~~~

- The clock gating proof holds in the functional mode, with each SRAM's read data as a free value of both designs
  (``runs/gating-proof.rst``).
- The bench is release 1.1's and is locked, so the three new mutant survivors wait for a functional change.
- SRAM timing, power and IR drop rest on the kit's typical-only SRAM views and are estimates, the power saving of the
  SRAM ports' gates most of all.
- The spares have 1x outputs on a 230 um grid, which cannot drive a net from one group to the next within the
  0.75 ns slew limit at ss (release 2.1 above).


Release 1.1
-----------

Release 1.1 adds the pass-completed interrupt, ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 3 (interface note,
Interrupts), as a functional ECO on the routed database of release 1.0. ``rtl/``, ``constraints/``, the flow
scripts of 1.0 and ``signoff/dronne_ais.toml`` are unchanged, so ``make`` rebuilds the 1.0 database first. The
change stands in ``eco/`` as patches of the RTL and the testbench. ``make eco`` applies them to a copy of the sources
in the build folder, synthesizes the copy, and brings the changed registers' logic into the 1.0 database
(``flow/eco_cones.py`` and ``flow/eco.tcl`` of that commit). The reference model covers no register, so it has no patch. No crossing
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
commit d735996, the commit that adds the release run's record.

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

After release 1.1 the ECO's bench patch gained tests of bit 3 across core stops inside a pass and across ``presetn``
at a pass end, and it now polls ``STATUS`` in both read phases. The bracket of the latency in the tagged bench was
one cycle off, so a latency of 10 cycles against the bound of 9 could not fail there. Run eco-bench (commit
d533c79) signs off the ECO configuration with the new bench, SIGNOFF PASS with 31 checks, and the layout, RTL and
figures are those of release 1.1.

Release 1.0
-----------

Release 1.0 of ``dronne_ais`` is commit 660ad61. It is the block as signed off by run signoff-west (flow and RTL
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
