Dronne-AIS interface
====================

``dronne_ais`` takes both AIS channels from the down-converter on the south edge, is controlled over APB3 on the north
edge, and sends each decoded message as one AXI4-Stream packet, also on the north edge. This note gives what is seen at
the ports and registers, so that the block can be verified from it. Timing budgets are those of the specification's
targets and stand in ``constraints/``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``dsp_clk``
     - in
     - 1
     -
     -
     - core clock, 82 MHz (12.195 ns), stoppable by the block's own root gate
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - 40% of 12.195 ns
     - core reset, active low
   * - ``smp_clk``
     - in
     - 1
     -
     -
     - capture clock from the down-converter, 19.2 MHz (52.083 ns)
   * - ``smp_rst_n``
     - in
     - 1
     - async
     - 40% of 52.083 ns
     - capture reset, active low
   * - ``smp_data[23:0]``
     - in
     - 24
     - ``smp_clk``
     - 24 ns max, 2 ns min, at the pin
     - I in 23:12, Q in 11:0, two's complement
   * - ``smp_chan``
     - in
     - 1
     - ``smp_clk``
     - as ``smp_data``
     - 0 for channel A, 1 for channel B
   * - ``smp_valid``
     - in
     - 1
     - ``smp_clk``
     - as ``smp_data``
     - one sample in each cycle with ``smp_valid`` high
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 25 MHz (40 ns), never gated
   * - ``presetn``
     - in
     - 1
     - async
     - 40% of 40 ns
     - APB reset, active low
   * - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``
     - in
     -
     - ``pclk``
     - 18 ns
     - APB3 request
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     -
     - ``pclk``
     - 18 ns
     - APB3 response
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - 18 ns
     - level interrupt
   * - ``bus_clk``
     - in
     - 1
     -
     -
     - stream clock, 50 MHz (20 ns)
   * - ``bus_rst_n``
     - in
     - 1
     - async
     - 40% of 20 ns
     - stream reset, active low
   * - ``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     -
     - ``bus_clk``
     - 10 ns
     - message stream
   * - ``m_axis_tready``
     - in
     - 1
     - ``bus_clk``
     - 9 ns
     - stream back-pressure
   * - ``dsp_stop_req``, ``smp_stop_req``, ``bus_stop_req``
     - in
     - 1 each
     - ``pclk``
     - 40% of 40 ns
     - stop requests
   * - ``dsp_stop_ack``, ``smp_stop_ack``, ``bus_stop_ack``
     - out
     - 1 each
     - ``pclk``
     - 40% of 40 ns
     - stop acknowledges, each straight from a ``pclk`` register
   * - ``test_mode``
     - in
     - 1
     - static
     - 40% of 50 ns
     - 1 in scan shift: root gates open, reset pins drive their domains directly
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - 40% of 50 ns
     - scan shift enable
   * - ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - in, out
     - N
     - the chain's clock
     - 40% of 50 ns
     - scan chains, one clock domain each: N = ``SCAN_CHAINS`` = 13, chains 0 to 8 on ``dsp_clk``, 9 and 10 on
       ``smp_clk``, 11 on ``pclk``, 12 on ``bus_clk``

All outputs but ``prdata``, ``pready``, ``pslverr`` and ``scan_out`` come straight from registers. ``pready`` is
always 1: no register access waits on another clock domain, so no access can hang while a domain is stopped or in
reset.

Clocks and modes
----------------

The four clocks are asynchronous to each other. In mode ``func`` ``test_mode`` and ``scan_en`` are 0. In mode
``shift`` every clock pin carries the 20 MHz shift clock, ``test_mode`` and ``scan_en`` are 1, the three root gates
are open and each reset pin drives its domain's registers through the ``test_mode`` bypass that follows the last
reset register stage.

Sample port
-----------

A sample is taken at a rising edge of ``smp_clk`` with ``smp_valid`` high, one per cycle at most. The port accepts a
sample in every cycle, far faster than the down-converter's 76.8 kS/s, so a testbench can fill the sample buffer
quickly. A sample that finds the 64-entry sample FIFO full is dropped and counted in ``SMP_DROPPED``. Both channels
may come in any order.

The down-converter must stop sending before it raises ``smp_stop_req`` and may send again only after
``smp_stop_ack`` has fallen. A sample offered while the capture clock is stopped is not taken, and sets the sticky
``STATUS.stop_breach`` bit, which is kept on the ungated ``smp_clk`` and cleared by ``BREACH_CLEAR`` or ``presetn``
only. A breach in the ``smp_clk`` cycle in which a clear reaches capture wins, and ``stop_breach`` stays set.

