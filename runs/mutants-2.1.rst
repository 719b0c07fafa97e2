Mutant survivors of release 2.0
===============================

The release run of release 2.0 (commit 0fd1b69) drew 30 mutants over all modules and 20 in control logic, and the
bench caught 26 and 17 of them. Four survivors were already there in release 1.1 (25, 27, 97 and 102). Three are
new in the run of release 2.0, and this record answers them: two with bench cases that catch them and one with a
proof that no input of the functional mode can show it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 110 (control)
     - ``corr_bank.sv:317``, ``decide`` inverted in ``decide && current_hit``
     - case ``last_offset``, in the outer_lane run
   * - 29
     - ``viterbi.sv:578``, bit 8 of the positive saturation value of ``fit_sample`` inverted (8,191 becomes 7,935)
     - case ``doppler_ramp``, in the outer_lane run
   * - 19
     - ``sram_512x32.sv:42``, ``~write`` stuck at 0 on ``csb0`` of ``u_sample_buffer.sample_ram_0``
     - proof of equality at the block's ports in the functional mode

The bench already holds twelve runs, the most the sign-off takes, so both cases run at the end of the outer_lane
run, after its own case. They are also test names of their own (``+test=last_offset``, ``+test=doppler_ramp``) for
running one alone. Both cases come from the reference model, written by ``model/generate_edge_cases.py``, and each
feeds 1,100 channel A samples and runs one pass.

Mutant 110: hit at the sweep's last offset
------------------------------------------

At the last offset of a sweep the bank decides the previous offset and the current one together, and a hit of the
current offset loads the hit record (offset, lane, segment sums and metrics) in the branch that the mutant breaks.
With the mutant that record is not loaded when the hit is decided, and is loaded instead at other edges of the peak
registers' gated clock while ``last_late`` is high, where nothing reads it. ``hit_valid`` still pulses, so the
scheduler takes the previous hit's record, or an unloaded one, as the new hit. No earlier case put a burst's peak
on the last offset.

Case ``last_offset`` holds one 28 dB burst on channel A with its peak 1,040 samples behind the write position, and
sets ``SWEEP_SPAN`` to 1,040, so the sweep ends on the peak. The generator finds the peak with a first model run
over the whole buffer. The model decodes the burst at the last offset, with M(o-1) taken as 0, after two failed
side hits. With the mutant the third hit repeats the record of the second failed hit, so the burst is tried at the
wrong offset and its message is lost:

::

    BENCH NOTE 1034060.5 ns: last_offset pass 0: PASS_BURSTS 3/3, failed 3/2, residual 0/0, committed 0/1 (core/model)
    BENCH ERROR 1034060.5 ns: last_offset pass 0: BURSTS_FAILED rose by 3, the model fails 2 hits
    BENCH ERROR 1034060.5 ns: last_offset pass 0: MSG_COMMITTED rose by 0, the model commits 1 messages
    BENCH ERROR 1034819.5 ns: last_offset: expected message 42a85470 3b22003c 1293e337 not received

Mutant 29: saturation of the fit's track sample
-----------------------------------------------

The mutant is on input B of the multiplexer that gives ``fit_sample`` (14 bits), that is the value taken when the
unwrapped track lies above 8,191 in units of 16 phase units, two turns. It only acts on windows 1 to 192, whose
track sums the remodulator's phase line uses, and only for a frame with a good CRC, since only those are rebuilt
and subtracted.

A burst of the model's channel does not get there. For a 26 dB burst at Doppler from -2 to +2 kHz in 25 Hz steps
the estimator left a residual of 4 to 15 Hz, and the track reached at most 720 (0.18 turn). In 3,000 scenes of
two colliding bursts the track of a good frame reached at most 3,770. With the estimate offset by hand, a residual
large enough to reach two turns by window 192 (about 90 Hz) made the frames fail, and the tracks of the good frames
stayed below 7,310. A frequency ramp does reach it, because the estimator takes the frequency at the training
sequence and the loop follows the ramp after it. The generator therefore adds a Doppler ramp to the burst as it
renders the scene, since the channel model has no field for one. At 28 dB, ramps of 12 to 14 kHz/s decode and take
the track over two turns between windows 166 and 188. That is about 270 times the 50 Hz/s that the plan takes for
a satellite pass, so the case is a stress input, not a channel the block will see.

