Core clock balancing target
===========================

Runs ``balance-*``: the flow of the core clock on the build of run ``signoff-packed`` (commit 264d5fd), 8 threads
for the stages and 6 for the traced final stage, with the own clock-tree check on the final DEF and its extracted
parasitics. The scripts used for tracing were not committed; what they printed is summed up here.

Cause
-----

In ``signoff-packed`` the latest dsp_clk sink (4.357 ns) is a correlator register 1.9 mm from the pin whose tap
carries five delay cells (1.44 ns). Per tap, the mean latency less the delay of its own delay cells was 1.8 to
3.7 ns, and every tap carried at least 0.60 ns of delay cells: the latest tap without them (``trunk_tap_45``, in
the east) was at 3.68 ns, so the whole tree stood about 0.6 ns later than the taps needed.

A trace of the final stage's balancing (``balance-trace``, the committed flow with the means printed each
round) showed why. The stage takes out the delay cells of the route stage and measures the taps with none:
``trunk_tap_45`` read 4.272 ns, and that became the fixed target of all four rounds. After the first round, in
which that tap got no cell, it read 3.783 ns: the spine's last segment reached its taps 0.41 ns earlier
(2.724 ns against 2.317 ns at the tap inputs), because a delay cell ahead of a tap loads the spine far less than
the tap itself. The later rounds then raised every tap to the stale target.

Fix
---

``balance_taps`` in ``flow/clocks.tcl`` takes the target again in every round, as the latest mean of the taps
that have no delay cell, and takes the top delay cell off a tap that has passed the target by more than half of
that cell's table delay. The clock, route and final stages all use it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Balancing
     - dsp_clk insertion (own check)
     - dsp_clk skew
     - Final-stage setup at ss, flow's extraction
     - Final-stage hold at ff
   * - signoff-packed
     - target fixed in the first round
     - 4.357 ns
     - 0.233 ns
     - +0.332 ns
     - +0.164 ns (dsp_clk)
   * - balance-free
     - target taken each round from the taps without delay cells, cells taken off past it
     - 4.019 ns, at an SRAM clock pin
     - 0.349 ns
     - +0.081 ns
     - +0.161 ns (dsp_clk), +0.116 ns (pclk)

In ``balance-free`` the final stage's rounds gave targets of 4.347, 3.829, 3.959 and 3.845 ns and tap means of
3.671 to 4.017 ns at the end, with 92 delay cells added and 23 taken out. The flow's setup figure is its own
extraction; the sign-off read +0.590 ns where the flow read +0.332 ns in ``signoff-packed``.

What is still open
------------------

The insertion delay still misses 3.5 ns by about 0.5 ns. With no delay cell, the east taps reach 3.6 to 3.7 ns:
the pin's input transition and the root gate take 0.84 ns, the three spine inverters 1.4 ns, the tap inverter
0.39 ns, and a leaf tree of two levels about 1 ns, the first of them slowed by the tap inverter's 0.38 ns
transition on its long wire. Balancing only adds delay, so it cannot bring the insertion under that of the
latest tap.
