# Dronne-AIS

Dronne-AIS is the collision-resolving AIS burst demodulator of a small-satellite payload SoC, hardened as one flat
sky130hd block, `dronne_ais`, with eight kit SRAMs. It takes both AIS channels from the down-converter at 38.4 kS/s
each, searches them with a bank of eight Doppler lanes, demodulates each hit with an 8-state Viterbi detector, checks
the CRC, sends good messages on AXI4-Stream, and subtracts every decoded burst from its sample buffer so that weaker
bursts under it are found in the same pass. The core runs at 82 MHz; capture, APB and stream have clocks of their
own, and the core, capture and stream domains can be stopped and reset on their own.

![Routed layout of the whole sign-off run signoff-balance](runs/layout.png)

The last whole sign-off run (`runs/signoff-balance.rst`, commit d95d866) ends in **SIGNOFF PASS**: every check of
the sign-off command passes in both modes and at every corner. The block still misses one target of the
specification, which the project's own clock-tree check judges: dsp_clk insertion delay is 4.019 ns against 3.5 ns.
That item stands in `signoff/pending` with its figure. RTL freeze is declared at commit 104e264, with one later
change for the sign-off's register comparison (commit 264d5fd; see the plan's RTL freeze section): the 46% outline
is 5,135.44 x 1,283.84 um, 6,593,083 um2.

## Targets and results

Figures from the run named in each row; the runs, their commits and their records are in `runs/`. SRAM timing and
power rest on the kit's typical-only SRAM views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| dsp_clk setup at ss_100C_1v60, func | 12.195 ns, 3% uncertainty, 5% OCV | +0.137 ns | signoff-balance |
| hold at ff_n40C_1v95, both modes | 50 ps uncertainty | +0.144 ns | signoff-balance |
| smp_clk, pclk, bus_clk, shift mode at 20 MHz | met | all met (48 of 48 slack items) | signoff-balance |
| recovery and removal on every reset pin, both modes | met | met (worst removal +0.145 ns at ff) | signoff-balance |
| dsp_clk skew | 0.6 ns | 0.349 ns | signoff-balance, own clock-tree check |
| dsp_clk insertion delay | 3.5 ns | 4.019 ns, **missed** (4.357 ns before the balancing change, 5.584 ns before the trunk rework) | signoff-balance, own clock-tree check |
| other clocks skew and insertion | 0.8 ns and 4 ns | met (at most 0.066 ns and 3.195 ns) | signoff-balance, own clock-tree check |
| outline and utilization | 4:1, 46% | 4.000, 45.94% at the floorplan (47.80% routed) | own outline check, signoff-balance |
| static IR drop | 3% per rail | 0.44% | signoff-balance |
| routing, DRC, LVS, antennas | clean | 0 router markers, DRC 3 of 3 and LVS 11 of 11 items pass, 0 antenna violations | signoff-balance |
| clock-domain crossings | every crossing listed with its structure | 12 of 12 items pass | signoff-balance |
| size | about 37,000 cells (estimate) | 60,196 synthesized at 8 lanes, the fewest that the specification allows (Sizes and margins) | signoff-balance |
| pass time | pass_cycles at most 1.10 x (49,152 + 1,500 x bursts) | 65,383 cycles for 40 bursts, ratio 0.60 | bench workload run, signoff-balance |
| reset and restart run | under 50,000 core cycles, nothing lost or repeated | 45,539 core cycles, 200 resets of each domain, passing | bench resets run, signoff-balance |
| core leaves reset | within 4 dsp_clk cycles | on the 3rd edge, running or stopped | own reset-release check, signoff-balance |
| sign-off register comparison with the RTL (`rtl`) | every register and macro input matches | passes, 7 of 7 items | signoff-balance |
| mutants | 85% over all modules, 70% in the control set | 90% (27 of 30), 85% (17 of 20) | signoff-balance |

## State

Closed:

- RTL of every unit at full size, with the reference model (`model/`), generated cases (`tests/cases/`) and a
  top-level testbench (`tb/`) written from the specification. The collision cases of the design review decode on
  the RTL as in the model, and the bench checks each pass's counts of processed, failed and residual hits against
  the model.
- The retry of failed hits after a subtraction (S4 in `doc/design_review.rst`): a stack of four bursts 10 dB apart
  decodes three in one pass. The fourth lies at the first burst's residual level and is not decoded in any pass.
- The flow from synthesis to a routed GDS (`Makefile`, `flow/`), with constraints for both modes (`constraints/`).
  The placed netlist is proved equal to the RTL.
- Own checks in `checks/`: scan shift through every chain, four-state reset check, core reset release, outline and
  utilization, clock skew and insertion.
- The sign-off's register comparison with the RTL: synthesis joined rows of unpacked arrays that only constant
  indexes reach, so 642 registers had other names than in the RTL. Those arrays are packed since commit 264d5fd,
  the bench gives the same cycle counts and mutant survivors as before (`runs/signoff-packed.rst`), and the
  comparison passes.

Open (the first item stands in `signoff/pending` with its figure; the others are weaknesses that no limit fails):

- dsp_clk insertion delay is 4.019 ns against 3.5 ns. The root gate stands at the pin and the spine is built of
  inverters (`runs/clock-trunk.rst`), and the balancing now aims at the latest tap as it stands in each round
  (`runs/clock-balance.rst`), but the clock pin is 5.1 mm from the east SRAM column and the east taps reach 3.6 to
  3.7 ns with no delay cell at all. Only a clock entry nearer the array, or faster leaf trees at the east taps,
  could close it.
- Setup at ss in func has +0.137 ns of margin in signoff-balance (+0.590 ns in signoff-packed). The worst path, in
  the Viterbi detector, launches on the latest east tap (3.96 ns) and captures on a tap that arrives at 3.41 ns,
  so most of the skew that the new balancing leaves falls on it (`runs/signoff-balance.rst`).
- The design is 60,196 cells after synthesis (signoff-balance) against the customer's estimate of 37,000, because a
  correlator lane costs about 3,260 cells against the planned 1,100. `runs/first-synthesis.rst` gives the counts
  and the lane decision.
- The core's nine scan chains hold 1,201 flip-flops each, against "about 1,200" in the specification's Modes and
  scan section; the flow holds them to 1,212.
- Placement leaves the west millimetre of the strip almost empty and puts remodulator logic in the central channel.

## Documents

- `doc/plan.rst`: the specification, with data flow, units, sizes, clocking, resets, floorplan.
- `doc/interface.rst`: ports, registers, stream format, resets, stops and shared-resource outcomes.
- `doc/design_review.rst`: the review findings with their fixes and covering runs.
- `runs/`: the table of runs and a record of each run that decided something.

## Test command

```
bash .ci/run
```

It installs what it uses, runs the model tests (`python3 -m pytest -q tests`), the sign-off command's lock, design, bench,
coverage and mutant checks (`signoff run signoff/dronne_ais.toml --only lock,design,bench,coverage,mutants`), and the flow through global placement
with its checks, the early sign-off of the placed design and the equivalence proof
(`make -k BUILD=build THREADS=8 synth floorplan place check-floorplan early equivalence`). `make signoff` rebuilds
the whole block to GDS, runs every sign-off check, records its figures in `runs/signoff.csv` and runs the own checks.

## Tools

The project needs the installed sign-off command `signoff` (configuration in `signoff/`), which alone decides
sign-off, and four programs for synthesis, place and route, simulation and equivalence. `tools/README.rst` names them
with their versions and the step each runs. Open tools do the rest: OpenROAD for pictures, KLayout for the GDS merge,
Verilator for the testbench, and Python with NumPy and pytest for the model.
