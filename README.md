# Discovery-LCE

Discovery-LCE is the latent quantizer and range encoder of the camera SoC's learned image codec. It takes latents with their mean and scale bucket on a 128-bit AXI4-Stream, quantizes them in four lanes against a neighbour-corrected mean, picks lambda per group of 1,024 latents by a two-pass rate control, and range-codes the symbols into eight interleaved substreams on a 64-bit AXI4-Stream. Tables and lambda are loaded over AXI4-Lite. It is one flat hard macro on ASAP7 with nine SRAMs, closed at 1.0 GHz.

![Routed layout](runs/final.png)

The picture is the routed design of run release-1 (macros dark grey, standard cells coloured by unit, decaps and fill left out, pins red); see runs/release_1.rst.

**Status: release 1.0, signed off at every target of the specification.** Run release-1, one uninterrupted `make THREADS=6 signoff SIGNOFF_FLAGS=--release` on a clean clone of the release commit 8af49e1 with an empty build folder and an empty HOME, gave `SIGNOFF PASS lce: 30 passed; not applicable: frozen, antenna, levels, faults` and every own check passed. Figures through the SRAMs rest on their typical-only views and are estimates.

## Targets and results

Figures from run release-1 (runs/release_1.rst) at commit 8af49e1. Timing is with 5% OCV and the SDC's uncertainty, on sign-off's extracted parasitics, each corner timed alone. Figures that include the SRAMs rest on their typical-only timing views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (bench workload) | at least 1,490 latents per 1,000 cycles | 1,809 | release-1, signoff bench |
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 checks passed, lock and rebuilt among them | release-1, signoff --release |
| Die area (locked goal) | at most 39,300 um2 | 39,237.7 um2 (313.2 x 125.28 um) | release-1, signoff goals |
| clk_core setup, routed | not negative | +9.6 ps at SS, +131.0 ps at TT, +181.2 ps at FF | release-1, signoff |
| Hold, routed | not negative | +11.5 ps at SS, +9.8 ps at TT, +1.9 ps at FF, in both modes | release-1, signoff |
| clk_cfg setup, routed | not negative | +216.9 ps at SS | release-1, ECO check at SS |
| Cells | about 50,000 planned, 100,000 ceiling | 84,434 synthesized, 85,903 placed (1,285 hold buffers and one ECO hold buffer) | release-1 |
| Utilization | 54% at the floorplan | 54.15% before taps; 58.58% routed | release-1 |
| Outline | 2.5:1 | 2.500:1 | release-1, scripts/outline.tcl |
| SLVT share | at most 28% of cells | 1.86% | release-1, scripts/slvt_share.tcl |
| Routing, DRC | no violation, M2 to M7 | 0 (sign-off routing and drc); 496,194 um, 914,381 vias | release-1, signoff |
| Bench, coverage, mutants | pass | pass; lines 99.32%, branches 99.28%, mutants 29 of 30 and 17 of 20 | release-1, signoff |
| Insertion delay, skew (clk_core) | 350 ps, 80 ps at SS, TT and FF | SS 344.0 / 61.8, TT 275.3 / 47.3, FF 242.2 / 44.4 ps | release-1, scripts/clock_report.tcl |
| Insertion delay, skew (clk_cfg) | 420 ps, 80 ps | SS 323.8 / 21.1, TT 247.1 / 14.7, FF 203.9 / 11.3 ps | release-1, scripts/clock_report.tcl |
| Loop-path slack | not negative at SS, TT and FF | quantizer loops at least +127.0 ps and coder updates at least +9.6 ps at SS; every loop at least +263.9 ps at TT and +389.2 ps at FF (runs/release_1_loop_slack.txt) | release-1, scripts/loop_slack.tcl |
| Scan shift, four-state reset | every chain shifts; no control output unknown after reset | pass (16 chains in 1,109 cycles; RTL, synthesized and final netlists) | release-1, own checks |
| LVS | clean | pass | release-1, signoff |
| Power, IR drop | IR drop at most 2% | 0.85% (5.93 mV on VSS); 77.35 mW (workload activity, TT) | release-1, signoff |
| Hand-off views | committed views equal the rebuilt ones; models within tolerance of the block | rebuilt 5 of 5; port slacks within 0.80 ps (tolerance 2 ps) | release-1, signoff rebuilt, scripts/check_views.sh |

