# Discovery-LCE

Discovery-LCE is the latent quantizer and range encoder of the camera SoC's learned image codec. It takes latents with their mean and scale bucket on a 128-bit AXI4-Stream, quantizes them in four lanes against a neighbour-corrected mean, picks lambda per group of 1,024 latents by a two-pass rate control, and range-codes the symbols into eight interleaved substreams on a 64-bit AXI4-Stream. Tables and lambda are loaded over AXI4-Lite. It is one flat hard macro on ASAP7 with nine SRAMs, aimed at 1.0 GHz.

![Routed layout](runs/final.png)

The picture is the routed design of run closure-1 (macros dark grey, standard cells coloured by unit, decaps and fill left out, pins red); see runs/closure_1.rst.

**Status: signed off at every target of the specification.** Run closure-1 (commit 15e2e75) gave `SIGNOFF PASS lce: 28 passed` in a whole `make signoff`, with the locked die-area goal in, and every own check of the project passed on its final database with sign-off's parasitics: clk_core's insertion delay and skew at SS are 343.6 ps and 62.3 ps against 350 ps and 80 ps. signoff/pending is empty. Figures through the SRAMs rest on their typical-only views and are estimates. Run closure-1 was built stage by stage, each stage judged before the next; then one uninterrupted `make THREADS=6 signoff` on a clean clone at commit 15e2e75, from an empty build folder with an empty HOME, rebuilt the block and ended in 96 minutes with `SIGNOFF PASS lce: 27 passed` (the lock check is N/A there, since no locked copy sits beside the clone) and every own check passing (run closure-1c).

## Targets and results

Figures from run closure-1 (runs/closure_1.rst), second sign-off run, at commit 15e2e75, unless the run column says otherwise. Timing is with 5% OCV and the SDC's uncertainty, on extracted parasitics, each corner timed alone. Figures that include the SRAMs rest on their typical-only timing views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (bench workload) | at least 1,490 latents per 1,000 cycles | 1,809 | closure-1, signoff bench |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | closure-1, signoff |
| Die area (locked goal) | at most 39,300 um2 | 39,237.7 um2 (313.2 x 125.28 um) | closure-1, signoff goals |
| clk_core setup, routed | not negative | +4.9 ps at SS (-17.2 before the ECO), +144.7 ps at TT, +200.4 ps at FF | closure-1, signoff |
| Hold, routed | not negative | +23.8 ps at SS, +11.7 ps at TT, +1.6 ps at FF, in both modes | closure-1, signoff |
| clk_cfg setup, routed | not negative | +210.4 ps at SS | closure-1, ECO check at SS |
| Cells | about 50,000 planned, 100,000 ceiling | 84,434 synthesized, 85,902 placed (1,290 of them hold buffers) | closure-1 |
| Utilization | 54% at the floorplan | 54.15% before taps; 58.58% routed | closure-1 |
| Outline | 2.5:1 | 2.500:1 | closure-1, scripts/outline.tcl |
| SLVT share | at most 28% of cells | 1.96% | closure-1, scripts/slvt_share.tcl |
| Routing, DRC | no violation, M2 to M7 | 0 (sign-off routing and drc); 496,069 um, 915,078 vias | closure-1, signoff |
| Bench, coverage, mutants | pass | pass | closure-1, signoff |
| Insertion delay, skew (clk_core) | 350 ps, 80 ps at SS, TT and FF | SS 343.6 / 62.3, TT 268.6 / 41.7, FF 230.3 / 36.3 ps | closure-1, scripts/clock_report.tcl |
| Insertion delay, skew (clk_cfg) | 420 ps, 80 ps | SS 322.6 / 22.0, TT 245.9 / 14.8, FF 202.8 / 11.4 ps | closure-1, scripts/clock_report.tcl |
| Loop-path slack | not negative at SS, TT and FF | quantizer loops at least +130.9 ps and coder updates at least +7.2 ps at SS (runs/closure_1_loop_slack.txt) | closure-1, scripts/loop_slack.tcl |
| Scan shift, four-state reset | every chain shifts; no control output unknown after reset | pass (16 chains; RTL, synthesized and final netlists) | closure-1, own checks |
| LVS | clean | pass | closure-1, signoff |
| Power, IR drop | IR drop at most 2% | pass; 77.3 mW (workload activity, TT) | closure-1, signoff |

The sign-off verdicts, the own checks and the closure by class are in runs/closure_1.rst, with the worst path of each mode, corner and check in runs/closure_1_paths.txt. Earlier runs: runs/full_pass_2b.rst, runs/full_pass_2.rst, runs/full_pass.rst; every run is listed in runs/runs.rst.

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

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco` (the ECO on the routed database: threshold swaps one corner a session, then hold buffers where swaps leave a miss), `make finish` (fill, final database and GDS), `make function`, `make vectors` (regenerates tests/cases from the model), `make own-checks` (the project's own sign-off scripts on the final database) and `make signoff`. A stage reruns when the content of its inputs or its command changes (flow/stamp.py keeps a hash beside each output), so `build/` can be kept between runs. OpenROAD runs on four threads before routing and twelve from routing on (six until run full-2b), whatever THREADS is, because results repeat only at a fixed count; the stages up to the clock tree repeated exactly in run closure-1c, the routing stage on twelve threads did not (see Open items).

`make signoff` rebuilds the block to GDS, runs `signoff run signoff/lce.toml` whole with `--record` (runs/signoff.csv), and then the project's own checks (`make own-checks`) on the final database with sign-off's parasitics. It runs outside CI. The routing stage took 1,995 s on twelve threads in run closure-1 (143 minutes on six in run full-2); closure-1's stage times from the placed design to the last own check add up to under two hours. It exits non-zero while any own check misses. From a clean clone with an empty HOME, `make THREADS=6 signoff` on an empty build folder at commit 15e2e75 ran uninterrupted in 96 minutes to `SIGNOFF PASS lce: 27 passed` (the lock check is N/A there, since no locked copy sits beside the clone) with every own check passing (run closure-1c in runs/closure_1.rst).

## RTL freeze

The RTL is frozen at commit 616f361. A later change to rtl/ needs a reason from a report, a review or a failing test, named in its commit.

## Tools

The build needs, on the PATH: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout (the layout picture, through `$PYTHON_EXE`), Python 3 with NumPy (the model's tests), GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied into the repository.

## Open items

signoff/pending is empty: in run closure-1 the sign-off command and every own check pass.

- clk_core's insertion delay at SS is 343.6 ps, 6.4 ps under its limit, short of the 10 ps aimed at; the ECO moves balance pads above registers later than 344 ps to SLVT.
- Hold at FF passes by 1.6 ps; sign-off's figures equal the ECO's to 0.01 ps at SS and FF and lie within 1.2 ps at TT (runs/closure_1.rst).
- Hold buffers on the routed database (flow/eco_buffers.tcl) were run only on a copy with two endpoints listed by hand; run closure-1 left none to buffer. Detailed route then goes over the whole block (1,621 s on four threads).
- Lanes 2 and 3 sit partly south of each other's SRAMs in the placement; the timing-driven placement closes timing with it, but a placement that keeps each lane under its SRAMs was not found (regions for the lanes' registers were taken as fences by the placer).
- The routing stage did not repeat exactly on twelve threads: run closure-1c's routing differed from closure-1's from the repair at global route on (496,050 against 496,069 um of wire) though both started from identical clock-stage databases. Both signed off; the six-thread count had repeated.
- Earlier items still stand: mutant survivors judged by reasoning only; the specification's gap on words between the output FIFO and m_axis; the design's flow.sdc names the shift SDC.
