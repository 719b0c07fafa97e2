Dronne-AIS plan
===============

Dronne-AIS is the collision-resolving AIS burst demodulator of the payload SoC. It is one flat hardened block,
``dronne_ais``, in sky130hd with eight kit SRAMs. It takes both AIS channels from the down-converter as complex
baseband at 38.4 kS/s each, finds bursts by correlation over a bank of Doppler lanes, demodulates them with an 8-state
Viterbi detector, checks the CRC and sends good messages on AXI4-Stream. Good bursts are rebuilt and subtracted from
the sample buffer, so that weaker bursts under them can be found when the search goes on. This note is the
specification. The port-level behaviour, the register map and the message format are in the interface note
(*Dronne-AIS interface*).

Data flow
---------

Samples arrive on the south edge at 76.8 kS/s in total, one per ``smp_clk`` cycle at most. The capture unit
registers them and writes them into a 64-entry flip-flop FIFO, which is the crossing into the core. The core drains the
FIFO one sample per cycle and writes each sample into the sample buffer at its channel's write position, as 16-bit I
and Q. Each channel is a circular buffer of 1,536 samples, a slot and a half.

A pass sweeps the newest ``SWEEP_SPAN`` samples of both channels, channel A first, newest offset first. The
correlation window holds 128 samples (24 training bits and the 8-bit start flag at four samples per symbol) rounded to
6-bit I and Q. At each offset the window presents 8 taps per cycle to every lane for 16 cycles, then takes the next
older sample. Lane k correlates against the preamble rotated to (2k - LANES + 1) x 250 Hz, over four coherent segments
of 32 samples whose magnitudes it adds. The bank keeps the best lane at each offset and declares a hit at a local
maximum over offsets above the threshold.

The preamble reaches the receiver in four forms: training that begins with a 0 or a 1, with NRZI level +1 or -1
before it. The lanes' reference is the form with training from a 0 and level +1 (form 0). Because the training
repeats every four symbols and negated levels shift it by two, form f (1 for training from a 1, plus 2 for level -1)
has the training of form 0 at the offset 4f samples newer. The bank keeps the best lane's training magnitude of each
of the last twelve offsets and adds, for form f, that lane's start flag magnitude at the offset, taken for level -1
against the conjugate of the mirror lane's reference. The offset's metric is the largest of the four, the lowest form
winning a tie, and a form counts only when the offset 4f samples newer was evaluated since the window was last
filled. Every form is decoded, sent and subtracted alike, and the message does not show the form.

A hit goes to burst processing if its burst is whole and clear of the write position. The estimator measures the angle
of each of the four segment sums, or for forms 1 to 3 of training segments 0 and 1 of the newer offset. The fine
Doppler comes from the steps between them, and the carrier phase from the training segments' angles (segments 0 to 2
weighted 1, 2 and 1, or the two of forms 1 to 3), not from the angle of their sum, which nearly cancels when the hit
is taken in the lane across a bin edge. The start comes to a quarter sample from the three metrics around the peak.
The derotator removes phase and Doppler from the burst's samples, two per cycle, and the Viterbi detector, which
starts from the level of the form's first training symbol, recovers the symbol levels, one add-compare-select step per
symbol in one cycle, while it tracks the remaining phase.
The frame decoder undoes NRZI, checks the start flag, removes stuffing, finds the end flag and checks the CRC-16. A good
message is written into the message buffer unless the burst table holds a burst of the same channel, an equal CRC and
a start within four samples of the new one, in which case it is a residual and is dropped. Starts are compared as
absolute sample numbers of the channel, counted from 0 at the core's reset (interface note, message word 1). An entry
whose start is more than 1,536 samples behind its channel's write position has had its samples overwritten and
matches nothing, so an identical frame a whole number of buffer laps later is sent. The table keeps the low 16 bits of
each start with its CRC, and drops a channel's entries at the second 1,024-sample step of that channel's sample
number after their insert, when they can no longer match, so that no kept start has wrapped. Either way the
remodulator rebuilds the burst from its levels and subtracts it from the sample buffer in place, two samples per
cycle. The sweep then fills the window again and continues from four samples newer than the hit, so a weaker burst
with the same or an earlier start can be found in the same pass, unless power that the rebuild leaves lies over its
frame (Rebuild accuracy). Forms 1 to 3 take their training from up to 12 samples newer, so every fill starts 12
offsets newer than the first offset at which a hit may be declared, and those 12 offsets only rebuild the kept
training. A fill therefore costs 12 x 16 = 192 cycles more than the offsets that it searches.

