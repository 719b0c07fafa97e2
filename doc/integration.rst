Dronne-AIS integration
======================

``dronne_ais`` is one flat hard block in sky130hd with eight kit SRAMs. It sits in the payload SoC between the
digital down-converter on its south edge and the payload processor on its north edge, with the clock controller at
its west end. This note gives the chip's top-level owner what the block needs and offers at its boundary.

The sources hold release 2.2. Its release run, release-2.2 (commit 50f54c6), gives SIGNOFF PASS, and its hand-off views are those of that run. What changes for the chip with it stands in the section Changes in
release 2.2. Release 2.0 is commit
0fd1b69. Its figures are those of its whole run, signoff-2.0, which its release run release-2.0 repeats to the last
digit, and stand in the section Changes in release 2.0. The sections after it keep the figures of run signoff-west
(flow commit a0ae9ef), release 1.0's whole run, unless a row says otherwise, since release 2.0 kept its outline, pins,
supplies, port budgets and constraints. Port
behaviour, registers, resets and stops are specified in the interface note (*Dronne-AIS interface*), and the
floorplan and clocking in the plan (*Dronne-AIS plan*).

Release 2.1 function, not built
-------------------------------

Release 2.1 was planned as a metal-only change on release 2.0, and the spare cells cannot carry it (release notes),
so the block handed off has none of its function. The interface note describes it in its own section (Release 2.1),
marked as not built. Software that is written now can serve a later block that has it:

- ``ID`` bits 7:0 give the release: 0x01 up to release 2.0, 0x21 from release 2.1. Software reads them before it
  enables bit 4.
- ``IRQ_STATUS`` bit 4 is set at each pass start and enabled by ``IRQ_ENABLE`` bit 4. The handler reads the SoC's
  slot time, writes 1 to bit 4 to clear it, and stamps the pass that ``STATUS`` bit 4 shows as running, whose
  messages it then times from their sample numbers.
- Bits 31:5 of ``IRQ_ENABLE`` and ``IRQ_STATUS`` are reserved and must be written 0. Writing all ones to
  ``IRQ_ENABLE`` would enable bit 4 as well.
- Bit 3 of one pass and bit 4 of the next may be set in either order. Software takes the order of passes from
  ``PASS_COUNT``.
- A pass that follows straight on another (``PASS_START`` written during a pass, or ``PASS_INTERVAL`` shorter than a
  pass) starts three ``dsp_clk`` cycles later than in release 2.0. No other timing at the ports changes.

Changes in release 2.2
----------------------

Release 2.2 is release 2.0 with seven repairs and the three mends of their review, and no new function, so ``ID``
still reads 0x4149_5301. Run release-2.2 (commit 50f54c6) gives SIGNOFF PASS with 30 checks, and every own check passes. Power on the workload is 129.23 mW and the static IR drop 0.22%. The core
clock's insertion delay is 3.371 ns with a skew of 0.408 ns, and the other clocks reach at most 2.564 ns. The sections
after this one give the figures of release 2.0 and 1.0 where this section does not.

The repaired netlist no longer fits release 1.0's outline at 46%, so the outline was sized again at 46% and 4:1 and
froze there, 5,222.38 x 1,305.60 um, which the specification's die-area goal now gives. Every signal pin keeps its
edge, its order and its offset along the edge. The west and south pins stand where they stood, and every pin on the
north edge (APB, stops, scan and stream) is 21.76 um higher. ``make views`` compares the abstract with a table of
this outline and these pins, in release 1.0's order (``flow/abstract-2.2.txt``, written by
``flow/lef_compare.py --derive`` from release 1.0's table), and the supply pins by name and order only, since their
straps follow the grid of the wider core.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.2, floorplan
     - Release 2.0 and 1.0
   * - Die
     - 5,222.38 x 1,305.60 um (6,818,339 um2)
     - 5,135.44 x 1,283.84 um (6,593,083 um2)
   * - Core
     - 5,202.14 x 1,283.84 um, from (10.12, 10.88)
     - 5,115.20 x 1,262.08 um, from (10.12, 10.88)
   * - North pin shapes
     - y 1,305.115 to 1,305.600
     - y 1,283.355 to 1,283.840
   * - Message buffer and burst table SRAMs
     - x 1,425.54, y 734.90 and 176.00
     - x 1,425.54, y 721.10 and 162.20
   * - Sample SRAM rows
     - y 177.66 and 715.86, columns unchanged
     - y 163.86 and 702.06
   * - Core scan chains (0 to 8)
     - eight of 1,458 flip-flops and one of 1,451
     - 1,201 each, chain 8 1,199

