Whole run signoff-west-first
============================

The first whole run of the west floorplan, ``make signoff THREADS=8`` from a clean checkout of commit 12691da with
an empty build folder, in 49 minutes. The sign-off command gave SIGNOFF FAIL with two checks failed, clocks and
electrical, and 26 passed. Every own check passed, the clock-tree check among them: dsp_clk insertion 3.285 ns
against 3.5 ns, skew 0.276 ns. The result lines are in ``signoff-west-first/console.txt``.

Failures
--------

::

    FAIL  electrical   17 of 19 items passed, 1029 s
            fail slew/func/ss_100C_1v60: 49 pins over; worst trunk_tap_74/A 0.8792 ns (at most 0.75), ...
    FAIL  clocks       26 of 28 items passed, 1433 s
            fail slew/func/tt_025C_1v80: 250.61 ps (at most 150), u_msg_buffer.wr_pointer[4]$_DFFE_PP_/CLK; 16 of 13515 pins over

- Electrical. The one branch buffer for the logic's taps, ``trunk_logic_root``, drove about 50 tap and delay cell
  inputs along 1.4 mm of the spine's line. At ss their transition reached 0.82 to 0.88 ns against the SDC's
  0.75 ns. The flow's slew repair leaves clock nets alone, so the flow did not see it. Fix: branch buffers of at
  most twelve taps each (commit 3630bd2), whose outputs reach 0.22 to 0.45 ns on the flow's extraction.
- Clocks. The leaf groups were formed by sink count alone, and one leaf of the ungated tap served 16 registers
  scattered over the logic (FIFO read pointers, reset synchronizers, APB configuration). Their clock pins saw
  250 ps of transition at tt against 150 ps. Fix: a leaf's sinks also keep within 250 um of width and height
  together (commit a0ae9ef). No register clock pin then exceeds 140 ps at tt on the flow's nominal extraction.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-balance
     - signoff-west-first
   * - setup at ss, func
     - +0.137 ns
     - +0.280 ns
   * - hold at ff, func and shift
     - +0.144 ns
     - +0.113 ns (func), +0.079 ns (shift)
   * - dsp_clk insertion, own check
     - 4.019 ns
     - 3.285 ns
   * - dsp_clk skew, own check
     - 0.349 ns
     - 0.276 ns
   * - placed cells, cell area
     - 75,231, 923,636 um2
     - 75,276, 923,960 um2
   * - IR drop, power
     - 0.44%, 169 mW
     - 0.44%, 170 mW
   * - DRC, LVS, routing
     - pass
     - pass (DRC 3 of 3, LVS 11 of 11, routing 6 of 6)

The shift-mode hold figure now includes the removal checks from presetn into the other three domains, which the
constraints of this commit time for the first time (commit 12691da). Its worst, +0.079 ns at ff, is such a
removal check.
