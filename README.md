# Discovery-LCE

Discovery-LCE is the latent quantizer and range encoder of the camera SoC's learned image codec. It takes latents with their mean and scale bucket on a 128-bit AXI4-Stream, quantizes them in four lanes against a neighbour-corrected mean, picks lambda per group of 1,024 latents by a two-pass rate control, and range-codes the symbols into eight interleaved substreams on a 64-bit AXI4-Stream. Tables and lambda are loaded over AXI4-Lite. It is one flat hard macro on ASAP7 with nine SRAMs, aimed at 1.0 GHz.

![Routed layout](runs/final.png)

The picture is the routed design of the second full pass (macros dark grey, standard cells coloured by unit, decaps and fill left out, pins red); see runs/full_pass_2.rst and runs/full_pass_2b.rst.

**Status: the sign-off command passes; one target of the specification is still missed.** Run full-2b (the second full pass's routed design, with the ECO and finishing stages again at commit 99a1729) gave `SIGNOFF PASS lce: 28 passed` in a whole `make signoff` (runs/full_pass_2b.rst). The project's own clock check still finds clk_core's insertion delay (417.3 ps) and skew (106.2 ps) over the specification's 350 ps and 80 ps at SS; they are within the limits at TT and FF. That miss stands in signoff/pending, and the block does not meet all its targets until the clock tree is rebuilt. Hold at FF passes by 0.1 ps, and figures through the SRAMs rest on their typical-only views.

## Targets and results

Figures from run full-2b (runs/full_pass_2b.rst), whose routing is full-2's (runs/full_pass_2.rst), unless the run column says otherwise. Timing is with 5% OCV and the SDC's uncertainty, on extracted parasitics. Figures that include the SRAMs rest on their typical-only timing views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (bench workload) | at least 1,490 latents per 1,000 cycles | 1,809 | full-1 (RTL bench) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | full-2b, signoff |
| clk_core setup, routed | not negative at SS and FF | +2.2 ps at SS after the ECO (-12.6 before), +190.4 ps at FF | full-2b, signoff |
| Hold, routed | not negative | +1.8 ps at SS, +0.1 ps at FF (-7.5 before the ECO), in both modes | full-2b, signoff |
| clk_cfg setup, routed | not negative | +126.7 ps at SS | full-2b, finishing stage |
| Cells | about 50,000 planned, 100,000 ceiling | 85,639 synthesized, 102,383 placed (12,360 of them hold buffers) | full-2b |
| Utilization | 54% at the floorplan | 54.15% before taps; 61.73% routed | full-2b |
| Outline | 2.5:1 | die 313.2 x 125.28 um, 2.500:1 | full-1, scripts/outline.tcl |
| SLVT share | at most 28% of cells | 1.66% (one register in RVT) | full-2b, scripts/slvt_share.tcl |
| Routing, DRC | no violation, M2 to M7 | 0 (sign-off routing and drc); 591,585 um, 1,063,299 vias | full-2b, signoff |
| Bench, coverage, mutants | pass | pass | full-2b, signoff |
| Insertion delay, skew | clk_core 350 ps, 80 ps | SS 417.3 ps and 106.2 ps (miss); TT 325.6 / 77.0, FF 287.7 / 71.9; clk_cfg within limits | full-2b, scripts/clock_report.tcl |
| Loop-path slack | not negative at SS, TT and FF | pass | full-2b, scripts/loop_slack.tcl |
| Scan shift, four-state reset | every chain shifts; no control output unknown after reset | pass (16 chains; RTL, synthesized and final netlists) | full-2b, own checks |
| LVS | clean | pass | full-2b, signoff |
| Power, IR drop | IR drop at most 2% | pass; 77.9 mW (workload activity) | full-2b, signoff |

The sign-off verdict and the own checks of run full-2b are in runs/full_pass_2b.rst, with the worst path of each mode and corner in runs/full_pass_2b_paths.txt; the stage figures of full-2 in runs/full_pass_2.rst, and those of full-1 in runs/full_pass.rst.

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

This runs Verilator lint, the unit benches, the reference model's tests, the formal proof, and then side by side the function checks of the sign-off command (`signoff run signoff/lce.toml --only lock,design,bench,coverage,mutants`) and the flow through placement (synthesis, floorplan, scan, placement, `scripts/check_floorplan.tcl`, and `signoff run signoff/lce.toml --early` on the placed database). `.ci/run` calls it on a clean checkout. It took about 18 minutes on a clean checkout. Since the RTL freeze the coverage check is part of it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco` (threshold-swap ECO on the routed database), `make finish` (fill, final database and GDS), `make function`, `make vectors` (regenerates tests/cases from the model), `make own-checks` (the project's own sign-off scripts on the final database) and `make signoff`. A stage reruns when the content of its inputs or its command changes (flow/stamp.py keeps a hash beside each output), so `build/` can be kept between runs. OpenROAD runs on four threads before routing and six in routing, whatever THREADS is, because results repeat only at the same count.

`make signoff` rebuilds the block to GDS, runs `signoff run signoff/lce.toml` whole with `--record` (runs/signoff.csv), and then the project's own checks (`make own-checks`) on the final database with sign-off's parasitics. It runs outside CI. The routing stage took 143 minutes and about 18 GB on six threads in run full-2; the whole command, from a placed design, about four hours. It exits non-zero while any own check misses. From a clean clone with an empty HOME, `make signoff` was started on an empty build folder at commit 699c921 and, with that folder kept, run again at commit bbccc2a, which rebuilt the ECO and finishing stages and gave `SIGNOFF PASS lce: 27 passed` (the lock check is N/A there, since no locked copy sits beside the clone) and the same own-check results as run full-2b.

## RTL freeze

The RTL is frozen at commit 616f361. A later change to rtl/ needs a reason from a report, a review or a failing test, named in its commit.

## Tools

The build needs, on the PATH: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout (the layout picture, through `$PYTHON_EXE`), Python 3 with NumPy (the model's tests), GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied into the repository.

## Open items

signoff/pending lists every miss; in run full-2b the sign-off command has none, and the own clock check has one (clk_core insertion and skew at SS).

- clk_core insertion delay and skew at SS (417.3 ps and 106.2 ps against 350 and 80). Most branches carry three to five balance pads because the balance target is set by branches whose nets span up to 80 um and by single registers far from a clock gate that they share; runs/full_pass_2b.rst gives the analysis and a routed trial tree (shorter branches, copies of shared gates) that met both limits at every corner (SS 349.0 ps and 58.5 ps) but left one slew violation on the copies' shared tie net; it is not this commit's flow.
- Hold at FF passes by 0.1 ps. A hold buffer after routing is still out of reach: the detailed router restarted on every net when asked to route a few (run full-1's trial).
- 12,360 hold buffers: the functional hold repair alone adds 11,163, whatever the margin (10 or 15 ps).
- The rtl check compares the quantizer's four shift arrays by random runs only ([[retimed]] in signoff/lce.toml), because synthesis maps them as memories of another row width; keeping their names in synthesis needs a new netlist.
