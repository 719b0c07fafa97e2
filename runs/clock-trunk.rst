Core clock trunk at the pin
===========================

Runs ``trunk-*``: the flow from the placed database of the frozen RTL (commit 60dfd86) through the clock, repair,
route and final stages, 8 threads, with the own clock-tree check on the final DEF and its extracted parasitics.
The last one, ``trunk-final``, was also run through ``signoff run --only`` with the layout, timing and DRC checks.

Cause
-----

On the frozen layout the own check gave::

    clock dsp_clk: 10822 sinks (15 macro clock pins, 124 ungated), insertion 5.584 ns (limit 3.5) at
    u_sample_buffer.time_b[1]$_DFFE_PP0P_/CLK, skew 0.226 ns (limit 0.6)

The worst paths showed three causes:

- The root gate stood 2 mm east of the pin, where the placer had put it. Two ungated spine buffers ahead of it cost
  1.0 ns on every gated path.
- Each clkbuf_16 of the spine drove 1 to 1.5 mm of wire in 0.45 to 0.65 ns at ss, and off-spine taps passed a node
  buffer and a tap buffer in series.
- Every tap, the latest included, carried at least 0.64 ns of delay cells. The placement estimate put the far taps
  up to 0.3 ns later than the extracted wires do, and the global-route estimate more, so each balancing stage raised
  all taps to a target that the extracted layout never needed, and cells could only be added.

Fixes
-----

- The root gate stands at the pin, as the specification places it (Clocks, resets and stops), and the ungated registers hang on one tap at
  their centre, fed from beside the pin.
- The spine is three clkinv_16 stages, about 1.7 mm apart. An inverter stage took 0.33 to 0.56 ns against 0.47 to
  0.87 ns for the buffer in the same place. Taps on inverted segments take a clkinv_8.
- Each tap buffer stands on the spine and drives the wire to its tap, so no node buffer is left in series.
- Logic taps are 320 um apart in four rows in place of 400 um in three, so the largest leaf tree fell from 1,519 to
  968 sinks.
- The delay cells of the placement stage are taken out before balancing on the global routes, and those are taken
  out before balancing on the extracted wires. Each round asks for 70% of what is missing, and new cells go at the
  top of a tap's chain, so that the cell driving the tap is the first one.
- The test that tells the later stages that the tree exists named a cell of the old trunk. The first trial ran its
  repair with ideal clocks and was discarded.

One trial that scaled each tap's next request by what its last cells had given overshot to 4.87 ns with 0.69 ns of
skew, and was dropped.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - dsp_clk insertion (own check)
     - dsp_clk skew
     - Final-stage setup, ss
   * - frozen layout
     - none
     - 5.584 ns
     - 0.226 ns
     - +0.068 ns
   * - trunk-gate
     - root gate at the pin, taps on the spine, buffer spine
     - 4.91 ns target at placement (5.12 before)
     - not routed
     - not routed
   * - trunk-inverters
     - inverter spine, logic taps in four rows
     - 4.33 ns target at placement, 4.82 ns routed
     - 0.50 ns
     - +0.178 ns
   * - trunk-rebalance
     - delay cells chosen afresh at each stage
     - 4.586 ns
     - 0.576 ns
     - +0.082 ns
   * - trunk-final
     - 70% share in every round
     - 4.417 ns
     - 0.410 ns
     - +0.096 ns

In ``trunk-final`` the sign-off checks placement, antenna, parasitics, electrical, slack, corners, constrained,
clocks, sdc and exceptions pass. Setup is +0.311 ns at ss_100C_1v60 in func (+0.251 ns on the frozen layout),
hold +0.139 ns at ff_n40C_1v95 (+0.136 ns). smp_clk, pclk and bus_clk keep their trees.

What is still open
------------------

The insertion delay misses 3.5 ns by 0.92 ns. Before any balancing the far taps in the south column channels
reach 4.3 ns: 2.3 ns to the last spine segment, then the tap buffer and a leaf tree of two levels. The 3.1 ns first
estimated in the specification's Floorplan section assumed buffer delays that the ss corner with 5% OCV does not
give. We wrote here that only a clock entry nearer the array, or a shorter strip, would close it. That was wrong:
where the array stands along the strip is the floorplan's choice, and run floorplan-west moved it 0.95 mm nearer
the pin.
