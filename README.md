# Dronne-AIS

Dronne-AIS is the collision-resolving AIS burst demodulator of a small-satellite payload SoC, hardened as one flat
sky130hd block, `dronne_ais`, with eight kit SRAMs. It takes both AIS channels from the down-converter at 38.4 kS/s
each, searches them with a bank of eight Doppler lanes, demodulates each hit with an 8-state Viterbi detector, checks
the CRC, sends good messages on AXI4-Stream, and subtracts every decoded burst from its sample buffer so that weaker
bursts under it can be found in the same pass, in the model two levels 10 dB apart in most cases, but not under the
power ramps that a transmitter sends outside its frame. The core runs at 82 MHz; capture, APB and stream have clocks
of their own, and the core, capture and stream domains can be stopped and reset on their own. The sources hold
release 2.2, release 2.0 with seven repairs and the mends of their review. Its release run, release-2.2
(`runs/release-2.2.rst`), `make signoff` from a clean checkout of commit 50f54c6 with an empty build folder and then
the sign-off command's release run on that build, gives **SIGNOFF PASS** both times (30 checks each), every own check of `make signoff`
passes, and `make views` writes and reads back the hand-off views, whose abstract equals the table of release 2.2's
outline and pins.

![Routed layout of release 2.2, run signoff-2.2-review](runs/layout.png)

Release 2.2 is a base-layer build of release 2.0 with seven repairs, their review's mends and no new function (`ID` still reads
0x4149_5301): all four on-air forms of the preamble are found, bursts near an edge between two lanes' bins are
decoded, the residual rule compares absolute starts, the abort packet is nine words and follows every
power-on, and no reset of one domain can tear the pointers and counters that it must keep (plan, section Release
2.2). The review of these changes (`doc/design_review.rst`, Release 2.2 round) added three mends: an APB access
that ends while the APB domain is in reset sets `pslverr` and does nothing, every window fill after a subtraction
starts 12 offsets ahead so that all forms have their training, and a pointer clear can no longer let the stream send
from a cleared slot. The repaired netlist no longer fits release 1.0's outline at 46%, so the outline was sized
again at 46% and 4:1 and froze there, 5,222.38 x 1,305.60 um (6,818,339 um2), with release 1.0's pin edges, order and
offsets and the north pins 21.76 um higher. The specification's die-area goal is now that outline.

Release 2.0 is a new base-layer build with the outline, pins and pin order of release 1.0. It carries release
1.1's pass-completed interrupt in the main sources, gates the core's clocks (every SRAM port, the correlation
window, the lanes' held sums, the peak registers and the Viterbi detector) and adds 30 groups of spare cells for
later metal-only changes (`doc/release.rst`, plan section Release 2.0). Release 2.0 is commit 0fd1b69. Its
release run release-2.0 (`runs/release-2.0.rst`), `make signoff` from a clean checkout of that commit with an empty
build folder and then the sign-off command's release run on that build, gives **SIGNOFF PASS** both times (29 checks
and 30 checks), and every own check of `make signoff` passes, the proof of the clock gates against release
1.1's RTL among them, with nothing pending for it. Power on the sign-off workload falls from 170.69 mW to 118.43 mW, against
the target of 136.5 mW. Releases 1.0 and 1.1 are commits 660ad61 and d735996, and build from their own
checkouts (`doc/release.rst`). The repository holds no tags.

Release 2.1 was planned as the first metal-only change on release 2.0's spare cells: interrupt bit 4 (pass
started), a gap of four core cycles between passes and `ID` 0x4149_5321 (interface note, Release 2.1). It was not
made, and release 2.2 carries none of it.
The wiring of 27 spares routes with no cell changed and passes equivalence, timing and the frozen check, but five
nets between spare groups exceed the 0.75 ns slew limit, worst 1.11 ns, because every spare has a 1x output and the
groups stand a grid pitch apart (`runs/eco-2.1-first.rst`). Its sign-off configuration stays open on that miss, and
the trial, which applies only to release 2.0's sources, stays outside the build and CI and runs from commit a8d3c26.
Its bench work landed: the bench holds the release's identity in its package, and four new tests of existing
function run on release 2.0 and on the patched sources alike.

## Targets and results

