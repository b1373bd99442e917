# Discovery-LCE

Discovery-LCE is the latent quantizer and range encoder of the camera SoC's learned image codec. It takes latents with their mean and scale bucket on a 128-bit AXI4-Stream, quantizes them in four lanes against a neighbour-corrected mean, picks lambda per group of 1,024 latents by a two-pass rate control, and range-codes the symbols into eight interleaved substreams on a 64-bit AXI4-Stream. Tables and lambda are loaded over AXI4-Lite. It is one flat hard macro on ASAP7 with nine SRAMs, aimed at 1.0 GHz.

![Placed layout](runs/place.png)

The picture is the placed design of run trial-3 (macros dark grey, standard cells coloured by unit, pins red); see runs/trial_netlist.rst.

**Status: not signed off.** The design is placed but not yet routed, and at the latest commit the core reset's one-cycle spread from its synchronizer misses placed setup by 125 ps (runs/trial_netlist.rst). The RTL, testbench, constraints and the flow through placement are in place; clock tree, routing, GDS and the whole sign-off run are open.

## Targets and results

Figures from runs/trial_netlist.rst and runs/runs.rst. Placement figures are at SS with ideal clocks, scan flops, clock gates, 5% OCV and the SDC's uncertainty, and with parasitics estimated from placement. Figures that include the SRAMs rest on their typical-only timing views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (bench workload) | at least 1,490 latents per 1,000 cycles | 1,809 | `make function`, test=workload, commit ccbcf53 |
| clk_core setup, placed, SS | no worse than -50 ps at the trial netlist | +0.2 ps (TNS 0) at ccbcf53; -124.8 ps (TNS -351) at 616f361, on the core reset's spread | trial-3, trial-4 |
| clk_cfg setup, placed, SS | not negative | +362.3 ps | trial-3 |
| Quantizer loop, placed, SS / hold FF | not negative | +106.3 / +43.3 ps | trial-3, runs/trial_loop_slack.txt |
| Coder update, placed, SS / hold FF | not negative | +0.2 / +28.6 ps | trial-3, runs/trial_loop_slack.txt |
| Cells | about 50,000 planned, 100,000 ceiling | 83,119 synthesized, 85,015 placed | trial-3 |
| Utilization at floorplan | 54% | 54.4% (58.2% after placement repair) | trial-3, scripts/check_floorplan.tcl |
| Outline | 2.5:1 | 2.499:1, core 303.6 x 121.5 um | trial-3 |
| SLVT share | at most 28% of cells | 0.2% | trial-3 |
| Scan | 16 chains, each within one clock | 16 chains (1 on clk_cfg, 15 on clk_core), 12,938 scan flops | trial-3 |
| Bench, coverage, mutants | pass | pass | `make function` |
| Early sign-off on the placed database | pass | SIGNOFF PARTIAL, nothing failed | trial-3 |
| Insertion delay, skew, hold, routing, DRC, LVS, power, IR drop | as the specification gives | not run yet | |

The cell count is about 1.7 times the planned 50,000. The range coders (about 4,200 cells each, two hand-written 16x16 Booth multipliers in carry-save form and Kogge-Stone adders) and about 13,000 flip-flops make up most of it. The planned size is corrected to the synthesized figure, the floorplan is sized from the synthesized area, and the locked ceiling of 100,000 cells holds.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Specification, interface notes, design review |
| rtl/ | SystemVerilog, one module per file, top `lce` |
| sim/ | Simulation models of the two SRAMs and the clock gate cell |
| model/ | Reference model (encoder and decoder) and the generator of the bench's vectors |
| tb/ | Top-level testbench |
| tests/ | Vectors (tests/cases, generated), unit benches, the formal proof, own checks' bad inputs |
| flow/ | Synthesis and physical design scripts, constraints by mode, make fragments |
| scripts/ | Floorplan check, layout picture and the project's own sign-off checks |
| signoff/ | Sign-off configuration; lce.limits.toml holds the locked limits |
| runs/ | Table of runs, run records, layout picture |

## Test command

```
make ci
```

This runs Verilator lint, the unit benches, the reference model's tests, the formal proof, and then side by side the function checks of the sign-off command (`signoff run signoff/lce.toml --only lock,design,bench,coverage,mutants`) and the flow through placement (synthesis, floorplan, scan, placement, `scripts/check_floorplan.tcl`, and `signoff run signoff/lce.toml --early` on the placed database). `.ci/run` calls it on a clean checkout. It took 21 minutes on a clean checkout (run trial-4).

Other targets: `make synth`, `make floorplan`, `make place`, `make function`, `make vectors` (regenerates tests/cases from the model), `make own-checks` (the project's own sign-off scripts, once a final database exists). A stage reruns when the content of its inputs changes (flow/stamp.py keeps a hash beside each output), so `build/` can be kept between runs.

## Tools

The build needs, on the PATH: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout (the layout picture, through `$PYTHON_EXE`), Python 3 with NumPy (the model's tests), GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied into the repository.

## Open items

- The core reset's distribution: register it once more in each unit so no path crosses the die from the synchronizer.
- Clock tree, routing, GDS and the whole sign-off run in both modes.
- Hold repair and the SRAM input hold at every corner.
- The insertion delay, skew and loop-slack scripts run only on a database with a clock tree.
- The configuration port's closure flop has a two-cycle setup exception, proved by `make formal`.
