# Dronne-AIS

Dronne-AIS is the collision-resolving AIS burst demodulator of a small-satellite payload SoC, hardened as one flat
sky130hd block, `dronne_ais`, with eight kit SRAMs. It takes both AIS channels from the down-converter at 38.4 kS/s
each, searches them with a bank of eight Doppler lanes, demodulates each hit with an 8-state Viterbi detector, checks
the CRC, sends good messages on AXI4-Stream, and subtracts every decoded burst from its sample buffer so that weaker
bursts under it are found in the same pass. The core runs at 82 MHz; capture, APB and stream have clocks of their
own, and the core, capture and stream domains can be stopped and reset on their own.

![Routed layout of release 1.1, run signoff-1.1](runs/layout.png)

Release 1.1 adds a pass-completed interrupt as an ECO on the routed database of release 1.0 (`doc/release.rst`,
`runs/eco-first.rst`). The whole run signoff-1.1 (`runs/signoff-1.1.rst`), `make signoff` from a clean checkout of
commit 5b45afa with an empty build folder, rebuilds release 1.0 and signs it off, then builds the ECO and signs it
off with its own configuration (`signoff/dronne_ais_eco.toml`). Both configurations give **SIGNOFF PASS** (29 checks
for release 1.0, 30 for the ECO, the frozen check among them), and every own check passes on both layouts, so
`signoff/pending` is empty. The sign-off's release run on the ECO configuration, release-1.1
(`runs/release-1.1.rst`, a clean checkout of commit edf2581 on that build), gives **SIGNOFF PASS** with 31 checks,
the record check among them. Release 1.1 is tagged `v1.1`, on the commit that adds that record. Release 1.0 is
tagged `v1.0`, on commit 660ad61. The 46% outline is 5,135.44 x 1,283.84 um, 6,593,083 um2, and the ECO keeps it,
with every pin and every 1.0 cell in place.

## Targets and results

