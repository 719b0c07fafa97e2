# Dronne-AIS

Dronne-AIS is the collision-resolving AIS burst demodulator of a small-satellite payload SoC, hardened as one flat
sky130hd block, `dronne_ais`, with eight kit SRAMs. It takes both AIS channels from the down-converter at 38.4 kS/s
each, searches them with a bank of eight Doppler lanes, demodulates each hit with an 8-state Viterbi detector, checks
the CRC, sends good messages on AXI4-Stream, and subtracts every decoded burst from its sample buffer so that weaker
bursts under it are found in the same pass. The core runs at 82 MHz; capture, APB and stream have clocks of their
own, and the core, capture and stream domains can be stopped and reset on their own.

![Routed layout of the whole sign-off run signoff-west](runs/layout.png)

The block is signed off. The whole run signoff-west (`runs/signoff-west.rst`), `make signoff` from a clean
checkout of commit a0ae9ef with an empty build folder, ends in **SIGNOFF PASS** in both modes and at every corner,
and every own check passes, so `signoff/pending` is empty. Release 1.0 is tagged `v1.0`; its design, flow,
constraints and sign-off files are those of a0ae9ef, and `doc/release.rst` gives the release notes. The sign-off's release run on the
same build (`runs/release-1.0.rst`) gives SIGNOFF PASS with 29 checks, the record check among them. The RTL is frozen at commit 104e264, with one later change for the sign-off's
register comparison (commit 264d5fd; see the plan's RTL freeze section). The 46% outline is 5,135.44 x 1,283.84 um,
6,593,083 um2.

## Targets and results

Figures from run signoff-west (flow and RTL of commit a0ae9ef) unless a row names another run; the runs, their
commits and their records are in `runs/`. SRAM timing and power rest on the kit's typical-only SRAM views and are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| dsp_clk setup at ss_100C_1v60, func | 12.195 ns, 3% uncertainty, 5% OCV | +0.488 ns | sign-off |
| hold at ff_n40C_1v95 | 50 ps uncertainty | +0.121 ns in func, +0.073 ns in shift | sign-off |
| smp_clk, pclk, bus_clk, shift mode at 20 MHz | met | all met (48 of 48 slack items; shift setup +6.939 ns) | sign-off |
| recovery and removal on every reset pin, both modes | met | met (worst removal +0.073 ns at ff, presetn in shift) | sign-off |
| dsp_clk skew | 0.6 ns | 0.293 ns | own clock-tree check |
| dsp_clk insertion delay | 3.5 ns | 3.243 ns (4.019 ns in run signoff-balance, before the west floorplan) | own clock-tree check |
| other clocks skew and insertion | 0.8 ns and 4 ns | at most 0.078 ns and 2.675 ns | own clock-tree check |
| clock pin slew at tt | 150 ps | 125 ps | sign-off |
| outline and utilization | 4:1, 46% | 4.000, 45.94% at the floorplan (47.86% routed) | own outline check |
| die area | at most 6,593,100 um2 | 6,593,083 um2 | sign-off goals |
| static IR drop | 3% per rail | 0.44% (7.88 mV), at 171 mW | sign-off |
| routing, DRC, LVS, antennas | clean | 0 router violations, DRC 3 of 3 and LVS 11 of 11 items pass, 0 antenna violations | sign-off |
| clock-domain crossings | every crossing listed with its structure | 12 of 12 items pass | sign-off |
| size | about 37,000 cells (estimate) | 60,196 synthesized at 8 lanes, the fewest that the specification allows (Sizes and margins) | sign-off |
| pass time | pass_cycles at most 1.10 x (49,152 + 1,500 x bursts) | 65,383 cycles for 40 bursts, ratio 0.60 | bench workload run |
| reset and restart run | under 50,000 core cycles, nothing lost or repeated | 45,539 core cycles, 200 resets of each domain, passing | bench resets run |
| core leaves reset | within 4 dsp_clk cycles | on the 3rd edge, running or stopped | own reset-release check |
| scan shift | every chain | 13 chains, 13,515 flip-flops, each at its length | own scan shift check |
| no unknown control output after reset | none | none of 8 in 1,516 checks | own four-state check |
| sign-off register comparison with the RTL (`rtl`) | every register and macro input matches | passes, 7 of 7 items | sign-off |
| mutants | 85% over all modules, 70% in the control set | 93% (28 of 30), 85% (17 of 20) | sign-off |
| coverage | 90% of lines and branches | 98.6% and 96.7% | sign-off |

## State

- RTL of every unit at full size, with the reference model (`model/`), generated cases (`tests/cases/`) and a
  top-level testbench (`tb/`) written from the specification. The collision cases of the design review decode on
  the RTL as in the model.
- The flow from synthesis to a routed GDS (`Makefile`, `flow/`), with constraints for both modes (`constraints/`).
  The logic stands at the west edge and the SRAMs directly east of it, and the core clock has a designed trunk
  (`runs/floorplan-west.rst`). The placed netlist is proved equal to the RTL.
- Own checks in `checks/`: scan shift through every chain, four-state reset check, core reset release, outline and
  utilization, clock skew and insertion, and a report of every clock's arrivals at ss, tt and ff
  (`make report-clocks`).
- Hand-off views: `make views` builds the GDS, a LEF abstract, timing models at ss, tt and ff, the netlist with and
  without supplies, SPEF of the max, nom and min extractions and the SDC of both modes into `build/handoff/`, and
  reads each one back. `doc/integration.rst` is the note for the chip's owner, and `doc/reset_results.rst` gives
  the reset and restart results.

Weaknesses that no limit fails:

- The design is 60,196 cells after synthesis against the customer's estimate of 37,000, because a correlator lane
  costs about 3,260 cells against the planned 1,100 (`runs/first-synthesis.rst`). The locked limits give
  cells = 74000.
- Five mutants survive. One needs over two million capture resets to show at a port, and four can change no port
  (`runs/signoff-west.rst` gives the reasoning); the sign-off's own proofs did not settle them in time.
- The core's nine scan chains hold 1,201 flip-flops each, against "about 1,200" in the specification's Modes and
  scan section; the flow holds them to 1,212.
- The IR drop was judged against the whole 3% budget; the share between the block and the chip is for the chip's
  owner to set (`doc/integration.rst`). Only static drop was analysed.
- The flow's slew repair does not touch clock nets, so two clock slew faults were first seen by the sign-off
  (`runs/signoff-west-first.rst`).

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
(`make -k BUILD=build THREADS=6 synth floorplan place check-floorplan early equivalence`). On a clean clone of
commit 7775662 with an empty HOME it took 606 s: the sign-off groups 596 s and the flow 384 s, side by side.
`make signoff` rebuilds the whole block to GDS, runs every sign-off check, records its figures in
`runs/signoff.csv` and runs the own checks (38 minutes on 8 threads in run signoff-west).

## Tools

The project needs the installed sign-off command `signoff` (configuration in `signoff/`), which alone decides
sign-off, and four programs for synthesis, place and route, simulation and equivalence. `tools/README.rst` names them
with their versions and the step each runs. Open tools do the rest: OpenROAD for pictures and the views' read-back,
OpenSTA for the clock arrival report and the timing models' read-back, KLayout for the GDS merge and the GDS
read-back, Verilator for the testbench, and Python with NumPy and pytest for the model.
