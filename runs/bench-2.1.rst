Bench of release 2.1, run bench-2.1
===================================

The bench is no longer held equal to release 1.1's. For release 2.1 it gained the release's identity as package
constants, four tests of existing function that run on both configurations, three tests of the change, and the two
mutant cases of ``mutants-2.1.rst``. Each test was run in Verilator on release 2.0's RTL (``tb/``) and on the
patched sources (``make eco-sources``), then with the sign-off's design and bench checks on both configurations.

Structure
---------

- ``ID_VALUE`` and ``IRQ_BITS`` stand in the bench package, and every check of ``ID`` or of a read-back of the
  interrupt registers takes them from there. ``eco/tb.patch`` sets them to 0x4149_5321 and 5.
- The sign-off takes at most twelve runs, and release 2.0 has twelve, so ``+test=`` takes a list of names with
  commas between them. Each later test of a list starts from its own power-on reset with its own seed and watchdog,
  and a single name runs exactly as before. The new tests join existing runs.
- The change's own tests are listed in ``eco/tests.txt`` with the seed of the run that they join, and
  ``flow/eco_design.py`` appends each one to that run, so the change's bench keeps twelve runs.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test (run it joins)
     - Configurations
     - What it drives and checks
   * - ``core_stop_long`` (stops)
     - 2.0 and 2.1
     - a core stop of 0.8 ms inside a decoding pass, 64 samples arriving while stopped; counters, ``STATUS``,
       ``PASS_CYCLES`` without the stopped cycles, samples and messages neither lost nor repeated
   * - ``core_reset_pass_end`` (resets)
     - 2.0 and 2.1
     - ``dsp_rst_n`` swept across a pass's completing cycle and a decoding pass's last cycles; ``PASS_COUNT``, bit 3,
       ``STATUS`` bit 4 and the message accounting
   * - ``apb_reset_stop`` (reset_alone)
     - 2.0 and 2.1
     - ``presetn`` during a core stop, released while stopped and after the restart; handshake, registers,
       counters and the pass's message
   * - ``apb_reset_start`` (apb)
     - 2.0 and 2.1
     - ``presetn`` swept around a ``PASS_START`` write; at most one pass per write, none from ``presetn`` alone
   * - ``irq_started`` (apb)
     - 2.1
     - reset values and reserved bits of both interrupt registers, the set timing of bit 4 against ``STATUS`` bit 4,
       sticky, write-1 clear, a clearing write in the event's cycle, ``irq``, and ``ID``
   * - ``back_to_back`` (stops)
     - 2.1
     - eight passes by ``PASS_START`` written during a pass and eight by a ``PASS_INTERVAL`` shorter than a pass;
       every pass start sets bit 4 again
   * - ``started_resets`` (reset_alone)
     - 2.1
     - ``presetn`` inside and across a pass, a core reset inside a pass, a core stop inside a pass and ``presetn``
       during it, each against the bit 4 rules of the interface note

Where the specification was silent, the tests take the outcome that a user of the block would expect, and the
interface note now states it (Resets, Resets around a pass): ``PASS_CYCLES`` leaves out stopped cycles, ``presetn``
does not touch a running pass, a ``PASS_START`` write cut by ``presetn`` starts at most one pass, and the bounds of a
core reset around a pass end.

Results
-------

All 16 tests pass on release 2.0 and all 19 on the patched sources. No new test fails on release 2.0, so no fault
of 2.0 was found. Figures seen on the way:

- a core reset cuts or completes a pass between 1.0 ``dsp_clk`` cycles before and 0.9 after the estimated end;
- a ``PASS_START`` write is lost to ``presetn`` falling 0.26 or 0.56 ``pclk`` cycles after its completing edge and
  kept from 1.15 cycles on;
- a core stop inside a pass adds 15 cycles to ``PASS_CYCLES`` (15,708 against 15,693);
- bit 4 is set 4 ``pclk`` cycles after the ``PASS_START`` edge.

The twelve runs took about 38 s together on release 2.0 and 33.5 s on the patched sources, measured with three
runs side by side; the sign-off asks for under 40 s in all, so there is little room left.

Seen failing
------------

Each new check was run on scratch copies of the RTL with a planted fault (never committed). Examples, with the
first failing line:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Test
     - First failing line
   * - ``PASS_COUNT`` counts a stop
     - core_stop_long
     - ``PASS_COUNT went from 0 to 1 while the core was stopped inside the pass``
   * - pass cycles counted on the ungated clock
     - core_stop_long
     - ``PASS_CYCLES 81311 after a 0.8 ms stop, the pass ran about 15724 cycles outside the stop``
   * - phantom pass after a core reset
     - core_reset_pass_end
     - ``core reset -5.7 cycles before the pass end, and the cut pass was counted``
   * - stop acknowledge cleared by ``presetn``
     - apb_reset_stop
     - ``dsp_stop_ack fell during presetn``
   * - start crossing not cleared by ``presetn``
     - apb_reset_start
     - ``after power-on: presetn alone, STATUS 00000010 after it and PASS_COUNT 1``
   * - scheduler gap removed (patched RTL)
     - back_to_back
     - ``PASS_START written during a pass: start of pass 2 of the chain did not set bit 4``
   * - bit 4 one cycle late (patched RTL)
     - irq_started
     - ``STATUS bit 4 first read high at edge 320, irq rose at 322, expected 320 or 321``
   * - ``ID`` left at 0x4149_5301 (patched RTL)
     - irq_started
     - ``ID: read 000 = 41495301``
   * - a restart after a stop sets bit 4 (patched RTL)
     - started_resets
     - ``restart and end of a pass with a core stop: IRQ_STATUS 00000018``

In all, 37 planted faults were caught. A fault that resets the previous-value register of bit 4 to 1 was not
caught, since the synchronizer before it also resets and the behaviour is the same.

Not run or weak
---------------

- The bench cannot place the two FIFO entries that the core's acknowledge allows ahead of the acknowledge, so it
  offers them at once after it.
- The long stop's samples go to channel B only, so they change no hit.
- Each sweep position runs once per seed, and the tests chained in one run share one verdict.
- The times above are the simulator's under load; the sign-off's whole runs give the bench's own figure.
