Floorplan west: logic at the clock pin, one-level leaves
=======================================================

Run signoff-balance missed the 3.5 ns limit on dsp_clk insertion delay with 4.019 ns at ss_100C_1v60 with 5% OCV.
Its layout left the west 1.15 mm of the strip almost empty and pushed the sample array against the east edge, so
the spine ran about 5 mm from the pin. Where the array stands along the strip is the floorplan's choice, so the
earlier statement that only a clock entry nearer the array or a shorter strip could close the target was wrong.
This is the fourth attempt at the limit and the first that changes the floorplan. Each trial below was judged on
the placed and clocked database, and the last one was routed to the final database of the flow (commits 0666e1d
and 2174293, THREADS=8; the same figures came out at THREADS=6).

Floorplan
---------

- The logic region starts at the west edge. Its width is the cells' area after the scan swap over a stated
  density and the core height, found by query in the floorplan script. The burst table and message buffer stand at
  its east edge, and the sample array one column channel east of them. The outline's spare area lies east of the
  array.
- At a density of 0.55 the region was 1,158 um wide, and the placer put 16,600 correlator cells into the array's
  channels. Global routing then overflowed, with 2,377 nets to pass the array's west column over 1,777 tracks.
- At 0.45 with open channels the lanes still spread east, and the overflow grew (1,989 nets over 1,133 tracks).
- Partial blockages (a 30% density limit) over the channels stopped the placement check, since every tap cell
  under them counts as blocked, so they were dropped.
- At 0.45 with soft blockages over the channels, but for a 25 um band along each SRAM edge for the port
  registers, the lanes stay in the logic and the design routes. The logic region is 1,425 um wide, the array runs
  from 1,968 to 4,144 um, and the east 981 um of the core hold taps, the grid and a few repair buffers.
- Pins follow their logic: APB, stops and test over the west part of the logic on the north edge, the samples
  under its east part on the south edge, and the stream over the message buffer.
- The floorplan check gained the rule for the tables' and the array's position. On the placed DEF of run
  signoff-balance it fails, as it must::

      logic region to x 1425.2 um, tables from 2362.6 um, array from 2905.4 um
      MISS the tables stand at x 2362.6 um, not at the logic region's east edge 1425.2 um
      FLOORPLAN CHECK FAIL

Trunk
-----

The far sinks moved 0.95 mm nearer, which alone took the clock stage's latest sink from 4.140 to 3.814 ns. The
trunk was then rebuilt in steps, each read off the tap arrivals of the clocked database.

- Leaves. The tree builder's two levels under each tap became one level of clkbuf_16 leaves of at most 24 sinks,
  grouped by halving a tap's sinks across their longer extent. A channel tap that drove 32 leaves (0.57 pF) then
  took 0.84 ns and its leaves 0.67 ns, so a tap with more than 240 sinks is now split into several.
- Spine. With the split taps the first spine inverter drove 49 clkinv_8 tap inputs, about 1 pF. A spine of
  clkbuf_16 stages every millimetre, whose taps need no inverter, was tried and was slower (0.5 to 0.65 ns a stage,
  4.29 ns latest). The logic's taps now hang on a branch of their own, a clkbuf_16 beside the root gate, so the
  inverter spine carries only the channel taps. The logic's taps are early all the same and take delay cells.
- Balance. The first round's target was the latest tap before any delay cell, which every tap then overshot once
  the cells had unloaded the spine. Taps are now brought into a 0.15 ns window below the latest tap without delay
  cells, and a tap more than 0.05 ns late loses its top delay cell.
- A wide met4 rule on the spine was not tried. On the extracted wires the 1.4 mm segment from the second spine
  stage to the third adds 0.07 ns (1.685 ns at the driver's output, 1.755 ns at the load), so a wider wire could
  gain little.

Stage delays on the extracted wires (largest RC) at ss, rising arrival at each output, from the final database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Arrival
   * - dsp_clk pin at the root gate
     - 
     - 0.29 ns
   * - root gate
     - sdlclkp_4
     - 0.88 ns
   * - spine, second stage output and third stage input
     - clkinv_16 at 18, 1,404 and 2,785 um
     - 1.69 ns and 1.76 ns
   * - east channel taps
     - clkinv_8
     - 2.8 to 2.9 ns
   * - leaves and sinks
     - clkbuf_16
     - 3.01 to 3.28 ns

Results
-------

Flow figures at ss (largest RC, 5% OCV) and ff (least RC), from the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-balance
     - floorplan west
   * - dsp_clk insertion, latest sink
     - 4.019 ns
     - 3.275 ns
   * - dsp_clk skew
     - 0.349 ns
     - 0.265 ns
   * - setup, dsp_clk, ss
     - +0.081 ns
     - +0.051 ns
   * - hold, dsp_clk, ff
     - +0.157 ns
     - +0.157 ns
   * - global route overflow (first route)
     - 1,890
     - 627
   * - wire length
     - 5,503,403 um
     - 5,402,583 um
   * - detailed router markers
     - 0
     - 0
   * - design area with the SRAMs
     - 3,085,761 um2
     - 3,081,006 um2

The latest sinks are now east channel registers (u_remodulator) and the ungated tap, both within 0.05 ns of the
target. The worst setup paths at ss were the correlator lanes' segment adders (``part_re`` and ``part_im``), now
in the dense logic region, at +0.051 to +0.071 ns. With a setup margin of 0.15 ns in repair (commit 11a32a5) the
same flow ends at +0.152 ns, with the clock at 3.009 to 3.285 ns, 770 of global route overflow, 0 router markers
and 3,085,849 um2 of design area. The sign-off's own figures for this layout come from the next whole run.

The whole sign-off run of commit 12691da then failed its electrical check in both modes: the one branch buffer
of the logic's taps drove about 50 tap and delay cell inputs along 1.4 mm, with 0.82 to 0.88 ns of transition
at ss against the 0.75 ns limit at 49 pins. The flow's repair leaves clock nets alone, so nothing had caught it.
Each branch buffer now drives at most twelve taps (commit 3630bd2). On the flow's final database the branch
outputs reach 0.22 to 0.45 ns, no pin breaks the limit, the clock spans 2.866 to 3.204 ns with 0.338 ns of skew,
and setup ends at +0.180 ns.
