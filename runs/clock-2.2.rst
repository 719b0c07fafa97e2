Run clock-2.2
=============

Run signoff-2.2 missed the core clock's insertion target by 5 ps (3.505 ns against 3.5 ns), where release 2.0 had
3.413 ns. These runs took the flow from the same synthesized netlist to the final layout and ran the own clock-tree
check (``make check-clock-tree``, ss_100C_1v60 on the extracted wires) after each change. A script outside the
repository listed every dsp_clk sink with the arrival at each stage above it, grouped by tap, to find the latest tap
without a delay cell, which is the balance's target.

Cause
-----

The balance raises every tap to the latest tap that has no delay cell. In run signoff-2.2 that tap was a tap of the
Viterbi detector's gate (189 registers, mean 3.468 ns, worst 3.502 ns). The placer had put those registers in the
channel between the burst table and the message buffer, east of the table column's west edge, so the tap was classed
with the SRAM channels and hung on the spine's second stage (output at 2.008 ns, against 1.57 to 1.76 ns at the
logic branches), and every gated tap carries the gate copy's 0.5 ns as well.

With that tap on a logic branch the target moved to the next late family of taps, and which family that was changed
from netlist to netlist: the lane gates' taps, a south write port's gate driving its wire from the spine, the small
taps of the south channel behind a clkinv_8, and the far SRAM channel's tap. Underneath all of them, the root gate
drove the spine and six to eight branch drivers, about 80 fF, and took 1.0 to 1.1 ns from the pin.

Runs
----

Runs A to K are on the review's RTL (72,121 synthesized cells) but for A, which is on release 2.2's RTL of run
signoff-2.2. Each row keeps the changes of the rows that it names.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion, skew (ns)
     - Latest tap without a delay cell
   * - signoff-2.2
     - none
     - 3.505, 0.386
     - Viterbi gate tap on the spine, 3.468 mean
   * - A
     - a gate's tap west of the sample array hangs on a logic branch
     - 3.441, 0.364
     - far SRAM channel tap, 3.416 mean
   * - B
     - A, on the review's RTL with the outline sized again from it
     - 3.567, 0.417
     - lane gate tap, 3.479 mean (tap 2.60, gate copy 0.5, leaf 0.35)
   * - C
     - A, outline frozen; each gate copy drives up to 8 registers itself, no leaf buffer
     - 3.612, 0.411
     - the copy took 0.78 ns for 8 registers, and the taps drove three times as many copies
   * - D
     - A, outline frozen; gated taps of at most 120 registers
     - 3.593, 0.330
     - Viterbi gate tap; eight branch drivers, the root gate at 1.098 ns and the drivers at 1.60 to 1.91 ns
   * - E
     - A, outline frozen; two copies of the root gate, each gate driving at most 3 of the spine and branch drivers
     - 3.469, 0.389
     - a south write port's gate beside its tap on the spine, 1.1 ns from tap to pin, 3.421
   * - F
     - E; a small gate stands at its macro pin, behind a clkbuf_8 tap
     - 3.618, 0.393
     - south channel taps of 8 and 17 registers behind clkinv_8, 0.88 ns from spine to tap
   * - G
     - F with at most 2 drivers a root gate (three copies)
     - 3.422, 0.382
     - the same taps, 3.421
   * - H
     - G with spine stages every 1,000 um
     - 3.682, 0.963
     - not read
   * - I
     - G with 1 driver a root gate
     - 3.478, 0.370
     - the same taps
   * - J
     - G; taps of one leaf on an inverted segment take clkinv_16 as the others do
     - 3.431, 0.355
     - far SRAM channel tap, 3.365 mean; a tap with three delay cells ended 0.06 ns past it
   * - K
     - J with a balance tolerance of 0.03 ns in place of 0.05 ns
     - 3.367, 0.368
     - far SRAM channel tap, 3.357 mean

Run K is the committed flow. The root gate's copies brought the branch drivers to 1.29 to 1.44 ns, and the taps
that set the target are again those of the SRAM channel farthest along the spine, as in release 2.0. The insertion
delay moved by up to 0.2 ns between runs that differ in one setting (E, F and G), because each balance round changes
what the spine and branches drive, so the margin of 0.133 ns in run K is not a bound. The whole run with the final
RTL gives the figure that is signed off.

Not run: runs B to K have no sign-off timing, power or electrical check of their own; run H's tap list was not read.