Stream messages
---------------

Each decoded message leaves as one packet of 3 to 8 words, with ``m_axis_tlast`` on the last. ``m_axis_tvalid``
never falls before ``m_axis_tready``, and ``m_axis_tdata`` and ``m_axis_tlast`` hold while ``m_axis_tvalid`` is
high and ``m_axis_tready`` low.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:30
     - kind, ``01`` for a message, ``10`` for an abort packet
   * - 0
     - 29
     - channel
   * - 0
     - 28:24
     - correlator lane of the hit
   * - 0
     - 23:19
     - payload bytes, 1 to 21
   * - 0
     - 18:16
     - ``PASS_COUNT`` during the pass (the passes completed before it), modulo 8
   * - 0
     - 15:0
     - CRC-16 field as received, the first CRC bit received in bit 0
   * - 1
     - 31:16
     - correlation metric of the hit, saturated to 16 bits
   * - 1
     - 15:0
     - low 16 bits of the sample number of the hit on its channel, counted from 0 at the core's reset, which lies
       within 2 samples of the first sample of the burst's first training symbol for every preamble form, Doppler
       in the lanes' coverage and start fraction, and for a burst decoded under another's residual (at most 1.57
       in the model, run interface-figures)
   * - 2 to 7
     - 31:0
     - payload bytes, byte 0 in bits 7:0, the last word padded with zeros

The payload is the bits between the start flag and the CRC field after destuffing, in the order received, the first
bit in bit 0 of byte 0. The CRC is the HDLC CRC-16 (polynomial 0x1021 bit-reversed, preset all ones, complemented).
Only frames of 1 to 21 whole bytes with a good CRC are sent. A hit that gives any other frame counts in
``BURSTS_FAILED``.

An abort packet is nine words, each ``32'h8000_0000``, with ``m_axis_tlast`` on the ninth. The receiver takes a
packet as running from the word after one ``m_axis_tlast`` up to the next, and discards every packet of more than
eight words. A message has at most eight words, so the cut words of a message and the abort packet together make at
least ten and are discarded whatever the payload, and an abort packet that follows no cut words is discarded alike.

The stream keeps a flag that a packet is open at the receiver. It is set when a word of a message or abort packet is
accepted without ``m_axis_tlast`` and cleared when a word with ``m_axis_tlast`` is accepted. Every reset that clears
the message buffer's pointers also sets it, that is a core and a stream reset that act together (Resets), as at
power-on. When the stream leaves reset with the flag set, it sends one abort packet before anything else.
``presetn`` plays no part in this.

- A stream reset alone that cuts a message after one of its words was accepted is followed by the abort packet and
  then by that whole message again.
- After a power-on, or a core and stream reset that clear the message buffer's pointers together (Resets), one abort
  packet comes before the first message, whatever the port carried before.

APB registers
-------------

