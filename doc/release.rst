Dronne-AIS release 1.0
======================

Release 1.0 of ``dronne_ais`` is tagged ``v1.0``. It is the block as signed off by run signoff-west (flow and RTL
of commit a0ae9ef) and by the sign-off command's release run release-1.0 on the same build, both SIGNOFF PASS, with
every own check passing and nothing pending.

What is delivered
-----------------

- RTL (``rtl/``), frozen at commit 104e264 with one later change for the register comparison (264d5fd).
- Constraints of the functional and shift modes (``constraints/``).
- The flow that rebuilds the layout from a clean checkout (``make signoff``), and the hand-off views built from its
  final database by ``make views`` into ``build/handoff/``: GDS, LEF abstract, timing models at ss, tt and ff,
  netlists with and without supplies, SPEF for the max, nom and min extractions, and the SDC of both modes.
- The integration notes (*Dronne-AIS integration*) and the reset and restart results (*Dronne-AIS reset and
  restart results*).

Changes since run signoff-balance
---------------------------------

- The logic stands at the west edge of the strip and the SRAMs directly east of it, so the core clock's far sinks
  are 0.95 mm nearer its pin. dsp_clk insertion is 3.243 ns against 3.5 ns (4.019 ns before).
- The core clock trunk has branch buffers for the logic's taps, split taps and one level of leaves.
- Shift-mode constraints now check removal from presetn into the other three domains (worst +0.073 ns at ff).
- The testbench builds in about two minutes in place of twenty, and checks that capture writes wait through a burst
  rebuild.

Known limits
------------

- SRAM timing, power and IR drop rest on the kit's typical-only SRAM views and are estimates. The timing models
  carry no OCV derate, uncertainty or path exception, which the chip's constraints must bring.
- The design is 60,196 cells after synthesis against the estimate of 37,000.
- Five mutants survive (one is reachable only after two million capture resets, four change no port).
- Only static IR drop was analysed, against the whole 3% budget; the share between block and chip is the chip's
  owner's to set.
- No scan capture mode is constrained and no fault coverage figure comes with the block.