Figures of run signoff-2.2-review, `make signoff` from a clean checkout of commit 7970f44
(`runs/signoff-2.2-review.rst`), with release 2.0's (run release-2.0, commit 0fd1b69) in parentheses, unless a row
names another run. The release run release-2.2 (commit 50f54c6) repeats them to the last digit. The runs, their commits and their records are in `runs/`. SRAM timing and power
rest on the kit's typical-only SRAM views and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| dsp_clk setup at ss_100C_1v60, func | 12.195 ns, 3% uncertainty, 5% OCV | +0.403 ns (+0.432 ns) | sign-off |
| hold at ff_n40C_1v95 | 50 ps uncertainty | +0.123 ns in func and in shift (+0.128 ns) | sign-off |
| smp_clk, pclk, bus_clk, shift mode at 20 MHz | met | all met (48 of 48 slack items; shift setup +19.213 ns) | sign-off |
| recovery and removal on every reset pin, both modes | met | met (included in the slack items above) | sign-off |
| clock gating setup and hold, both modes, both corners | met | met (included in the slack items above) | sign-off |
| dsp_clk skew | 0.6 ns | 0.408 ns, gated sinks included (0.368 ns) | own clock-tree check |
| dsp_clk insertion delay | 3.5 ns | 3.371 ns (3.413 ns) | own clock-tree check |
| other clocks skew and insertion | 0.8 ns and 4 ns | at most 0.108 ns and 2.564 ns | own clock-tree check |
| power on the sign-off workload | at most 136.5 mW, 80% of release 1.0's 170.694 mW | 129.23 mW (118.43 mW) | sign-off goal |
| outline and utilization | 4:1, 46% | 4.000, 46.05% at the floorplan with the spare cells (48.30% routed) | own outline check |
| die area | at most 6,818,340 um2, the outline frozen with release 2.2's repairs | 6,818,339 um2 (6,593,083 um2 against 6,593,100) | sign-off goals |
| abstract against the integration note's outline, pins and pin order | equal | equal: outline 5,222.38 x 1,305.6 um, 187 pins with their shapes and order (run release-2.2); release 1.0's table gives 159 differences, and a pin moved by one track fails | own abstract comparison |
| static IR drop | 3% per rail | 0.22% (3.89 mV), at 129.23 mW | sign-off |
| routing, DRC, LVS, antennas | clean | 0 router violations, DRC 3 of 3 and LVS 11 of 11 items pass, 0 antenna violations | sign-off |
| clock-domain crossings | every crossing listed with its structure | 13 of 13 items pass | sign-off |
| reset-domain crossings | no reset of one domain alone tears what it must keep | 10 of 10 register groups (2,145 registers) pass; 8 of 9 fail on release 2.0 | own reset-domain check |
| clock gates proved against the same sources with release 2.0's gating taken out | register by register, gates as enables | proved: 16,228 register bits paired, 16,311 comparisons equal (13,611 and 13,694); fails on both wrong enables of `tests/faults/` (`make check-gating-fault`, commit 50f54c6) | own gating proof |
| spare cells | a grid of about 230 um, about 1% of the cell area | 36 groups, 468 cells, 0.36% | spare report, own outline check |
| pass interrupt latency | bit 3 within 9, irq within 10 pclk cycles of STATUS bit 4 falling | at most 3 to 4 cycles to bit 3 and 4 to 5 to irq, each known to two edges, in both read phases (run eco-bench, commit d533c79) | bench apb, stops and reset_alone runs |
| size | about 37,000 cells (estimate) | 68,611 synthesized at 8 lanes, the fewest that the specification allows (60,664) | sign-off |
| pass time | pass_cycles at most 1.10 x (49,152 + 1,500 x bursts) | 75,084 cycles for 90 hits, ratio 0.41 (65,383 for 40, 0.60) | bench workload run |
| reset and restart run | under 50,000 core cycles, nothing lost or repeated | 47,478 core cycles, 200 resets of each domain, passing (45,539) | bench resets run |
| core leaves reset | within 4 dsp_clk cycles | on the 3rd edge, running or stopped | own reset-release check |
| scan shift | every chain | 13 chains, 15,861 flip-flops, each at its length (longest 1,458); 72 spare flip-flops outside | own scan shift check |
| no unknown control output after reset | none | none of 8 in 1,516 checks | own four-state check |
| sign-off register comparison with the RTL (`rtl`) | every register and macro input matches | passes, 7 of 7 items (run release-2.2; stopped for memory in run signoff-2.2-review) | sign-off |
| mutants | 85% over all modules, 70% in the control set | 93% and 80% (28 of 30, 16 of 20) | sign-off |
| coverage | 90% of lines and branches | 99.2% and 97.4% | sign-off |
| release 2.1 as a metal-only change on the spares | every release 2.0 target, no cell changed | not met: 17 pins over the 0.75 ns slew limit, worst 1.11 ns (run signoff-2.1, commit 03db463); not built | change's sign-off, mask list |

## State