The other chains hold 952 and 951 (``smp_clk``), 592 (``pclk``) and 251 (``bus_clk``) flip-flops, on the placed
netlist of run signoff-2.2-review. The scan ports do not change.

At the stream port (interface note, Stream messages):

- An abort packet is nine words of ``32'h8000_0000`` with ``m_axis_tlast`` on the ninth, in place of one word. The
  receiver discards every packet of more than eight words, in place of a packet that ends in the abort word. A
  message keeps its 3 to 8 words, and one that ends in 0x8000_0000 is now kept.
- A power-on, and every core and stream reset that act together, sends one abort packet before the first message,
  which closes any words that were cut at the receiver. ``MSG_ABORTED`` counts it once its last word is accepted.
  ``presetn`` no longer affects the framing.
- A stream reset alone that cut a message is still followed by the abort packet and the whole message again.
- An identical message a whole number of buffer laps after another on the same channel is sent. A message is dropped
  as a residual only when an earlier burst of its channel with an equal CRC starts within four samples of it and its
  samples are still in the buffer.
- Bursts are found in all four on-air forms of the preamble, and a burst near an edge between two lanes' bins is
  decoded. The wider search also processes more false hits, which count in ``BURSTS_FAILED``.

Resets (interface note, Resets) keep their minimum lengths and first transfers, but a few effects move by a cycle:

- A counter moves one cycle of its domain's clock after its event.
- ``presetn`` clears the counters and the core's configuration copies on the second edge of each domain's own clock
  after it falls, not at once.
- A message whose commit was registered on the edge before a core reset may still be committed, and is then counted
  and sent.

Outside resets, a sample reaches the core one ``smp_clk`` cycle later than in release 2.0, and the stream starts the
next packet one ``bus_clk`` cycle later.

From the review of the repairs:

- An APB access that ends while ``presetn`` is low, or at the first or second ``pclk`` edge after it rises, sets
  ``pslverr``, reads 0 and writes nothing; one that ends at the third edge may do either.
- ``m_axis_tvalid`` falls as soon as ``bus_rst_n`` falls, so the receiver must take no beat at the first ``bus_clk``
  edge after ``bus_rst_n`` falls. A receiver reset by the same signal takes none.
- A core reset that falls before the second ``bus_clk`` edge after a stream reset ends, and a stream reset that
  falls before the third ``dsp_clk`` edge after a core reset ends, may clear the message buffer, as a joint reset
  does, and the stream then sends one abort packet.
- Software that sets ``CORR_THRESHOLD`` from a wanted amplitude A takes the lowest form's scale: a clean burst peaks
  at 23 A to 32 A at ``CORR_SHIFT`` 5, training from a 1 after NRZI level -1 lowest. Message word 1 lies within 2
  samples of the burst's first training sample.
- A packet whose first word is offered within 180 ns of ``bus_stop_req`` rising counts as under way, and the
  acknowledge follows its last word.

Changes in release 2.0
----------------------

Release 2.0 is a new base-layer build with clock gates inside the core and spare cells. It carries the function of
release 1.1. At the boundary nothing changes:

- Outline, pins, pin order, pin shapes, supply straps and obstructions of the LEF abstract equal those of release
  1.0, which ``make views`` checks against a table of that release's abstract (``flow/abstract-1.0.txt``).
- The 13 scan chains keep their ports and lengths, 13,517 flip-flops, since the spare flip-flops stay out of them.
  Every clock gate is open while ``test_mode`` is 1.
- Constraints of both modes are those of release 1.1, but for one narrower exception: the functional SDC now takes
  hold off only the paths that ``pclk`` registers launch into the other clocks, so that ``presetn``'s removal at the
  other domains' reset synchronizers stays timed, as in the shift mode.

Inside the block:

