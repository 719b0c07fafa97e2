Whole run signoff-west
======================

The whole run of the west floorplan after the two clock slew fixes: ``make signoff THREADS=8`` from a clean
checkout of commit a0ae9ef with an empty build folder, in 38 minutes. The sign-off command gives **SIGNOFF PASS**
with 28 checks passed (not applicable: lock, frozen, rebuilt, levels, faults, record), and every own check passes:
the four-state reset check, the core reset release, the scan shift through all 13 chains, the outline and the clock
tree. The dsp_clk insertion delay meets the specification's 3.5 ns for the first time. The result lines are in
``signoff-west/console.txt``, and the figures in ``signoff.csv``.

::

    CLOCK TREE PASS skew/insertion at ss_100C_1v60: dsp_clk 0.293/3.243 ns, smp_clk 0.078/2.675 ns, pclk 0.023/1.638 ns, bus_clk 0.045/1.964 ns
    SIGNOFF PASS dronne_ais: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-balance (d95d866)
     - signoff-west (a0ae9ef)
   * - setup at ss, func
     - +0.137 ns
     - +0.488 ns
   * - setup at ss, shift
     - +7.016 ns
     - +6.939 ns
   * - hold at ff, func
     - +0.144 ns
     - +0.121 ns
   * - hold at ff, shift (removal from presetn checked since 12691da)
     - +0.144 ns
     - +0.073 ns
   * - dsp_clk insertion and skew, own check at ss
     - 4.019 ns, 0.349 ns
     - 3.243 ns, 0.293 ns
   * - dsp_clk mean arrival and skew, sign-off
     - 3.660 ns, 0.322 ns
     - 2.957 ns, 0.326 ns
   * - register clock pin slew at tt, worst
     - not read
     - 125 ps
   * - global route overflow (first route)
     - 1,890
     - 697
   * - placed cells, cell area, routed utilization
     - 75,231, 923,636 um2, 47.80%
     - 75,486, 927,691 um2, 47.86%
   * - die area
     - 6,593,083 um2
     - 6,593,083 um2
   * - static IR drop, power at the workload
     - 0.44%, 169 mW
     - 0.44% (7.88 mV), 171 mW
   * - DRC, LVS, routing, antennas
     - pass
     - DRC 3 of 3, LVS 11 of 11, routing 6 of 6, antenna 1 of 1, 0 violations
   * - lines, branches, mutants (all, control)
     - 98.6%, 96.7%, 90%, 85%
     - 98.6%, 96.7%, 93% (28 of 30), 85% (17 of 20)

Worst paths
-----------

- Setup at ss in func, +0.488 ns: ``u_corr_bank.group_index[4]`` to ``g_group[1].g_lane[6].u_lane.part_im[31]``,
  the window broadcast into a lane's segment adder. It launches on a logic tap at 3.129 ns and captures on
  another at 2.740 ns, both behind their logic branch buffers and two small delay cells. The Viterbi path that was
  worst in signoff-balance no longer leads, since the east taps now arrive with the others.
- Hold at ff in shift, +0.073 ns: ``presetn`` to ``u_clock_control.u_dsp_acct_reset_sync.chain``, a removal check
  into the core domain that shift mode times since commit 12691da.
- The latest dsp_clk sink in the own check is ``u_pass_scheduler.msg_wr_word[3]`` at 3.243 ns, 0.257 ns under the
  limit.

Surviving mutants
-----------------

The mutants check passes with five survivors. The bench gained a check that kills the former survivor 26
(capture writes let through during a burst rebuild's fit), and the other five were read against the RTL:

- 25, ``u_smp_capture.smp_flushed[21]`` stuck at 0 during a capture reset, shows only once ``SMP_FLUSHED`` has
  counted 2^21 flushed samples, which takes over two million capture resets and at least 0.6 s of simulated time,
  against the bench's 40 s budget for all runs. It is reachable at the port in principle and is left as a listed
  weakness.
- 27 and 97, ``burst_taken`` and ``cycles_run`` never reset, can change no port. Both reach ``PASS_BURSTS`` and
  ``PASS_CYCLES`` only at the end of a pass, leaving the idle state needs the pass start, which clears both
  counters with priority over their increment, and a core reset returns the state machine to idle. A stale value
  is therefore always cleared before it can be copied out.
- 99, the correlation window shifting while ``clear`` is high, can change no port. ``clear`` rises only when the
  fill state ends with the correlator idle, and no sample can wait in the window then, because the scheduler
  feeds the window only in the sweep state. Over all 12 bench runs 188 clears met no waiting sample.
- 102, ``clear_result`` of the message buffer toggling while its read side is idle, can change no port. The write
  side reads the synchronized result only while waiting for the acknowledge or just after it, and the read side
  holds its registered decision through that time. Over all 12 runs 238 such reads met no idle read side.

The proofs that the sign-off tries on survivors did not settle 27, 97, 99 and 102 within their time, so all five
still count against the bars, which pass.

What was not checked
--------------------

- SRAM timing, power and IR drop rest on the kit's typical-only SRAM views and are estimates.
- The IR drop is static, with every met4 pin shape held at the ideal supply.
- The sign-off's register comparison rests on random cycles for 957 of 41,087 compare points (the ``rtl`` check's
  note).