The sign-off verdicts, the own checks and the view checks are in runs/release_1.rst, with the worst path of each mode, corner and check in runs/release_1_paths.txt and the loop paths in runs/release_1_loop_slack.txt. Earlier runs: runs/closure_1.rst, runs/full_pass_2b.rst, runs/full_pass_2.rst, runs/full_pass.rst; every run is listed in runs/runs.rst.

## Release 1.0

Release 1.0 is commit 8af49e1. It carries the RTL (frozen at 616f361), the flow that rebuilds the block from it, the hand-off views under views/ and the integration notes (doc/integration.rst). Its records (this README's figures, the release run's figures in the integration notes, runs/release_1.rst) were committed after it and change no build input.

- `signoff run signoff/lce.toml --release`, inside `make signoff SIGNOFF_FLAGS=--release` on the clean clone: `SIGNOFF PASS lce: 30 passed; not applicable: frozen, antenna, levels, faults`. signoff/pending is empty.
- The clean clone rebuilt the committed views: the LEF is byte for byte the committed one, and each of the four Liberty models has no entry that differs from its committed copy (sign-off's rebuilt check, 5 of 5).
- Chip integration reads doc/integration.rst: pin map, supplies and the share of IR drop left to the chip, clock entry and insertion delays for balancing, cfg_phase, resets, port budgets, scan, the trailer rule for the bitstream DMA, what rests on the SRAM views, where each view comes from, the loop-path slack and how to run the reference model.

### Hand-off views

`make views` builds them into build/lce/views/ from the final database and sign-off's own extraction, and `make signoff` builds them before its sign-off run.

| View | File | Committed |
|---|---|---|
| Layout, with fill | lce.gds | no |
| Abstract: pins on the floorplan's sides, M1 to M7 obstructed, VDD and VSS on the M8 and M9 straps | lce.lef | views/lce.lef |
| Netlist for simulation, without fill, taps and decaps | lce.v | no |
| Netlist with supply pins, for the chip's LVS | lce_pg.v | no |
| Timing models, longest paths (`read_liberty -max`) | lce_ss.lib, lce_ff.lib | views/ |
| Timing models, shortest clock to output (`read_liberty -min`) | lce_ss_min.lib, lce_ff_min.lib | views/ |
| Parasitics | lce_ss.spef, lce_tt.spef, lce_ff.spef | no |
| Constraints by mode | lce_func.sdc, lce_shift.sdc | no |

scripts/check_views.sh (run by `make views`) holds the LEF's pins to the netlist's ports and to their interface's side, and times the block with its SPEF against a one-cell top built from the LEF and the models, every port budgeted at 0 ps with 10 fF on the outputs. The tolerance is 2 ps on every port's setup and hold slack and on the clock tree paths. In run release-1 the largest differences were 0.70 ps of setup and 0.77 ps of hold at SS, and 0.73 and 0.80 ps at FF. The script also rejects a LEF with one pin moved and one left out, and an SS model with one output 20 ps late.

### Reference model

model/lce_model.py is the bit-exact encoder and the decoder of the block's byte stream. `make model-test` runs its tests, which CI runs, and `make vectors` writes the bench's cases in tests/cases from it again. doc/integration.rst, Reference model, shows how to encode a latent stream and decode a bitstream from Python.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Specification, interface notes, integration notes, design review |
| rtl/ | SystemVerilog, one module per file, top `lce` |
| sim/ | Simulation models of the two SRAMs and the clock gate cells |
| model/ | Reference model (encoder and decoder) and the generator of the bench's vectors |
| tb/ | Top-level testbench |
| tests/ | Vectors (tests/cases, generated), unit benches, formal proofs, mutant kills, own checks' bad inputs |
| flow/ | Synthesis, physical design and view scripts, constraints by mode, make fragments |
| scripts/ | Floorplan check, layout picture and the project's own sign-off checks |
| signoff/ | Sign-off configuration; lce.limits.toml holds the locked limits |
| views/ | Hand-off LEF and Liberty models, generated by `make views` |
| runs/ | Table of runs, run records, layout picture |

## Test command

```
make ci
```

This runs Verilator lint, the unit benches, the reference model's tests, the formal proofs (the divider's closure, and the equivalence of mutants 30 and 106), the mutant kills (tests/mutants/run.sh: the range coder's bench must fail on mutants 90 and 101 and pass on the RTL), and then side by side the function checks of the sign-off command (`signoff run signoff/lce.toml --only lock,design,bench,coverage,mutants`) and the flow through placement (synthesis, floorplan, scan, placement, `scripts/check_floorplan.tcl`, and `signoff run signoff/lce.toml --early` on the placed database). `.ci/run` calls it on a clean checkout. It took 1,470 s (24.5 minutes) on a clean checkout with an empty HOME at commit 950c3a0, with the machine otherwise idle.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco` (threshold swaps one corner a session on the routed database, hold buffers where swaps leave a miss, and a second round of swaps on the buffered database), `make finish` (fill, final database and GDS), `make views` (hand-off views and their check), `make function`, `make vectors`, `make own-checks` (the project's own sign-off scripts on the final database) and `make signoff`. A stage reruns when the content of its inputs or its command changes (flow/stamp.py keeps a hash beside each output), so `build/` can be kept between runs. OpenROAD runs on four threads before routing and twelve from routing on, whatever THREADS is, because results repeat only at a fixed count. tests/cases/bench_faults/run.sh plants five output-path faults in copies of the RTL and sees the bench catch each (about 4 minutes, outside CI).