Power at tt on the workload run, from release 1.0 (run signoff-1.1) to release 2.0 (run signoff-2.0), in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.0
     - Release 2.0
   * - clock network
     - 27.19
     - 22.35
   * - sequential cells
     - 48.06
     - 33.07
   * - combinational cells
     - 30.46
     - 30.06
   * - SRAMs, with 4 mW for each array
     - 64.98
     - 32.96
   * - total
     - 170.69
     - 118.43

- Core clock: insertion 3.413 ns and skew 0.368 ns at ss over 10,880 sinks, gated sinks and spare flip-flops included (3.243 and 0.293 ns in release 1.0). The mean arrivals that the port budgets count from moved with the tree, and the sign-off checks every budget again.
- Timing: setup +0.432 ns at ss in func and +6.526 ns in shift, hold +0.128 ns at ff in func and +0.128 ns in shift, every item of both modes at the three corners met.
- Static IR drop: 0.21% (3.82 mV) at 118.43 mW, against 0.44% in release 1.0.
- Spare cells: 30 groups of 13 cells on a grid of about 230 um over the logic region, listed by place and type in
  ``runs/spare-cells.rst``. The release notes say how a metal-only change uses them.

The workload run's first 160 us (from 2 us to 160 us) fill the sample buffer with no pass running, while the core
drains the FIFO into it. Over that stretch the block draws 154.61 mW in release 1.0 and 97.45 mW in release 2.0
(``signoff run signoff/dronne_ais_fill.toml --only power``, on each release's layout). It is the nearest the bench
comes to a core that waits between passes, as it does for four fifths of a slot in the system.

Changes in release 1.1
----------------------

Release 1.1 adds the pass-completed interrupt as an ECO on the routed layout of release 1.0. At the boundary:

- ``irq`` has a fourth source, ``IRQ_STATUS`` bit 3, set when a pass completes and enabled by ``IRQ_ENABLE`` bit 3
  (interface note, Interrupts). ``irq`` stays a ``pclk`` register and the OR of the enabled bits.
- The ``pclk`` scan chain (chain 11) is two flip-flops longer, 591 in place of 589, and the block holds 13,517
  scan flip-flops. The new flip-flops sit ahead of ``u_apb_regs.pass_interval_p[9]`` in that chain.
- Outline, pins, pin order, supply pins and the abstract are those of release 1.0, which ``make views`` checks.

Every 1.0 cell keeps its place, so the changed logic stands in sites that fill held, and the base layers
differ from 1.0. Unless a row says otherwise, the figures below are those of release 1.0.

Outline and orientation
-----------------------

The block is placed in orientation N (R0). Coordinates are in um from the lower left corner of the die. The logic
stands at the west end beside the core clock pin, with the sample array directly east of it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 5,135.44 x 1,283.84 um (6,593,083 um2), aspect 4.000
   * - Core
     - 5,115.20 x 1,262.08 um, from (10.12, 10.88)
   * - Long edges
     - north (payload processor) and south (down-converter)
   * - Logic
     - from the west edge to about x 1,425 (a region 1,415 um wide at the floorplan)
   * - Message buffer and burst table SRAMs
     - x 1,425.54, north (y 721.10) and south (y 162.20), at the east edge of the logic
   * - Sample SRAMs
     - columns at x 1,968.34, 2,714.46 and 3,461.04, rows at y 163.86 and 702.06; the array ends at x 4,144.14
   * - East of the array
     - x 4,144 to 5,125: taps, fill and the power grid, and two repair inverters at its west end
   * - Standard cells
     - 75,486 placed, 927,691 um2, 47.86% utilization routed

Pins
----

Signal pins stand on the die edge, one shape each, at least 0.92 um apart. The pins on the north and south edges are
met2 shapes of 0.14 x 0.485 um, and those on the west edge met3 shapes of 0.8 x 0.3 um. The span is the range of the
pin shapes along the edge, and a clock pin's position is the centre of its shape.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Span along the edge (um)
   * - core clock and reset
     - ``dsp_clk`` (y 990.42), ``dsp_rst_n`` (y 823.14)
     - west
     - met3
     - y 822.99 to 990.57
   * - APB
     - ``pclk`` (x 786.83), ``presetn``, ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``,
       ``prdata[31:0]``, ``pready``, ``pslverr``, ``irq``
     - north
     - met2
     - x 81.12 to 787.82
   * - stops
     - ``dsp_``, ``smp_``, ``bus_stop_req`` and ``_ack``
     - north
     - met2
     - x 924.76 to 929.50
   * - scan inputs
     - ``scan_in[12:0]``
     - north
     - met2
     - x 930.28 to 941.46
   * - scan outputs, scan enable and test mode
     - ``scan_out[12:0]``, ``scan_en``, ``test_mode``
     - north
     - met2
     - x 1,129.00 to 1,142.02
   * - samples
     - ``smp_clk`` (x 1,282.71), ``smp_rst_n``, ``smp_data[23:0]``, ``smp_chan``, ``smp_valid``
     - south
     - met2
     - x 1,152.00 to 1,282.78
   * - stream
     - ``bus_clk`` (x 1,487.87), ``bus_rst_n``, ``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tready``
     - north
     - met2
     - x 1,487.80 to 1,750.14
   * - supplies
     - ``vccd1``, ``vssd1``
     - top face
     - met4
     - see Supplies

The east edge carries no pins, and every signal pin lies west of x 1,751.

Layers and keep-outs
--------------------

The block routes signals, clocks and its power grid on met1 to met4 and draws nothing on met5, which is the chip's.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
     - Wire length (um)
   * - met1
     - signals, supply rails
     - 1,130,346
   * - met2
     - signals, north and south pins
     - 1,258,271
   * - met3
     - signals, clock wires, west pins, SRAM rings
     - 972,715
   * - met4
     - signals, clock wires, supply straps and pins, SRAM rings
     - 477,500
   * - met5
     - none
     - 0

- The chip places no cell and routes no met1 to met4 wire inside the outline. Wires reach the pins from outside.
- The SRAMs use met1 to met4 only, so met5 may pass over the whole outline, the SRAMs included.
- The block's parasitics were extracted with nothing above met4. A chip wire on met5 over the block adds coupling to
  the block's clock and signal wires on met4, which the sign-off did not see. We recommend only the supply straps
  on met5 over the block.

Supplies
--------

The block has one supply pair, ``vccd1`` (1.8 V) and ``vssd1``. The grid has met1 rails along the rows and met4
straps 1.6 um wide, and the met4 straps are the supply pins (flow/pdn.tcl). The SRAM rings are joined by met4 straps
that end on them.

.. list-table::
   :header-rows: 1

   * - Pin
     - Shapes on met4
     - Full-height straps (y 10.64 to 1,273.20)
     - Segments over the SRAMs
   * - ``vccd1``
     - 374
     - 95: 52 over the logic from x 22.89 to 1,407.03, 7 in the three column channels, 36 east of the array from
       x 4,148.17
     - 279, x 1,434.17 to 4,122.63
   * - ``vssd1``
     - 372
     - 96: 52 over the logic from x 36.46 to 1,420.60, 8 in the three column channels, 36 east of the array from
       x 4,161.74
     - 276, x 1,447.74 to 4,136.20

Over the logic and east of the array the straps run the full core height at a pitch of 27.14 um, ``vccd1`` and
``vssd1`` 13.57 um apart. Over the tables and the sample array, from x 1,434 to 4,136, the straps are pins only in the
three channels along the SRAM rows: the south channel (y 10.64 to about 162), the central channel (y 561 to 719
beside the tables, 582 to 700 beside the array) and the north channel (y 1,120 to 1,273.20). Full-height straps
also run in the three column channels, between the tables and the array and between the array's columns.

The chip must connect both nets on met5, with via4 onto the met4 pin shapes. Its met5 straps should cross the
full-height straps over the logic and east of the array, and at least one strap of each net should run in each of
the three channel bands, since over the SRAM rows the pins lie only in those bands and in the column channels.

The static IR drop below is the sign-off's analysis at the workload's power (170.7 mW, see Power), with every met4 pin
shape held at the ideal supply. A chip grid that reaches fewer pin shapes adds to the block's part of the drop. The
drops of the levels add, so the chip's grid and package may use only what the block leaves of the 3% budget.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop in the block
     - Where
     - Left of the 3% budget (54 mV)
   * - ``vccd1``
     - 7.78 mV, 0.43%
     - ``u_sample_buffer.sample_ram_3`` (2,309.89, 372.13)
     - 46.2 mV, 2.57%
   * - ``vssd1``
     - 7.88 mV, 0.44%
     - ``u_sample_buffer.sample_ram_4`` (3,056.01, 372.13)
     - 46.1 mV, 2.56%

The block's own sign-off judged its drop against the whole 3%, so the share between the levels is still to be agreed
with the chip. The SRAM power in this analysis is an estimate (see Power).

Clocks
------

The four clocks are asynchronous to each other. Each gated domain has one root clock gate
(sky130_fd_sc_hd__sdlclkp), and the core's stands at its clock pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Gated in the block
     - Shift mode
   * - ``dsp_clk``
     - clock controller, west end
     - 12.195 ns (82 MHz)
     - yes, by the core's stop handshake
     - 20 MHz shift clock
   * - ``smp_clk``
     - down-converter, with the samples
     - 52.083 ns (19.2 MHz)
     - yes, by the capture stop handshake
     - 20 MHz shift clock
   * - ``pclk``
     - the chip's APB clock
     - 40 ns (25 MHz)
     - never
     - 20 MHz shift clock
   * - ``bus_clk``
     - the chip's stream clock
     - 20 ns (50 MHz)
     - yes, by the stream stop handshake
     - 20 MHz shift clock

The table gives, for each clock and corner, the mean arrival at the register clock pins, the arrival at the
reference register from which the port budgets count, then the latest sink, the skew and the spread with OCV. The
mean takes each register midway between its early and late arrival. Latest sink and skew take the late arrival at
every register and macro clock pin, with the 5% OCV derate of the constraints, as the project's own clock-tree check
does. Skew is the latest late arrival less the earliest, and the spread with OCV is the latest late arrival less the
earliest early one.

- Mean arrival, latest sink, skew and spread: the project's clock report (``make report-clocks``,
  checks/clock_corners.tcl) on the final netlist of run signoff-west, one timer run per corner, with the kit's
  Liberty of that corner, the SRAMs' typical Liberty and the flow's extraction of that corner (max RC at ss, nom at
  tt, min at ff). At ss it gives the own clock-tree check's figures to within 1 ps.
