Dronne-AIS reset and restart results
====================================

``dronne_ais`` has four clock domains (core, capture, APB, stream), each with its own asynchronous reset pin, and the
core, capture and stream domains can be stopped through a four-phase handshake on ``pclk``. The rules that these
results are checked against (minimum lengths, what each reset flushes, the first transfer after each reset and the
stop latencies) are in the interface note (*Dronne-AIS interface*, sections Resets and Stops). The integration note
(*Dronne-AIS integration*) gives the pins and budgets.

Every figure here comes from run signoff-west (flow commit a0ae9ef, RTL of commit 264d5fd). The bench figures are
from the runs of the top-level testbench (``+test=NAME``) that the sign-off made, which simulate the RTL. The core
release figures come from the project's own reset-release check, and the recovery and removal slacks from the
sign-off's timing of the routed layout. The bench checks every rule as it runs and prints the figures below; a run
passes only with no error.

The sources now hold release 2.2's repairs, which change the abort packet to nine words, send one after every power-on
and every core and stream reset that act together, and move some reset effects by a cycle (interface note, Stream
messages and Resets). The bench checks the new rules, and each of the reset runs below holds one more test. The
figures stay those of the run named above until a run of the repaired sources is recorded. Where a repair changes
what a figure shows, the text says so.

Reset and restart run
---------------------

Run ``resets`` (seed 2) resets every domain 200 times in random order under sample traffic and a random ``tready``,
and stops and restarts each gated domain. Each reset is held for its minimum length plus up to 150 ns (200 ns for the
stream), and asserted and released between clock edges. Core resets never overlap capture or stream resets, so both
FIFOs between domains keep their pointers and every loss must be one that a single reset flushes. A stretch without
core resets decodes the newest burst of the workload case, and its message is held back by ``tready`` so that it
crosses the core resets that follow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core cycles of the run
     - 45,539 (limit 50,000)
   * - resets
     - core 200, capture 200, APB 200, stream 200
   * - stops and restarts
     - core 6, capture 6, stream 6
   * - stretch without core resets
     - 20,715 core cycles
   * - sample accounting checks
     - 20, covering at most 242 samples taken, of which 7 were flushed by capture resets and 235 written; none lost
       or repeated
   * - messages
     - 1 received, exactly once, after crossing the core resets that followed the stretch
   * - abort packets
     - 0 (with the repairs, the power-on at the start sends one)
   * - beats stalled by ``tready``, APB accesses
     - 744, 302
   * - result
     - passed

Each accounting check compares ``SMP_TAKEN``, ``SMP_FLUSHED``, ``SMP_WRITTEN``, ``SMP_DROPPED`` and ``SMP_CHECKSUM``
with the samples that the bench offered since the APB reset before it. The bench checks the accounting at every 25th
APB reset, at the end of every stretch between APB resets that held a stop (outside the reset-free stretch), before
the reset-free stretch and at the end of the run. The samples of the other stretches are not compared.

What each reset flushed in this run:

- Capture resets flushed 7 samples from the input register within the checked stretches. The bench predicts each
  such sample and ``SMP_FLUSHED`` must match exactly.
- Core resets flushed the sample buffer, the burst table and any message being assembled. The run prints no count of
  these, so the amount flushed is not measured. It checks only that the message decoded in the stretch arrives once.
- Stream resets cut no message in this run, since it gave no abort packet. With the repairs the run also waits
  eight core cycles after each core reset of its list, which changes its core cycle count.
- APB resets cleared the counters, as specified, and the bench starts its own accounting again at each one.

The run checks only one message across its resets. The cut and repeated messages of stream resets are checked in runs
``l1_l2``, ``reset_alone`` and ``reset_min`` below.

Each reset alone
----------------

Run ``reset_alone`` (seed 3) gives each reset alone in mid-traffic, with a transfer at the first cycle that the
interface note allows after it, then twelve capture resets at the full sample rate.

.. list-table::
   :header-rows: 1

   * - Reset
     - Count
     - Checked
   * - ``dsp_rst_n``
     - 3
     - ``STATUS`` shows the core out of reset 8 ``pclk`` cycles after release; no sample lost or repeated
   * - ``smp_rst_n``
     - 3 in mid-traffic, 12 at the full sample rate
     - 15 samples flushed, one at each reset, each predicted; samples taken from the 4th ``smp_clk`` edge only
   * - ``presetn``
     - 3
     - first read or write at the 3rd ``pclk`` edge completes; 2 of the 3 fell during an access; registers and
       counters back to their reset values
   * - ``bus_rst_n``
     - 3
     - 1 abort packet, then the cut message sent again whole and received once; ``tready`` high from the first cycle
       after the reset, and no ``m_axis_tvalid`` before the 4th ``bus_clk`` edge. With the repairs the abort packet
       is nine words, and the run also holds the test ``presetn_overlap``

The run took 25,853 core cycles and made 8 accounting checks, and passed.

Two tests that came with the review of release 2.2 are in the bench runs of the sources, and their figures are from
the test runs named:

