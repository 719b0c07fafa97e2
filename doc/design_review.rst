Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again in a
second round that worked cases through the clocks, resets and stops. Each finding below is a case that failed on the
plan as it then stood. The last column names the bench run (``+test=NAME`` of ``tb/dronne_ais_tb.sv``), the check or
the run that covers it, and says whether it has passed yet.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Passes 128 samples apart, each resolving one level of a collision, lose a weak burst that starts 256 samples
       before a strong one in most phases.
     - critical
     - The sweep runs newest first, and after each subtraction it evaluates the offsets next to the hit again.
     - bench ``collisions`` (case ``collision_stack``) and the model test of the same case, both passing
   * - R2
     - Rebuilding from a whole-sample start and a preamble-only Doppler leaves a residual about 10 dB above the noise,
       so a 10 dB burst under a 30 dB one is lost.
     - major
     - Quarter-sample start from the correlation peak, phase tracking in the Viterbi detector, and a remodulator that
       uses the tracked phase, amplitude and fractional start. The peak's fraction and the sampled track proved too
       coarse (-20.9 dB), so the detector also sums a timing error and its track, and the remodulator fits an
       eighth-sample start, a phase line and a block amplitude (-30.2 dB).
     - bench ``collisions`` (case ``strong_weak``) and the model's cancellation test, both passing
   * - R3
     - At one sample per cycle a burst costs about 2,100 cycles, and the pass time goal fails with six bursts.
     - major
     - Samples of a channel are interleaved over its three macros, so burst reads and subtraction run at two samples
       per cycle. ``pass_bursts`` counts failed hits too.
     - bench ``workload``, passing: 65,383 cycles for 40 bursts, 0.60 of the goal's bound (with the retry of S4)
   * - R4
     - Two ships with starts within a sample on one channel: the second is taken for the first one's residual.
     - major
     - Table entries hold channel, start, lane and CRC; a hit near an entry is dropped only when its CRC equals the
       entry's.
     - bench ``collisions`` (cases ``equal_start`` and ``residual``), passing
   * - R5
     - A window at 16-bit I and Q would push the lane count below the Doppler span.
     - minor
     - Window at 6-bit I and Q, first synthesis at 16 lanes, lane k at (2k - LANES + 1) x 250 Hz.
     - first synthesis count per unit in runs/; bench ``outer_lane``, passing
   * - L1
     - A core reset cut the running stream, lost committed messages and merged the next message into the cut packet.
     - critical
     - FIFO pointers between two domains are cleared only when both are in reset; a core reset drops only the message
       being assembled; a stream reset rewinds to the start of the message in flight.
     - bench ``l1_l2``, passing
   * - L2
     - A core reset lost the burst table while the decoded burst stayed whole in the buffer, so a later pass sent it
       again.
     - major
     - A core reset also flushes the sample buffer and the burst table.
     - bench ``l1_l2`` (core reset between a commit and the end of its subtraction), passing
   * - L3
     - ``presetn`` or the domain's own reset cleared the stop handshake, so a stopped core ran while the SoC held the
       request.
     - major
     - The handshake registers have no reset, and a domain in reset counts as idle.
     - bench ``stops``, passing
   * - L4
     - A capture stop under traffic dropped samples without trace.
     - major
     - The down-converter stops sending before the request; a sticky bit on the ungated clock records a breach.
     - bench ``stops`` and ``resets``, passing
   * - L5
     - In shift mode the regional reset stage cleared the chains.
     - major
     - The ``test_mode`` bypass sits after the last reset register stage of each region.
     - scan shift check through all 13 chains, passing; recovery and removal in mode ``shift`` met in the first
       whole sign-off run
   * - B1
     - A plain dsp_clk tree reaches the east SRAMs in about 4.1 ns at ss, over the 3.5 ns limit.
     - critical
     - The logic stands at the west edge with the SRAMs directly east of it, so the far sinks are 0.95 mm nearer
       the pin. A designed trunk from the root gate at the pin: large inverter stages along the central channel
       for the SRAM channels' taps, branch buffers beside the root gate for the logic's taps, one level of leaves
       under every tap, and the ungated registers delayed to match.
     - own clock-tree check on the routed layout of run signoff-west: insertion 3.243 ns against 3.5 ns and skew
       0.293 ns against 0.6 ns, passing (4.019 ns in run signoff-balance, before the floorplan change)
   * - B2
     - The unit table under-counted the window and the lanes.
     - major
     - Window at 6 bits, table restated, first synthesis at 16 lanes, then the sizing rule.
     - first synthesis count per unit in runs/ (the planned size is corrected to about 58,000 cells)
   * - B3
     - A core stop waited for the end of a pass, longer than the whole reset run.
     - major
     - The core acknowledges at the next sweep step or burst stage boundary with nothing in flight and at most two
       FIFO entries; the latency is bounded in the interface note.
     - bench ``stops`` in run signoff-balance (worst acknowledge 719.0 ns in mid-pass and 7,479.0 ns over 242 stops,
       against the 14,954 ns bound) and ``resets``, passing
   * - B4
     - The stop acknowledge was launched from the domain's clock onto a ``pclk``-timed pin, and the regional release
       registers on the gated tree kept a stopped core in reset.
     - major
     - Request registered on ``pclk``, acknowledge from a ``pclk`` register, regional release registers on an
       ungated branch.
     - sign-off timing of the stop pins, met; bench ``stops`` and the own reset-release check (third edge), passing
   * - B5
     - The sample array did not fit the height, and the east column's read-address pins faced the core edge.
     - minor
     - Central channel 120 um, outer channels 80 um, 40 um at the east edge, north row MX and south row R0.
     - CI floorplan check, passing

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A legal core reset that overlaps the end of a capture reset by 0.5 ns can clear one FIFO pointer and not the
       other, so 37 old samples are stored again. The message buffer has the same hazard.
     - critical
     - The overlap is seen in the write domain and latched; a four-phase handshake holds writes until the read side
       has cleared its pointer, so both clear or neither.
     - bench ``reset_min`` (overlaps from 0.5 to 130 ns, both outcomes seen, never one side), passing
   * - S2
     - A stop acknowledged during a core reset with 10 samples queued lets the FIFO overflow during the 0.8 ms stop
       that follows.
     - major
     - A core in reset counts as idle only with at most two FIFO entries, counted on the ungated clock.
     - bench ``stops`` (stop asked with the FIFO full), passing
   * - S3
     - After a stream reset the receiver joins the cut words to the repeated message, since the port has no start
       marker.
     - major
     - A flag records that a packet is open at the receiver; after the reset a nine-word abort packet goes first,
       then the whole message. The receiver discards every packet of more than eight words, so the cut words and
       the abort packet are discarded whatever the payload (interface note, Stream messages).
     - bench ``l1_l2`` and the tests ``abort_payload`` (in run ``l1_l2``), ``presetn_overlap`` (``reset_alone``)
       and ``power_on_cut`` (``reset_min``), passing on the repaired sources
   * - S4
     - Four bursts 20 samples apart, each 10 dB weaker, need a fourth pass, but a burst is whole for only about three.
     - major
     - The sweep keeps the newest failed hit, and a subtraction that reaches it restarts the sweep there, so every
       failed hit that the removed burst overlapped is tried again in the same pass, newest first. The fourth burst of
       that stack lies at the level of the first one's residual and is not decoded in any number of passes; the
       specification states this depth limit.
     - bench ``collisions`` with the ``four_stack`` case (three of four decoded in one pass, the model's figure)
   * - S5
     - Reset-free stretches of a few thousand cycles are too short to decode any message, so the reset run checks
       nothing for messages.
     - major
     - The reset run keeps one stretch of about 20,000 core cycles without core resets and holds messages back with
       ``m_axis_tready`` so that some cross the later core resets; it fails if none does.
     - bench ``resets``, passing

Release 2.0 round
-----------------

The plan's clock gating and spare cells were reviewed in one more round, on the requirements and the plan alone,
through limits, errors, mode changes and budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - After a core reset the burst estimator's controller is idle behind its own closed gate. At the first hit the
       scheduler's start reaches a register that gets no edge, so the pass waits for ever and a core stop is never
       acknowledged.
     - critical
     - Each enable is the OR of its group's load conditions and its start request, and no register that computes an
       enable stands behind the gate that it controls.
     - the gating proof (``make check-gating``, against the same sources with release 2.0's gating reversed by
       ``checks/gating/ungate.patch``; on release 2.0 against release 1.1's RTL, all 13,611 register bits paired and
       proved, ``runs/gating-proof.rst``), and the bench's ``workload``, ``stops``, ``resets`` and ``reset_alone``
       runs on the gated RTL, passing in release 2.0
   * - G2
     - An enable on writes alone froze the burst-table search: the residual check reads and compares without writing,
       so the search never ends or returns a stale miss, and a message is sent twice.
     - critical
     - An enable covers every cycle in which any register behind the gate loads, reads and search steps included.
       The burst table stays ungated in this release.
     - the gating proof, passing, and seen failing on a read port gate opened on writes alone
       (``tests/faults/wrong_memory_enable.patch``), and the bench's ``collisions`` run, passing
   * - G3
     - A spare group of about 96 um2 at a 150 um pitch over the logic region comes to about 2.5% of the cells, and
       the requirements ask that every cell serve the function.
     - major
     - A pitch of about 230 um. The spares are added after global placement, counted apart from the synthesized
       cells, and stated as the provision for metal-only changes. On this floorplan the grid gives 30 groups and
       0.35% of the cell area of the routed layout (plan, Spare cells).
     - the spare cell report (``runs/spare-cells.rst``) and the own outline check with the spares in, run signoff-2.0, passing
   * - G4
     - A lane gate on "sweep step in progress" cut the last step short: the broadcast and segment sums lag the window,
       so the last offset's metric never reaches the best-lane compare and a burst at the oldest offset is lost.
     - major
     - Each pipeline stage behind a gate is enabled by the valid bit of the data entering it. The lanes' running
       sums and broadcast registers load in every cycle and stay ungated; the held sums and metric are gated by their
       own load conditions.
     - the gating proof, passing, and seen failing on the window gate opened on shifts alone
       (``tests/faults/wrong_clock_enable.patch``), and the bench's ``workload`` and ``outer_lane`` runs, passing
   * - G5
     - No fault shown: with the west leaves delayed to match the far ones, every leaf arrives between about 2.95 and
       3.24 ns, and the latest has 0.257 ns to the 3.5 ns limit.
     - note
     - A gate replaces padding of at least its own delay and adds none: gated sinks get taps of their own, so the
       balance gives them less delay ahead of the tap.
     - the own clock-tree check on the 2.0 layout, run signoff-2.0: insertion 3.413 ns, skew 0.368 ns, gated sinks included, passing

Release 2.1 round
-----------------

The plan's metal-only change on release 2.0 was reviewed on the requirements, the plan's release 2.0 and 2.1
sections, and release 2.0's APB register file, pass scheduler, interface note, spare cell script and report, and ECO
scripts. No flow or simulation was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A ``PASS_START`` written during a pass, or an interval shorter than a pass, takes the scheduler from its end
       state through idle into the next pass in one cycle, so ``pass_active`` is low for 12.2 ns. ``pclk`` samples
       every 40 ns and misses that gap about two times in three, so bit 4 is not set for the second pass. Setting
       bit 4 from ``PASS_COUNT`` while ``STATUS`` bit 4 is high is no fix, since the two crossings can disagree by a
       cycle at an ordinary pass end.
     - critical
     - A pass begins only after ``pass_active`` has been low for four ``dsp_clk`` cycles (two core flip-flops and
       three gates), and bit 3 of one pass and bit 4 of the next may arrive in either order (interface note, Pass
       scheduling).
     - bench ``back_to_back`` on the change's sources (eight passes by each route, every start setting bit 4),
       passing, and seen failing on a copy without the gap (``runs/bench-2.1.rst``)
   * - M2
     - The existing tests hold release 2.0's identity: the reset-value checks, the address and write tests and the
       reset run compare ``ID`` with 0x4149_5301, and the register test expects ``IRQ_ENABLE`` to read back 0xF after
       all ones are written. Software that enables all bits with all ones would also take an interrupt at every
       pass start.
     - major
     - The bench takes the ``ID`` value and the interrupt register width from its package, set by the change's
       bench patch, and the specification reserves bits 31:5 of both interrupt registers (read 0, write 0).
     - the bench passing on both configurations with its own constants (``runs/bench-2.1.rst``), and
       ``irq_started`` reading bits 31:5 as 0 after all ones are written
   * - M3
     - A mask list on met1 to met4 and vias alone fails at once: every connection to a cell pin lands on li1 through
       an mcon via with a li1 pad, so a comparison shape by shape lists li1 although its mask is unchanged.
     - major
     - The GDS of 2.0 and of the change are compared as an XOR of merged polygons; mcon is the lowest layer that may
       change, and li1 passes only with an empty merged XOR. The sign-off's layer entry is tried on a first run.
     - ``make mask-list`` on the trial of run eco-2.1-first (mcon to met4 changed, li1 unchanged when merged,
       ``runs/eco-2.1-masks.rst``) and ``make check-mask-list-fault``, which fails on one moved cell; the layer
       entry tried in run eco-2.1-frozen-1, where it turned out to list the layers held
   * - M4
     - A spare's pin may be covered by the routing of 2.0, and the cell cannot move, so a pin without an access
       point has no remedy in a metal-only change.
     - major
     - Pin access is analysed on the routed 2.0 database for every spare pin before the wiring is written, and a
       blocked pin counts as a missing spare.
     - ``make eco-pin-access`` (run eco-2.1-pin-access): 8 of 144 pins blocked and left out, every used pin free,
       and seen failing on a wiring that uses a blocked pin
   * - M5
     - With base layers, pins, pin order and outline kept, a spare flip-flop whose clock pin moves to ``pclk`` is
       not counted, so nothing would check that no other sink changed clock.
     - minor
     - The frozen table keeps the clock tree as well and lists the flip-flop that changes clock as an exception,
       under the name that the failure prints.
     - the frozen check in runs eco-2.1-frozen-1 (the change of ``spare_5_3_flop_0`` printed) and eco-2.1-frozen-2
       (8 of 8 items pass with that one exception)

The review did not foresee the shortfall that ended the change: every spare has a 1x output, and five nets
between groups exceed the 0.75 ns slew limit at the slow corner (``runs/eco-2.1-first.rst``).

Release 2.2 round
-----------------

Release 2.2's repairs changed the correlator bank's form metrics and kept training, the estimator and detector for
every form, the abort framing with its packet-open flag, the burst table's absolute starts and the reset-domain
records. They were reviewed on the requirements, the plan and the interface note alone, in three parts: ordinary
operation, limits and mode changes, and budgets. The review ran hand models of its own (GMSK correlation of
the four forms, timing of the clear handshakes, the budgets), not the project's model, bench or flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - After a subtraction the window is filled again four offsets newer than the hit. Forms 2 and 3 take their
       training from 8 and 12 offsets newer, which that fill has not evaluated, so a weaker burst of those forms at
       the same start or 20 samples later gets about 40% of its metric and waits for a later pass, or is lost when
       that pass comes after the burst has left the processing window (``PASS_INTERVAL`` 400). Retries and the
       revisit limit fill the same way. Found in two parts of the review.
     - major
     - Every fill starts 12 offsets newer than the first offset at which a hit may be declared, and those 12 offsets
       declare no hit, 192 cycles a fill (plan, Data flow).
     - bench ``weak_forms`` (run l1_l2): a form-2 burst under a form-0 one 20 samples later and a form-3 burst under
       a form-0 one at the same start, all four decoded in one pass. It failed on release 2.2's RTL (neither weaker
       burst decoded) and passes on the mend, at its own seed. Over 40 seeds of the scene the mended model decodes all
       four in 8 (the form-2 burst in 9, the form-3 burst in 33), against none before the mend; a lost form-2 burst
       is hit at its start and then fails its frame under what the stronger burst's rebuild leaves.
   * - P2
     - Training from a 1 after NRZI level -1 peaks at about 26 A to 27.5 A, below the 28 A to 32 A that the interface
       note gave, so a threshold set from that scale loses clean bursts of that form first.
     - major
     - The interface note gives 23 A to 32 A, with that form lowest at 23 A to 27.5 A (``CORR_THRESHOLD``).
     - run interface-figures (1,200 clean bursts of the four forms at ``LANES`` 8 and 24)
   * - P3
     - The interface note put word 1 within 1.2 samples of the start, and the plan gave 1.3 samples for a burst near
       a bin edge, so no design meets both. Found in two parts of the review.
     - minor
     - Word 1 lies within 2 samples for every form, Doppler, start fraction and a burst decoded under a residual, and
       the plan says the same.
     - run interface-figures (at most 1.57 samples)
   * - Q1
     - A core reset that begins 1 to 30 ns after a stream reset ends finds the stream still in reset through its
       two-edge copy, and the pointers clear. The documents did not say which side decides, and the bench case
       showed more than the reviewer's reading: the read side cleared its pointer on the edge at which it saw the
       request, one edge before its hold rose, so on that edge the stream began a fetch from the cleared slot
       against the old write pointer, and the port sent a stale message and packets of zeros.
     - major
     - The read side decides from its own reset copy when the request arrives and both pointers follow that answer
       (interface note, Resets). Its hold now covers the edge that clears its pointer, in the message buffer and
       the sample FIFO, so it takes no entry until the cleared write pointer has reached it.
     - bench ``core_after_stream`` (run reset_alone, delays of 1, 10, 20, 30 and 60 ns at eight phases each), which
       failed on release 2.2's RTL (a stale message, then packets of zeros) and passes on the mend, the queue kept in
       37 rounds and both pointers cleared in 3, all at 1 ns (run signoff-2.2-review). No test reaches the sample
       FIFO's edge.
   * - Q2
     - ``bus_rst_n`` clears ``m_axis_tvalid`` without waiting for an edge. If it falls a few ns before an edge at
       which the receiver still sees ``m_axis_tvalid`` high, the receiver takes a beat that the block does not record,
       and the message is sent twice, or a first word is repeated inside a packet that the receiver takes.
     - major
     - No change to the RTL: the interface note requires that the receiver take no beat at the first ``bus_clk``
       edge after ``bus_rst_n`` falls, as a receiver on the same reset does not. Every reset stays asynchronous at
       assertion, as the plan gives it.
     - not covered by a test; the bench's receiver is reset with the stream
   * - Q3
     - A core and stream reset that overlap by 20 ns or less at the pins clear nothing, yet the Stream messages
       section promised an abort packet after any core and stream reset asserted together.
     - minor
     - The abort packet is promised where the two resets clear the pointers, and the interface note gives the
       overlap that always clears: 150 ns for the message buffer and 300 ns for the sample FIFO, from the
       synchronizer stages of the clear handshake.
     - the overlap figures rest on the count of stages, not on a run at those overlaps; runs presetn_overlap and
       power_on_cut overlap the resets for their whole length
   * - Q4
     - ``presetn`` (200 ns) and ``smp_rst_n`` (260 ns) were shorter than the interface note's own rule of two
       synchronizer stages and four cycles of the slowest clock that the reset clears (312.5 ns).
     - minor
     - The rule now says what the minimums are: at least three periods of the slowest clock whose registers the
       reset clears.
     - bench ``reset_min`` at the stated minimums, passing
   * - Q5
     - An APB access that ends while ``presetn`` is low, or in the first cycles after it rises, completes with
       ``pslverr`` low and is dropped, so the port accepts a transfer while the logic behind it is in reset.
     - major
     - Every access that ends while the APB domain is in reset sets ``pslverr``, reads 0 and writes nothing; one
       that ends at the third ``pclk`` edge after ``presetn`` rises may do either (interface note, APB registers).
     - bench ``apb_reset_access`` (run apb) and ``apb_reset_start``, which failed on release 2.2's RTL (17 errors,
       among them a read at the third edge that returned 0 without ``pslverr``) and pass on the mend
   * - B2-2
     - A pass that re-sweeps several hundred offsets on both channels (a failed hit 420 samples newer than a
       subtracted burst on each) takes 67,953 cycles against the target's 63,967 for six processed bursts, because
       the target counts 1,500 cycles a burst and nothing for a re-sweep.
     - major
     - No change to the design or the target: the plan states the cost of a fill and of a re-sweep and that such a
       pass can exceed the target. It still uses about a quarter of its interval.
     - the sign-off workload, which has no such re-sweep, meets the target (75,084 cycles for 90 hits, ratio 0.41,
       run signoff-2.2-review); the failing case is not run
   * - B2-3
     - The plan's figures of release 2.0's cell area (0.87 mm2, spares 0.37%), release 2.2's density (0.499) and
       the "about 2,300" added flip-flops cannot all hold, since they were taken at different stages.
     - minor
     - Each figure now names its stage: 2,342 flip-flops and 102,144 um2 added at synthesis, spares 0.35% of release
       2.0's routed cell area.
     - the synthesis of commits 0fd1b69 and 417a219

Notes without a shown fault: every clean burst now has a second correlation maximum 3 to 4 samples from its peak at
0.96 to 0.98 of it, which costs a form-1 burst an extra failed hit; the plan does not say what an insert into a
full burst table does; and the plan's clock tree figures had not been updated for run signoff-2.2.
