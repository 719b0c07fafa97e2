First metal-only ECO of release 2.1, run eco-2.1-first
======================================================

``make eco THREADS=8`` at commit 36f6ca6 on the routed database of release 2.0 (rebuilt from this checkout, its
final DEF equal to run release-2.0's). The stage ``flow/eco_metal.tcl`` sources ``eco/spares.tcl``, moves the listed
pins, clears the wires of every net whose pins changed, closes the incremental global route and routes in detail
with antenna cures by metal alone. Each run takes about 25 seconds.

The mapping
-----------

Synthesis of the patched RTL gives five new flip-flops and a few gates per function. We mapped them by hand onto
27 spares of four groups, all with free pin access (``eco-2.1-pin-access.rst``):

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Joins the start layout at
   * - scheduler gap (``pass_active`` delayed twice, and the pass request held)
     - ``spare_4_3``: both flip-flops, both NOR2, one NAND2
     - input C of ``u_pass_scheduler._3779_`` (the or3 of the inverted ``pass_begin``), which carried ``in_pass``
   * - ``IRQ_ENABLE`` bit 4
     - ``spare_5_4_flop_0`` (pclk), ``spare_5_4_mux_1``
     - write decode of word 8, ``pwdata[4]``
   * - previous value of ``STATUS`` bit 4
     - ``spare_5_3_flop_0``, clock pin moved to ``clknet_leaf_5_pclk``, and a repeater ``spare_5_4_buffer_0``
     - the ``pass_active`` synchronizer output
   * - ``IRQ_STATUS`` bit 4
     - ``spare_5_4_flop_1`` (pclk), ``spare_5_4_nand_0``, ``spare_5_3`` MUX2, inverter, two NOR2 and a NAND2 used as
       an inverter, and a repeater ``spare_5_4_buffer_1``
     - write decode of word 9, ``pwdata[4]``
   * - ``irq``
     - ``spare_4_4``: two NAND2, one inverter
     - input D of ``u_apb_regs.irq``
   * - read data bit 4 (words 8 and 9)
     - ``spare_4_4``: two MUX2, one inverter, one NOR2
     - input A2 of the o21ai before ``prdata[4]``
   * - read data bit 5 (``ID``)
     - ``spare_5_4``: two NOR2, one inverter
     - input D of ``prdata[5]``

Each used spare leaves its tie cell; unused spares stay tied. The plan put the scheduler's flip-flops in the core
group nearest the scheduler (``spare_4_4``); that group's gates were needed for the interrupt and read logic, which
lies next to it, so the scheduler's five cells went to ``spare_4_3`` whole, where only existing cells drive its long
nets.

Result
------

::

    ECO nets rerouted 51: _3296_ clknet_leaf_5_pclk eco_irq_enable_4 ...
    [INFO DRT-0199]   Number of violations = 0.
    ECO antenna violations 0
    ECO cells 586807 as at the start, spares used 27, nets with new pins 51

No cell was added, removed, moved or resized; the stage compares every instance's master, place and orientation with
the start and fails on any difference. In the stage's own timing, setup is as in release 2.0 (worst dsp_clk +0.265 ns
on maximum RC at the slow corner), and the worst dsp_clk hold at the fast corner moved from +0.140 to +0.118 ns on
maximum RC. The sign-off's checks on this layout
(``--only``, see ``eco-2.1-frozen.rst`` and below) gave:

::

    PASS  frozen       8 of 8 items passed, 163 s
    PASS  slack        48 of 48 items passed, 280 s
    PASS  clocks       28 of 28 items passed, 457 s
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  crossings    12 of 12 items passed, 103 s
    PASS  antenna      1 of 1 items passed, 153 s
    FAIL  electrical   17 of 19 items passed, 279 s
            fail slew/func/ss_100C_1v60: 17 pins over; worst spare_4_4_nand_0/B 1.11 ns (at most 0.75)

``make eco-equivalence`` (the equivalence checker on the routed netlist against the patched RTL) did not decide: after 22 minutes
it ended with 8 compare points of restructured arithmetic open (exit 2), which counts as a failure of that target.
The sign-off's equivalence check above proved the same netlist against the patched synthesis.

Why the slew fails
------------------

Five nets are over the 0.75 ns limit at the slow corner, each a connection from one spare group to the next:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - From, to
     - Slew at ss
   * - ``eco_irq_status_4_west``
     - ``spare_5_4_buffer_1`` (buf_1)
     - ``spare_5_4`` to ``spare_4_4``, 236 um apart
     - 1.11 ns
   * - ``eco_pass_active_seen``
     - ``spare_5_4_buffer_0`` (buf_1)
     - ``spare_5_4`` to ``spare_5_3``, 253 um
     - 0.98 ns
   * - ``eco_irq_status_next``
     - ``spare_5_3_nand_0`` (nand2_1)
     - ``spare_5_3`` to ``spare_5_4``
     - 0.85 ns
   * - ``eco_irq_enable_4``
     - ``spare_5_4_flop_0`` (dfrtp_1)
     - ``spare_5_4`` to ``spare_4_4``
     - 0.85 ns
   * - ``u_apb_regs._0442_``
     - ``u_apb_regs._1353_`` (and2_1)
     - the word 9 write decode, 156 um east to ``spare_5_4``
     - 0.80 ns

The groups stand on a 230 um grid, and the routed nets between neighbours are 340 to 380 um long with 0.054 to
0.062 pF of wire. Every spare has a 1x output, which the kit's slow tables put at about 0.9 to 1.2 ns into 0.065 pF.
The APB logic (irq register, read multiplexer, write decodes, the ``pass_active`` synchronizer) lies within about
100 um of ``spare_4_4`` alone, and needs about 14 gates and three flip-flops there, where the group has 8 gates
and two flip-flops. Any split across two groups puts at least one spare-driven net between them.

Tries that did not help, each a rerun of the stage with everything else the same:

- The word 9 read decode first came straight from its nor2_1 (1.01 ns). Its buffered copy ``net3928`` meets the
  limit, and the mapping keeps it.
- Three times the spacing (a non-default rule) on the 14 long nets: the routes grew longer, and the worst slew rose
  from 1.23 to 1.27 ns in the stage's timing.
- A length bound of 300 um on the same nets, routed first: worst 1.23 ns, no change.

Outcome
-------

The spares cannot carry the change within the 0.75 ns slew limit, which release 2.0 meets. As the plan says for
this case, no cell was added; the shortfall is recorded in the release notes, and the change waits for a base-layer
release. The layout of this run stays buildable as the change's trial (``make eco``).

What it would take, worked from the kit's slow tables: spares with 2x outputs (buf_2, inv_2, nand2_2, mux2_2,
dfrtp_2 give about 0.5 ns into 0.065 pF, so one grid pitch meets the limit), with NOR2 kept to nets inside a group;
or a spare group of two groups' content (four flip-flops, four of each gate) inside the APB register file.