- ``core_after_stream`` (run ``reset_alone``) queues three committed messages behind a low ``tready``, pulses
  ``bus_rst_n`` for its minimum and asserts ``dsp_rst_n`` 1, 10, 20, 30 or 60 ns after ``bus_rst_n`` rises, at eight
  phases of ``bus_clk`` each. Where the core reset falls before the stream's two-edge copy of its reset rises, both
  pointers may clear. In run signoff-2.2-review (commit 7970f44) the queue was kept in 37 rounds and cleared, with
  one abort packet and nothing else on the port, in 3 rounds, all at 1 ns. On release 2.2 before the review the
  round at 1 ns sent a stale message and then packets of zeros.
- ``apb_reset_access`` (run ``apb``) ends reads and writes while ``presetn`` is low and at each of the first four
  ``pclk`` edges after it rises. Every access that ends in reset sets ``pslverr``, reads 0 and writes nothing, and
  from the fourth edge on they complete normally.

Minimum lengths and overlaps
----------------------------

Run ``reset_min`` (seed 4) starts from a random state of every register. Its cases hold each reset for exactly its
minimum length (200 ns, capture 260 ns), except the APB reset alone, which is up to 150 ns longer.

.. list-table::
   :header-rows: 1

   * - Case
     - Steps
     - Outcome
   * - power-on reset from the random state
     - 1
     - registers, counters, ``WRITE_POS`` and ``STATUS`` at reset values, acknowledges low, no beat, each stop
       handshake once, samples taken and written once. With the repairs the stream sends one abort packet and
       ``MSG_ABORTED`` reads 1
   * - each reset alone
     - 4
     - no sample lost or repeated
   * - every combination of two or more resets together
     - 11
     - no sample lost or repeated
   * - core reset at each ``dsp_clk`` cycle of a sample crossing
     - 12, from 1.0 to 135.1 ns after the sample
     - no sample lost or repeated
   * - capture reset at each quarter ``smp_clk`` cycle of a sample crossing
     - 9, from 1.0 to 105.2 ns
     - no sample lost or repeated
   * - core and capture resets together at each cycle of a sample crossing
     - 12, from 1.0 to 135.1 ns
     - the queued sample cleared in 3 steps (1.0, 13.2, 25.4 ns), written once in 9
   * - core and capture resets overlapping by a runt, 10 to 38 samples queued behind a stopped core
     - 16, overlaps from 0.6 to 129.1 ns
     - all queued samples written once at 0.6, 9.6, 18.3, 27.0, 35.1 and 43.3 ns, all cleared at the other 10, never
       part
   * - APB reset at each ``pclk`` cycle of a counter snapshot
     - 12
     - counters read 0, then one sample taken and written
   * - core reset at each ``dsp_clk`` cycle of a ``PASS_START`` crossing
     - 8
     - at most one pass, and the next start runs
   * - reset at each ``pclk`` cycle of each stop handshake
     - 8 each for core, capture, stream
     - no acknowledge lost, and no stop started or ended by a reset
   * - stream reset at each beat of a message
     - up to 10
     - 7 abort packets in the run, ``MSG_SENT`` and ``MSG_ABORTED`` match the stream. With the repairs each is nine
       words, and the count also takes those after power-on and joint resets
   * - core and stream resets overlapping by a runt
     - 16, in steps of 7 ns from 0.5 ns
     - no beat from an empty message buffer. With the repairs an overlap of at least both minimum lengths sends one
       abort packet, and a shorter one one or none

After each case with an APB reset the run waits four ``smp_clk`` and four ``bus_clk`` edges before it offers samples
again, since capture counts samples only from the third ``smp_clk`` edge after ``presetn`` rises. Without this wait a
sample offered earlier could count as written but not taken, and about one seed in three failed.

The run gave 89 core, 62 capture, 21 APB and 51 stream resets and 25 core, 9 capture and 9 stream stops in 62,927
core cycles, made 96 accounting checks, and passed. With the repairs it also holds the test ``power_on_cut``. Both outcomes of a runt overlap were seen and neither FIFO side
cleared alone, which covers finding S1 (*Design review*, section Second round).

Stops
-----

Run ``stops`` (seed 10) stops the core in mid-pass and then at every burst stage, and stops capture and the stream
with their own resets and APB resets during the stop. The core's bound is that of the interface note, 1,200
``dsp_clk`` cycles plus 8 ``pclk`` cycles (14,954 ns). Run ``backpressure`` (seed 6) adds core stops during the
workload pass.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Stops
     - Worst acknowledge
     - Bound
   * - core, in mid-pass
     - ``stops``
     - up to 12
     - 719.0 ns
     - 14,954 ns
   * - core, at every burst stage with channel B traffic
     - ``stops``
     - 242
     - 7,479.0 ns, worst of the run
     - 14,954 ns
   * - core, during the workload pass
     - ``backpressure``
     - 127
     - 5,159.0 ns
     - 14,954 ns
   * - capture
     - ``stops``
     - 2
     - not printed
     - 960 ns in the bench
   * - stream
     - ``stops``
     - 1
     - not printed
     - 8,960 ns in the bench

The worst core acknowledge is 0.50 of the bound. Run ``stops`` made 256 core, 2 capture and 1 stream stops in 76,579
core cycles and passed. It also checks that:

- each acknowledge holds through the domain's own reset and an APB reset;
- no beat leaves while the stream is stopped, and no sample is written while the core is stopped;
- a stop asked during a core reset with about 40 samples queued is acknowledged only after the reset ends and the
  FIFO drains;
- the pass goes on after every core stop, and its message arrives once.

Capture writes during a burst rebuild
-------------------------------------

Capture writes must wait in the FIFO while a burst is rebuilt and subtracted, the fit before the first subtraction
write included (interface note, section Shared resources). Run ``backpressure`` (seed 6) checks this on its second
pass, which follows the workload pass with its core stops.

.. list-table::
   :header-rows: 1

   * - Step
     - Checked
     - Result
   * - from the first beat of a committed message, 40 samples at the full rate on channel A
     - ``SMP_WRITTEN`` read 1.8 us later equals its value before the samples, so none was written during the rebuild
       and subtraction
     - held
   * - after the pass
     - accounting since the APB reset: 1,148 samples taken, 0 flushed, 1,148 written, the 40 included
     - none lost or repeated

The run took 116,202 core cycles and passed.

Core release
------------

The core must leave reset within four ``dsp_clk`` cycles of the pin's release.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - own reset-release check, RTL
     - 150 releases, 100 of them while stopped: every region out of reset by ``dsp_clk`` edge 3 (limit 4)
   * - bench run ``stops``, stopped core
     - ``STATUS`` read started 109.0 ns after release shows the core out of reset (bench bound 168.8 ns)
   * - timing of the regional release stage to the 1,374 core registers it clears, mode ``func``
     - recovery +2.378 ns at ss, removal +0.186 ns at ff

Recovery and removal
--------------------

Worst slack in ns, recovery / removal, over every check of each reset pin: the pin into its synchronizer and, in mode
``func``, the synchronizer's output into the domain's registers. ``presetn`` includes the synchronizers that clear
the counters of the other domains. All figures are from the sign-off's timing on its own extraction of the layout.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``dsp_rst_n``
     - ``smp_rst_n``
     - ``presetn``
     - ``bus_rst_n``
   * - ``func``, ss_100C_1v60
     - +2.378 / +0.636
     - +27.987 / +0.651
     - +7.640 / +0.631
     - +9.900 / +0.662
   * - ``func``, tt_025C_1v80
     - +4.555 / +0.317
     - +28.753 / +0.321
     - +9.558 / +0.319
     - +10.603 / +0.336
   * - ``func``, ff_n40C_1v95
     - +5.375 / +0.186
     - +29.058 / +0.184
     - +10.375 / +0.194
     - +10.849 / +0.230
   * - ``shift``, ss_100C_1v60
     - +19.239 / +2.319
     - +25.688 / +0.689
     - +22.305 / +0.087
     - +26.975 / +0.514
   * - ``shift``, tt_025C_1v80
     - +23.459 / +1.271
     - +26.981 / +0.376
     - +25.757 / +0.096
     - +27.664 / +0.276
   * - ``shift``, ff_n40C_1v95
     - +25.197 / +0.815
     - +27.503 / +0.246
     - +26.783 / +0.073
     - +27.934 / +0.166

Mode ``func`` has 2,059 recovery and 2,053 removal checks, mode ``shift`` 2,059 and 2,059. The worst in mode
``func`` is removal +0.184 ns at ff, from ``smp_rst_n``'s synchronizer into ``u_smp_capture.sample_valid``.

- In mode ``shift`` ``presetn`` drives 522 registers of the other three domains directly: the counters that it
  clears, through the ``test_mode`` bypass, and the 6 registers of the three synchronizers that clear them in mode
  ``func``. The constraints of that mode check their removal as well as their recovery (constraints/shift.sdc).
  The worst such removal, and the worst of the whole table, is +0.073 ns at ff, at the first stage of the core's
  counter-reset synchronizer (``u_clock_control.u_dsp_acct_reset_sync.chain``). The worst removal of ``presetn``
  into its own domain in that mode is +0.507 ns at ff.
- In mode ``func`` those 6 synchronizer registers have no removal check, as asynchronous inputs to a synchronizer.
  Their recovery is checked.

Not measured
------------

No run prints these figures, so they are not measured:

- the samples offered over the whole reset run; only the 20 checked stretches are compared;
- what a core reset flushed, in any run: samples in the sample buffer, entries of the burst table and messages being
  assembled;
- the acknowledge times of capture and stream stops, in any run, and of every stop in the reset run; the bench only
  fails a stop past its bound, and its capture bound of 24 ``pclk`` cycles is looser than the interface note's
  "about 8";
- the reset lengths applied in the reset run, drawn from the minimum to 150 ns above it (200 ns for the stream);
- the overlaps of the core and stream runt sweep in run ``reset_min``;
- the core release on the routed netlist; the release checks simulate the RTL, and only the timing of the release
  path comes from the layout;
- how long the samples of run ``backpressure`` waited behind the subtraction; the bench reads ``SMP_WRITTEN`` once,
  1.8 us after the message's first beat, and fails only if it moved.
