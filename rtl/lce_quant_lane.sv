// Quantizer lane: takes the records of one lane from its latent buffer, quantizes them against the left
// neighbour in a one-cycle loop, forms the symbol and its escape, and reads the CDF entry. In the first pass
// the entries go to the bit-cost estimator, in the second they become tokens for the lane's two coders.
// The front issues an item only when every later stage has room for it, so nothing behind the front ever
// stalls and the loop register updates exactly once per record.
module lce_quant_lane (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         pass_start,
  input  logic         pass_coding,
  input  logic [8:0]   pass_count,
  input  logic         pass_first,
  input  logic [127:0] theta_row,
  output logic         lane_done,
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  output logic         word_credit,
  output logic         cdf_valid,
  output logic [9:0]   cdf_index,
  input  logic [15:0]  entry_cdf,
  input  logic [15:0]  entry_freq,
  output logic         cost_clear,
  output logic         cost_valid,
  output logic [3:0]   cost_esc_len,
  output logic         sym0_valid,
  input  logic         sym0_ready,
  output logic [15:0]  sym0_cdf,
  output logic [15:0]  sym0_freq,
  output logic [3:0]   sym0_esc_len,
  output logic [14:0]  sym0_esc_bits,
  output logic         sym0_flush,
  output logic         sym1_valid,
  input  logic         sym1_ready,
  output logic [15:0]  sym1_cdf,
  output logic [15:0]  sym1_freq,
  output logic [3:0]   sym1_esc_len,
  output logic [14:0]  sym1_esc_bits,
  output logic         sym1_flush
);

  // Word FIFO depth matches the credit count of the latent buffer. Token FIFO depth covers the six cycles
  // from issue to the FIFO plus the coder's every-other-cycle acceptance.
  localparam int WORD_DEPTH  = 4;
  localparam int TOKEN_DEPTH = 5;
  localparam int TOKEN_BITS  = 45;

  // x + y + z + ci0 + ci1 as one row of full adders and one carry-propagate add
  function automatic logic [13:0] add3(input logic [13:0] x,
                                       input logic [13:0] y,
                                       input logic [13:0] z,
                                       input logic        ci0,
                                       input logic        ci1);
    logic [13:0] sum;
    logic [12:0] carry;
    sum   = x ^ y ^ z;
    carry = (x[12:0] & y[12:0]) | (x[12:0] & z[12:0]) | (y[12:0] & z[12:0]);
    return 14'(({sum, ci1} + {carry, ci0, ci1}) >> 1);
  endfunction

  // pass registers
  logic         start_q;
  logic         active_q;
  logic         coding_q;
  logic         first_q;
  logic [127:0] theta_q;
  logic [8:0]   pos_q;
  logic [8:0]   records_left_q;
  logic [1:0]   flush_left_q;

  always_ff @(posedge clk_core) begin
    if (pass_start) begin
      coding_q <= pass_coding;
      first_q  <= pass_first;
      theta_q  <= theta_row;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      start_q    <= 1'b0;
      cost_clear <= 1'b0;
    end else begin
      start_q    <= pass_start;
      cost_clear <= pass_start;
    end
  end

  // word FIFO from the latent buffer
  logic [WORD_DEPTH-1:0]       word_fill_q;
  logic [63:0]                 word_q [WORD_DEPTH];
  logic                        word_pop;
  logic [WORD_DEPTH-1:0]       word_fill_shift;
  logic [WORD_DEPTH-1:0]       word_put;

  always_comb begin
    for (int i = 0; i < WORD_DEPTH; i++) begin
      if (word_pop) begin
        word_fill_shift[i] = (i < WORD_DEPTH - 1) ? word_fill_q[(i + 1) % WORD_DEPTH] : 1'b0;
      end else begin
        word_fill_shift[i] = word_fill_q[i];
      end
    end
    for (int i = 0; i < WORD_DEPTH; i++) begin
      word_put[i] = word_valid && !word_fill_shift[i] && (i == 0 || word_fill_shift[(i + WORD_DEPTH - 1) % WORD_DEPTH]);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < WORD_DEPTH; i++) begin
      if (word_put[i]) begin
        word_q[i] <= word_data;
      end else if (word_pop && i < WORD_DEPTH - 1) begin
        word_q[i] <= word_q[(i + 1) % WORD_DEPTH];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      word_fill_q <= '0;
      word_credit <= 1'b0;
    end else begin
      word_fill_q <= word_fill_shift | word_put;
      word_credit <= word_pop;
    end
  end

  // coder credits
  logic [2:0] credit0_q;
  logic [2:0] credit1_q;
  logic       issue0;
  logic       issue1;
  logic       take0;
  logic       take1;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      credit0_q <= 3'(TOKEN_DEPTH);
      credit1_q <= 3'(TOKEN_DEPTH);
    end else begin
      credit0_q <= credit0_q - 3'(issue0) + 3'(take0);
      credit1_q <= credit1_q - 3'(issue1) + 3'(take1);
    end
  end

  // front
  logic        parity;
  logic        credit_ok;
  logic        more_records;
  logic        last_record;
  logic        issue_record;
  logic        issue_flush;
  logic        issue_last;
  logic [31:0] record;

  assign parity       = pos_q[0];
  assign credit_ok    = !coding_q || (parity ? (credit1_q != 3'd0) : (credit0_q != 3'd0));
  assign more_records = records_left_q != 9'd0;
  assign last_record  = records_left_q == 9'd1;
  assign issue_record = active_q && more_records && word_fill_q[0] && credit_ok;
  assign issue_flush  = active_q && !more_records && credit_ok;
  assign issue_last   = coding_q ? (issue_flush && flush_left_q == 2'd1) : (issue_record && last_record);
  assign word_pop     = issue_record && (parity || last_record);
  assign issue0       = (issue_record || issue_flush) && coding_q && !parity;
  assign issue1       = (issue_record || issue_flush) && coding_q && parity;
  assign record       = parity ? word_q[0][63:32] : word_q[0][31:0];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      active_q       <= 1'b0;
      pos_q          <= '0;
      records_left_q <= '0;
      flush_left_q   <= '0;
    end else if (pass_start) begin
      active_q       <= 1'b1;
      pos_q          <= '0;
      records_left_q <= pass_count;
      flush_left_q   <= 2'd2;
    end else begin
      if (issue_last) begin
        active_q <= 1'b0;
      end
      if (issue_record || issue_flush) begin
        pos_q <= pos_q + 9'd1;
      end
      if (issue_record) begin
        records_left_q <= records_left_q - 9'd1;
      end
      if (issue_flush) begin
        flush_left_q <= flush_left_q - 2'd1;
      end
    end
  end

  // precompute
  logic [13:0] latent;
  logic [13:0] mean_inv;
  logic [4:0]  bucket;
  logic [3:0]  theta;
  logic        zero_left;
  logic        p_valid_q;
  logic        p_flush_q;
  logic        p_last_q;
  logic        p_parity_q;
  logic [4:0]  p_bucket_q;
  logic [1:0]  p_weight_q;
  logic [13:0] p_a_q;
  logic [13:0] p_b_q;
  logic [13:0] p_d_q;

  assign latent    = {{2{record[11]}}, record[11:0]};
  assign mean_inv  = ~{{2{record[23]}}, record[23:12]};
  assign bucket    = record[28:24];
  assign theta     = theta_q[{bucket, 2'b00} +: 4];
  assign zero_left = record[29] || (first_q && pos_q == 9'd0);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      p_valid_q <= 1'b0;
      p_flush_q <= 1'b0;
      p_last_q  <= 1'b0;
    end else begin
      p_valid_q <= issue_record;
      p_flush_q <= issue_flush;
      p_last_q  <= issue_last;
    end
  end

  always_ff @(posedge clk_core) begin
    p_parity_q <= parity;
    p_bucket_q <= bucket;
    p_weight_q <= zero_left ? 2'd0 : record[31:30];
    p_a_q      <= add3(latent, mean_inv, {10'd0, theta}, 1'b1, 1'b0);
    p_b_q      <= add3(latent, mean_inv, {10'd0, ~theta}, 1'b1, 1'b0);
    p_d_q      <= add3(latent, mean_inv, 14'd0, 1'b1, 1'b0);
  end

  // Quantizer loop. The neighbour term enters as -8q - 1 and -4q - 1 (inverted q with ones shifted in)
  // plus the two weight bits as carry-ins, so no negation of q sits in the loop.
  logic [8:0]  q_q;
  logic [8:0]  chain_q;
  logic [13:0] term8;
  logic [13:0] term4;
  logic [9:0]  q_up;
  logic [9:0]  q_down;
  logic        negative;
  logic [3:0]  up_unused;
  logic [3:0]  down_unused;
  logic [12:0] sign_unused;
  logic        hold_up;
  logic        hold_down;
  logic [8:0]  q_next;

  assign term8     = p_weight_q[1] ? {{2{~q_q[8]}}, ~q_q, 3'b111} : 14'd0;
  assign term4     = p_weight_q[0] ? {{3{~q_q[8]}}, ~q_q, 2'b11} : 14'd0;
  assign {q_up, up_unused}       = add3(p_a_q, term8, term4, p_weight_q[1], p_weight_q[0]);
  assign {q_down, down_unused}   = add3(p_b_q, term8, term4, p_weight_q[1], p_weight_q[0]);
  assign {negative, sign_unused} = add3(p_d_q, term8, term4, p_weight_q[1], p_weight_q[0]);
  assign hold_up   = $signed(q_up) > 10'sd255;
  assign hold_down = $signed(q_down) < -10'sd255;

  always_comb begin
    if (negative) begin
      q_next = hold_down ? 9'h101 : q_down[8:0];
    end else begin
      q_next = hold_up ? 9'h0FF : q_up[8:0];
    end
  end

  // The chain register keeps the q left by the last second pass, and both passes of the next group start from it.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      q_q     <= '0;
      chain_q <= '0;
    end else begin
      if (p_valid_q) begin
        q_q <= q_next;
      end else if (start_q && coding_q) begin
        q_q <= chain_q;
      end
      if (start_q && !coding_q) begin
        chain_q <= q_q;
      end
    end
  end

  logic       l_valid_q;
  logic       l_flush_q;
  logic       l_last_q;
  logic       l_parity_q;
  logic [4:0] l_bucket_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      l_valid_q <= 1'b0;
      l_flush_q <= 1'b0;
      l_last_q  <= 1'b0;
    end else begin
      l_valid_q <= p_valid_q;
      l_flush_q <= p_flush_q;
      l_last_q  <= p_last_q;
    end
  end

  always_ff @(posedge clk_core) begin
    l_parity_q <= p_parity_q;
    l_bucket_q <= p_bucket_q;
  end

  // symbol and escape
  logic [7:0] magnitude;
  logic       escape;
  logic [4:0] symbol;
  logic [7:0] escape_value;
  logic [2:0] escape_order;

  assign magnitude    = q_q[8] ? 8'(-q_q) : q_q[7:0];
  assign escape       = magnitude >= 8'd15;
  assign escape_value = escape ? magnitude - 8'd14 : 8'd0;

  always_comb begin
    if (escape) begin
      symbol = q_q[8] ? 5'd0 : 5'd30;
    end else begin
      symbol = q_q[4:0] + 5'd15;
    end
    escape_order = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (escape_value[i]) begin
        escape_order = 3'(i);
      end
    end
  end

  logic       s_valid_q;
  logic       s_flush_q;
  logic       s_last_q;
  logic       s_parity_q;
  logic [7:0] s_value_q;
  logic [3:0] s_length_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cdf_valid <= 1'b0;
      s_valid_q <= 1'b0;
      s_flush_q <= 1'b0;
      s_last_q  <= 1'b0;
    end else begin
      cdf_valid <= l_valid_q;
      s_valid_q <= l_valid_q;
      s_flush_q <= l_flush_q;
      s_last_q  <= l_last_q;
    end
  end

  always_ff @(posedge clk_core) begin
    cdf_index  <= {l_bucket_q, symbol};
    s_parity_q <= l_parity_q;
    s_value_q  <= escape_value;
    s_length_q <= escape ? {escape_order, 1'b1} : 4'd0;
  end

  // Delay to the entry. The CDF lookup registers its SRAM inputs, reads, and registers the entry,
  // so the escape fields wait three cycles.
  logic [1:0] d_valid_q;
  logic [1:0] d_flush_q;
  logic [1:0] d_last_q;
  logic [1:0] d_parity_q;
  logic [7:0] d_value_q [2];
  logic [3:0] d_length_q [2];
  logic       e_valid_q;
  logic       e_flush_q;
  logic       e_last_q;
  logic       e_parity_q;
  logic [7:0] e_value_q;
  logic [3:0] e_length_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      d_valid_q  <= '0;
      d_flush_q  <= '0;
      d_last_q   <= '0;
      e_valid_q  <= 1'b0;
      e_flush_q  <= 1'b0;
      e_last_q   <= 1'b0;
      cost_valid <= 1'b0;
    end else begin
      d_valid_q  <= {d_valid_q[0], s_valid_q};
      d_flush_q  <= {d_flush_q[0], s_flush_q};
      d_last_q   <= {d_last_q[0], s_last_q};
      e_valid_q  <= d_valid_q[1];
      e_flush_q  <= d_flush_q[1];
      e_last_q   <= d_last_q[1];
      cost_valid <= d_valid_q[1] && !coding_q;
    end
  end

  always_ff @(posedge clk_core) begin
    d_parity_q    <= {d_parity_q[0], s_parity_q};
    d_value_q[0]  <= s_value_q;
    d_value_q[1]  <= d_value_q[0];
    d_length_q[0] <= s_length_q;
    d_length_q[1] <= d_length_q[0];
    e_parity_q    <= d_parity_q[1];
    e_value_q     <= d_value_q[1];
    e_length_q    <= d_length_q[1];
    cost_esc_len  <= d_length_q[1];
  end

  // token FIFOs, head entry drives the coder
  logic [TOKEN_BITS-1:0]  token;
  logic                   put0;
  logic                   put1;
  logic [TOKEN_DEPTH-1:0] fill0_q;
  logic [TOKEN_DEPTH-1:0] fill1_q;
  logic [TOKEN_BITS-1:0]  fifo0_q [TOKEN_DEPTH];
  logic [TOKEN_BITS-1:0]  fifo1_q [TOKEN_DEPTH];
  logic [TOKEN_DEPTH-1:0] fill0_shift;
  logic [TOKEN_DEPTH-1:0] fill1_shift;
  logic [TOKEN_DEPTH-1:0] slot0;
  logic [TOKEN_DEPTH-1:0] slot1;

  assign token = {e_flush_q, e_length_q, e_value_q, entry_freq, entry_cdf};
  assign put0  = coding_q && (e_valid_q || e_flush_q) && !e_parity_q;
  assign put1  = coding_q && (e_valid_q || e_flush_q) && e_parity_q;
  assign take0 = fill0_q[0] && sym0_ready;
  assign take1 = fill1_q[0] && sym1_ready;

  always_comb begin
    for (int i = 0; i < TOKEN_DEPTH; i++) begin
      if (take0) begin
        fill0_shift[i] = (i < TOKEN_DEPTH - 1) ? fill0_q[(i + 1) % TOKEN_DEPTH] : 1'b0;
      end else begin
        fill0_shift[i] = fill0_q[i];
      end
      if (take1) begin
        fill1_shift[i] = (i < TOKEN_DEPTH - 1) ? fill1_q[(i + 1) % TOKEN_DEPTH] : 1'b0;
      end else begin
        fill1_shift[i] = fill1_q[i];
      end
    end
    for (int i = 0; i < TOKEN_DEPTH; i++) begin
      slot0[i] = put0 && !fill0_shift[i] && (i == 0 || fill0_shift[(i + TOKEN_DEPTH - 1) % TOKEN_DEPTH]);
      slot1[i] = put1 && !fill1_shift[i] && (i == 0 || fill1_shift[(i + TOKEN_DEPTH - 1) % TOKEN_DEPTH]);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < TOKEN_DEPTH; i++) begin
      if (slot0[i]) begin
        fifo0_q[i] <= token;
      end else if (take0 && i < TOKEN_DEPTH - 1) begin
        fifo0_q[i] <= fifo0_q[(i + 1) % TOKEN_DEPTH];
      end
      if (slot1[i]) begin
        fifo1_q[i] <= token;
      end else if (take1 && i < TOKEN_DEPTH - 1) begin
        fifo1_q[i] <= fifo1_q[(i + 1) % TOKEN_DEPTH];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fill0_q <= '0;
      fill1_q <= '0;
    end else begin
      fill0_q <= fill0_shift | slot0;
      fill1_q <= fill1_shift | slot1;
    end
  end

  assign sym0_valid    = fill0_q[0];
  assign sym0_cdf      = fifo0_q[0][15:0];
  assign sym0_freq     = fifo0_q[0][31:16];
  assign sym0_esc_bits = {7'd0, fifo0_q[0][39:32]};
  assign sym0_esc_len  = fifo0_q[0][43:40];
  assign sym0_flush    = fifo0_q[0][44];
  assign sym1_valid    = fill1_q[0];
  assign sym1_cdf      = fifo1_q[0][15:0];
  assign sym1_freq     = fifo1_q[0][31:16];
  assign sym1_esc_bits = {7'd0, fifo1_q[0][39:32]};
  assign sym1_esc_len  = fifo1_q[0][43:40];
  assign sym1_flush    = fifo1_q[0][44];

  // Done two cycles after the last item reaches the entry stage, when the lane total of the first pass is final.
  logic done_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      done_q    <= 1'b0;
      lane_done <= 1'b0;
    end else begin
      done_q    <= e_last_q && (e_valid_q || e_flush_q);
      lane_done <= done_q;
    end
  end

endmodule