- RTL of every unit at full size, with the reference model (`model/`), generated cases (`tests/cases/`) and a
  top-level testbench (`tb/`) written from the specification. The bench takes the release's identity from its
  package, runs lists of tests in each of its twelve runs, and holds tests of a 0.8 ms core stop inside a pass, a
  core reset across a pass end, `presetn` during a core stop and `presetn` cutting a pass start
  (`runs/bench-2.1.rst`), a test of each repair of release 2.2 that fails on release 2.0: `preamble_forms`,
  `bin_edge`, `residual_laps`, `abort_payload`, `presetn_overlap` and `power_on_cut`, and for the reset-domain
  crossings the own check below, and a test of each mend of the repairs' review that fails before it:
  `apb_reset_access`, `weak_forms` and `core_after_stream`. The collision cases of the design review decode on the
  RTL as in the model.
- Clock gates inside the core, 26 in the RTL, each an instance of the `clock_gate` wrapper (plan, Release 2.0), and
  their proof against the same sources with release 2.0's gating reversed by `checks/gating/ungate.patch`
  (`make check-gating`), which `make signoff` runs with the other own checks.
- The flow from synthesis to a routed GDS (`Makefile`, `flow/`), with constraints for both modes (`constraints/`).
  The outline froze at 46% and 4:1 for release 2.2's repairs, the logic region keeps release 1.0's width, and every
  signal pin keeps release 1.0's edge, order and offset, those on the north edge moving up with it. The core clock
  has a designed trunk that carries the gates (`runs/clock-2.2.rst`), and spare cells are placed after global
  placement (`flow/spares.tcl`, `make spare-report`).
  The placed netlist is proved equal to the RTL.
