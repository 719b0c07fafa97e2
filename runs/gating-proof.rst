Clock gating proof
==================

The gated RTL of release 2.0 must be proved equal to release 1.1's ungated RTL (``rtl/`` of commit 6c46601),
register by register, with each clock gate taken as an enable. The proof is not finished. This record gives what
was run, and what stands in for the proof until it finishes. The Yosys runs read the gated RTL of commit bfa9970,
whose gates have not changed since.

Equivalence checker
-------------------

The equivalence checker was given synthesized netlists of trial gatings in the same form as the release's (the
SRAM wrappers' port gates, and one register of the sample buffer behind a gate of its own) against a reference of
release 1.1's RTL, with registers paired and clock gates read as enables.

- With the SRAM port gates in, it failed on the 12 gated clock pins of the sample memories: the reference clocks a
  macro with its select high, and the checker cannot know that the macro ignores such an edge.
- With only the sample buffer's bypass register behind a gate, and with no gate at all (release 1.1's own netlist
  against its RTL), it stopped undecided, because synthesis removes 20 registers of the RTL that pairing needs
  (bits 3 to 0 of the derotator's ``s3`` sample registers and bit 31 of the four Viterbi history words), and because
  under the enable reading the capture domain's root gate found no partner.
- Without paired registers the checker wants a reset to be named, and the runs that named one did not end.

It was therefore not used for this proof (``tools/README.rst``).

Own proof on Yosys
------------------

``make check-gating`` (``checks/gating/gating_proof.py``) elaborates both RTL trees in Yosys, flattened, with the
SRAMs and the kit's gate cell as boxes. In both it then reads every clock gate as an enable: a register behind
gates is clocked by the ungated clock and loads when the AND of the gates' enables (each the OR of its enable and
its test enable) is high, and an SRAM port behind a gate sees a closed gate as its select high. The macros become
ports named after their instances. Signals are paired by name, and each pair's cone is proved with the pairs around
it cut, by structure, then by SAT, then by induction.

::

    GATING PROOF reference: 3 clock gates read as enables of 1261 register cells and 16 SRAM ports
    GATING PROOF design: 30 clock gates read as enables of 1261 register cells and 16 SRAM ports
    Found 19262 unproven $equiv cells (1351 groups) in equivalence:
    Proved 17690 previously unproven $equiv cells.
    9. Executing EQUIV_INDUCT pass.

Structure and SAT proved 17,690 of the 19,262 pairs in about 26 minutes. The induction step, which has to take the
other 1,572, ran out of memory after 32 minutes in one run and was stopped after 31 minutes in another, at about
20 GB, to keep the whole sign-off run alive. The proof is therefore undecided, and that is a failure, listed in
``signoff/pending``. Among the pairs left are the sample memories' read selects against the gates' enables, which are
the same signal under two names, so at least part of the remainder is the pairing and not a difference.

An earlier try with the partitioning equivalence front end of Yosys proved 12,001 of 12,487 partitions in five
minutes. 486 stayed open, and some of them failed their base case from an undefined start state, among them the
burst table's read pipeline, which the gates do not touch. We did not find the cause in the time, so that front end
was not kept.

The wrong enable of ``tests/faults/wrong_clock_enable.patch`` (the window's gate open on a shift alone) was run
through the same steps (``make check-gating-fault``). Structure and SAT proved one pair fewer, 17,689, and the run
was stopped in its induction step with the other, so the check has not been seen failing on it yet.

What covers the gates until the proof ends
------------------------------------------

- The locked bench passes all 18 items on the gated RTL with the figures of release 1.1 (pass_cycles 65,383, 40
  bursts, reset run 45,539 core cycles), and again in run signoff-2.0 on RTL and netlists.
- The sign-off's equivalence of the final netlist with the synthesized one, and its register comparison of the
  netlist with the gated RTL, pass in run signoff-2.0.
- Every gate's enable was written as the OR of the load conditions of the registers behind it (plan, Gate groups),
  and the registers that compute an enable stand on the free clock.
