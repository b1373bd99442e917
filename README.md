# Discovery-LCE

Discovery-LCE is the latent quantizer and range encoder of the camera SoC's learned image codec. It takes latents with their mean and scale bucket on a 128-bit AXI4-Stream, quantizes them in four lanes against a neighbour-corrected mean, picks lambda per group of 1,024 latents by a two-pass rate control, and range-codes the symbols into eight interleaved substreams on a 64-bit AXI4-Stream. Tables and lambda are loaded over AXI4-Lite. It is one flat hard macro on ASAP7 with nine SRAMs. One layout is signed off at two speed grades: `lce` with clk_core at 1.0 GHz and `lce-1g1` at 1.1 GHz.

![Routed layout](runs/final.png)

The picture is the routed design of run abort-2 (macros dark grey, standard cells coloured by unit, decaps and fill left out, pins red); see runs/abort_2.rst.

**Status: `SIGNOFF PASS lce` and `SIGNOFF PASS lce-1g1` on run abort-2, with one own check open. Release 1.0 stays the design signed off with the release bars.** Run abort-2 built commit d94eea6 from a clean clone with an empty build folder and an empty HOME (`make THREADS=12 views`). Its four Liberty models were committed in b9fb72e, and `make THREADS=12 signoff` on that build then rebuilt nothing and gave `SIGNOFF PASS lce: 28 passed` and `SIGNOFF PASS lce-1g1: 28 passed` (`--record`, runs/signoff.csv; rebuilt 5 of 5). Every own check passed but the clock check, which ends OPEN on clk_core's skew over all of its sinks with the SRAM clock pins counted: 148.5 ps at SS against 80 (signoff/pending). The worst hold in sign-off is +0.1 ps, in shift mode at FF on the input rst_cfg_n. The signed-off layout rests on that one build: a second clean build of the same design on the same machine with the release bars (run abort-2r, commit 1abaa05) did not repeat it and ended `SIGNOFF FAIL` at both grades on rebuilt alone (its models differ from the committed ones), with 28 checks passed, the record check with the release bars among them, and every own check as in run abort-2 (runs/abort_2r.rst). A clean `make signoff` therefore does not at present reproduce the signed-off layout. Release 1.0 (commit 8af49e1, run release-1) is signed off at the 1.0 GHz grade with the release bars. Figures through the SRAMs rest on their typical-only views and are estimates.

## Targets and results

Figures of run abort-2 at commit d94eea6 with the views of b9fb72e (runs/abort_2.rst), both grades timed on the same final database, and of run release-1 at commit 8af49e1 for comparison (runs/release_1.rst). Timing is with 5% OCV and the SDC's uncertainty, on sign-off's extracted parasitics, each corner timed alone. Figures that include the SRAMs rest on their typical-only timing views and are estimates.

