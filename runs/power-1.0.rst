Power analysis of release 1.0
=============================

Release 2.0 must draw at most 136.5 mW on the sign-off workload, 80% of release 1.0's 170.694 mW. Before choosing
clock gates we summed the per-instance power report of release 1.0 (``power/instances.tsv`` of the sign-off's power
check in run signoff-1.1, at tt_025C_1v80 over the whole workload run) by unit and by kind of cell, with
``flow/power_table.py`` on that run's final netlist. A clock cell's power is shared among the units of the registers
and macro pins below it, in proportion to their count. The tables are in ``power-1.0-table.rst``.

The report's instances add up to 138.694 mW. The other 32.000 mW of ``power_mw`` are the 4 mW per SRAM that the
configuration adds for the macros' arrays (``[power]``, the specification's figure for an active SRAM), which no
design change can reduce. Clock gating therefore works on the 138.694 mW of the instances.

::

    power_mw 170.694, clock 27.190, sequential 48.057, combinational 30.463, macro 64.984

What the tables show
--------------------

- The eight SRAMs draw 32.984 mW of their own, 27.288 mW of it in the six sample memories. The kit's SRAM view
  charges 13.8 pJ on every clock edge of each port, with the select high or low, and both ports of every macro are
  clocked in every cycle. A sample memory port is selected in a small share of the cycles: window fills read one
  sample every 16 cycles from one of three macros, and capture writes come at 76.8 kS/s. Gating each port's clock by
  its select removes most of this power. This is the largest single saving, and the plan's table did not have it.
- Registers with a load enable (synthesis names them ``$_DFFE_``) draw 32.5 mW of the 48.1 mW of sequential power,
  and about the same again in the clock leaves that drive them. Most of it sits in the correlation window's rings
  (7.6 mW, 1,597 registers), the Viterbi detector (6.5 mW, 1,576) and the lanes' held sums and metrics (4.9 mW,
  1,128).
- The lanes' products and running sums (8.9 mW of plain registers) load in every cycle, by design, since the first
  part of the next offset replaces them. They cannot be gated without changing what they hold between offsets,
  which the register-by-register proof against release 1.1 forbids, so they stay ungated.
- The burst estimator, frame decoder and remodulator each draw 1.1 to 1.4 mW in enabled registers, the burst table
  0.5 mW and the derotator 0.1 mW. These are left ungated in this release: together they could save at most about
  5 mW, and the gates above reach the target without them.
- The APB registers (2.4 mW) run on pclk and the sample FIFO's registers (1.6 mW) mostly on smp_clk, outside the
  core's clock, and the FIFO's read side stays on an ungated branch by the plan.

Decision
--------

Gate groups of release 2.0, from these figures and the plan's table:

.. list-table::
   :header-rows: 1

   * - group
     - registers or pins
     - enable
   * - write and read, in every SRAM wrapper
     - the macro's port 0 and port 1 clock pins
     - the port's select
   * - window
     - the correlation window's rings (1,536 registers)
     - a move of the rings (a shift or a rotation)
   * - lanes, in every lane
     - held segment sums and metric (138 registers)
     - the last part of an offset, or a magnitude entering the metric
   * - peak
     - the bank's offset, previous-offset and hit registers
     - the three taps of the offset token that load them
   * - demodulator
     - the Viterbi detector's registers with a load condition
     - the burst start and the valid bits of the detector's pipeline

The lanes' running sums, the bank's best-lane tree and the detector's free-running pipeline registers load in every
cycle in release 1.1, so they stay on the free clock. The run records of the gated layout give the figures after.