Byte addresses, 32-bit registers. Bits 1:0 of ``paddr`` are ignored. An access outside the map sets ``pslverr``, a
read of it returns 0 and a write is ignored. So does every access that ends while ``presetn`` is low or at the first
or second ``pclk`` rising edge after it rises, since the registers are still in reset. WO registers read 0, a write to an RO register is ignored without
``pslverr``, and bits not listed read 0 and are ignored when written. Every register is in the ``pclk`` domain.
Counters of the other domains are copies taken through one snapshot handshake per domain, renewed about every 10
``pclk`` cycles while that domain runs, and left at their last value while it is stopped or in reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4149_5301
     - [7:0] release, 0x01
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``run``, regular passes enabled
   * - 0x008
     - ``PASS_START``
     - WO
     -
     - writing 1 to bit 0 starts one pass as soon as the core is free. Any number of writes while a pass runs or
       waits start one further pass in all
   * - 0x00C
     - ``CORR_THRESHOLD``
     - RW
     - 0x0000_2000
     - [17:0] hit threshold on the correlation metric. A clean burst of amplitude A (LSB at the sample port, 300 to
       900) peaks at 23 A to 32 A at ``CORR_SHIFT`` 5, above which the window saturates. Training from a 1 after
       NRZI level -1 lies lowest, at 23 A to 27.5 A, and the other preamble forms at 26 A to 32 A (model, run
       interface-figures). Each step less of
       ``CORR_SHIFT`` doubles the metric and halves that limit
   * - 0x010
     - ``CORR_SHIFT``
     - RW
     - 5
     - [2:0] right shift with rounding from 16-bit samples to the 6-bit window, whose values saturate at +-31
   * - 0x014
     - ``PASS_INTERVAL``
     - RW
     - 0x080
     - [10:0] channel A samples between regular passes
   * - 0x018
     - ``SWEEP_SPAN``
     - RW
     - 0x600
     - [10:0] newest samples of each channel swept in a pass, at most those held (1,536), in ``SWEEP_SPAN`` - 127
       window positions. A channel with fewer than 128 is not swept, and a span under 1,436 leaves part of the
       processing window (1,000 to 1,436 samples behind the write position) unsearched
   * - 0x01C
     - ``STATUS``
     - RO
     - 
     - [0] core in reset, [1] ``dsp_stop_ack``, [2] ``smp_stop_ack``, [3] ``bus_stop_ack``, [4] pass active,
       [8] ``stop_breach``
   * - 0x020
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] message committed, [1] stop breach, [2] sample dropped, [3] pass completed (from release 1.1)
   * - 0x024
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - same bits, sticky; ``irq`` is the OR of the enabled ones
   * - 0x028
     - ``BREACH_CLEAR``
     - WO
     -
     - writing 1 to bit 0 clears ``stop_breach``
   * - 0x040
     - ``SMP_TAKEN``
     - RO
     - 0
     - samples taken at the port (capture)
   * - 0x044
     - ``SMP_DROPPED``
     - RO
     - 0
     - samples that found the FIFO full (capture)
   * - 0x048
     - ``SMP_FLUSHED``
     - RO
     - 0
     - samples lost from the input register to a capture reset (capture)
   * - 0x04C
     - ``SMP_WRITTEN``
     - RO
     - 0
     - samples written to the sample buffer (core)
   * - 0x050
     - ``SMP_CHECKSUM``
     - RO
     - 0
     - sum modulo 2^32 of the 25-bit words {chan, I, Q} written to the sample buffer (core)
   * - 0x054
     - ``MSG_COMMITTED``
     - RO
     - 0
     - messages committed to the message buffer (core)
   * - 0x058
     - ``MSG_RESIDUAL``
     - RO
     - 0
     - messages decoded and dropped as residuals (core)
   * - 0x05C
     - ``MSG_DROPPED_FULL``
     - RO
     - 0
     - messages dropped with the message buffer full (core)
   * - 0x060
     - ``MSG_SENT``
     - RO
     - 0
     - message packets whose last word was accepted (stream)
   * - 0x064
     - ``MSG_ABORTED``
     - RO
     - 0
     - abort packets whose last word was accepted (stream)
   * - 0x068
     - ``PASS_COUNT``
     - RO
     - 0
     - passes completed (core)
   * - 0x06C
     - ``PASS_CYCLES``
     - RO
     - 0
     - ``dsp_clk`` cycles of the last completed pass, counted on the core's gated clock, so cycles in which the core
       is stopped are left out (core)
   * - 0x070
     - ``PASS_BURSTS``
     - RO
     - 0
     - hits that went to burst processing in the last completed pass, each counted once in ``MSG_COMMITTED``,
       ``MSG_RESIDUAL``, ``MSG_DROPPED_FULL`` or ``BURSTS_FAILED`` (core)
   * - 0x074
     - ``BURSTS_FAILED``
     - RO
     - 0
     - hits that gave no good frame: a wrong start flag, seven ones in a row, no end flag within 256 symbols, not
       1 to 21 whole bytes, or a wrong CRC (core)
   * - 0x078
     - ``WRITE_POS``
     - RO
     - 0
     - [10:0] channel A write position, [26:16] channel B write position (core)

The counters are cleared by ``presetn`` only, and keep counting across their own domain's reset, which simply gives
them no events. A counter moves one cycle of its domain's clock after its event. ``presetn`` reaches each domain's
counters through that domain's own synchronizer, so the counters of two domains start again two of their own clock
edges after ``presetn`` rises. A sample offered before the third
``smp_clk`` edge after ``presetn`` rises may therefore be counted in ``SMP_WRITTEN`` but not in ``SMP_TAKEN``; the
accounting holds for samples offered from that edge on. Configuration registers reach the core as static values that it copies at the start of each pass.

Interrupts
----------