| Target | Limit | lce, 1.0 GHz (run abort-2) | lce-1g1, 1.1 GHz (run abort-2) | Release 1.0 (run release-1) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed (`--record`) | SIGNOFF PASS, 28 passed (`--record`) | SIGNOFF PASS with the release bars, 30 passed |
| Throughput (bench workload) | at least 1,490 latents per 1,000 cycles | 1,803 | 1,803 (2.0 G latents/s) | 1,809 |
| Die area (locked goal) | at most 39,300 um2 | 39,237.7 um2 (313.2 x 125.28 um) | the same layout | 39,237.7 um2 |
| clk_core setup, routed | not negative | +98.2 ps at SS, +181.0 at TT, +214.7 at FF | +7.2 ps at SS, +90.0 at TT, +123.7 at FF | +9.6 ps at SS |
| Hold, routed | not negative | functional mode +12.5 ps at SS, +6.8 at TT, +4.0 at FF; shift mode +11.4, +4.9 and +0.1 | the same (hold does not depend on the period) | +1.9 ps at FF |
| clk_cfg setup, routed | not negative | +237.0 ps at SS (scan_in[0] into a clk_cfg register; AXI4-Lite inputs +379.6), scripts/slack_survey.tcl | +146.0 ps at SS (the same path; AXI4-Lite inputs +197.6) | +216.9 ps at SS |
| Cells | about 50,000 planned, 100,000 ceiling | 84,973 synthesized; 85,868 routed | the same layout | 84,434 synthesized, 85,903 placed |
| Utilization | 54% at the floorplan, die held | 54.02% at the floorplan; 58.56% routed (routing stage) | the same layout | 54.15% before taps; 58.58% routed |
| Outline | 2.5:1 | 2.500:1 | the same layout | 2.500:1 |
| SLVT share | at most 28% of cells | 2.00% | the same layout | 1.86% |
| Routing, DRC | no violation, M2 to M7 | 0 (sign-off routing and drc); 475,793 um | the same layout | 0; 496,194 um |
| Bench, coverage, mutants, gatesim, equiv, rtl | pass | pass (bench 15 of 15, rtl 6 of 6) | pass | pass |
| Insertion delay, skew (clk_core, registers) | 350 ps, 80 ps at SS, TT and FF | SS 342.9 / 71.2, TT 267.1 / 46.4, FF 226.1 / 36.6 ps | the same tree | SS 344.0 / 61.8 ps |
| Skew (clk_core, all sinks: registers and the nine SRAM clock pins) | 80 ps at SS, TT and FF | **open**: SS 148.5, TT 107.9, FF 85.5 ps; the SRAM pins arrive at 194.4 to 230.1 ps at SS (signoff/pending) | the same tree | not measured |
| Insertion delay, skew (clk_cfg) | 420 ps, 80 ps | SS 305.7 / 14.1, TT 235.7 / 11.4, FF 197.2 / 10.3 ps | the same tree | SS 323.8 / 21.1 ps |
| Loop-path slack | not negative at SS, TT and FF | coder cycle 1 at least +98.2 ps, cycle 2 +108.6, quantizer loops +120.2 at SS; at least +336.7 at TT and +464.7 at FF | coder cycle 1 at least +7.2 ps, cycle 2 +17.6, quantizer loops +29.2 at SS; at least +245.7 at TT and +373.7 at FF; hold at least +12.6 ps at FF | coder updates at least +9.6 ps at SS |
| Scan shift, four-state reset | every chain shifts; no control output unknown after reset | pass (16 chains in 1,127 cycles; RTL, synthesized and final netlists) | the same netlist | pass |
| LVS | clean | pass | pass | pass |
| Power, IR drop | IR drop at most 2% at the 1.1 GHz workload's power | 78.48 mW (workload at 1.0 GHz, TT); 0.82% VDD, 0.85% VSS | 82.65 mW (workload at 909 ps, TT); 0.86% VDD, 0.90% VSS | 0.85%; 77.35 mW |
| Hand-off views | committed views equal the rebuilt ones; models within tolerance of the block | rebuilt 5 of 5; models within 0.79 ps of the block at both grades (scripts/check_views.sh) | the same views | rebuilt 5 of 5; within 0.80 ps |

The sign-off verdicts, the stage-by-stage slack, the own checks and the port groups of run abort-2 are in runs/abort_2.rst, with the worst path of each mode and corner of both grades in runs/abort_2_paths_lce.txt and runs/abort_2_paths_lce-1g1.txt, the clock check's reports in runs/abort_2_clock.txt and the port groups in runs/abort_2_port_slack.txt. Every run is listed in runs/runs.rst.

## Release 1.1

Release 1.1 is the same block for a chip whose ISP back end runs clk_core at 1.1 GHz, signed off as a speed grade: one GDS carries both grades. What changed since release 1.0, and why (*Discovery-LCE design review*, 1.1 GHz grade findings):

