// Proof that mutant 030 of lce_range_coder changes no output
module range_coder_030 (
  input logic        clk_core,
  input logic        rst_core,
  input logic        sym_valid,
  input logic [15:0] cdf,
  input logic [15:0] freq,
  input logic [3:0]  esc_len,
  input logic [14:0] esc_bits,
  input logic        flush,
  input logic        byte_ready
);

  logic        original_sym_ready;
  logic        original_byte_valid;
  logic [7:0]  original_byte_data;
  logic        original_flush_done;
  logic [11:0] original_byte_count;
  logic        mutant_sym_ready;
  logic        mutant_byte_valid;
  logic [7:0]  mutant_byte_data;
  logic        mutant_flush_done;
  logic [11:0] mutant_byte_count;

  lce_range_coder original (
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .sym_valid  (sym_valid),
    .sym_ready  (original_sym_ready),
    .cdf        (cdf),
    .freq       (freq),
    .esc_len    (esc_len),
    .esc_bits   (esc_bits),
    .flush      (flush),
    .byte_valid (original_byte_valid),
    .byte_data  (original_byte_data),
    .byte_ready (byte_ready),
    .flush_done (original_flush_done),
    .byte_count (original_byte_count)
  );

  lce_range_coder_mutant mutant (
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .sym_valid  (sym_valid),
    .sym_ready  (mutant_sym_ready),
    .cdf        (cdf),
    .freq       (freq),
    .esc_len    (esc_len),
    .esc_bits   (esc_bits),
    .flush      (flush),
    .byte_valid (mutant_byte_valid),
    .byte_data  (mutant_byte_data),
    .byte_ready (byte_ready),
    .flush_done (mutant_flush_done),
    .byte_count (mutant_byte_count)
  );

  // outputs
  always_comb begin
    assert (original_sym_ready == mutant_sym_ready);
    assert (original_byte_valid == mutant_byte_valid);
    assert (original_byte_data == mutant_byte_data);
    assert (original_flush_done == mutant_flush_done);
    assert (original_byte_count == mutant_byte_count);
  end

  // every register but range
  always_comb begin
    assert (original.low_q == mutant.low_q);
    assert (original.cache_q == mutant.cache_q);
    assert (original.pending_q == mutant.pending_q);
    assert (original.count_q == mutant.count_q);
    assert (original.step_valid_q == mutant.step_valid_q);
    assert (original.step_kind_q == mutant.step_kind_q);
    assert (original.step_shift_q == mutant.step_shift_q);
    assert (original.step_end_q == mutant.step_end_q);
    assert (original.low_sum_q == mutant.low_sum_q);
    assert (original.low_carry_q == mutant.low_carry_q);
    assert (original.range_sum_q == mutant.range_sum_q);
    assert (original.range_carry_q == mutant.range_carry_q);
    assert (original.bypass_left_q == mutant.bypass_left_q);
    assert (original.bypass_value_q == mutant.bypass_value_q);
    assert (original.bypass_width_q == mutant.bypass_width_q);
    assert (original.bypass_value2_q == mutant.bypass_value2_q);
    assert (original.bypass_width2_q == mutant.bypass_width2_q);
    assert (original.flush_left_q == mutant.flush_left_q);
    assert (original.flushing_q == mutant.flushing_q);
    assert (original.run_left_q == mutant.run_left_q);
    assert (original.run_carry_q == mutant.run_carry_q);
    assert (original.tail_valid_q == mutant.tail_valid_q);
    assert (original.tail_q == mutant.tail_q);
    assert (original.run_end_q == mutant.run_end_q);
    assert (original.internal_step == mutant.internal_step);
    assert (original.internal_bypass == mutant.internal_bypass);
  end

  // The mutant sets range to all ones after the first flush step instead of the last. No flush step reads
  // range, so the two may differ only inside the flush, with the mutant at all ones.
  logic flush_window;

  assign flush_window = (original.flush_left_q != 2'd0)
                      | (original.step_valid_q & (original.step_kind_q == 2'd2) & original.step_end_q);

  always_comb begin
    assert ((original.range_q == mutant.range_q) | (flush_window & (mutant.range_q == 32'hFFFF_FFFF)));
  end

  // The proof script drives the mutant's product trees from the original's, which is exact whenever their
  // operands agree. They are registered only on a step load, where this checks that they do.
  always_comb begin
    if (mutant.step_load) begin
      assert (original.operand == mutant.operand);
      assert (original.mult_cdf == mutant.mult_cdf);
      assert (original.mult_freq == mutant.mult_freq);
    end
  end

  // flush sequence of the original
  always_comb begin
    assert (!(original.step_valid_q & (original.step_kind_q == 2'd2) & !original.step_end_q)
            | (original.flush_left_q != 2'd0));
    assert ((original.flush_left_q == 2'd0)
            | (!original.sym_ready & !original.internal_bypass & (original.bypass_left_q == 2'd0)));
    assert ((original.flush_left_q == 2'd0) | !original.step_valid_q | (original.step_kind_q == 2'd2));
    assert (!original.step_valid_q | (original.step_kind_q != 2'd3));
    assert (!original.step_valid_q | (!original.sym_ready & !original.internal_step & !original.internal_bypass));
    assert (!original.sym_ready | ((original.bypass_left_q == 2'd0) & (original.flush_left_q == 2'd0) & !original.flushing_q));
    assert (original.bypass_left_q != 2'd3);
  end

endmodule