- Budget reference: the sign-off's timing at that corner, on the sign-off's own extraction of the layout. The
  constraints take as reference the register nearest the mean at every corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival (ns)
     - Budget reference (ns)
     - Latest sink (ns)
     - Skew (ns)
     - Spread with OCV (ns)
   * - ``dsp_clk``
     - ss_100C_1v60
     - 2.953
     - 2.957
     - 3.242, ``u_pass_scheduler.msg_wr_word[3]``
     - 0.293
     - 0.574
   * - ``dsp_clk``
     - tt_025C_1v80
     - 1.604
     - 1.617
     - 1.798
     - 0.190
     - 0.343
   * - ``dsp_clk``
     - ff_n40C_1v95
     - 1.053
     - 1.063
     - 1.198
     - 0.142
     - 0.243
   * - ``smp_clk``
     - ss_100C_1v60
     - 2.509
     - 2.546
     - 2.674
     - 0.077
     - 0.325
   * - ``smp_clk``
     - tt_025C_1v80
     - 1.377
     - 1.410
     - 1.470
     - 0.039
     - 0.175
   * - ``smp_clk``
     - ff_n40C_1v95
     - 0.920
     - 0.944
     - 0.982
     - 0.028
     - 0.119
   * - ``pclk``
     - ss_100C_1v60
     - 1.547
     - 1.582
     - 1.637
     - 0.023
     - 0.177
   * - ``pclk``
     - tt_025C_1v80
     - 0.869
     - 0.899
     - 0.922
     - 0.016
     - 0.103
   * - ``pclk``
     - ff_n40C_1v95
     - 0.587
     - 0.608
     - 0.622
     - 0.011
     - 0.069
   * - ``bus_clk``
     - ss_100C_1v60
     - 1.848
     - 1.844
     - 1.964
     - 0.045
     - 0.228
   * - ``bus_clk``
     - tt_025C_1v80
     - 1.007
     - 1.010
     - 1.074
     - 0.038
     - 0.136
   * - ``bus_clk``
     - ff_n40C_1v95
     - 0.669
     - 0.672
     - 0.715
     - 0.032
     - 0.097