- The range coder's two-cycle update is rebalanced for 909 ps (G1). Timed at 909 ps, release-1's coders failed by up to 81 ps at SS. low and range are now stored as added with their byte shift kept as one-hot selects for the next step's operand muxes, the two products have their own operand muxes and Booth encoders, the byte release runs a cycle after the adds, and a bypass step takes one more cycle. The bitstream is unchanged, and the workload figure moved from 1,809 to 1,803 latents per 1,000 cycles.
- A flop whose enable comes straight from a clk_core input port keeps the enable as a mux instead of a clock gate, since a gate is clocked about 180 ps ahead of its flops (G2, flow/synth.tcl).
- Scan chains end on the register nearest their scan_out pin (G2, flow/scan.tcl and flow/restitch.tcl).
- The floorplan holds release 1.0's outline and stops when the starting utilization leaves 53 to 55% (G3).
- The functional SDC takes clk_core's period from `LCE_GRADE`, every stage optimizes at 909 ps, and `make signoff` signs off both names. The hold-buffer session of the ECO routes again a net whose pin the router finds without an access point (DRT-1231).
- The coder's two bypass operand selects are separate registers (commit 0cfadbe). As one 2-bit vector with one next state, Yosys's wreduce folded them into one flop, and sign-off's rtl check then found 472 registers of the freq product's carry-save pairs differing from the RTL (run 1g1-b).
- Synthesis gives each constant bit its own tie cell, so that each lies by its load; the one shared tie cell's net broke the slew limit at a constant output's port buffer (run 1g1-b).
- lce-1g1's power run drives the workload bench at 909 ps (signoff/lce_grade-1g1.toml, included by signoff/lce.toml as `signoff/lce_grade$grade.toml`).
- A core reset alone sends the abort pair when an accepted group is unfinished, the input unit is inside a frame or a pair is due and not yet taken (commits ca93db6 and d94eea6). Without the last two, a DMA would have joined the data of a frame cut after its delivered groups had all left to the next frame's.
- The placement stage leaves out `optimize_mirroring`, which oriented one cell differently from identical inputs in runs 1g1-c and 1g1-d.
- The own clock check judges clk_core's skew over its registers and its SRAM clock pins together, and lists the SRAM pins' arrivals.
- The coder's mutant kills and proofs were drawn again from the new RTL (G4). Release 1.0's figures stay those of commit 8af49e1, and every figure names its run and commit (G5).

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
| Constraints by mode (lce_func.sdc at the 1.1 GHz grade: clk_core 909 ps, clk_cfg 1,818 ps) | lce_func.sdc, lce_shift.sdc | no |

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

This runs Verilator lint, the unit benches, the reference model's tests, the formal proofs (the divider's closure, and the equivalence of mutant 106), the mutant kills (tests/mutants/run.sh: the range coder's bench must fail on mutants 90 and 97 and pass on the RTL), and then side by side the function checks of the sign-off command (`signoff run signoff/lce.toml --only lock,design,bench,coverage,mutants`) and the flow through placement (synthesis, floorplan, scan, placement, `scripts/check_floorplan.tcl`, and `signoff run signoff/lce.toml -D grade=-1g1 --early` on the placed database). `.ci/run` calls it on a clean checkout. It took 1,470 s (24.5 minutes) on a clean checkout with an empty HOME at commit 950c3a0, with the machine otherwise idle.

Every stage of the flow optimizes at the 1.1 GHz grade: the make recipes set `LCE_GRADE=-1g1` (`FLOW_GRADE` in the Makefile), which the functional SDC and synthesis read, and a stage's stamp includes it. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco` (threshold swaps one corner a session on the routed database, hold buffers where swaps leave a miss, and a second round of swaps on the buffered database), `make finish` (fill, final database and GDS), `make views` (hand-off views and their check), `make function`, `make vectors`, `make own-checks` (the project's own sign-off scripts on the final database) and `make signoff`. A stage reruns when the content of its inputs or its command changes (flow/stamp.py keeps a hash beside each output), so `build/` can be kept between runs. OpenROAD runs on four threads before routing and twelve from routing on, whatever THREADS is, because results repeat only at a fixed count. tests/cases/bench_faults/run.sh plants five output-path faults in copies of the RTL and sees the bench catch each (about 4 minutes, outside CI).

`make signoff` rebuilds the block to GDS and its views, runs `signoff run signoff/lce.toml` whole for lce and, side by side, with `-D grade=-1g1` for lce-1g1, each with `--record` (runs/signoff.csv), or with `--release` when `SIGNOFF_FLAGS=--release` is given, and then the project's own checks on the final database with sign-off's parasitics, the loop-path slack at both grades. It runs outside CI and exits non-zero while any check misses, unless signoff/pending lists the miss. From a clean clone with an empty HOME, `make THREADS=6 signoff SIGNOFF_FLAGS=--release` on an empty build folder at commit 8af49e1 ran uninterrupted in 140 minutes, beside another sign-off run on the same machine (run release-1): synthesis to the final database 88 minutes, GDS, extraction and views 12, sign-off 33 and the own checks 6.

## RTL freeze

The RTL is frozen at commit 616f361. A later change to rtl/ needs a reason from a report, a review or a failing test, named in its commit.

## Tools

The build needs, on the PATH: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, SymbiYosys with Yices and ABC, GNU patch, KLayout (the layout picture and the LEF's obstructions, through `$PYTHON_EXE`, whose Python has the klayout module), Python 3 with NumPy (the model's tests), GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied into the repository.

## Open items

signoff/pending holds one row, of the own clock check. Release 1.0 (8af49e1) is the design signed off with the release bars until a whole run signs off both grades with them.