`make signoff` rebuilds the block to GDS and its views, runs `signoff run signoff/lce.toml` whole with `--record` (runs/signoff.csv), or with `--release` when `SIGNOFF_FLAGS=--release` is given, and then the project's own checks on the final database with sign-off's parasitics. It runs outside CI and exits non-zero while any check misses. From a clean clone with an empty HOME, `make THREADS=6 signoff SIGNOFF_FLAGS=--release` on an empty build folder at commit 8af49e1 ran uninterrupted in 140 minutes, beside another sign-off run on the same machine (run release-1): synthesis to the final database 88 minutes, GDS, extraction and views 12, sign-off 33 and the own checks 6.

## RTL freeze

The RTL is frozen at commit 616f361. A later change to rtl/ needs a reason from a report, a review or a failing test, named in its commit.

## Tools

The build needs, on the PATH: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, SymbiYosys with Yices and ABC, GNU patch, KLayout (the layout picture and the LEF's obstructions, through `$PYTHON_EXE`, whose Python has the klayout module), Python 3 with NumPy (the model's tests), GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied into the repository.

## Open items

signoff/pending is empty. These remain, each with its figure:

- clk_core's insertion delay at SS is 344.0 ps, 6.0 ps under its limit, short of the 10 ps aimed at.
- Hold at FF passes by 1.9 ps (u_lane[1].u_quant.fifo0_q[6]_reg to u_rate.pass_coding_reg/SI), above the ECO's margin of 1.5 ps; sign-off's reading equals the ECO's.
- Figures through the SRAMs rest on their typical-only views and are estimates: the smallest SRAM margin is +9.5 ps of hold at FF on lane 2's CDF SRAM write data, and 60.5 mW of the 77.35 mW is SRAM power.
- The Liberty models hold for a clk_core transition of 10 ps at the port, and the AXI4-Lite ports' arcs count from clk_core, so the chip must give those paths clk_cfg's two-cycle budget (doc/integration.rst). The chip must read the -min models for hold: the -max models alone read an output's hold on its longest path.
- The finishing stage's own report times SS and FF in one session and reads -1.2 ps of hold at FF on a clk_cfg to clk_core path that reads +1.9 ps with FF alone, as the ECO and sign-off time it (design review R5). The report was left as it is.
- The placement's mirroring pass still differs by one cell's orientation between runs (release-1 against release-1a); the clock stage's legalization removes the difference: the clock-stage databases, the routed and final DEFs and the views of the two runs were identical.
- Sign-off's mutant check counts the top-level bench alone and still lists mutants 30, 90, 101 and 106 as survivors. Mutants 90 and 101 are killed by the range coder's unit bench, and that they cannot occur inside lce rests on reasoning; 30 and 106 are proved equivalent, 106 only for lane 1 and with the latent buffer fed by the real input unit.
- The bench does not check the output path's steady word rate (one word every two cycles) or its latency (n + 3), which the specification now states.
- Lanes 2 and 3 sit partly south of each other's SRAMs in the placement; timing closes with it.
- Sign-off notes that design.json's flow.sdc list names the shift SDC, which the functional mode does not list. The flow reads it for the shift-mode hold repair and the ECO, and sign-off times it as the shift mode.
- Not analysed: the chip's grid over the block, dynamic IR drop and current density, scan capture (no test patterns), and flat timing of the block inside the chip.
