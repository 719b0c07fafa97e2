Second gated layout and the trunk trials
========================================

Run gated-second is ``make gds THREADS=8`` on commit a4ba5db (gate copies ahead of leaf buffers) with the functional
SDC that keeps presetn's hold paths timed, then ``signoff run --only equiv,rtl,structure,power,ir,slack,clocks,
electrical`` and the own clock-tree check. No spare cells yet.

::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       28 of 28 items passed
    PASS  power        6 of 6 items passed
    FAIL  electrical   16 of 19 items passed
            fail slew/func/ss_100C_1v60: 24 pins over; worst trunk_ungated_tap_leaf_0/A 0.7939 ns (at most 0.75)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: dsp_rst_n
    figures: power_mw=118.18 period_ns=12.195 setup_slack_ns=0.48053 hold_slack_ns=0.13159

    CLOCK TREE PASS skew/insertion at ss_100C_1v60: dsp_clk 0.376/3.413 ns, ...

The shift-mode removal miss of run gated-first is gone, and the clock slew limit holds with a leaf buffer behind
every gate copy. Power is 118.18 mW against the 136.5 mW target.

Fixes that followed
-------------------

- The ungated registers' tap drove 21 leaves over 504 fF, and their inputs came 44 ps over the slew limit. The
  ungated registers now hang on two taps, each at the centre of half of them.
- A hold repair on the routes split the net of ``dsp_rst_n`` and put a mux on the pin. The nets between the pins and
  their port buffers are now held (``set_dont_touch``) from the repair stage on.

Trunk trials with the spare cells in
------------------------------------

With the spare cells placed (commit 5bdf4b3) and the fixes above, the insertion delay of the same trunk came to
3.665 ns at the final stage, over the 3.5 ns limit, while the clock stage had given 3.247 to 3.713 ns. We read the
stages of the latest tap (trunk_tap_18, the read-side registers of the middle SRAM column) against release 1.0's
layout: the spine's second stage came 0.18 ns later and the tap's leaves 0.37 ns later. The detailed router had put
334 um of the second spine segment and 263 um of that tap's wire on met1, where release 1.0 had 3 and 0 um. We
then tried, each on the same placement, the final-stage figures:

.. list-table::
   :header-rows: 1

   * - Trial
     - dsp_clk latency at the final stage
     - Result
   * - spine and tap wires at twice the width and spacing
     - 3.506 to 3.850 ns
     - worse: the latest tap came 0.33 ns later, since the drivers, not the wires, set the delay
   * - four spine segments in place of three
     - 2.983 to 3.572 ns at the clock stage
     - worse at the clock stage, not taken further
   * - clkinv_16 tap inverters in place of clkinv_8
     - 2.985 to 3.702 ns
     - the far taps came 0.27 ns earlier, but an SRAM port's gate on a light tap reached its pin 0.37 ns after that
       tap's leaves
   * - clkinv_16, SRAM gates on taps of their own with a full tap buffer and a leaf
     - 3.247 to 3.555 ns
     - eight more full tap buffers on the far spine segment made the far taps 0.3 ns later
   * - clkinv_16, SRAM gates with a leaf buffer on shared taps
     - 3.003 to 3.923 ns
     - the SRAM pins came 0.5 ns after the other leaves of their taps
   * - the same, taps balanced by their latest sink
     - 2.958 to 3.852 ns
     - the rounds swung between two states and ended on the late one
   * - clkinv_16, each SRAM gate beside a clkbuf_4 tap buffer on the spine, driving its pin
     - 3.006 to 3.654 ns
     - every tap within 3.40 ns but one of ten sinks, whose clkbuf_1 delay cell ahead of a clkinv_16 overshot by
       0.3 ns
   * - the same with clkinv_8 on taps of one leaf
     - 3.031 to 3.553 ns
     - one logic tap swung between 3.55 and 3.64 ns round by round and ended late

The last two fixes went into the trunk: SRAM gates beside small tap buffers on the spine, clkinv_16 only on taps of
more than one leaf, and a last balance step in which a tap past the target loses its top delay cells, with nothing
added, until none is late. The whole run signoff-2.0 gives the figures of the result.