A weaker burst that starts later than a stronger one is reached first, while the stronger one still covers it, and its
hit fails. The scheduler keeps the offset of the newest hit that failed since the last subtraction of the channel's
sweep. When the hit of a subtraction lies less than 1,024 samples (a burst's read span less the 8 samples read ahead)
older than that offset, the sweep goes on from four samples newer than the failed hit, not than the removed one, and
the kept offset is cleared. Every failed hit between the two is then evaluated again on the cleaned samples, newest
first, and a stack of bursts at starts a few samples apart resolves in one pass, to the depth given under Rebuild
accuracy. The re-sweep costs 16 cycles per offset between the two hits. After four subtractions within four samples of
one offset, a further one there goes on from the next older offset and restarts nothing, so a burst that keeps
decoding from its own residual cannot hold the pass.

The stream unit sends committed messages from the message buffer, one packet each.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``smp_capture``
     - smp_clk
     - input registers, FIFO-full drop count, sample counters, stop breach bit
   * - ``sample_fifo``
     - smp_clk, dsp_clk
     - 64 x 25-bit flip-flop FIFO, Gray pointers, pointer clear only with both domains in reset
   * - ``sample_buffer``
     - dsp_clk
     - six SRAM wrappers, write positions, interleaved read and write ports, drain counters
   * - ``corr_window``
     - dsp_clk
     - 128 x 12-bit window, 8-tap rotation, broadcast registers per group of lanes
   * - ``corr_lane``
     - dsp_clk
     - reference ROM, 8 complex products per cycle, segment sums, magnitude, metric
   * - ``corr_bank``
     - dsp_clk
     - window and lanes, best lane per offset, hit rule
   * - ``burst_estimator``
     - dsp_clk
     - CORDIC phase, fine Doppler, quarter-sample start, gain
   * - ``derotator``
     - dsp_clk
     - NCO, sine and cosine table, two complex multipliers
   * - ``viterbi``
     - dsp_clk
     - branch metrics, 8-state add-compare-select, traceback, phase tracking, level store, per-burst fit sums
   * - ``frame_decoder``
     - dsp_clk
     - NRZI, destuffing, flags, CRC-16, payload store
   * - ``remodulator``
     - dsp_clk
     - GMSK rebuild, amplitude and phase, in-place subtraction
   * - ``burst_table``
     - dsp_clk
     - 256 x 32 SRAM of decoded bursts by channel, each entry the low 16 bits of the absolute start and the CRC
   * - ``pass_scheduler``
     - dsp_clk
     - pass timing, sweep, burst sequencing, port arbitration, stop boundary, pass counters
   * - ``msg_buffer``
     - dsp_clk, bus_clk
     - 256 x 32 SRAM as a dual-clock FIFO of whole messages, 32 slots of 8 words
   * - ``axis_out``
     - bus_clk
     - packet framing, output registers, packet-open flag, nine-word abort packet
   * - ``apb_regs``
     - pclk
     - registers, counter snapshots, interrupt, crossings to the core
   * - ``clock_control``
     - all
     - root clock gates, reset synchronizers, regional release stage, stop handshakes

Clock gates, synchronizers and SRAMs are instantiated only through the wrappers ``clock_gate``, ``sync_bit``,
``reset_sync``, ``reset_sync_clocked``, ``sram_512x32`` and ``sram_256x32``.

Sizes and margins
-----------------

We derive the main sizes here. The cell counts come from the first synthesis and are in ``runs/``.

- Lane count. The first synthesis at 16 lanes gave 83,734 cells, of which the correlator took 54,266, and a lane
  about 3,260 cells against the planned 1,100. A lane forms 32 real products per cycle and holds its four segment
  sums until the bank picks the best lane. ``LANES`` may lie between 8 and 24. The count falls by about 3,260 cells
  a lane, so 8 lanes give the count nearest 37,000: 57,630 cells. We set ``LANES = 8``. The planned size is
  therefore about 58,000 cells, and the eight lanes cover Doppler from -2 kHz to +2 kHz in 500 Hz bins.

- FIFO depth. A core stop lasts up to 0.8 ms, in which 0.8 ms x 76.8 kS/s = 61.4, so 62 samples arrive. The core
  acknowledges a stop only with at most two entries queued, so 64 entries hold a stop without loss.
- Pass time. A pass sweeps the newest ``SWEEP_SPAN`` samples of each channel in ``SWEEP_SPAN`` - 127 window
  positions of 16 cycles. Over two full channels at the reset span of 1,536, with no hit, the RTL takes
  32 x 1,409 + 297 = 45,385 cycles, the 297 being set-up, window fills and pipeline ends, plus about 1,500 cycles per
  processed burst, 192 cycles per window fill after a subtraction or retry, and 16 cycles per offset that a retry
  sweeps again. The pass-time target counts 2 channels x 1,536 offsets x 16 cycles = 49,152 cycles instead, with
  1,500 per processed burst and nothing for a re-sweep, so a pass that re-sweeps several hundred offsets on both
  channels can exceed it (for example a failed hit 420 samples newer than a subtracted burst on each channel: 6,784
  cycles each). The target is met on the sign-off workload. A regular pass starts every 128 samples of channel A
  (3.33 ms, 273,000 ``dsp_clk`` cycles), so even such a pass uses about a quarter of its interval.
- Whole bursts. A burst of one slot is at most 256 symbols, 1,024 samples, from its first training sample. A hit at
  offset o is processed only when it lies d = 1,000 to 1,436 samples behind the write position. A burst is therefore
  processed in about three passes at 128-sample spacing.
- Guard. The upper bound leaves 100 samples between a burst under processing and the write position: 64 FIFO entries,
  31 samples of a channel in a 0.8 ms stop, and the few samples that arrive during one burst's processing
  (1,500 cycles, 18 us). Capture therefore never overwrites a burst that is being subtracted. The distances are
  measured from the live write position when the hit is decided, not from the position at the pass start, because
  capture goes on during the pass and a long sweep with many retried hits would otherwise eat into the guard.
- Timing budget. At ss_100C_1v60 a full adder takes about 1.2 ns. From the 12.195 ns period we take 0.366 ns of
  setup uncertainty, 0.6 ns of skew, about 0.8 ns of clock-to-output and setup, and 5% derate, which leaves about
  9.8 ns, or eight adder levels, for logic in a ``dsp_clk`` cycle. SRAM reads give data after the falling edge, so
  every read port is registered at the macro's pins with no logic before the register.
- Outline. The macros take 6 x 683.1 x 416.54 + 2 x 479.78 x 397.5 = 2.089 mm2. The first synthesis at 8 lanes gave
  0.683 mm2 of cells, so with taps and scan flip-flops the core at 46% utilization is about 6.1 mm2, near
  4.9 x 1.24 mm at 4:1. The floorplan script computes the outline from the netlist it reads.
- Sample array. Two rows of 416.54 um, a 120 um central channel and two 80 um outer channels take 1,113 um of the
  core's height. Three columns with 60 um between them and 40 um at the east edge take 2,209 um of its width.

Pipelines
---------

Every ``dsp_clk`` unit is registered at its outputs and has no more than about eight adder levels between registers.

- Correlator. The window's taps pass one broadcast register stage at each group of four lanes. A lane registers its 8
  complex products, adds them in a two-stage tree, accumulates four cycles into a segment sum, then forms the magnitude
  and adds the four segments in a further two stages. A metric is known a fixed number of cycles after its offset's
  16th cycle, and the bank compares lanes in a registered tree.
- Burst processing runs as a stream at two samples per cycle from the sample buffer through the derotator, the Viterbi
  detector and the frame decoder. The Viterbi detector spends two cycles per symbol. Its branch metrics are computed
  and registered the cycle before the add-compare-select step, which is the one-cycle recursion.
- The estimator's CORDIC takes one iteration per cycle. The remodulator's phase accumulation, sine table, scaling and
  subtraction each take one stage.

Rebuild accuracy
----------------

The rebuilt burst must match the received one to about 30 dB, or the residual of a strong burst hides a weaker one
under it. Three estimates limit this, and the first two were found too coarse in the model.

- The start fraction from the correlation peak is off by about 0.34 samples rms, because the peak moves with the
  residual Doppler. The Viterbi detector therefore sums a timing error over every window (the phase error signed by
  the level, or across a transition the difference of the two error samples), and the remodulator turns it into a
  start correction of up to one sample in eighth samples.
- The phase loop's track follows the timing error and a second burst's beat. The detector keeps the sum and the sum
  of sums of its unwrapped track, and the remodulator fits a straight phase line through them, which gives a phase
  offset and a fine frequency with 16 fraction bits.
- The amplitude is the mean window value over the last whole block of 64 windows in the frame, clear of the preamble
  that stacked bursts share.

The detector saves its sums after windows 64, 128 and 192, and the remodulator spends 76 cycles on the fit with one
shift-and-add multiplier before it rebuilds. In the model a 30 dB burst then cancels to -30.2 dB on average (-24.7 dB
at worst over 16 bursts), and to -26.8 dB under a burst 10 dB weaker (-15.4 dB at worst), against -20.9 dB and
-16.3 dB with the peak's fraction and the sampled track. A Doppler rate over the burst is not modelled; at about
50 Hz/s it would leave about 0.03 rad at the burst's ends.

This depth bounds how deep a stack can go. The residual of the strongest burst lies about 30 dB under it, so a burst
30 dB weaker than the strongest sits at the level of that residual, and no number of passes decodes it. The depth that
holds in most runs over random phases and payloads is two levels 10 dB apart. In the model, stacks of four bursts 20
samples apart and 10 dB apart (38, 28, 18 and 8 dB over the noise, Dopplers -400, 1,400, -1,600 and 600 Hz, starts 0.3
samples apart, random payloads of 21 bytes and phases, no ramps, 20 LSB rms of noise, ``CORR_SHIFT`` 4 and a threshold
of 0x0A00) decode the first three in one pass in 13 of 64 runs and at least the first two in 57. The fourth never
decodes, and in 2 runs the strongest burst fails its CRC and nothing decodes. The worst residual under a burst 10 dB
weaker, -15.4 dB above, leaves room for these misses. The retry of failed hits decodes such levels in one pass, where
the sweep alone needed a pass per level.

The rebuild covers a burst from its first training sample through two symbols after the end flag. Power that a
transmitter sends outside that span stays in the buffer, such as the ramp-up before the training sequence and the
ramp-down after the end flag that ITU-R M.1371 allows (Annex 2, power-versus-time mask), and a weaker burst whose
frame lies under it is not recovered. In the model, a burst at 20 dB over the noise that starts 400 samples before one
at 30 dB decodes in one pass in 64 of 64 runs without ramps, in 37 with a ramp-up of 2 bits and in 6 with ramp-up and
ramp-down of 8 bits, and with 8-bit ramps in 7 when it starts 380 samples before and in 12 at 420. Each figure takes
64 runs with random payloads of 21 bytes, start fractions and phases, both bursts within 50 Hz of a lane centre, and
ramps of unmodulated carrier whose amplitude rises or falls linearly, with noise and registers as above. These
figures are the model's of release 2.2, written by ``python3 model/collision_figures.py``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Ports
     - Use
   * - ``sample_ram[0..2]``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - port 0 write, port 1 read, both ``dsp_clk``
     - channel A, sample n in macro n mod 3 at address n div 3
   * - ``sample_ram[3..5]``
     - same
     - same
     - channel B, likewise
   * - ``burst_ram``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - both ``dsp_clk``
     - burst table, channel A in entries 0 to 127, channel B in 128 to 255
   * - ``msg_ram``
     - same
     - port 0 write on ``dsp_clk``, port 1 read on ``bus_clk``
     - message buffer, 32 slots of 8 words

A sample word holds I in bits 31:16 and Q in bits 15:0, 16 bits each, so that subtraction has headroom over the 12-bit
input. Because consecutive samples sit in different macros, burst reads and the read-modify-write of subtraction run
at two samples per cycle. Port 0 is shared by the FIFO drain and subtraction writes, and port 1 by window fills and
burst reads. The outcomes where requests meet are given in the interface note. The kit ships typical Liberty only, so
SRAM timing is an estimate and is derated by 10%.

Clocks, resets and stops
------------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Period
     - Reset pin
     - Root gate
     - Stop pins on pclk
   * - core
     - dsp_clk
     - 12.195 ns
     - dsp_rst_n
     - yes
     - dsp_stop_req, dsp_stop_ack
   * - capture
     - smp_clk
     - 52.083 ns
     - smp_rst_n
     - yes
     - smp_stop_req, smp_stop_ack
   * - APB
     - pclk
     - 40 ns
     - presetn
     - no
     -
   * - stream
     - bus_clk
     - 20 ns
     - bus_rst_n
     - yes
     - bus_stop_req, bus_stop_ack

The four clocks are asynchronous. Each gated domain has one root gate (sky130_fd_sc_hd__sdlclkp, test enable from
``test_mode``). Its control, the domain's reset release registers and its stop handshake run on the ungated clock, so
a stopped domain still sees and leaves its reset.

Crossings:

- Sample FIFO, smp_clk to dsp_clk: entries written on smp_clk and read on dsp_clk, qualified by Gray pointers that
  pass two-stage synchronizers.
- Message buffer, dsp_clk to bus_clk: message slots in the SRAM, qualified by Gray slot pointers.
- Counters to APB: one snapshot handshake per domain, a toggle request and acknowledge through synchronizers, holding
  registers qualified by them.
- Configuration and commands from APB: static values and toggles, synchronized.
- Stop requests and acknowledges: single bits through two-stage synchronizers.
- Resets: each through its own reset synchronizer; ``presetn`` also through one synchronizer in each domain, for the
  counters and the configuration copies.

Every reset is asserted at once on its own domain, but each domain keeps some registers across its own reset alone.
These reset-domain crossings are built so that a kept register loads only from registers that its reset does not
clear, and so changes only on an edge of its clock:

.. list-table::
   :header-rows: 1

   * - Reset
     - Kept registers
     - Loaded from
     - Structure
   * - ``smp_rst_n``
     - sample FIFO write pointer, Gray write pointer and entries
     - write record ``written`` and the data copy ``written_data``
     - record of the edge's write, applied on the next edge, with the clear handshake on ``smp_rst_clocked_n``
   * - ``smp_rst_n``
     - ``SMP_TAKEN``, ``SMP_DROPPED``, ``SMP_FLUSHED``
     - records ``taken``, ``dropped``, ``held`` and the FIFO's ``written``
     - records of each edge's outcome, counted on the next edge
   * - ``dsp_rst_n``
     - sample FIFO read pointers
     - read record ``read_taken``
     - record of the edge's read, applied on the next edge, with the clear handshake on ``dsp_rst_clocked_n``
   * - ``dsp_rst_n``
     - message buffer write pointers and committed slots
     - scheduler's ``msg_wr_valid``, ``msg_wr_word`` and ``msg_commit``
     - these registers, the word index and the clear handshake on ``dsp_rst_clocked_n``
   * - ``dsp_rst_n``
     - ``SMP_WRITTEN``, ``SMP_CHECKSUM`` and the scheduler's counters
     - the FIFO's ``read_taken`` with a copy of the head entry, and the scheduler's event records
     - records of each edge's events, counted on the next edge
   * - ``bus_rst_n``
     - message buffer read pointers, ``MSG_SENT``, ``MSG_ABORTED``
     - the framing's ``rd_done`` and ``abort_done``
     - records of the last beat's acceptance, applied on the next edge, with the records and the clear handshake on
       ``bus_rst_clocked_n``
   * - ``bus_rst_n``
     - the packet-open flag
     - ``rd_done``, ``abort_done``, the record of a beat without ``m_axis_tlast``, and the message buffer's
       pointer clear
     - records of each accepted beat, applied on the next edge that the stream gate passes, on the ungated
       ``bus_clk`` and with no reset
   * - ``presetn``
     - the scheduler's pass-start copies and state
     - the core's configuration copies and the pass start pulse
     - ``presetn`` clears the copies and the pulse through ``reset_sync_clocked`` on ``dsp_clk``, on a clock edge
   * - each gated domain's reset
     - root gate and stop handshake registers
     - the domain's idle signal
     - one register that settles within a cycle before the gate's latch closes

A record register samples a strobe that the reset can clear in its setup window, so it may go metastable. It then has
a whole cycle of its clock, less the logic behind it, to settle, and it steers every bit of the kept register alike.
Records on a gated clock (the message commit and the stream's done records) are cleared by the clocked copy of their
reset, two edges after it, so a record that a stop holds past its reset is dropped with its count rather than applied
after a clear of the pointers.

The clocked copies of the resets (``reset_sync_clocked``) have no clear on any stage, so they change only after an
edge of the ungated clock, and a copy needs that clock running to follow its reset.

The own reset-domain check (``make check-reset-domains``) holds the synthesized netlist to this table. For each group
of kept registers it traces the fan-in of every data and enable pin, and of any clock gate enable ahead of the
group's clock, with ``test_mode`` and ``scan_en`` low. A group fails where that fan-in reaches its reset pin, or a
register that this reset clears or sets asynchronously, or where its patterns match no register.

Reset rules, minimum lengths and first transfers are in the interface note. In short, a reset of one domain alone
keeps the FIFO pointers and entries between domains, a core reset flushes the sample buffer, the burst table and the
message being assembled, and a stream reset rewinds to the start of the message in flight. The stream sends one
nine-word abort packet when it leaves reset with a packet open, that is after a stream reset that cut a packet and
after every core and stream reset that act together, power-on included. The core leaves reset on the third ``dsp_clk`` edge after its pin rises: two
synchronizer stages and one register stage for each of four regions of the strip, on an ungated branch balanced to the
gated tree.

The core is idle for a stop at the next sweep step or burst stage boundary with nothing in flight and at most two FIFO
entries. The longest stage, the demodulation of 1,032 samples at two per cycle, is about 560 cycles, so the
acknowledge follows within 1,200 ``dsp_clk`` cycles plus the synchronizers.

Modes and scan
--------------

In ``func`` the clocks run at their own periods and ``test_mode`` and ``scan_en`` are 0. In ``shift`` every clock pin
carries the 20 MHz shift clock, ``test_mode`` and ``scan_en`` are 1, the root gates are open and every reset pin
drives its domain's registers directly, through a bypass after the last reset register stage. Reset pins are timed in
both modes. Scan flip-flops are swapped in after the floorplan and the chains are stitched by location after global
placement, one clock domain per chain, balanced at about 1,460 flip-flops at most, never ending on a synchronizer's
first stage. The block has 13 chains: nine on ``dsp_clk``, two on ``smp_clk`` and one each on ``pclk`` and
``bus_clk``. The scan ports are fixed, so a tenth core chain is not an option, and the flow holds every chain to
1,475 flip-flops (about 1,460, within 1%). The placed netlist of commit e7a5581 holds 15,877 scan flip-flops: eight
core chains of 1,460 and one of 1,452, 952 and 951 on ``smp_clk``, 591 on ``pclk`` and 251 on ``bus_clk``.

Floorplan
---------

The outline is 4:1 with the long edges north and south, in whole rows and sites, sized at 46% utilization of cells,
taps and macros over the core for the netlist of release 2.2's repairs: the die is 5,222.38 x 1,305.60 um
(6,818,339 um2) and the core 5,202.14 x 1,283.84 um, 11,309 sites by 472 rows, at 45.99% (floorplan of commit
e7a5581). The outline froze there, and later netlists keep it, so its size no longer follows synthesis, whose cell
count moved by 5% between small RTL changes. The review's mends give 46.05% on it (run signoff-2.2-review).

- The logic fills the core from the west edge in a region of release 1.0's width, 1,415 um, so that the SRAMs and their
  column channels keep their places along the strip. Its density follows from the
  netlist, 0.50 of the cells after the scan swap for the repaired sources (0.45 in release 1.0). The correlator
  window sits in the middle of the lanes.
- The message buffer (north) and the burst table (south) stand at the east edge of the logic, the message buffer
  under the stream pins and the burst table near the scheduler.
- The six sample SRAMs follow one column channel east of them, in two rows of three. Channel A is the north row
  (MX) and channel B the south row (R0), so both read ports face the 120 um central channel and the write ports
  face the outer channels along the north and south edges. Columns are at least 60 um apart (63 um where the rings
  clear the core straps). The array ends at 4,144 um, and the core's last 1,068 um to the east hold taps, the power
  grid and a few repair buffers.
- The channels between macros, and the outer and central channels along the array but for a 25 um band beside
  each SRAM edge, carry soft placement blockages. The bands hold the registers at the SRAM ports, and the rest of
  the logic stays west of the array, so that few nets pass its west column.
- Pins face their neighbours and follow their logic: the core clock and reset on the west edge, the sample port on
  the south edge under the east part of the logic, APB, stops and test on the north edge over its west part, and
  the stream over the message buffer. Every signal pin keeps release 1.0's edge, order and offset along the edge,
  read from a table of that release's abstract, and the pins on the north edge move up with it, 21.76 um for the
  repaired sources.
- Signal routing uses met1 to met4. The power grid uses met1 rails and met4 straps, with the supply pins on met4 for
  the SoC's met5. The SRAM rings are joined by straps that end on them.
- The dsp_clk tree starts at the root gate beside the clock pin, with two copies of it on its enable and test
  enable, each gate driving at most two of the spine's first stage and the branch drivers. A spine of clkinv_16
  stages, at most 2 mm apart, runs along the central channel to the east end of the array and feeds the taps of the
  SRAM channels, each through a tap buffer (clkinv_16 where the segment is inverted). The logic's taps, about 320 um
  apart in four rows, hang on branches of their own, clkbuf_16 buffers beside the root gate that drive at most twelve
  taps each, so that the spine carries only the channel taps. A tap with more than 240 sinks is split, and every
  tap drives one level of clkbuf_16 leaves of at most 24 sinks. The ungated registers hang on taps of their own, fed
  from beside the pin.
- Delay cells ahead of the tap buffers bring each tap into a 0.15 ns window below the latest tap that has no delay
  cell, and a tap more than 0.03 ns past it loses its top cell. With about 0.15 ns of spread inside a tap the
  skew stays near 0.35 ns, which leaves 0.25 ns of the 0.6 ns limit for the routes and extraction. The cells are
  chosen afresh on the global routes and again on the extracted wires, since the estimates misjudge the long tap
  wires unevenly, and the target is taken again in every round, since delay cells unload the spine.
- At ss with 5% OCV the clock reaches the outputs of the root gate and its copies at 0.88 to 1.03 ns, the branch
  drivers at 1.34 to 1.49 ns and the third spine stage at 2.17 ns, and the latest sinks, at the far SRAM channel,
  arrive at 3.371 ns (run signoff-2.2-review), against the 3.5 ns limit. The first floorplan, with the array against
  the east edge and the logic in the middle of the strip, reached 4.02 ns (run signoff-balance).

Verification
------------

The Python reference model (``model/``) generates AIS bursts with delay, Doppler, phase, noise and collisions, writes
the test inputs into ``tests/cases/`` and gives the expected messages. The correlator model is exact to the bit, and
so are the burst processing model's decisions and subtracted samples, so the bench compares the decoded messages and,
for each pass, the counts of processed, failed and residual hits. The model's cycle counts are estimates, within about
2% of the RTL's. The top-level testbench ``tb/dronne_ais_tb.sv`` was written from this note and the interface
note, not from the RTL. Its runs are listed with the review findings in the design review note. The clock gates
are covered by a proof of the RTL against the same sources with release 2.0's clock gating reversed by
``checks/gating/ungate.patch`` (``make check-gating``), in which every register is compared with its namesake and a
clock gate is read as an enable of the registers behind it. A later change that meets a hunk of that patch edits the
hunk alike.

RTL freeze
----------

The RTL is frozen at commit 104e264, which added the retry of failed hits (S4), the live write-position guard and the
registered pass status. At that size (about 60,600 cells after synthesis) the 46% outline is 5,124.40 x 1,281.12 um, a die
of 6,564,981 um2, and the core is 5,104.16 x 1,259.36 um. A later RTL change needs a reason from a report, a review
finding or a failing test, given in its commit.

Changes after the freeze:

- Commit 264d5fd declares the arrays whose rows synthesis joined as packed arrays (the correlator window's ring,
  the broadcast registers, the synchronizer stages and six small arrays of the Viterbi detector). Reason: the
  sign-off's register comparison with the RTL left 642 registers unpaired in runs signoff-whole and signoff-trunk,
  because their bits carried other names in the netlist than in the RTL. No function changed: the bench gave the
  same cycle counts and mutant survivors, and the comparison passes in run signoff-packed. Synthesis then gives
  60,196 cells, and the 46% outline becomes 5,135.44 x 1,283.84 um, a die of 6,593,083 um2, with a core of
  5,115.20 x 1,262.08 um.
- Commit 1144711 loads every register that a reset of one domain alone must keep (the sample FIFO's and message
  buffer's pointers and entries, the counters, the core's configuration copies) from records that no reset clears,
  and commit ac2ea62 clears the records on gated clocks with the clocked copy of their reset. Reason: asserting one
  domain's reset could tear the pointers that this reset must keep, since their enables came from registers that the
  same reset clears at once. On release 2.0's netlist the own reset-domain check fails 8 of its first 9
  groups.
- Commit 16e0f46 keys each burst table entry by the burst's absolute start. Reason: an identical message a whole
  number of buffer laps later was dropped as a residual (bench test ``residual_laps``).
- Commit d146049 makes the abort packet nine words and keeps one packet-open flag that every clear of the message
  buffer's pointers sets. Reasons: a message whose last word is 0x8000_0000 could not be told from a cut packet;
  ``presetn`` overlapping a joint core and stream reset lost the abort, and the next message with it; a power-on in
  mid-packet left the cut words open, and the next message was lost (bench tests ``abort_payload``,
  ``presetn_overlap`` and ``power_on_cut``).
- Commit 82676b7 lets the correlator bank find all four preamble forms, and the estimator and detector take each.
  Reason: three of the four on-air forms of the AIS preamble were never found (bench test ``preamble_forms``).

Release 1.1 ECO
---------------

Release 1.1 added the pass-completed interrupt (interface note, Interrupts) as an ECO on the routed layout of release
1.0, with the 1.0 RTL, constraints, flow scripts and sign-off configuration left as they were. The RTL and testbench
changes were patches in ``eco/``, applied by ``make eco`` to a copy of the sources, and ``signoff/dronne_ais_eco.toml``
signed the result off with a frozen table that held placement, pins, pin order, outline and clock tree to the 1.0
layout. Release 2.0 carries that change in ``rtl/`` and ``tb/``, so ``eco/`` is empty and the ECO configuration is
gone. Releases 1.0 and 1.1 build from their own commits (release notes). That change placed new cells in fill, with
scripts that release 2.1 replaced by a metal-only stage.

Release 2.0: clock gating and spare cells
-----------------------------------------

Release 2.0 is a new base-layer build with the outline, pins and pin order of release 1.0. It adds clock gates inside
the core to cut power and spare cells for later metal-only changes. The function is that of release 1.1.

Gate groups
~~~~~~~~~~~

The groups come from release 1.0's power by unit and kind (``runs/power-1.0.rst``). Every gate is a ``clock_gate``
instance ``u_cg_<group>`` with the enable ``<group>_clock_en`` and ``test_mode`` as its test enable, so every gate is
open in shift.

.. list-table::
   :header-rows: 1

   * - Group, instances
     - Registers or pins behind it
     - Enable
   * - ``write``, ``read`` in each SRAM wrapper (16)
     - port 0 and port 1 clock pins of the macro
     - the port's select (``write``, ``read``)
   * - ``window`` in ``corr_window``
     - the 1,536 ring registers
     - a move of the rings (a shift or a rotation)
   * - ``lanes`` in each ``corr_lane`` (8)
     - held segment sums and metrics, 216 registers
     - ``part_valid && part_last`` or ``magnitude_valid``
   * - ``peak`` in ``corr_bank``
     - offset, previous-offset and hit registers, the twelve offsets of kept training and the metrics of forms 1
       to 3, 1,440
     - token taps 0, ``SAMPLE_DELAY``, ``SAMPLE_DELAY + 1`` and ``DECIDE_DELAY``
   * - ``demodulator`` in ``viterbi``
     - every detector register with a load condition, 1,512
     - ``start``, ``in_valid`` and the valid bits of the detector's pipeline

Rules:

- An enable is the OR of the load conditions of every register behind its gate, reads, search steps, counter steps
  and pipeline valid bits included. A register that loads in every cycle of release 1.1 stays ungated, so the lanes'
  products and running sums, the bank's best-lane tree and the detector's free-running pipeline stages stay on the
  free clock. A pipeline stage behind a gate is enabled by the valid bit of the data entering it.
- The registers that compute an enable, and the start request of the unit, are never behind the gate that they
  control, so a closed gate always opens when its unit is started.
- The burst estimator, derotator, frame decoder, remodulator, burst table and scheduler stay ungated. Their enabled
  registers drew 5.5 mW together in release 1.0, and the gates above reach the power target without them.
- The reset release registers, the stop handshake registers, the FIFO read side and the SRAM interface registers stay
  on ungated branches. A gated register keeps its asynchronous reset.
- An SRAM port's gate is legal because the macro ignores an edge with its select high. The macro's view charges the
  same energy for every edge, selected or not, so these gates give most of the saving.

The gated RTL is proved equal register by register to the same sources with release 2.0's gating reversed by
``checks/gating/ungate.patch`` (release 1.1's RTL when release 2.0 was signed off), with each gate read as an enable
of the registers behind it and each SRAM port's gate as a deselect of that port, with the test inputs low
(``make check-gating``, Verification).

Clock tree
~~~~~~~~~~

The gates stand in the core clock's trunk. The sinks of a gate with more than 24 sinks get taps of their own, at the
centres of groups of at most 240 of them, and every leaf of such a tap has a copy of the gate beside its leaf buffer,
ahead of it. The copies share the gate's enable and test enable. A tap holds the sinks of one gate or ungated sinks
alone, so the balance gives a gated tap less delay ahead of it, by the gate's own delay, about 0.5 ns at ss. The gate
replaces padding and adds nothing to the latest sink as long as no gated tap is the latest tap without a delay cell,
so a gated tap west of the sample array hangs on a logic branch, which reaches the channel between the table SRAMs
0.4 ns before the spine's second stage does (run clock-2.2). An SRAM port's gate has a tap of its own with a small
tap buffer (clkbuf_8, or clkinv_8 on an inverted spine segment) that drives the wire to the macro, and stands at its
macro pin, so that it loads the spine less than a full tap buffer would.
After the balance rounds, a tap that a delay cell took past the target loses its top cells until none is late. The
tree builder is given every net behind a gate and keeps it as the trunk built it (runs gated-first and gated-second
give the structures tried).

Spare cells
~~~~~~~~~~~

Groups of spare cells stand on a grid of about 230 um over the logic region west of the SRAM array, 30 groups of 13
cells: two ``dfrtp_1`` flip-flops with the reset tied inactive, two each of ``nand2_1``, ``nor2_1``, ``inv_1``,
``mux2_1`` and ``buf_1``, and one ``conb_1`` that ties every input. Outputs are open. They are placed after global
placement and the scan stitch, so they stay out of the chains, legalized into free sites, and held in place from then
on. The flip-flops hang on the nearest core clock leaf, or on a ``pclk`` leaf in the group inside the APB logic. The
cells are named ``spare_<column>_<row>_<kind>_<copy>`` and ``make spare-report`` lists them by place and type.

They are not part of the function. They are counted apart from the synthesized cells and are the block's provision
for metal-only changes. At 3,191 um2 they are 0.35% of the 922,483 um2 of cells in release 2.0's routed layout (run
signoff-2.0), not the 1% that the pitch was meant to give. That figure took a larger logic region with fewer cells.
We kept the pitch, since it bounds how far a change must reach for a spare cell.

Release 2.1: a metal-only change on release 2.0
-----------------------------------------------

Release 2.1 was to add interrupt bit 4 (pass started), hold a gap of four ``dsp_clk`` cycles between passes and
read ``ID`` as 0x4149_5321 (interface note, Release 2.1). It was not built. It was to be made on the routed layout
of release 2.0 by wiring spare cells, with every cell of 2.0 left as it is.

Method:

- The function is a patch against the 2.0 sources in ``eco/`` (``rtl.patch``, ``tb.patch``, and ``tests.txt`` for
  the change's own bench runs). ``make eco-sources`` applies it to a copy in the build folder and ``make eco-synth``
  synthesizes the copy, which shows the new logic: five flip-flops and about 20 gates.
- ``make eco-pin-access`` analyses every signal pin of the spare groups near the change on the routed 2.0 database
  (``flow/eco_pin_access.tcl``). A pin whose access points are all covered by other nets' routing counts as a
  missing spare, and the analysis fails if the wiring uses one.
- ``eco/spares.tcl`` maps the logic by hand onto the spares. It names each spare that it uses and each pin of the
  start layout that it moves, and takes nets of the start layout by their names there.
- ``make eco`` runs ``flow/eco_metal.tcl`` on the routed 2.0 database. It moves the pins, clears the wires of the
  nets whose pins changed, routes those again incrementally, and cures antenna faults with metal alone. It fails if
  any cell differs from the start in master, place or orientation, or if any other net changed its pins.
- ``signoff/dronne_ais_eco.toml`` signs the change off with the locked limits and a frozen table that keeps base
  layers, clock tree, pins, pin order and outline, and holds via4 and met5. ``make mask-list`` names the masks that
  the change needs (next section).

Spares. The APB logic that the change joins (the irq register, the read multiplexer, the write decodes and the
``pass_active`` synchronizer) lies within about 100 um of group ``spare_4_4``. The two ``pclk`` flip-flops of the
grid are in ``spare_5_4``, 236 um east, and the third ``pclk`` flip-flop is taken from ``spare_5_3`` with its clock
pin moved to ``clknet_leaf_5_pclk``. The scheduler's two flip-flops and three gates use ``spare_4_3``, since the
gates of ``spare_4_4`` are needed for the interrupt and read logic. Each reset pin goes to a buffered copy of the
reset that the register needs (``pass_active``'s core reset, and the APB domain's synchronized reset).

Scan. The five new flip-flops are not scan flip-flops and the chains keep their count and ports. In scan test
these registers are neither loaded nor observed, so faults in their next-state logic (the bit 4 set and clear, the
enable write and the two delay stages) are not tested. The gates between them and scan flip-flops (the irq term, read
bits 4 and 5 and the pass request hold) are tested only with these registers at their reset value, which the reset
pins can force through ``test_mode``'s bypass.

Result. The wiring routes with no violation, no antenna fault and no changed cell, and passes equivalence, timing,
clocks, crossings and the frozen check, but five nets between spare groups exceed the 0.75 ns slew limit at the
slow corner, the worst at 1.11 ns (``runs/eco-2.1-first.rst``). The groups stand 236 to 253 um apart and every
spare has a 1x output, and the one group next to the APB logic has 8 gates and two flip-flops against about 14
gates and three flip-flops that the logic needs there. The spares cannot carry the change, so no cell was added and
release 2.1 waits for the next base-layer release. That release should carry the function in the sources. For later
metal-only changes, its spares should have 2x outputs (buf_2, inv_2, nand2_2, mux2_2 and dfrtp_2, about 0.5 ns into
one grid pitch at ss, with NOR2 kept inside a group), or a group of twice the content inside the APB logic.

Release 2.2: release 2.0 repaired
---------------------------------

Release 2.2 is a base-layer build of release 2.0 with seven repairs, the mends of their review and no new function,
so ``ID`` still reads 0x4149_5301 and none of release 2.1's function is built. The repairs:

- The correlator bank finds the preamble in all four on-air forms (Data flow).
- A clean burst near an edge between two lanes' bins is decoded whatever its carrier phase (Data flow). A decoded
  burst there is still cancelled about 3.6 dB less deeply than one at a lane centre, because the correlation peak
  can lie up to 2 samples from its start (interface note, Stream messages).
- A message is dropped as a residual only against a burst whose absolute start lies within four samples of its own
  and whose samples are still in the buffer, so an identical message a whole number of buffer laps later is sent
  (Data flow).
- The abort packet is nine words, longer than any message, so a message that ends in 0x8000_0000 is told from a cut
  packet (interface note, Stream messages).
- ``presetn`` plays no part in the stream's framing, so its overlap with a joint core and stream reset no longer
  loses the abort packet and the next message.
- A power-on, like every joint core and stream reset, sends one abort packet before the first message, which closes
  the words that it cut.
- Every register that a reset of one domain alone must keep loads from records that no reset clears (Clocks, resets
  and stops).

The repairs add 2,342 core flip-flops and 102,144 um2 of synthesized cells (15,859 flip-flops and 808,550 um2
against release 2.0's 13,517 and 706,406 um2, synthesis of commits 0fd1b69 and 417a219), and the netlist no longer
fits release 1.0's outline at 46% (47.53% at the floorplan). The outline is therefore sized again at 46% and 4:1 and
frozen (Floorplan), 5,222.38 x 1,305.60 um or 6,818,339 um2, which the specification's die-area goal now gives. The
signal pins keep release 1.0's edges, order and offsets along the edge, and those on the north edge move up by
21.76 um. Core scan chains hold up to 1,460 flip-flops (Modes and scan).

The review of the repairs (design review, Release 2.2 round) added three mends:

- An APB access that ends while the APB domain is in reset sets ``pslverr``, reads 0 and writes nothing, with one
  register that follows the synchronized reset by an edge (interface note, APB registers).
- Every window fill after a subtraction, a retry or the revisit limit starts 12 offsets newer than the first offset
  at which a hit may be declared, so that forms 1 to 3 have their training (Data flow), 192 cycles a fill.
- The read side of the message buffer and of the sample FIFO holds through the edge at which a clear takes its
  pointer, so no read starts from a cleared slot against a write pointer not yet seen cleared (Clocks, resets and
  stops; interface note, Resets).

Release 2.1's metal-only trial (``eco/``, ``flow/eco.mk``, ``flow/masks.mk`` and ``signoff/dronne_ais_eco.toml``)
applies only to release 2.0's sources. It stays in the tree outside the build and CI, and runs from a checkout of
commit a8d3c26.

Run signoff-2.2-review (commit 7970f44) gives every check and own check passing but a register comparison that a
second sign-off beside it left without memory, and the release run release-2.2 (commit 50f54c6) gives SIGNOFF PASS
with 30 checks and every own check passing. The core clock's insertion delay is 3.371 ns against 3.5 ns (run
clock-2.2 gives the trunk's changes).

Mask list of a metal-only change
--------------------------------

A metal-only release is judged on the GDS that the fab takes. ``make mask-list`` compares the GDS of the base release
(``MASK_BASE_GDS``) with that of the change (``MASK_CHANGED_GDS``) for every layer and datatype that either file holds,
flattened from the top cell. Each layer is merged in both files and compared by XOR on tiles of 400 um, and the table
gives the shapes of each file, the area and polygon count of the merged XOR, and whether the layer changed. Layers
are named by the layer map of the platform's KLayout technology, and a layer that the map leaves out is named by its
number. The masks that the change needs are the drawing layers with a merged XOR that is not empty.

The rules by layer:

- The wiring from mcon up (mcon, met1 to met5 and via to via4) may change.
- Every other layer must give an empty merged XOR. These are the base layers and li1, and also the marker, outline
  and unnamed layers, because a change there means that a cell, the outline or a blockage has moved.
- li1 is judged merged because the router's mcon vias carry small li1 pads inside existing pins. Such a pad adds a
  shape but no area to the merged li1, so it passes, while a pad that reaches past the cell's li1 fails.
- Pin, label and other datatypes are judged by the rule of their drawing layer. Texts carry no mask and are compared
  apart, as strings at their flat positions. A text that differs on a layer below mcon fails, and on the wiring it is
  only counted, since net labels follow the wires.
- A missing file, a missing top cell, a cell without a layout, a layer not compared on every tile or any error of the
  script fails the list.

Note that via4 and met5 pass the list. The power grid is held by the frozen check of the sign-off.

``make check-mask-list-fault`` moves one ``nand2_1`` of the base GDS by three sites (``tests/moved_cell.py``) and
passes only if the list fails on the base layers of that cell. The moved cell's contacts on the rails land on those
of its neighbours, so mcon and met1 stay equal and only the layers below mcon change. On the 2.0 GDS a list takes
about five minutes and 2.2 GB at four threads.
