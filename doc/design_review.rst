=============================
Discovery-LCE design review
=============================

The plan was reviewed twice before design work, by reading it against the requirements and working concrete cases through it by hand. The first round found DR1 to DR7 and the second R1 to R5. Every fix is in *Discovery-LCE specification*. None of them relaxes a requirement.

The last column names the bench run (``+test=...`` of the top-level testbench) or the flow run that covers the case. Its state is given in the README's table of results.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The quantizer loop as first drawn (weight gating, compressor, 14-bit add, absolute value, theta carry, increment, hold, negate) needs about 913 ps at SS against about 815 ps available.
     - high
     - A = D + T and B = D + 15 - T are registered a stage early. The loop adds only the neighbour term, runs two 14-bit adds and a sign add side by side, and holds in parallel. About 14 levels, SLVT allowed.
     - Placed and routed slack of the loop at SS, TT and FF (flow reports). Bench runs random and extreme against the model.
   * - DR2
     - Three lanes give 768 latents per about 556 cycles, under the 1,490 per 1,000 cycles of 8K60, and leave record 3 of a beat without a lane.
     - medium
     - LANES is 4. The cell count corrects the planned size, not the lane count.
     - Bench run workload, figure latents_per_kcycle against the goal.
   * - DR3
     - Eight byte lengths need 96 bits and do not fit one trailer word. Null TKEEP bytes may be removed by infrastructure, which shifts the next group's bytes.
     - medium
     - Every word is full (zero padding after the flush), there is no TKEEP, and two trailer words on TDEST 8 carry the lengths, lambda, group length, end of frame, abort and sequence number.
     - Bench runs extreme and short, trailers compared with the model, and the model's decoder.
   * - DR4
     - A core reset alone in mid-group leaves words of a group without a trailer, and every later group of that substream is misaligned at the DMA.
     - medium
     - Discard up to TLAST after the reset, an abort pair first, a sequence number in every trailer, and a stated withdrawal of an offered word.
     - Bench run reset_core.
   * - DR5
     - In shift mode the functional clk_cfg edges {1 2 5} on a 10 ns master give 20 ns.
     - low
     - The shift SDC creates clk_cfg with edges {1 2 3}.
     - Sign-off timing in both modes.
   * - DR6
     - The divider's reset was not stated. Cleared by rst_core_n it would stop the configuration port during a core reset.
     - low
     - Only rst_cfg_n clears the divider, and its reset can never give two clk_cfg edges one clk_core cycle apart.
     - Bench runs reset_core, reset_cfg and reset_min (cfg_phase and an access in the first cycle after each reset).
   * - DR7
     - The register-to-register budget left out clock derate and skew, and the stock adder mapping of the coder's products misses the cycle.
     - medium
     - About 800 ps of logic inside a lane and 720 ps across the die, every crossing registered at both ends, hand-written radix-4 Booth products in carry-save form across the register.
     - Placed timing at SS within 5% of the period, then routed slack at every corner.
   * - R1
     - Resets that assert asynchronously reach flops with synchronous resets at any time. A divider flop that goes metastable can pass a short clk_cfg pulse to the theta flops, and a core reset during a table write can split an SRAM access over two cycles.
     - high
     - Both resets are synchronized at assertion as well as release, so no reset edge reaches a flop out of step with the clock. The SRAM's inputs all come from one register stage. The minimum reset length includes the synchronizer.
     - Sign-off crossings check (each reset pin reaches only a synchronizer). Bench run reset_min (resets at minimum length in each cycle of a clk_cfg transfer, tables unchanged afterwards).
   * - R2
     - A core reset between frames, while the last groups of frame N are coding, made the input discard all of frame N+1, a complete frame.
     - medium
     - An inside-frame flag that a core reset alone does not clear. Beats are discarded only when it is set.
     - Bench run reset_core (reset between frames, next frame coded exactly).
   * - R3
     - With m_axis stalled, the next group's second pass could code and emit words of group g+1 ahead of group g's trailer, which the DMA would count into g.
     - medium
     - A second pass starts only after the previous group's flushes and both trailer words are in the output FIFO.
     - Bench run random (a stall of thousands of cycles during a flush, order of trailers and words checked).
   * - R4
     - A core reset between the two trailer words leaves one TDEST 8 word, which a DMA reading trailers in pairs joins with the abort pair's first word, hiding the abort.
     - medium
     - The trailer is defined as the last two TDEST 8 words ending at TLAST, and the DMA discards any earlier TDEST 8 word since the previous TLAST.
     - Bench run reset_core (reset between the two trailer words with m_axis_tready low).
   * - R5
     - clk_cfg is stopped during its own reset, so the configuration flops see no edge while their reset is asserted and keep stale values and responses.
     - medium
     - The configuration logic's reset is held for four clk_core cycles (two clk_cfg edges) after the divider restarts, and the port stays closed until then.
     - Bench runs reset_cfg and reset_min (registers at reset values, no false BVALID or RVALID).

