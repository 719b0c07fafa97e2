Clock gating proof
==================

The gated RTL of release 2.0 must be proved equal to release 1.1's ungated RTL (``rtl/`` of commit 6c46601),
register by register, with each clock gate taken as an enable. ``make check-gating`` now proves it in about six
minutes, and fails on both wrong enables of ``tests/faults/``. This record gives the method that decided it, the
tries before it that did not, and what the proof leaves out.

The proof
---------

``checks/gating/gating_proof.py`` elaborates both RTL trees in Yosys, flattened, with the SRAMs and the kit's gate
cell as boxes. In both it then reads every clock gate as an enable: a register behind gates is clocked by the
ungated clock and loads when the AND of the gates' enables (each the OR of its enable and its test enable) is high,
and an SRAM port behind a gate sees a closed gate as its select high. The macros become ports named after their
instances, so both designs share the macros' outputs and have their inputs compared. ``test_mode`` and ``scan_en``
are held low, as in the functional mode.

Every register bit of the reference is paired with the bit of the design that a wire of the same name carries.
All 13,611 bits pair both ways, none is left over. Each bit is then cut: its present state becomes an input that both
designs share, and its next state (the enable, the data and the asynchronous reset value) an output. The miter
compares every next state, every SRAM input and every output of the block, and ABC's SAT sweeping (``fraig``,
then ``iprove``) proves all 13,694 comparisons equal in every state in which the pairs are equal. Because the paired
bits have the same reset values, which the comparison includes, they start equal after a reset and stay equal on
every clock edge of their own domain. That is the register-by-register equivalence the plan asks for, and it holds
however the four clocks interleave, since each pair shares its clock.

::

    GATING PROOF reference: 3 clock gates read as enables of 1261 register cells and 16 SRAM ports
    GATING PROOF design: 30 clock gates read as enables of 1261 register cells and 16 SRAM ports
    GATING PROOF PASS 13611 register bits paired, 13694 comparisons of next states, SRAM inputs and outputs equal in every state in which the pairs are equal, reset values included

The run takes 5.5 minutes and 14.7 GB, almost all of it in Yosys's bit-level mapping of the miter; after structural
hashing the miter has 76,633 AND nodes, and ABC decides it in 3 seconds.

Seen failing
------------

``make check-gating-fault`` runs the same proof on two copies of the sources, each with one enable wrong, and
passes only if each fails on the signals behind that gate.

::

    wrong_clock_enable: GATING PROOF FAIL 1536 comparisons differ from the reference, such as next:u_corr_bank.u_window.ring[1463], ...
    wrong_memory_enable: GATING PROOF FAIL 2 comparisons differ from the reference, such as u_msg_buffer.msg_ram.u_macro.csb1, u_burst_table.u_burst_ram.u_macro.csb1

The first opens the window's gate on a shift alone, so the rotations between shifts are lost (the G4 kind of fault).
The second opens the read port gate of the 256-word memories on a write alone, a gate written from the write path
only (the G2 kind).

The second fault found a hole in the first version of this check, which passed it. The miter had been built with
Yosys's option to ignore unknown reference bits, after every unknown constant had been set to zero, and in that
form the miter takes any pair whose reference bit is low as equal. The read select of the faulty copy is high where
the reference's is low, so it passed. The window fault was caught even so, because its ring bits also differ where
the reference bit is high. The option was dropped, the good sources passed again, and both faults then failed as above.

Tries that did not decide it
----------------------------

- The equivalence checker, given synthesized netlists of trial gatings with registers paired, failed on the 12
  gated clock pins of the sample memories, because it cannot know that a macro ignores an edge with its select high,
  and stopped undecided on 20 registers that synthesis removes (bits 3 to 0 of the derotator's ``s3`` sample
  registers and bit 31 of the four Viterbi history words). Without paired registers it wants a reset named, and
  those runs did not end. It was not used (``tools/README.rst``).
- Yosys's own equivalence passes (structure, SAT per pair, then induction) proved 17,690 of 19,262 signal pairs in
  about 26 minutes, and the induction step that had to take the rest ran out of memory at about 20 GB after 32
  minutes. The pairs left were mostly the window's 1,536 ring bits. Those were a real difference of that set-up,
  not of the design: ``test_mode`` was left free, and with it high every gate is open, so the ring rotates where the
  reference holds. Holding the test inputs low fixed the cause, but the per-pair SAT then ran far slower on the
  Viterbi cones (1,196 pairs in 20 minutes), and the structural pass with internal cells on added merge points that
  failed by the thousand, so this route was left.
- A sequential miter with every register exposed, the four clock domains stepped by free inputs and the reset
  values as the start state, was handed to ABC (``dprove`` and ``&scorr``). Bounded search found no difference in
  17 steps, but the correspondence step proved almost nothing and ``dprove`` had not ended after 16 minutes. The
  same miter-building option as above was in that run too, so its bounded search was weaker than it looked.
- A partitioning front end of Yosys, tried before any of these, proved 12,001 of 12,487 partitions, and some of
  the rest failed their base case from an undefined start state.

What the proof leaves out
-------------------------

- It is in the functional mode only. In shift every gate is open by ``test_mode``, which the scan shift check
  covers through every chain.
- An SRAM's read data is a free input shared by both designs in every cycle. That is sound because the macros'
  inputs are compared, but it does not use the macro's hold of its output between reads.
- Registers without a reset are assumed to start equal in both designs, as in any register-paired equivalence.
- Unknown constants of the RTL (out-of-range selects) are zero in both designs, so a difference that only an
  unknown would show is not judged; none of the gate logic has one.