Each ``IRQ_STATUS`` bit is set by its event, stays set until a write of 1 to that bit or ``presetn`` clears it, and
is set whether or not it is enabled. ``irq`` is a ``pclk`` register holding the OR of the enabled status bits, so it
follows a change of ``IRQ_STATUS`` or ``IRQ_ENABLE`` one ``pclk`` cycle later. When a clearing write and a new event of
the same bit fall in one ``pclk`` cycle, the event wins and the bit stays set.

Bits 0 and 3 come from the core's counter snapshot and bit 2 from the capture snapshot: a bit is set in the
``pclk`` cycle in which a snapshot arrives with a new value of its counter (``MSG_COMMITTED``, ``SMP_DROPPED``,
``PASS_COUNT``). Several events between two snapshots, or between two reads, set the bit once.

Bit 1 is set when ``stop_breach`` rises, as seen through its ``pclk`` synchronizer. A breach while ``stop_breach`` is
still set sets nothing, so software writes ``BREACH_CLEAR`` when it clears bit 1.

Bit 3 (from release 1.1) is set when a pass completes, that is when ``PASS_COUNT`` advances. Regular passes and
passes started by ``PASS_START`` set it alike. A pass cut by a core reset does not advance ``PASS_COUNT`` and sets
nothing. While the core runs, bit 3 is set at most 9 ``pclk`` cycles after ``STATUS`` bit 4 falls at the end of the
pass, so ``irq`` rises at most 10 cycles after it. The snapshot runs on the gated core clock: if the core stops
before the snapshot has taken the new count, the bit is set at most 10 ``pclk`` cycles after ``dsp_stop_ack``
falls, and the completion is never lost. ``presetn`` clears the bit and ``PASS_COUNT`` together, so a reset of the
APB domain while the bit is set neither keeps it nor sets it again.

Pass scheduling
---------------

A pass begins when the core is idle and either ``PASS_START`` has been written or, with ``run`` set,
``PASS_INTERVAL`` channel A samples have arrived since the last pass began. A pass that follows straight on another
(a ``PASS_START`` written during a pass, or a ``PASS_INTERVAL`` shorter than a pass) leaves pass-active low for one
``dsp_clk`` cycle, which ``STATUS`` bit 4 misses about two times in three. A pass in which neither channel holds
128 samples within ``SWEEP_SPAN`` sweeps nothing and lasts 3 ``dsp_clk`` cycles, so ``STATUS`` bit 4 may not show
it, but ``PASS_COUNT`` still advances.

Stops
-----

Each gated domain (core, capture, stream) has a four-phase stop handshake on ``pclk``. The SoC raises
``X_stop_req``, waits for ``X_stop_ack`` to rise, later lowers ``X_stop_req`` and waits for ``X_stop_ack`` to fall.
The request is registered on ``pclk`` and synchronized into the domain's ungated clock. The domain closes its root
gate and raises its acknowledge only when it is idle, and opens the gate when it sees the request low. The handshake
registers have no reset, so no reset starts or ends a stop, and a domain in reset counts as idle (the core only with
at most two sample FIFO entries queued and no clear of the FIFO pointers under way). An acknowledge rises only while its
request is high.

- The core is idle at the next sweep step or burst stage boundary with no FIFO read, SRAM write or message write in
  flight, and at most two FIFO entries queued. The acknowledge rises within 1,200 ``dsp_clk`` cycles plus 8 ``pclk``
  cycles of the request's rise, provided the FIFO holds at most two entries by then. The core may stay stopped for
  0.8 ms, during which 62 samples arrive and the 64-entry FIFO holds them, and it drains the FIFO at once on restart.
  The pass goes on where it stopped.
- Capture is idle with no sample in its input register. The down-converter stops sending first, so the acknowledge
  follows within about 8 ``pclk`` cycles.
- The stream is idle with ``m_axis_tvalid`` low between packets. The acknowledge rises within 8 ``pclk`` cycles of
  the request's rise or of the acceptance of the last word of the packet under way, whichever is later. A packet
  counts as under way if its first word is offered (``m_axis_tvalid`` rises) within 180 ns (4.5 ``pclk`` cycles) of
  the request's rise, and no packet is offered later until the request falls.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer on its domain's ungated clock, so
a stopped domain still enters and leaves reset. The core's release passes one more register stage in each region of
the strip and reaches every core register on the third ``dsp_clk`` edge after ``dsp_rst_n`` rises, stopped or not.