The budget references lie from 0.004 ns below to 0.037 ns above the report's means (``smp_clk`` at ss), since the
two rest on different extractions. The ``dsp_clk`` insertion delay, 3.242 ns at ss, meets the specification's
3.5 ns, and its skew of 0.293 ns meets 0.6 ns. The other clocks meet 4 ns and 0.8 ns.

The insertion delays include the transition at each clock pin, which the constraints take from a
sky130_fd_sc_hd__buf_2 driving the pin. The chip's clock drivers must give a transition at the pin no slower than
this model, or the latencies above grow.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Net load at ss (pF)
     - Transition at ss, tt, ff (ns)
   * - ``dsp_clk``
     - 0.048
     - 0.376, 0.226, 0.166
   * - ``smp_clk``
     - 0.010
     - 0.092, 0.055, 0.041
   * - ``pclk``
     - 0.012
     - 0.110, 0.065, 0.047
   * - ``bus_clk``
     - 0.019
     - 0.159, 0.093, 0.067

These come from a short timer script of ours, not in the repository, with the same inputs as the clock report at
each corner, on the final netlist of run signoff-west.

What the chip balances against:

- ``dsp_clk``, ``pclk`` and ``bus_clk``: every budget of these domains counts from the block's reference register.
  The chip balances the registers that face the block (the clock controller's reset register, the APB master, the
  stream receiver and the stop controller) to the budget reference above at each corner, as if the block's
  registers were sinks of the chip's tree.