Case ``doppler_ramp`` holds one 28 dB burst on channel A at +200 Hz with a ramp of 13.5 kHz/s. The remodulator
rebuilds a straight phase line, so the residual of the ramped burst leaves strong hits around it, and their
metrics, and with them the count of hits over the threshold, depend on the fit. Over 150 seeds of payload and
noise the model gave a different count with the mutant for 61 of them, and we took seed 1121, where the mutant
processes one hit more:

::

    BENCH NOTE 1368540.5 ns: doppler_ramp pass 0: PASS_BURSTS 11/10, failed 10/9, residual 0/0, committed 1/1 (core/model)
    BENCH ERROR 1368540.5 ns: doppler_ramp pass 0: PASS_BURSTS 11, the model processes 10 hits
    BENCH ERROR 1368540.5 ns: doppler_ramp pass 0: BURSTS_FAILED rose by 10, the model fails 9 hits

The same case also fails a copy of the RTL in which bit 8 of the compare limit on the line above is inverted
instead, so that values from 7,936 to 8,190 saturate (``PASS_BURSTS 11/10, failed 10/9``).

The bench checks the message words only for messages that come before any subtraction, but it checks every pass's
hit counts against the model, and those carry this case. The model's subtracted samples are exact: in a scratch
build of the bench that takes every message as exact, the six messages of the collisions run that follow a
subtraction match word for word.

Mutant 19: write select of a gated port
---------------------------------------

Port 0 of each sample memory is clocked through its own gate, whose enable is ``write``, the same register that
drives ``csb0`` through an inverter. The gate opens for the edge after a cycle with ``write`` high, exactly the
edges at which ``csb0`` is low, so tying ``csb0`` low changes no operation of the macro while ``test_mode`` is low.
With ``test_mode`` high every gate is open and the macro would write ``write_data`` at ``write_addr`` at every edge,
but that is the shift mode, which the bench does not drive (its ``test_mode`` is tied low).

``tests/mutants/prove_mutant.py`` copies ``rtl/`` twice, applies the mutant's patch to one copy and runs the
register-pairing proof of the clock gating (``checks/gating/gating_proof.py``) with the unchanged copy as the
reference. The patch ties ``csb0`` low in the wrapper, so the proof covers the mutant in all six sample memories at
once, and since each macro's inputs are compared on their own, in any one of them. Its assumptions are those of that
proof:

- ``test_mode`` and ``scan_en`` are held low, as in the functional mode.
- A clock gate is read as an enable: a register behind a gate loads only when the gate's enable, ORed with its
  test enable, is high, and an SRAM port behind a closed gate is deselected. This is the macro's own rule, since
  it ignores an edge with its select high, so an edge of a gated-off port clock does nothing.
- The macros are cut out. Their inputs are compared and their outputs are free inputs shared by both designs, so
  the proof holds for any macro model that acts on its inputs alone.
- Registers pair by name and start equal, and their reset values are compared.

::

    MUTANT PROOF sram_write_select.patch: GATING PROOF PASS 13611 register bits paired, 13694 comparisons of next states, SRAM inputs and outputs equal in every state in which the pairs are equal, reset values included
    MUTANT PROOF PASS sram_write_select.patch equals the RTL at the block's ports

After structural hashing the two designs differ only in the six ``csb0`` pins, where the miter has 42 AND nodes,
and ABC decides it in 0.02 s. The run takes 6 minutes 49 seconds and 14.3 GB, almost all of it in building the
miter. The check fails on a bad input: ``tests/mutants/sram_write_select_open.patch`` ties ``csb0`` low and holds
the write port's gate open, as the test enable does in shift, and the proof must then find the select different:

::

    MUTANT PROOF sram_write_select_open.patch: GATING PROOF FAIL 6 comparisons differ from the reference, such as u_sample_buffer.sample_ram_5.u_macro.csb0, u_sample_buffer.sample_ram_4.u_macro.csb0, u_sample_buffer.sample_ram_3.u_macro.csb0, u_sample_buffer.sample_ram_2.u_macro.csb0, u_sample_buffer.sample_ram_1.u_macro.csb0, u_sample_buffer.sample_ram_0.u_macro.csb0 (see proof/proof.log)
    MUTANT PROOF PASS sram_write_select_open.patch differs from the RTL, as it must

It took 7 minutes 49 seconds and 14.5 GB. The two proofs are run by hand, as below, and are not part of
``make signoff``:

::

    python3 tests/mutants/prove_mutant.py tests/mutants/sram_write_select.patch --out build/mutants/select
    python3 tests/mutants/prove_mutant.py tests/mutants/sram_write_select_open.patch --expect different \
        --signal u_sample_buffer.sample_ram_0.u_macro.csb0 --out build/mutants/open

Run time and figures
--------------------

The outer_lane run now simulates 1.37 ms instead of 0.79 ms and takes 1.3 s instead of 0.7 s. All twelve runs of
the clean RTL pass in this build and take 30.8 s together, against the 40 s budget (33.6 s in the sign-off's
release run of 2.0, on another load).

The sign-off's mutant check was then run alone on release 2.0's bench with these two cases added, before it was
merged with the tests of existing function (``signoff run signoff/dronne_ais.toml --only mutants -j 3``, 15
minutes). It draws the same 50 mutants as the release run of 2.0, every run passes with no
mutant on, and mutant 99 is again proved equivalent by the check itself. Both answered mutants now fail the
outer_lane run:

::

    PASS  mutants      2 of 2 items passed, 910 s
    29,all,caught,"test=outer_lane,seed=8","rtl/viterbi.sv:578: bit 8 of a constant inverted in ... (Yosys's $mux, pin B, bit 8 of 14)"
    110,control,caught,"test=outer_lane,seed=8","rtl/corr_bank.sv:317: u_corr_bank.decide inverted in 'decide && current_hit', ..."

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.0 (run release-2.0)
     - this run
   * - mutants caught, all modules
     - 26 of 30 (87%)
     - 27 of 30 (90%)
   * - mutants caught, control logic
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - survivors
     - 19, 25, 27, 29, 97, 102, 110
     - 19, 25, 27, 97, 102
   * - outer_lane run without a mutant, in the mutant check
     - 1.1 s
     - 2.0 s
   * - all twelve runs without a mutant, in the mutant check
     - 33.5 s
     - 34.5 s

The survivors left are mutant 19, which the proof above answers, and the four of release 1.1.

What was not run, and what remains
----------------------------------

- The failing lines above come from the sign-off's mutated netlist, first that of the release run of 2.0 built
  with this bench and then that of the mutant check above, which gave the same lines. The compare variant of
  mutant 29 was run on a patched copy of the RTL. The patches of all three mutants are in ``tests/mutants/``.
- Only the mutant check was run. The bench, coverage and gate-level checks of the sign-off were not, so the new
  cases have not run on the netlists, and the 30.8 s of the twelve runs is this build's figure, not the sign-off's.
- The bench change is made in ``tb/``. A release built as a patch on release 2.0 has to carry it in its bench patch.
- Mutant 29 is caught by one hit in one pass, through a Doppler ramp far beyond a real channel's, and the message
  words after a subtraction are still not compared by the bench.
- The proof of mutant 19 is in the functional mode only. It does not show that the mutant is harmless in shift,
  where it would write the sample memory at every edge.
- The sign-off's own proof of mutant 19 stopped undecided at its time limit (an empty log), so the sign-off still
  counts it as a survivor, and the all-modules bar (26 of 30) is met with one mutant to spare.