What a reset keeps changes only on an edge of its own clock, never while that reset is being asserted. The sample FIFO
and message buffer pointers and entries, the counters and the scheduler's copies of the configuration load only from
registers that the reset of their domain does not clear. Each transfer, count and commit is recorded on the edge at
which it happens and applied on the next edge, whatever reset falls between the two, so a reset asserted close to an
edge keeps a transfer whole or drops it whole, and never leaves a pointer or a counter with part of a change. The FIFO
clear handshakes judge whether a domain is in reset from a copy of its reset that follows it by two edges of that
domain's ungated clock, and ``presetn`` clears the counters and the configuration copies in the core, capture and
stream domains on the second edge of their own clock after it falls.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Minimum low time
     - Flushes
     - Keeps
   * - ``dsp_rst_n``
     - 200 ns
     - pass state, correlation window, burst processing, the message being assembled (a message whose commit was
       registered on the edge before the reset may still be committed, and is then counted and sent), the sample
       buffer (valid count and write positions to 0) and the burst table
     - sample FIFO pointers and entries, message buffer pointers and committed messages, counters, configuration
   * - ``smp_rst_n``
     - 260 ns
     - the sample in the capture input register (counted in ``SMP_FLUSHED``)
     - sample FIFO pointers and entries, ``stop_breach``, counters
   * - ``presetn``
     - 200 ns
     - registers to their reset values, every counter, ``stop_breach``, interrupt status
     - all other state
   * - ``bus_rst_n``
     - 200 ns
     - the output register and word index; ``m_axis_tvalid`` falls and the read side goes back to the first word of
       the message in flight
     - message buffer pointers, committed messages, the flag that a packet is open

Each minimum is at least three periods of the slowest clock whose registers the reset clears (``smp_clk`` for
``presetn`` and ``smp_rst_n``), so that every synchronizer and clocked copy of the reset takes it whatever the phase.
The minimums hold with all clocks running, for a block whose state is known, that is after a power-on reset.

At power-on the state is unknown. The power-on reset holds all four reset pins low together for at least 1 us with
all four clocks running and the stop requests low. In that time no acknowledge rises, since an acknowledge rises
only while its request is high, and one that starts high falls within about 320 ns. The clear handshake of each FIFO
between domains repeats while ``presetn`` is low. From an unknown state the sample FIFO may need two rounds on
``smp_clk``, about 700 ns, to clear both pointers. A round that finds the FIFO empty holds no write, so capture takes
its first sample at the fourth ``smp_clk`` edge, as after any capture reset. The counters are cleared, and the flag
that a packet is open is set, so the stream sends one abort packet before the first message. Power-on cannot use the
minimum lengths of single resets. A block that has lost its state later, for example after a supply droop, needs the
same power-on reset.

Outside power-on, the pointers of the sample FIFO and of the message buffer are cleared only when both domains of that
FIFO are in reset together. The overlap is seen in the write domain, which asks the read side over a four-phase
handshake and holds its writes until the answer. The read side decides from its own reset as it stands when the
request arrives: still in reset, it clears its pointer, and out of reset it refuses and keeps sending. Both pointers
follow that one answer, so either both clear or neither does, and the read side takes no entry until the cleared
write pointer has reached it. An overlap at the pins of at least 150 ns (message buffer) or 300 ns (sample FIFO)
always clears both. A shorter one may clear both or neither, and so may two resets that do not overlap at the pins
but where the second falls before the first one's domain has left reset. The capture and stream domains leave it on
the second ``smp_clk`` or ``bus_clk`` edge after their pin rises, and the core on the third ``dsp_clk`` edge.

Resets around a pass:

- A ``dsp_rst_n`` asserted more than 2 ``dsp_clk`` cycles before the end of a pass cuts the pass, which
  ``PASS_COUNT`` does not count and which sets no bit 3. Asserted 2 or more cycles after the end, it leaves the
  completion counted. Between the two, either outcome is allowed, and the pass is counted at most once.
- ``presetn`` does not touch a running pass. The pass keeps the configuration that it copied at its start and ends
  as it would have, and ``STATUS`` bit 4 reads 1 after the release while it runs, the core stopped or not.
- A ``PASS_START`` write whose access ends under ``presetn`` sets ``pslverr`` and starts nothing. A write completed at least 2 ``pclk``
  cycles before ``presetn`` falls starts its pass; within those 2 cycles either outcome is allowed. A write starts at
  most one pass, and ``presetn`` alone starts none.