Closure findings
================

Reading the first signed-off design (run full-2b at commit 99a1729) against the specification's
targets gave six findings. Each is answered by a run record or a test; runs/closure_1.rst gives
the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - ID
     - Finding
     - Fix
     - Answered by
   * - C1
     - clk_core's insertion delay and skew at SS (417.3 ps and 106.2 ps) over the limits: balance
       pads carried every branch up to targets set by 80 um branches, single registers on a shared
       gate far from its group, and SRAM clock pins on branch nets; the split buffer cost a stage.
     - 40 um branches of six leaves, gate copies near far registers with their own scan-enable
       source, SRAM clocks on buffers of their own, gates sized by load, no split buffer, and
       balancing to one target (``flow/clock_tree.tcl``).
     - Run closure-1: clk_core 343.6 ps / 62.3 ps at SS, 268.6 / 41.7 at TT, 230.3 / 36.3 at FF (own clock check with sign-off's parasitics); the first sign-off run read 350.7 ps at SS, mended by the ECO's pad step (commit 15e2e75).
   * - C2
     - 12,360 hold buffers, most on scan inputs whose launch and capture sat on different branches,
       and on SRAM inputs.
     - Chains stitched again by leaf after the tree (``flow/restitch.tcl``); lane SRAMs clocked from
       their columns. ``scripts/hold_buffers.tcl`` counts them by class.
     - Run closure-1: 11,251 to 979 hold buffers at the clock stage on the same placement (scan
       5,726 to 175, SRAM 1,841 to 0); 1,290 hold buffers and 85,902 cells routed (12,360 and 102,383 in full-2b).
   * - C3
     - The ECO timed SS and FF in one session, where port budgets follow a reference register
       chosen for both corners: a port path read +0.2 ps where sign-off found -0.97 ps. It also had
       no way to add a hold buffer.
     - One corner a session with one extraction's SPEF (``flow/eco.tcl``), checks of each corner
       and mode (``flow/eco_checks.sh``), hold buffers routed on the routed database
       (``flow/eco_buffers.tcl``).
     - Run closure-1: sign-off's worst setup at SS (+4.928 ps) and hold at FF (+1.619 ps) equal the ECO's readings; at TT sign-off is within 1.2 ps. The hold-buffer session routed two buffers clean on a copy of the database.
   * - C4
     - The rtl check compared 568 registers of the quantizer's shift arrays by random runs only,
       since synthesis mapped them as memories of another row width.
     - ``read_slang --no-implicit-memories``; the ``[[retimed]]`` entry removed.
     - ``signoff run --only rtl`` on the new netlist: 6 of 6 items; run closure-1's whole sign-off.
   * - C5
     - Setup +2.2 ps at SS and hold +0.086 ps at FF, with paths through the SRAMs on typical-only
       views.
     - Closure with the ECO's margins (3.0 ps setup, 1.5 ps hold), each corner timed as sign-off
       times it.
     - Run closure-1: setup +4.9 ps at SS, hold +1.6 ps at FF, +11.7 ps at TT and +23.8 ps at SS in both modes, SIGNOFF PASS; the SRAM paths still rest on typical-only views.
   * - C6
     - No uninterrupted ``make signoff`` from an empty build folder had run.
     - Routing on twelve threads; fewer hold buffers.
     - Run closure-1c: ``make THREADS=6 signoff`` on a clean clone at commit 15e2e75, empty build
       folder and HOME, uninterrupted, 96 minutes, SIGNOFF PASS (27 passed, lock N/A) and every own
       check passing. The routing stage did not repeat closure-1's result exactly on twelve threads.

Release findings
================

Building the hand-off views and repeating the block from a clean clone gave five more findings.
runs/release_1.rst gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - ID
     - Finding
     - Fix
     - Answered by
   * - R1
     - The routed block did not repeat: closure-1 and closure-1c parted at the clock stage's
       hold step, where the mirroring pass flipped 24,710 cells in one run and 24,709 in the
       other. Liberty models written from the two routed blocks differed by up to 48 ps, so no
       committed model could equal a rebuilt one.
     - No mirroring pass after hold repair (``flow/cts.tcl``).
     - Two runs of the hold step from one database gave byte-identical databases. Run release-1,
       from a clean clone, matched run release-1a from the clock stage on, and its five views
       equalled the committed ones byte for byte.
   * - R2
     - The hold-buffer session met its first real endpoint (-1.07 ps at FF on a scan input) and
       stopped in fill, since the RVT registers of the hold swaps need RVT fill.
     - RVT fillers and decaps in the hold-buffer session and the finishing stage.
     - Run release-1a: one buffer inserted and routed with no violation.
   * - R3
     - Routing the hold buffers moves neighbouring wires, and no timing was read after it.
     - A second round of the ECO's sessions on the buffered database, which stops the stage if an
       endpoint is still listed for a buffer (``flow/pnr.mk``).
     - Run release-1a: the second round found nothing to swap (hold at FF +1.92 ps, setup at SS
       +9.55 ps).
   * - R4
     - write_timing_model gives no arc against a generated clock, so the AXI4-Lite ports had none,
       and its output arcs carry only the longest path, which would read hold from an output up to
       290 ps late at the chip.
     - The models are written with clk_core alone (``flow/constraints/lce_view.sdc``), and -min
       models carry the shortest clock to output (``flow/views.tcl``).
     - ``scripts/check_views.sh``: every port slack of each model within 2 ps of the block.
   * - R5
     - The finishing stage's report times SS and FF in one session and reads -1.2 ps of hold at FF
       on a clk_cfg to clk_core path, where one corner alone reads +1.92 ps.
     - Not changed. The ECO and sign-off time one corner a session; the stage's report is for
       orientation only.
     - Runs release-1a and release-1: sign-off reads +1.9 ps of hold at FF, as the ECO did.

1.1 GHz grade findings
======================

The plan for the 1.1 GHz grade was read against release-1's slack survey at 909 ps, which gave five
findings. runs/grade_1g1.rst gives the survey and the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - ID
     - Finding
     - Fix
     - Answered by
   * - G1
     - At full rate a coder has no idle cycle, so nothing of its update can be registered a cycle
       early for free. range to range is one two-cycle loop, which failed by up to 81 ps at SS at
       909 ps, 234 ps of it in the fanout buffers of one control register.
     - low and range are stored as added, with their byte shift as one-hot selects copied for each
       operand mux. Separate operand muxes and Booth encoders for the two products, the byte release a
       cycle after the adds, and one more cycle for a bypass step's range shift (commit f3511f7).
     - Trial 1g1-t1: both coder cycles at least +40.5 ps at SS on the placed database. Locked bench
       15 of 15, 1,803 latents per 1,000 cycles (1,809 before). Run 1g1-b: sign-off's setup at 909 ps
       +1.8 ps at SS, and sign-off's rtl check failed on the freq product's carry-save pairs, because
       synthesis folded the two bypass operand selects into one flop; they are separate registers since
       commit 0cfadbe. Run 1g1-c: rtl passes, setup +9.6 ps at SS at 909 ps, coder cycles at least
       +16.2 ps.
   * - G2
     - Every clk_core port path loses 91 ps at 909 ps. The survey found the latent stream's input,
       s_axis_tready, the byte stream, m_axis_tready and scan_out failing by 36 to 72 ps.
     - Port-driven enables stay muxes rather than clock gates, whose clock comes about 180 ps before
       the flops' (commit 6649c14). Scan chains end by their scan_out pins (commit 7e822d7). The two
       ready and valid outputs gated by the core reset were left as they are; a local copy of the
       synchronizer's last stage failed sign-off's crossing check.
     - Runs 1g1-b and 1g1-c: every setup check passes at 909 ps in sign-off; in run 1g1-c the port
       groups read +9.0 ps (latent stream in) to +35.2 ps (s_axis_tready) at SS (runs/grade_1g1.rst).
       The reset-gated outputs stay as they are, listed in the README.
   * - G3
     - One more row step of the die goes over the locked die-area goal.
     - The floorplan holds release 1.0's 447 rows and 313.2 x 125.28 um and stops when the starting
       utilization leaves 53 to 55%.
     - Trial 1g1-t1 at 53.88%, run 1g1-b at 54.09%, run 1g1-c at 54.17%; a netlist with 1,000 extra BUFx24 cells stops the floorplan at 55.26%. Sign-off's die-area goal.
   * - G4
     - The locked pending row ``*`` would let a function check be listed as open.
     - No function check of either name is listed in signoff/pending. The coder's mutant kills were
       drawn again from the new RTL (survivors 90 and 97 killed by its unit bench).
     - ``make ci``: sign-off's bench, coverage and mutants pass, and ``make mutant-kills`` kills both.
   * - G5
     - Between runs HEAD's build inputs differ from the signed-off commit's.
     - The README names the commit that each figure comes from, and build-input changes land with a
       whole run's records.
     - README, table of results.
