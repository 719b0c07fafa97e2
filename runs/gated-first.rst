First gated layout
==================

The first routed layout of release 2.0: ``make gds THREADS=8`` on the gated RTL of commit bfa9970, with the clock
trunk of commit d4742a4, then ``signoff run --only equiv,rtl,structure,power,ir,slack,clocks,electrical`` and the own
checks on it. No spare cells yet. It decided the clock structure behind the gates and showed that the gates reach the
power target.

Clock structure
---------------

The trunk was tried three ways at the clock stage before this run, each read from the stage's own clock report
(latest and earliest sink at ss, by the flow's placement estimate):

.. list-table::
   :header-rows: 1

   * - Structure
     - dsp_clk latency
     - Skew
     - Why
   * - release 1.0, no inner gates
     - 3.125 to 3.444 ns
     - 0.319 ns
     - reference
   * - one gate per group on a tap of its own, the tree builder below it
     - 3.796 to 4.094 ns
     - 0.298 ns
     - the builder's trees under the window and detector gates took 1.2 to 1.8 ns, and the balance raised every
       tap to match
   * - a copy of each gate per leaf group on the shared taps, the builder given each leaf net
     - 2.936 to 3.822 ns
     - 0.887 ns
     - the builder put a root buffer under every copy, a stage that the ungated leaves lack
   * - the same, the builder keeping the leaves as built (this run)
     - 3.080 to 3.480 ns
     - 0.399 ns
     - gated sinks kept their own taps, so the balance evened them out

This run used the last structure: each gate's sinks on taps of their own, and a copy of the gate driving each leaf
group of up to 24 registers directly, with an SRAM port's gate on the nearest shared tap.

Results
-------

::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        6 of 6 items passed
    FAIL  clocks       26 of 28 items passed
            fail slew/func/tt_025C_1v80: 314.16 ps (at most 150), u_viterbi.track[11]$_DFFE_PP0P_/CLK; 4429 of 13517 pins over
    FAIL  slack        45 of 48 items passed
            fail removal/shift/ss_100C_1v60: -0.36086 ns (at least 0), presetn to u_clock_control.u_smp_acct_reset_sync.chain$_DFF_PN0_/RESET_B
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 27 pins over; worst load_slew27485/A 0.8483 ns (at most 0.75)

    CLOCK TREE PASS skew/insertion at ss_100C_1v60: dsp_clk 0.492/3.465 ns, ...

The instances draw 84.906 mW against 138.694 mW in release 1.0, so ``power_mw`` comes to 116.9 mW with the
configuration's 32 mW for the SRAM arrays, under the 136.5 mW target. The SRAM ports' gates took the macros from
32.984 to 0.959 mW, the window from 10.953 to 4.121 mW and the detector from 12.609 to 4.560 mW.

Diagnosis and fixes
-------------------

- Clock slew: a gate copy has a quarter of a clkbuf_16 leaf's drive, and 24 registers on it gave 314 ps at tt.
  The copies now stand ahead of leaf buffers on the gated taps (commit a4ba5db). One copy ahead of a whole tap's
  leaves was tried first and came 0.7 ns late (insertion 4.16 ns at the clock stage). With a copy per leaf, the
  gated taps take less delay from the balance, and the clock stage gives 3.151 to 3.478 ns, skew 0.327 ns.
- Shift-mode removal from presetn into the capture domain's accounting reset: the functional SDC took hold off
  every path from pclk to the other clocks, presetn's included, so the flow never repaired it, and release 1.0 met
  it with 0.421 ns by its buffering alone. The functional SDC now takes hold off only for paths from pclk
  registers, as the shift SDC does.
- The data slew misses at ss were left for the next run, which rebuilds every stage.
- The insertion delay of 3.465 ns left 35 ps. Its latest sink was an SRAM read port behind its gate: a gate
  copy with one macro pin is about 0.1 ns slower than a leaf buffer, and the SRAM taps set the balance's target.
