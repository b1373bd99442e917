==================
Discovery-LCE runs
==================

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV, the SDC's uncertainty,
scan flops and clock gates in, ideal clocks and parasitics estimated from placement, unless the row says otherwise.
WNS and TNS are of clk_core; clk_cfg is in the record. Area is standard-cell area after the stage. Figures that
include SRAM timing rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 9 9 8 9 8 11 20

   * - Run
     - Stage reached
     - Commit
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial-1
     - placement
     - 4800819
     - -236.6
     - -236.6
     - not run
     - not run
     - not run
     - 12,094
     - trial_netlist.rst (first full netlist; reset-gated outputs missed)
   * - trial-2
     - placement
     - 148ec7c
     - -24.7
     - -24.7
     - not run
     - not run
     - not run
     - 12,178
     - trial_netlist.rst (closure flop exception lost at the scan swap)
   * - trial-3
     - placement
     - ccbcf53
     - +0.2
     - 0.0
     - not run
     - not run
     - not run
     - 12,178
     - trial_netlist.rst
   * - trial-4
     - placement
     - 616f361
     - -124.8
     - -351.0
     - not run
     - not run
     - not run
     - 12,499
     - trial_netlist.rst (clean-checkout CI run; the core reset's one-cycle spread misses)
   * - place-5
     - placement
     - 4115789
     - +1.8
     - 0.0
     - not run
     - 0
     - not run
     - 12,464
     - full_pass.rst (reset synchronizers at the centre of their loads; 2.5:1 die)
   * - full-1
     - GDS, whole sign-off
     - cbc445e
     - -10.0 (signoff, SS)
     - -39.5
     - -11.0 (shift FF)
     - 0
     - see record
     - 13,719
     - full_pass.rst (SIGNOFF FAIL; SRAMs clocked behind clock gates)
   * - full-2
     - GDS, sign-off run not ended
     - 43a0380
     - +2.2 (eco, SS)
     - 0.0
     - -5.2 (FF)
     - 0
     - not reached
     - 13,779
     - full_pass_2.rst (ports buffered, shift hold, ECO by threshold swaps; lvs loses 9 M2 wires)
   * - full-2b
     - whole sign-off, SIGNOFF PASS
     - 99a1729
     - +2.2 (SS)
     - 0.0
     - +0.1 (FF)
     - 0
     - 0 (sign-off drc and routing)
     - 13,779
     - full_pass_2b.rst (full-2's routing; ECO applied to the routed database with the router's patches, RVT register for the last hold miss, stream filter; own clock check misses at SS)
   * - tree trial
     - ECO and finishing
     - not committed
     - +2.2 (eco, SS)
     - 0.0
     - +0.2 (FF)
     - 0
     - 0 router violations
     - 13,487
     - full_pass_2b.rst, Trial tree (branches at most 40 um, gate copies for far registers; clk_core SS 349.0 ps / 58.5 ps; one slew violation on the copies' tie net)
   * - closure-1 (first route)
     - global route, stopped
     - 433d493
     - -132.2 (grt, SS)
     - -3,838.9
     - -27.6 (grt, FF)
     - 0
     - not reached
     - not read
     - closure_1.rst, Placement (routability-driven placement spread lane 3's quantizer loop over 60 um)
   * - closure-1
     - whole sign-off twice, SIGNOFF PASS
     - dcf3b47, 15e2e75
     - +4.9 (SS)
     - 0.0
     - +1.6 (FF)
     - 0
     - 0 (sign-off drc and routing)
     - 12,555
     - closure_1.rst (tree, scan order by leaf, timing-driven placement, one-corner ECO; first sign-off run: clk_core 350.7 ps at SS, second: 343.6 ps, every own check passes)
   * - closure-1c
     - clean clone, one uninterrupted make signoff, SIGNOFF PASS
     - 15e2e75
     - +8.2 (SS)
     - 0.0
     - +3.0 (FF)
     - 0
     - 0 (sign-off drc and routing)
     - 12,555
     - closure_1.rst, Clean rebuild (96 minutes from an empty build folder; routing did not repeat closure-1's exactly on twelve threads)
   * - release-1a
     - whole sign-off, all but rebuilt (views not yet committed)
     - 419c05b to 8af49e1
     - +9.6 (SS)
     - 0.0
     - +1.9 (FF)
     - 0
     - 0 (sign-off drc and routing)
     - 12,557
     - release_1.rst (no mirroring after hold repair, views and their check, RVT fill and a second ECO round after one hold buffer; the committed views)
   * - release-1
     - clean clone, make signoff with the release bars
     - 8af49e1
     - +9.6 (SS)
     - 0.0
     - +1.9 (FF)
     - 0
     - 0 (sign-off drc and routing)
     - 12,557
     - release_1.rst, Run release-1 (140 minutes from an empty build folder; SIGNOFF PASS with the release bars, 30 passed; identical to release-1a from the clock stage on (clock-stage databases, routed and final DEFs, views))
   * - survey-1g1
     - timing only, release-1's final database at 909 ps
     - 8af49e1
     - -81.4 (SS)
     - 
     - +15.1 (FF, coder groups)
     - 
     - 
     - 12,557
     - grade_1g1.rst, Slack survey (1,183 of 26,856 ends failing at SS)
   * - 1g1-t1
     - placement at 909 ps, ideal clocks
     - f3511f7
     - +3.4
     - 0.0
     - not run
     - not run
     - not run
     - 11,987
     - grade_1g1.rst, Trial placement (coder cycles at least +40.5 ps)
   * - 1g1-a
     - ECO, stopped in the hold-buffer session (DRT-1231)
     - 98d1bc9
     - +5.8 (SS, routed, extracted)
     - 0.0
     - +5.9 (FF)
     - 0
     - 0 (router)
     - 12,505
     - grade_1g1.rst, Run 1g1-a (port-driven clock gate enable -15.1 ps in the ECO's own timing)
   * - 1g1-b
     - clean clone, make signoff (lce); lce-1g1 sign-off beside it
     - 9450598
     - +1.8 (SS, 909 ps); +92.8 (SS, 1,000 ps)
     - 0.0
     - +1.5 (FF)
     - 0
     - 0 (sign-off drc and routing)
     - 12,545
     - grade_1g1.rst, Run 1g1-b (SIGNOFF FAIL at both grades on rtl, electrical and rebuilt, and on power and ir at 909 ps)
   * - 1g1-c
     - clean clone, make signoff (both names side by side)
     - 0cfadbe
     - +9.6 (SS, 909 ps); +100.6 (SS, 1,000 ps)
     - 0.0
     - +1.6 (FF)
     - 0
     - 0 (sign-off drc and routing)
     - 12,588
     - grade_1g1.rst, Run 1g1-c (SIGNOFF FAIL at both grades on rebuilt alone; every own check passed)
   * - 1g1-d
     - clean clone, make signoff with --release (both names)
     - b100c42
     - +5.1 (SS, 909 ps); +96.1 (SS, 1,000 ps)
     - 0.0
     - +1.8 (FF)
     - 0
     - 0 (sign-off drc and routing)
     - 12,588
     - grade_1g1.rst, Release run (SIGNOFF FAIL at both grades on rebuilt alone: one cell's mirroring at placement did not repeat)
   * - abort-1
     - clean clone, make views, then make signoff on the committed views (both names)
     - ca93db6 (views 46071c2)
     - +0.2 (SS, 909 ps); +91.2 (SS, 1,000 ps)
     - 0.0
     - +0.9 (FF)
     - 0
     - 0 (sign-off drc and routing)
     - 12,574
     - abort_1.rst (SIGNOFF PASS at both grades; clk_core skew over all sinks open in signoff/pending)
   * - abort-1r
     - clean clone, make signoff with --release (both names), on another machine
     - aeb431d
     - +0.3 (SS, 909 ps); +91.3 (SS, 1,000 ps)
     - 0.0
     - +1.0 (FF)
     - 0
     - 0 (sign-off drc and routing)
     - 12,574
     - abort_1r.rst (SIGNOFF FAIL at both grades on rebuilt and electrical: the layout first differs after detailed routing, and one net is 7 ps over the slew limit at FF)
   * - abort-2
     - clean clone, make views, then make signoff on the committed views (both names)
     - d94eea6 (views b9fb72e)
     - +7.2 (SS, 909 ps); +98.2 (SS, 1,000 ps)
     - 0.0
     - +0.1 (FF, shift mode)
     - 0
     - 0 (sign-off drc and routing)
     - 12,547
     - abort_2.rst (SIGNOFF PASS at both grades; clk_core skew over all sinks open in signoff/pending)
   * - abort-2r
     - clean clone, make signoff with --release (both names), on the machine of run abort-2
     - 1abaa05
     - +7.9 (SS, 909 ps); +98.9 (SS, 1,000 ps)
     - 0.0
     - +3.9 (FF)
     - 0
     - 0 (sign-off drc and routing)
     - 12,547
     - abort_2r.rst (SIGNOFF FAIL at both grades on rebuilt alone: the tree stage numbered its new buffers differently, and detailed routing then differed)
