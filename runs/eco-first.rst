ECO runs for release 1.1
========================

Release 1.1 adds the pass-completed interrupt (``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 3) as an ECO on the routed
database of release 1.0. These runs were made on one build folder with ``make eco`` at ``THREADS=8``, from the
1.0 database rebuilt from commit 660ad61, while the ECO scripts were written. Each decided something about the
method, and all but the last failed. The figures are the flow's own reports (extracted RC, pclk at ss_100C_1v60
unless stated), not the sign-off's.

Finding the changed logic
-------------------------

We first compared the patched synthesis with the released one endpoint by endpoint, by a structural signature of
each register input back to registers and ports (buffers seen through, drive strength and the input order of
symmetric gates ignored). 14,117 endpoints differed, across every unit, though only ``apb_regs`` changed. Flat
synthesis optimizes across units, and a small change moves the mapping of the whole netlist, so the structures
of the two netlists can't be compared.

::

    ECO 14117 changed endpoints, 2 new registers, 48413 new cells

The changed registers are therefore named in ``flow/eco.mk`` from the RTL patch: the two new bits, the ``irq``
register and read data bit 3. A register that the list leaves out would show as a difference in both equivalence
checks on the result. The patch script takes the fan-in cone of each from the patched netlist back to registers
and ports, which gives 191 cells.

Placement of the new cells and repair
-------------------------------------

The first layout run placed each new cell at the mean of its inputs over six rounds and ran no repair. Setup on
pclk failed by 0.641 ns. The read data path from ``paddr`` went through a 0.06 pF net with a 7.1 ns slew, because
the cells of the read multiplexer were pulled towards the APB registers and away from ``prdata[3]``, and the
``paddr`` input buffer, a ``clkbuf_1`` of release 1.0, now drove the new loads too (2.28 ns slew).

::

    SLACK extracted_max slow pclk setup worst -0.641 total -0.641 hold worst 0.525 total 0.000

Two fixes followed. A new cell is now pulled by its loads as well as its drivers, with the changed registers'
places as fixed points, over 40 rounds. Repair then runs on the new nets alone: every cell is held
(``setDoNotTouch``), and so is every released net but those that gained or lost a pin, so repair can only add
buffers there. A first try with the cells held but the nets free added buffers across the whole design, on nets
that the flow's slew margin had left close to it; that run was stopped. With the nets held, repair added 50
buffers on the new nets, and pclk setup was +0.951 ns.

Nets taken from the released layout
-----------------------------------

With that layout the sign-off's ``equiv`` check failed on ``u_apb_regs.irq_status[3]``, and the equivalence
proof of the final netlist against the patched RTL failed on ``prdata[3]``:

::

    fail registers: 1 of 13519 registers' next states differ from the synthesised netlist: u_apb_regs.irq_status[3]
    diagnosis: suspect: rebuffer218 (sky130_fd_sc_hd__inv_2) net net218, may have to be the golden's u_apb_regs.core_hold[183]

The patch reused a released net, ``u_apb_regs._0021_``, wherever the released synthesis gave that name to the
same logic (the inverse of ``core_valid``). The release's repair had rebuilt that net's driver with an inverter
pair whose middle net fed the old inverter, so the name now carried ``core_valid`` itself. Nets are now reused only
where the released layout's own netlist has the same structure (inverter pairs seen through as well as buffers),
and clock and reset nets only through the pins of registers that the patch leaves alone, whose clock and
asynchronous controls keep their function. The proof then passed.

::

    Verdict: EQUIVALENT (exit 0)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Cells added (cones, registers, repair)
     - pclk setup at ss
     - Hold at ff
     - Equivalence
   * - first layout
     - 191, 2, 0
     - -0.641 ns
     - +0.151 ns
     - not run
   * - loads pull, new nets repaired
     - 191, 2, 50
     - +0.951 ns
     - +0.148 ns
     - fails on irq_status[3] (sign-off) and prdata[3] (proof)
   * - nets from the layout's netlist
     - 189, 2, 47
     - +0.731 ns
     - +0.148 ns
     - passes (proof against the patched RTL)

The last run adds 238 cells in all, leaves two released cells of the old ``irq`` and read data cones without
loads (``u_apb_regs._0946_`` and ``u_apb_regs._1711_``, left in place), removes 345 fill cells where the new cells
stand and adds 518 smaller fill cells beside them, and reroutes 357 nets. dsp_clk setup (+0.306 ns in the flow's
report) and every other clock's slack are as in release 1.0. The detailed router ended with 0 violations and
check_antennas with 0.

Not run here
------------

The sign-off of the ECO configuration as a whole, the own checks and the hand-off views were run on the whole
run's build, not on these layouts. The scan shift check did pass on the layout of the second run (13 chains,
13,517 flip-flops, the pclk chain at 591).