- Own checks in `checks/`: scan shift through every chain, four-state reset check, core reset release, the
  reset-domain crossings on the synthesized netlist (`make check-reset-domains`, all 10 groups passing on the
  repaired sources and 8 of 9 failing on release 2.0's), outline and utilization, clock skew and insertion, the
  clock gating proof, and a report of every clock's arrivals at ss, tt and
  ff (`make report-clocks`).
- Outside the build and CI, run from a checkout of commit a8d3c26: the metal-only change of release 2.1 on the 2.0
  layout, with its patches and spare wiring in `eco/`, the pin access
  analysis (`make eco-pin-access`), the metal-only stage (`make eco`, `flow/eco_metal.tcl`), its configuration
  (`signoff/dronne_ais_eco.toml`, `make eco-signoff`) and the mask list of two GDS files (`make mask-list`).
- Hand-off views: `make views` builds the GDS, a LEF abstract, timing models at ss, tt and ff, the netlist with and
  without supplies, SPEF of the max, nom and min extractions and the SDC of both modes into `build/handoff/`, reads
  each one back, and compares the abstract with a table of release 2.2's outline and pins
  (`flow/abstract-2.2.txt`, derived from release 1.0's table by `flow/lef_compare.py --derive`).
  `doc/integration.rst` is the note for the chip's owner, and `doc/reset_results.rst` gives the reset and restart
  results.

Open:

- Release 2.2 has no open sign-off item.
- `signoff/pending` holds one row, the slew miss of release 2.1's configuration.

Weaknesses that no limit fails:

- The clock gating proof holds in the functional mode only (in shift every gate is open by `test_mode`, which the
  scan shift check covers), treats each SRAM's read data as a free value shared by both designs, takes registers
  without a reset as starting equal, and sets the RTL's unknown constants to zero in both designs
  (`runs/gating-proof.rst`). It needs about 15 GB, so it runs after the sign-off, never beside it.

- Six mutants survive in run signoff-2.2-review (28 of 30 and 16 of 20 caught). `~write` stuck at 0 in `sram_512x32`
  (19) is masked by the port's gate; a proof shows it equal at the block's ports in the functional mode
  (`runs/mutants-2.1.rst`). Mutants 27 and 97 (scheduler counters without reset) and 101 (the message buffer's clear
  result inverted while idle) change no port by the reasoning of commit 565e28e, but no proof was run. Mutant 91
  (the abort packet's tlast taken without tready) still survives, although the bench's abort packet under
  alternating tready fails on it when it is applied by hand; the cause is not found. Mutant 110 (a reset
  synchronizer's scan bypass inverted) acts only in shift. Mutant 29 is caught only through a Doppler ramp far
  beyond a real channel's.
- The spare cells are 0.36% of the cell area, not the plan's 1%, and have 1x outputs on a 230 um grid, which cannot
  drive a net from one group to the next within the slew limit (release 2.1 above).
- The bench times the interrupt from STATUS bit 4, which it reads only every second pclk cycle, so within one pass
  the fall is known to two edges (`runs/eco-bench.rst`).
- The bench's twelve runs take about 46 to 53 s on the repaired sources, against the 40 s that the sign-off advises.
- The test `weak_forms` passes at its own seed only. Over 40 seeds of its scene the model decodes all four bursts in
  8 (the form-2 burst 20 samples after a 10 dB stronger one in 9), against none before the fill mend; a lost form-2
  burst is hit at its start and fails its frame under what the stronger burst's rebuild leaves.
- No test reaches the sample FIFO's read on the edge that clears its pointer, so that part of the pointer-clear mend
  has only been reasoned. A pointer clear changes several bits of a Gray pointer at once, and only the read side's
  hold covers that crossing, with one synchronizer edge to spare.
- Nothing tests the receiver's rule at `bus_rst_n` (interface note, Resets): the bench's receiver shares the reset.
- The overlap of core and stream resets that always clears the pointers (150 ns, and 300 ns for the sample FIFO)
  comes from counting synchronizer stages; no run sweeps the overlap.
- A pass that re-sweeps several hundred offsets on both channels can exceed the pass-time target, which counts
  1,500 cycles a burst and nothing for a re-sweep (plan, Sizes and margins). The workload does not.
- Synthesis moved the cell count by 5% (68,225 to 72,121 to 68,611) between small RTL changes, by re-balancing units
  that the changes did not touch.
- The preamble forms raise the false hits that burst processing takes 3 to 4 times (case `single`: 29 hits for 1
  message, against 8).
- Form 3 (training from a 1, level -1 before it) needs about 1.5 dB more signal than the other forms to be found.
- Forms 2 and 3 of a weaker burst at the start of a subtracted burst may wait for a later pass.
- Cancellation near a bin edge is about 3.6 dB worse than at a lane centre. The model test of it is kept as an
  expected failure.
- The record registers of the reset-domain repair are single stages, and no MTBF was computed for them.
- The design is 68,611 cells after synthesis against the customer's estimate of 37,000, because a correlator lane
  costs about 3,260 cells against the planned 1,100 (`runs/first-synthesis.rst`) and the preamble forms added about
  6,000 (60,664 in release 2.0). The locked limits give cells = 74000.
- The core's nine scan chains hold up to 1,460 flip-flops each (1,201 up to release 2.0), so a shift takes about
  73 us at 20 MHz; the flow holds them to 1,475.
- The IR drop was judged against the whole 3% budget; the share between the block and the chip is for the chip's
  owner to set (`doc/integration.rst`). Only static drop was analysed.
- The balance of the core clock's taps swings between two states from round to round, so its last step takes late
  taps back, and runs that differ in one setting gave 3.37 to 3.62 ns of insertion (`runs/clock-2.2.rst`). The
  3.371 ns of the signed-off layout is a measurement, not a bound.

## Documents

- `doc/plan.rst`: the specification, with data flow, units, sizes, clocking, resets, floorplan.
- `doc/interface.rst`: ports, registers, stream format, resets, stops and shared-resource outcomes.
- `doc/design_review.rst`: the review findings with their fixes and covering runs.
- `doc/integration.rst`: outline, pins, supplies, clocks, resets, budgets, scan and power for the chip's owner.
- `doc/reset_results.rst`: the reset and restart results with their runs.
- `doc/release.rst`: release notes.
- `runs/`: the table of runs and a record of each run that decided something.

## Test command

```
bash .ci/run
```

It installs what it uses and runs the model tests (`python3 -m pytest -q tests`), then side by side the sign-off
command's lock, design, bench, coverage and mutant checks
(`signoff run signoff/dronne_ais.toml --only lock,design,bench,coverage,mutants -j 8`) and the flow through global
placement with its checks, the early sign-off of the placed design and the equivalence proof
(`make -k BUILD=build THREADS=6 synth floorplan place check-floorplan check-reset-domains early equivalence`).
On a clean clone of commit 8c77523 with an empty HOME it took 886 s, and all 4 steps passed.
`make signoff` rebuilds the block to GDS, runs every sign-off check and the own checks, and records the figures in
`runs/signoff.csv` (61 minutes on 8 threads in run signoff-2.2-review, the clock gating proof about 10 of them). `make check-gating` runs the clock gating
proof (about six minutes) and `make check-gating-fault` the same proof on two copies, each with one wrong enable,
which must both fail. Release 2.1's metal-only trial (`eco/`, `flow/eco.mk`, `flow/masks.mk`,
`signoff/dronne_ais_eco.toml`) is outside the build and CI, and runs from a checkout of commit a8d3c26, whose
`make eco-signoff` builds it on release 2.0's layout (36 minutes in run signoff-2.1).

## Tools

The project needs the installed sign-off command `signoff` (configuration in `signoff/`), which alone decides
sign-off, and four programs for synthesis, place and route, simulation and equivalence. `tools/README.rst` names them
with their versions and the step each runs. Open tools do the rest: OpenROAD for pictures and the views' read-back,
OpenSTA for the clock arrival report and the timing models' read-back, KLayout for the GDS merge and the GDS
read-back and the mask list, Verilator for the testbench, Yosys with its ABC for the clock gating proof, and Python with NumPy
and pytest for the model.