- clk_core's skew over all of its sinks is 148.5 ps at SS, 107.9 at TT and 85.5 at FF against 80 ps (run abort-2). The registers alone read 71.2, 46.4 and 36.6 ps. The clock tree feeds the nine SRAM clock pins two or three stages ahead of the registers around them, which meets the SRAM inputs' hold and gives the read path its time. Meeting 80 ps would take delay buffers on the SRAM inputs in place of that lead: a new tree and hold repair (runs/abort_1.rst, Own checks; runs/abort_2.rst).
- The flow does not repeat its layout between two clean runs, on one machine as on two. Run abort-2r, a clean build of run abort-2's design on the same machine, had the same synthesized netlist, floorplan and placement byte for byte; the tree stage's database differed, though its DEF was identical: the buffers that the stage's repair_design puts on long scan-in nets got other object ids. Detailed routing then differed, and so did the models (sign-off's rebuilt check fails). The router repeats from a byte-identical database (runs/abort_1r.rst). Why the ids come back in another order was not found (runs/abort_2r.rst). The signed-off layout is run abort-2's and rests on its one build.
- The ECO stage mends slew only in its SS sessions (flow/eco.tcl), and nothing in the flow checks slew at FF. In run abort-1r, 14 pins of one net of 86 loads, driven by a BUFx10 that placement inserted, read 0.327 ns at FF against 0.32 (0.311 ns at SS and TT), and sign-off's electrical check failed at both grades. In run abort-2 the worst slew is 0.3117 ns at FF; the flow is not mended here.
- The 1.1 GHz grade has little margin in run abort-2: +7.2 ps of setup at SS in sign-off, on lane 2's first coder (bypass_value_q to low_sum_q, the coder's first cycle). The byte stream's outputs read +14.7 ps, m_axis_tready +28.7 ps and the latent stream's input +44.9 ps against their budgets (runs/abort_2_port_slack.txt). Run abort-1 read +0.2 ps on lane 3's quantizer. A change to the flow or the RTL can take these negative.
- The ECO's hold-buffer session met DRT-1231 in runs 1g1-a and 1g1-b, on a pin of a net that no buffer touched, and routing that net again converged after about 30 minutes; run 1g1-c's 2 hold buffers routed in 10 minutes without it, and run abort-1's 6 in 8 minutes. Run abort-2 needed no hold buffer.
- Hold inside the block is +0.1 ps at FF in sign-off (run abort-2, shift mode, the input rst_cfg_n to the first stage of its synchronizer; +4.0 ps in functional mode, on the latent stream's input s_axis_tdata[18]). The ECO read that path at +1.6 ps, over its hold margin of 1.5 ps: its input delay, counted from a register's clock arrival, lands 1.5 ps later in the ECO's timing than in sign-off's. Flat timing of a chip has been seen to read hold inside a block 4 to 6 ps worse than the block alone, so the chip's flat timing, not analysed here, may find hold misses inside the block.
- The ready and valid outputs gated by the core reset (s_axis_tready, m_axis_tvalid) keep that gate. A local copy of the synchronizer's last stage fails sign-off's crossing check; in run 1g1-a they read +35.6 and +62.3 ps at SS at 909 ps after routing.
- The lanes' placement guide was tried (fences on each lane's column) and withdrawn: global placement diverged and legalization failed on 892 cells. Lanes 2 and 3 still sit partly under each other's SRAMs.
- Figures through the SRAMs rest on their typical-only views and are estimates. The Liberty models hold for a clk_core transition of 10 ps at the port, the AXI4-Lite ports' arcs count from clk_core, and the chip must read the -min models for hold (doc/integration.rst).
- The finishing stage's own report times SS and FF in one session (design review R5).
- Sign-off's mutant check counts the top-level bench alone and lists mutants 90, 97 and 106 as survivors of the release 1.1 RTL (all 30 of 30 and control 17 of 20 caught). The range coder's unit bench kills 90 and 97 (`make mutant-kills`); that they cannot occur inside lce rests on reasoning. 106 is proved equivalent, only for lane 1 and with the latent buffer fed by the real input unit.
- The bench does not check the output path's steady word rate or its latency, which the specification states.
- Sign-off notes that design.json's flow.sdc list names the shift SDC, which the functional mode does not list.
- Not analysed: the chip's grid over the block, dynamic IR drop and current density, scan capture (no test patterns), and flat timing of the block inside the chip.