- ``smp_clk``: the sample port counts from ``smp_clk`` at the block's pin, because the down-converter sends its clock
  with the samples. The chip routes ``smp_clk`` and the sample wires from the down-converter so that the data at the
  pins still falls within the port's window (see Port budgets). The block's own ``smp_clk`` latency is inside its
  sign-off. ``smp_rst_n`` counts from the reference register.

The stop handshakes are four-phase on ``pclk`` (interface note, section Stops). The chip raises ``X_stop_req``, waits
for ``X_stop_ack``, lowers the request and waits for the acknowledge to fall. The core acknowledges within 1,200
``dsp_clk`` cycles plus 8 ``pclk`` cycles when the FIFO holds at most two samples, and it may stay stopped for 0.8 ms.
The down-converter must stop sending before ``smp_stop_req`` rises and send again only after ``smp_stop_ack`` falls.
The stream stops between packets. No reset starts or ends a stop, and the stop requests must be low during power-on.

Resets
------

Each reset pin is active low, asserted asynchronously and released through a two-stage synchronizer on its domain's
ungated clock, so a stopped domain still enters and leaves reset. The minimum lengths and first transfers below count
from the pin's rising edge (interface note, section Resets), and the measured results are in the reset results note
(*Dronne-AIS reset and restart results*).

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum low time
     - A reset of this domain alone
     - First transfer after release
   * - ``dsp_rst_n``
     - core
     - 200 ns
     - flushes the pass state, the sample buffer, the burst table and the message being assembled; keeps the sample
       FIFO, committed messages, counters and configuration
     - the core leaves reset on the 3rd ``dsp_clk`` edge and reads the FIFO from then on
   * - ``smp_rst_n``
     - capture
     - 260 ns
     - drops the sample in the input register (counted in ``SMP_FLUSHED``); keeps the sample FIFO
     - ``smp_valid`` is taken from the 4th ``smp_clk`` edge
   * - ``presetn``
     - APB
     - 200 ns
     - returns the registers, counters, ``stop_breach`` and interrupt status to their reset values
     - an access whose setup phase starts at the 3rd ``pclk`` edge or later
   * - ``bus_rst_n``
     - stream
     - 200 ns
     - drops ``m_axis_tvalid`` and rewinds to the first word of the message in flight, sent again whole after the
       nine-word abort packet if a word of it had been accepted
     - ``m_axis_tvalid`` may rise from the 4th ``bus_clk`` edge

Power-on holds all four pins low together for at least 1 us, with all four clocks running and the stop requests low.
After it the stream sends one abort packet before the first message. A block that has lost its state later, for
example after a supply droop, needs the same power-on reset. The pointers of the two FIFOs between domains clear only
when both of their domains are in reset together, so a reset of one domain alone never loses committed samples or
messages.