Figures of the ECO configuration in run signoff-1.1 (commit 5b45afa) unless a row names another run; the runs,
their commits and their records are in `runs/`. SRAM timing and power rest on the kit's typical-only SRAM views and
are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| dsp_clk setup at ss_100C_1v60, func | 12.195 ns, 3% uncertainty, 5% OCV | +0.488 ns (+0.488 ns in release 1.0) | sign-off |
| hold at ff_n40C_1v95 | 50 ps uncertainty | +0.120 ns in func, +0.075 ns in shift | sign-off |
| smp_clk, pclk, bus_clk, shift mode at 20 MHz | met | all met (48 of 48 slack items; shift setup +6.861 ns) | sign-off |
| recovery and removal on every reset pin, both modes | met | met (included in the slack items above) | sign-off |
| dsp_clk skew | 0.6 ns | 0.293 ns | own clock-tree check |
| dsp_clk insertion delay | 3.5 ns | 3.243 ns | own clock-tree check |
| other clocks skew and insertion | 0.8 ns and 4 ns | at most 0.078 ns and 2.675 ns (pclk 0.030 and 1.653 ns, 591 sinks) | own clock-tree check |
| outline and utilization | 4:1, 46% | 4.000, 45.94% at the floorplan (47.88% routed) | own outline check |
| die area | at most 6,593,100 um2 | 6,593,083 um2 | sign-off goals |
| static IR drop | 3% per rail | 0.44% (7.88 mV), at 171 mW | sign-off |
| routing, DRC, LVS, antennas | clean | 0 router violations, DRC 3 of 3 and LVS 11 of 11 items pass, 0 antenna violations | sign-off |
| clock-domain crossings | every crossing listed with its structure | 12 of 12 items pass | sign-off |
| ECO: 1.0 cells moved, resized, removed | none (goals of the ECO's configuration) | 0 moved, 0 resized, 0 removed; placement, pins, pin order, outline and clock tree unchanged but the two new sinks | sign-off frozen check |
| ECO: cells added | at most 239 (patch cones 189, two flip-flops, 48 repair buffers) | 239; 445 nets rerouted | sign-off frozen check |
| ECO: abstract against 1.0 | equal outline and pins | outline and 187 pins equal | own abstract comparison (`make views`) |
| pass interrupt latency | bit 3 within 9, irq within 10 pclk cycles of STATUS bit 4 falling | at most 3 to 4 cycles to bit 3 and 4 to 5 to irq, each known to two edges, in both read phases (run eco-bench, commit d533c79) | bench apb, stops and reset_alone runs |
| size | about 37,000 cells (estimate) | 60,196 synthesized in release 1.0 at 8 lanes, the fewest that the specification allows (Sizes and margins) | sign-off |
| pass time | pass_cycles at most 1.10 x (49,152 + 1,500 x bursts) | 65,383 cycles for 40 bursts, ratio 0.60 | bench workload run |
| reset and restart run | under 50,000 core cycles, nothing lost or repeated | 45,539 core cycles, 200 resets of each domain, passing | bench resets run |
| core leaves reset | within 4 dsp_clk cycles | on the 3rd edge, running or stopped | own reset-release check |
| scan shift | every chain | 13 chains, 13,517 flip-flops, each at its length (pclk chain 591) | own scan shift check |
| no unknown control output after reset | none | none of 8 in 1,516 checks | own four-state check |
| sign-off register comparison with the patched RTL (`rtl`) | every register and macro input matches | passes, 7 of 7 items | sign-off |
| mutants | 85% over all modules, 70% in the control set | 93% (28 of 30), 85% (17 of 20); no survivor in the new logic | sign-off |
| coverage | 90% of lines and branches | 99.0% and 96.8% | sign-off |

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
- The release 1.1 ECO: patches of the RTL and testbench in `eco/`, the ECO's make targets and scripts
  (`flow/eco.mk`, `flow/eco_cones.py`, `flow/eco.tcl`), and its sign-off configuration with a frozen table
  (`signoff/dronne_ais_eco.toml`). The plan's Release 1.1 ECO section gives the method.
- Hand-off views: `make views` builds, from the ECO's layout, the GDS, a LEF abstract, timing models at ss, tt and ff, the netlist with and
  without supplies, SPEF of the max, nom and min extractions and the SDC of both modes into `build/handoff/`, and
  reads each one back. `doc/integration.rst` is the note for the chip's owner, and `doc/reset_results.rst` gives
  the reset and restart results.

Weaknesses that no limit fails:

- The ECO names its changed registers from the RTL patch rather than finding them, since flat synthesis remaps the
  whole netlist; the equivalence checks would catch a register left out. It reuses few 1.0 nets, because the
  release's repair restructured them, so it adds 189 cone cells where a hand-made patch would need far fewer, and
  48 slew buffers. Two 1.0 cells of the old `irq` and read data cones are left without loads.
- The 1.0 layout has no spare cells, so the ECO changes the base layers; a metal-only change would need spares first.
- The bench times the interrupt from STATUS bit 4, which it can read only every second pclk cycle. Since run
  eco-bench it polls in both phases over the passes, but within one pass the fall is known to two edges, so a
  latency one cycle over its bound is caught only in some passes (`runs/eco-bench.rst`). Core stops inside a pass
  last at most 3 us, and a core reset across the completing cycle is not tested. Release 1.1 as tagged has the
  earlier bench, whose latency bracket was one cycle off and could not fail a latency of 10 cycles.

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
(`make -k BUILD=build THREADS=6 synth floorplan place check-floorplan early equivalence`), then applies the ECO's
patches (`make BUILD=build eco-sources`) and runs the ECO configuration's lock, design and bench groups
(`signoff run signoff/dronne_ais_eco.toml --only lock,design,bench -j 8`). On a clean clone of commit 5b45afa with an empty HOME it took 708 s, 6 steps passed.
`make signoff` rebuilds the whole block to GDS, runs every sign-off check and the own checks, then builds the ECO
and does the same for it, recording both configurations' figures in `runs/signoff.csv` (97 minutes on 8 threads in run signoff-1.1).

## Tools

The project needs the installed sign-off command `signoff` (configuration in `signoff/`), which alone decides
sign-off, and four programs for synthesis, place and route, simulation and equivalence. `tools/README.rst` names them
with their versions and the step each runs. Open tools do the rest: OpenROAD for pictures and the views' read-back,
OpenSTA for the clock arrival report and the timing models' read-back, KLayout for the GDS merge and the GDS
read-back, Verilator for the testbench, and Python with NumPy and pytest for the model.