- A ``PASS_START`` write completed while the core is in reset starts nothing if ``dsp_rst_n`` rises at least 2
  ``dsp_clk`` cycles later, and a write completed 2 or more cycles after the rise starts its pass. While the core is
  stopped the write waits for the restart, and then starts its pass if the core has left reset by then.
- During a core stop, ``presetn`` leaves the stop handshake as it is, since its registers have no reset. The core's
  counters start again two ``dsp_clk`` edges after ``presetn`` rises, stopped or not. Samples drained from the FIFO
  while ``presetn`` is low are counted nowhere, and samples queued before ``presetn`` rises and written after it count
  in ``SMP_WRITTEN`` but not in ``SMP_TAKEN``.

``m_axis_tvalid`` falls as soon as ``bus_rst_n`` falls, without waiting for an edge, and a beat taken at the next
``bus_clk`` edge is not recorded as accepted. The receiver must therefore take no beat at the first ``bus_clk``
rising edge after ``bus_rst_n`` falls, as a receiver reset by the same signal does not.

First transfer after each reset, counted from the reset pin's rising edge:

- Capture takes ``smp_valid`` from the fourth ``smp_clk`` rising edge. Earlier samples are neither taken nor counted.
- An APB access that ends at the first or second ``pclk`` rising edge sets ``pslverr`` and has no effect. One that
  ends at the third may do either, and one whose setup phase starts at the third edge or later completes normally.
- ``m_axis_tvalid`` may rise from the fourth ``bus_clk`` rising edge.
- The core leaves reset on the third ``dsp_clk`` rising edge, and reads the FIFO from then on.

Shared resources
----------------

Where two requests meet on one address or resource, the outcome is fixed as follows.

- Sample buffer write port (port 0 of each macro): capture writes and subtraction writes. Subtraction has priority
  while a burst is read or subtracted, and capture writes wait in the FIFO, also through the rebuild's fit that
  comes before the first subtraction write. They never meet on one address, because a burst is processed only 1,000
  to 1,436 samples behind the write position.
- Sample buffer read port (port 1): window fills and burst reads never overlap, since the sweep waits during burst
  processing.
- A read and a write of one address in one cycle are never issued to one macro. The read of a sample being subtracted
  comes before its write by the subtraction pipeline's length. A window read of the sample that the FIFO drain writes
  in the same cycle is not sent to the macro, and returns the new sample from a bypass register, so the drain keeps its
  priority. The sweep reads backwards while the drain writes forwards, so such a meeting happens at most once in a
  sweep.
- Burst table: lookups and inserts come from the one burst in process, in order, so they never meet.
- Message buffer: the core writes only the slot at the write pointer and the stream reads only the slot at the read
  pointer, and the two are never equal while the slot holds a message being read, since a full buffer stops writes.

Release 2.1 (not built)
-----------------------

Release 2.1 was not built, and the block as delivered has none of the function below. The change's patches in
``eco/`` and its bench follow this description.

- ``ID`` reads 0x4149_5321.
- ``IRQ_ENABLE`` and ``IRQ_STATUS`` bit 4 (pass started) is set at the ``pclk`` edge after the one at which
  ``STATUS`` bit 4 rises, and ``irq`` follows at the next edge. Regular passes and passes started by ``PASS_START``
  set it alike. Software uses the bit to stamp each pass with the SoC's slot time, which turns the sample numbers in
  that pass's messages into time. Bits 31:5 are reserved, read 0 and must be written 0.
- A pass waits until the core's pass-active register has been low for at least four ``dsp_clk`` cycles (48.8 ns,
  more than one ``pclk`` period), so that ``STATUS`` bit 4 shows every gap between passes and every pass start sets
  bit 4. Only a pass that follows straight on another is delayed by this, by three ``dsp_clk`` cycles.
- ``presetn`` clears bit 4 and the register that holds the previous value of ``STATUS`` bit 4. A pass that is
  already running when ``presetn`` ends therefore sets the bit once, when ``STATUS`` bit 4 is first seen high.
- A core reset ends the pass, and ``STATUS`` bit 4 falls. The next pass after the core leaves reset sets the bit
  again. A core stop inside a pass holds ``STATUS`` bit 4 high, so the restart does not set the bit again.
- The core signals the end of one pass (bit 3, through the snapshot) and the start of the next (bit 4) on separate
  paths. When a pass follows straight on another, the two bits may be set in either order, so software must take
  the order of passes from ``PASS_COUNT`` and not from the order of the interrupts.
