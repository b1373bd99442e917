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
     - Three lanes give 768 latents per 528 cycles, under the 1,490 per 1,000 cycles of 8K60, and leave record 3 of a beat without a lane.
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
