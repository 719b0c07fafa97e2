Whole run signoff-1.1-first
===========================

The first whole run with the release 1.1 ECO: ``make signoff THREADS=8`` from a clean checkout of commit ad77519
with an empty build folder, beside the locked limits. It rebuilt release 1.0, signed it off, built the ECO and ran
the ECO configuration and the own checks on it.

Release 1.0 gives **SIGNOFF PASS** with 29 checks (the lock check 2 of 2 items among them), and its figures equal
those of run signoff-west: setup +0.488 ns at ss, hold +0.121 ns in func and +0.073 ns in shift at ff, IR drop 0.44%,
170.7 mW. Its own checks pass.

The ECO configuration failed. 21 checks passed before the run was stopped, equivalence with the patched synthesis,
frozen (6 of 6), slack (48 of 48), the bench with the patched testbench, coverage, crossings, LVS and the register
comparison with the patched RTL among them. Three checks failed:

::

    FAIL  parasitics   0 of 3 items passed, 907 s
            fail ss_100C_1v60: 9 of 81140 loaded nets have no or partial parasitics (unrouted or open?): scan_en, clknet_leaf_2_pclk, clknet_leaf_5_pclk, eco_0_X, net22423 and 4 more
    FAIL  electrical   18 of 19 items passed, 908 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: paddr[7]
    ERROR power        0 of 1 items passed, 1029 s
            error run: the parasitics do not fit the layout (instance u_apb_regs.irq_enable\[3\]$_DFFE_PP0P_:SCE not found)

The ECO's sign-off process was then ended by the machine's out-of-memory killer at 1,701 s, while a second
sign-off process ran beside it, so mutants, gate simulation, DRC and routing gave no verdict. The own checks on
the ECO layout passed: the four-state check, the core reset release, the scan shift through all 13 chains
(13,517 flip-flops), the outline and the clock tree (pclk skew 0.030 ns, insertion 1.653 ns).

Causes and fixes
----------------

- Partial parasitics. The ECO script destroyed the wires of the touched nets only after its last incremental global
  route, so the global router still saw them as routed and gave the new pins no guides, and the detailed router
  left those nets partly routed. The wires are now cleared before each incremental session ends (commit 23984be).
- ``paddr[7]`` without a buffer. The nearest copy of an input port's net was the port's own net, because the input
  buffer was the load nearest the new cell. New loads of a port now go on its buffered copies only (23984be). That
  run adds 48 repair buffers in place of 47, so the goal on cells added is 239.
- Power and IR drop. The database holds the bus brackets of synthesis names escaped (``irq_status\[2\]``), and the
  ECO created its two flip-flops and their nets unescaped, so the DEF and the extracted parasitics named them
  differently. They are now created escaped, and the frozen exceptions match both spellings (5b45afa).

A whole run from 23984be was stopped during its release 1.0 sign-off once the naming fault was found, and gave no
verdict. The next whole run, signoff-1.1, starts from commit 5b45afa.