In mode ``func`` the release may come asynchronously, since every pin passes a synchronizer. The sign-off times each
pin's release against its domain's clock with 40% of the period (see Port budgets). Recovery and removal are met at
every check in both modes at ss, tt and ff. The worst is the removal of ``presetn`` into the core's counter-reset
synchronizer in mode ``shift``, +0.073 ns at ff (reset results note, section Recovery and removal).

Port budgets
------------

The budgets signed off in mode ``func`` (constraints/func.sdc) count from the clock arrival at the reference register
of the port's domain, the register nearest the mean arrival (see Clocks), except the sample port. Budgets are the
delay outside the block, so the block's own paths take the rest of the period. The slack columns give the worst path
through the ports of each row.

.. list-table::
   :header-rows: 1

   * - Ports
     - Counted from
     - Input max / min (ns)
     - Output max / min (ns)
     - Worst setup slack at ss (ns)
     - Worst hold slack at ff (ns)
   * - ``dsp_rst_n``
     - ``dsp_clk`` reference
     - 4.878 / 0
     -
     - +2.527 (recovery)
     - +0.915 (removal)
   * - ``smp_data``, ``smp_chan``, ``smp_valid``
     - ``smp_clk`` at the pin
     - 24.000 / 2.000
     -
     - +14.943
     - +1.512
   * - ``smp_rst_n``
     - ``smp_clk`` reference
     - 20.834 / 0
     -
     - +27.987 (recovery)
     - +0.246 (removal)
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata`` to registers
     - ``pclk`` reference
     - 18.000 / 0
     -
     - +12.060
     - +0.166
   * - ``prdata``, ``pready``, ``pslverr``, ``irq`` from registers
     - ``pclk`` reference
     -
     - 18.000 / 0
     - +18.193
     - +0.405
   * - APB inputs through to ``pslverr``
     - ``pclk`` reference
     - 18.000 / 0
     - 18.000 / 0
     - +1.239
     - +0.176
   * - ``presetn``
     - ``pclk`` reference
     - 16.000 / 0
     -
     - +20.098 (recovery)
     - +0.507 (removal)
   * - ``dsp_``, ``smp_``, ``bus_stop_req``
     - ``pclk`` reference
     - 16.000 / 0
     -
     - +20.821
     - +0.121
   * - ``dsp_``, ``smp_``, ``bus_stop_ack``
     - ``pclk`` reference
     -
     - 16.000 / 0
     - +21.085
     - +0.381
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``bus_clk`` reference
     -
     - 10.000 / 0
     - +7.808
     - +0.282
   * - ``m_axis_tready``
     - ``bus_clk`` reference
     - 9.000 / 0
     -
     - +4.674
     - +0.199
   * - ``bus_rst_n``
     - ``bus_clk`` reference
     - 8.000 / 0
     -
     - +9.900 (recovery)
     - +0.230 (removal)
   * - ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``dsp_clk`` reference
     - 4.878 / 0
     - 4.878 / 0
     - +2.973
     - +0.193
   * - ``scan_in``, ``scan_out`` [10:9], [11], [12]
     - ``smp_clk``, ``pclk``, ``bus_clk`` reference
     - 20.834, 16.000, 8.000 / 0
     - 20.834, 16.000, 8.000 / 0
     - +9.468
     - +0.196

``pslverr`` is decoded from the address in the same cycle, so the APB master's input and output budgets together
leave the block 4 ns of the ``pclk`` period for that path, less the uncertainty. Every minimum delay is 0 ns except the
sample port's 2 ns, so the chip must keep each input from changing before the reference arrival at the block. The
block's worst hold path in mode ``func`` is ``smp_stop_req`` into its first register, +0.121 ns at ff, and its worst
setup path through a port is ``paddr[9]`` to ``pslverr``, +1.239 ns at ss.

In mode ``shift`` every port has 20 ns in and out (40% of 50 ns) from the reference arrival of its own clock. The
worst setup slack in that mode is +6.939 ns at ss (``paddr[9]`` to ``pslverr``) and the worst hold slack +0.073 ns
at ff, the removal of ``presetn`` at the core's counter-reset synchronizer.

The constraints of both modes assume:

- a sky130_fd_sc_hd__buf_2 driving every input, clock pins included, and 0.020 pF on every output;
- a transition limit of 0.75 ns on every net, which also stands in for the kit's 0.04 ns limit on the SRAM address
  and mask pins that no cell meets;
