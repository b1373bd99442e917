====================================
Trial netlist: synthesis and placement
====================================

The first full RTL (four lanes, nine SRAMs) was synthesized and placed three times on 22 December 2026, with ``make place``. All three runs used the full design. Each changed one thing that the previous one's timing report pointed at.

Synthesis
=========

Yosys (read_slang, flat, LVT only, Kogge-Stone adders, 200 clock gates on ICGx1, every flop DFFHQNx1) gave 83,119 cells and 19,738 um2 with the SRAMs (about 10,600 um2 of standard cells) in about 6.5 minutes. Of these, 12,942 are flip-flops. The plan had assumed 50,000 cells and 6,000 um2 of logic. The eight range coders take about 4,200 cells each, and the lanes about 4,000 each, most of it token FIFOs, the word FIFO and the theta row. The planned size is corrected to these figures, and the core is sized from them: 303.6 um by 121.5 um at 54.4% starting utilization.

ABC put 32% of the range coder's cells into SLVT when SLVT was offered, over the limit of 28%, so synthesis is LVT only and SLVT comes only from placement repair (0.2% of cells).

Runs
====

trial-1 (commit 4800819, in a scratch build)
   clk_core WNS -236.6 ps and clk_cfg -314.1 ps. Between registers the worst slack was +2.6 ps. The two misses were outputs gated by a reset: ``m_axis_tvalid`` was ``valid & ~rst_core`` with the synchronizer at the southwest corner and the port on the east edge, and the AXI4-Lite handshake outputs were gated by clk_core reset flops with 1,100 ps of clk_cfg output delay, a path of one clk_core cycle that no placement can meet.

   Fix: the configuration port is now closed by a flop in the divider that changes only on a clk_core edge after which clk_cfg has no edge for a cycle. A k-induction proof (``make formal``) shows this, and the SDC gives its paths to clk_cfg two cycles of setup with that reason.

trial-2 (commit 148ec7c)
   clk_core WNS -24.7 ps, clk_cfg -282.0 ps. The closure flop's exception had no effect, because the SDC was read before the scan swap, which replaces every flop by a new instance.

   Fix: the SDC is read after the swap.

trial-3 (commit ccbcf53)
   clk_core WNS +0.2 ps and TNS 0, clk_cfg WNS +362.3 ps. 85,015 placed cells, 12,178 um2, 58.2% utilization after repair, 0.2% SLVT, no macro keep-out violated, 16 chains (one of 144 registers on clk_cfg, fifteen of 852 or 853 on clk_core). The placer's last routing overflow estimate was 8.5 on 133 tiles (0.11%). The worst endpoint was ``m_axis_tvalid`` before repair (-418 ps after global placement), which repair buffered to within the period.

trial-4 (commit 616f361, the CI run on a clean checkout)
   clk_core WNS -124.8 ps, TNS -351.0 ps, clk_cfg +344.4 ps, 87,622 placed cells. The RTL differed from trial-3 only by the reset of m_axis_tdest and m_axis_tlast and the gating of ENABLE by the configuration reset. Every failing endpoint starts at ``u_rst_core.u_sync.stage2_q_reg``: m_axis_tvalid on the east edge (-124.8 ps), then about 80 flops in the lanes (-20 to -26 ps). The synchronized core reset reaches about 13,000 flops and both stream ports in one cycle from the southwest corner, and trial-3 met it only by a few picoseconds. The fix is structural: register the reset once more in each unit, at equal depth, and let the port gating use the local copies, with the specification's reset timing restated by one cycle.

Loop paths of trial-3, by the project's loop-slack script, at SS, TT and FF with ideal clocks (runs/trial_loop_slack.txt):

.. list-table::
   :header-rows: 1

   * - Path
     - Worst setup SS (ps)
     - Worst hold FF (ps)
   * - Quantizer loop, lanes 0 to 3
     - +106.3 (lane 0)
     - +43.3 (lane 1)
   * - Coder update, first cycle, eight coders
     - +0.2 (lane 2, coder 0)
     - +28.6 (lane 3, coder 0)
   * - Coder update, second cycle
     - +7.8 (lane 2, coder 0)
     - +33.5 (lane 0, coder 0)

Trial-3 meets the trial bar (worst clk_core setup no worse than -50 ps); trial-4, at the later commit, misses it on the reset distribution. The early sign-off run on the placed database (``signoff run --early``) passes lock, placement (taps), exceptions, constrained and sdc in both modes.

What was not checked
====================

- Hold, clock tree, routing and every sign-off check after placement. The SRAM hold figure of the plan (about 50 ps a pin) is still open.
- The loop figures named ``loop_laneN`` in the flow's own placement summary measure a position counter of the lane, not the quantizer loop. The project's loop-slack script, which finds the loop register ``q_q``, gives the figures above.
- The coder update has almost no setup margin at SS before the clock tree. Clock skew inside a lane will decide it at routing.