- setup uncertainty of 3% of each period (0.366, 1.563, 1.200 and 0.600 ns) and hold uncertainty of 50 ps, with
  1.5 ns setup uncertainty in mode ``shift``;
- 5% OCV on cell and net delays, and 10% on the SRAMs' own delays, since their Liberty is typical only.

Scan
----

The block has 13 scan chains, each in one clock domain, stitched by location after global placement (flow/settings.tcl
``scan_domains``, placement log).

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Shift clock pin
     - Flip-flops
   * - 0 to 8
     - ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``dsp_clk``
     - 1,201 each, chain 8 1,199
   * - 9, 10
     - ``scan_in[10:9]``, ``scan_out[10:9]``
     - ``smp_clk``
     - 937, 936
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - ``pclk``
     - 591 (589 in release 1.0)
   * - 12
     - ``scan_in[12]``, ``scan_out[12]``
     - ``bus_clk``
     - 246

The 13,517 flip-flops (13,515 in release 1.0) are shifted in mode ``shift``:

- ``test_mode`` and ``scan_en`` are 1. In mission mode the chip holds both at 0, since mode ``func`` was signed off
  only with both low.
- All four clock pins carry the 20 MHz shift clock. No chain crosses between domains, so the phase between the four
  pins does not matter while shifting.
- The root gates are open, and each reset pin drives its domain's registers directly through the ``test_mode``
  bypass, so the tester holds all four reset pins high while shifting.
- The longest chain takes 1,201 shift cycles, 60 us at 20 MHz. The own scan shift check sees each pattern at
  ``scan_out`` after exactly its chain's length on the placed netlist of run signoff-west.

Capture with ``test_mode`` high and ``scan_en`` low is not a mode of the constraints, and no fault list or pattern set
comes with the block.

Power
-----

The sign-off computes power at tt_025C_1v80 from the activity of the bench's workload run (966.6 us, with one full
pass of 65,383 core cycles over both channels), on its nom extraction. The activity comes from a simulation without
cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - clock network
     - 27.19
   * - sequential cells
     - 48.06
   * - combinational cells
     - 30.46
   * - SRAMs, estimate
     - 64.98
   * - total
     - 170.69

The SRAM figure is an estimate. The kit gives typical Liberty only, and each SRAM carries its Liberty power at the
workload (32.98 mW for all eight) plus the 4 mW per active SRAM of the specification (32 mW). Leakage is 0.13 mW of the
total. The workload's energy is 165.0 uJ.

What is not signed off
----------------------

In run signoff-west the sign-off passes 28 checks and finds 6 not applicable, and every own check
passes, the clock-tree check among them. These limits of the analysis remain:

- SRAM timing and power rest on the kit's typical-only views, so paths through the SRAMs, their power and the IR drop
  are estimates.
- The IR drop is static, with every met4 pin shape at the ideal supply. No dynamic drop was analysed.
- The sign-off's crossing check does not see inside the message buffer SRAM, which takes ``dsp_clk`` and
  ``bus_clk``. That crossing rests on the Gray slot pointers and the bench.
- The sign-off's DRC did not check metal density.
- Scan capture is not constrained, and there is no fault coverage figure.

Hand-off views
--------------

``make views`` builds the hand-off views from the final layout into ``build/handoff/``: the merged GDS, a LEF
abstract, Liberty timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlist with and without supply
pins, SPEF of the max, nom and min extractions, and the SDC of modes ``func`` and ``shift``. The Liberty views take
their SRAM paths from the kit's typical SRAM views and are estimates on those paths.

Each timing view is written in a run of its own, with only its corner's Liberty loaded, from the functional SDC
without its ``set_driving_cell`` line. ``make views`` then reads every view back: the GDS in KLayout, the abstract and
both netlists in OpenROAD, and each timing view with the netlist and its parasitics in OpenSTA. It compares the
abstract with the table of release 2.2's boundary (``flow/abstract-2.2.txt``): outline, signal pins with their
shapes and order, the supply pins' names and order, and obstructions over the whole outline. In run release-2.2 every view was written and read back, and the
abstract equals that table (187 pins); release 1.0's table gives 159 differences on it, and a copy with one pin moved
by one track fails.
