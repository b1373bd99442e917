// Range coder of one substream, with a 32-bit range, a 33-bit low, a cache byte and an outstanding-byte count.
// Every step (symbol, bypass step or flush step) takes two cycles. In the first, the shared operand (range >> 16,
// or the value of a bypass step) is Booth-encoded and both products are reduced to carry-save pairs, with low folded
// into the cdf product. In the second, the carry-propagate adds, the range test and up to two byte shifts are done,
// and the released bytes are loaded into an output run register that the next step waits for.
module lce_range_coder (
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [15:0] cdf,
  input  logic [15:0] freq,
  input  logic [3:0]  esc_len,
  input  logic [14:0] esc_bits,
  input  logic        flush,

  output logic        byte_valid,
  output logic [7:0]  byte_data,
  input  logic        byte_ready,

  output logic        flush_done,
  output logic [11:0] byte_count
);

  typedef enum logic [1:0] {
    STEP_SYMBOL = 2'd0,
    STEP_BYPASS = 2'd1,
    STEP_FLUSH  = 2'd2
  } step_kind_t;

  // carry-save adder on whole rows, carries dropped above the top bit
  function automatic logic [65:0] csa33(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [32:0] sum;
    logic [32:0] carry;
    sum = a ^ b ^ c;
    carry = {((a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0])), 1'b0};
    return {carry, sum};
  endfunction

  function automatic logic [63:0] csa32(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = a ^ b ^ c;
    carry = {((a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0])), 1'b0};
    return {carry, sum};
  endfunction

  // Kogge-Stone carry-propagate adder. Written out because the stock mapping of '+' gave a near-ripple chain
  // that does not fit the second cycle.
  function automatic logic [32:0] prefix_add33(input logic [32:0] a, input logic [32:0] b);
    logic [32:0] generate_bits;
    logic [32:0] propagate_bits;
    logic [32:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    for (int distance = 1; distance < 33; distance = distance * 2) begin
      generate_bits = generate_bits | (propagate_bits & (generate_bits << distance));
      propagate_bits = propagate_bits & ((propagate_bits << distance) | ((33'd1 << distance) - 33'd1));
    end
    return half_sum ^ {generate_bits[31:0], 1'b0};
  endfunction

  // Zero test of the top field of a carry-save sum without waiting for the sum. With no carry in, a + b is
  // zero when every sum bit equals the carry that a zero result needs (a | b of the bit below). With a carry
  // in, a + b must be all ones, and the needed carry is a & b of the bit below.
  function automatic logic top_zero16(input logic [15:0] a, input logic [15:0] b, input logic carry_in);
    logic [15:0] differ_zero;
    logic [15:0] differ_ones;
    differ_zero = a ^ b ^ {a[14:0] | b[14:0], 1'b0};
    differ_ones = ~(a ^ b ^ {a[14:0] & b[14:0], 1'b0});
    return carry_in ? ~|differ_ones : ~|differ_zero;
  endfunction

  function automatic logic top_zero8(input logic [7:0] a, input logic [7:0] b, input logic carry_in);
    logic [7:0] differ_zero;
    logic [7:0] differ_ones;
    differ_zero = a ^ b ^ {a[6:0] | b[6:0], 1'b0};
    differ_ones = ~(a ^ b ^ {a[6:0] & b[6:0], 1'b0});
    return carry_in ? ~|differ_ones : ~|differ_zero;
  endfunction

  // coder state
  logic [32:0] low_q;
  logic [31:0] range_q;
  logic [7:0]  cache_q;
  logic [11:0] pending_q;
  logic [11:0] count_q;

  // step between its two cycles
  logic        step_valid_q;
  step_kind_t  step_kind_q;
  logic [1:0]  step_shift_q;
  logic        step_end_q;
  logic [32:0] low_sum_q;
  logic [32:0] low_carry_q;
  logic [31:0] range_sum_q;
  logic [31:0] range_carry_q;

  // steps still to issue after the token
  logic [1:0]  bypass_left_q;
  logic [7:0]  bypass_value_q;
  logic [3:0]  bypass_width_q;
  logic [6:0]  bypass_value2_q;
  logic [2:0]  bypass_width2_q;
  logic [1:0]  flush_left_q;
  logic        flushing_q;

  // output run
  logic [11:0] run_left_q;
  logic        run_carry_q;
  logic        tail_valid_q;
  logic [7:0]  tail_q;
  logic        run_end_q;

  // step issue
  logic accept;
  logic internal_step;
  logic internal_bypass;
  logic step_load;
  logic final_go;

  assign accept = sym_valid & sym_ready;
  assign step_load = accept | internal_step;
  assign final_go = step_valid_q & ~byte_valid;

  // operands of the first cycle
  logic        operand_zero;
  logic [15:0] operand;
  logic [31:0] range_bypass;
  logic [15:0] mult_cdf;
  logic [15:0] mult_freq;

  assign operand_zero = internal_step ? ~internal_bypass : flush;
  assign range_bypass = range_q >> bypass_width_q;

  always_comb begin
    if (internal_bypass) begin
      operand = {8'd0, bypass_value_q};
    end else if (operand_zero) begin
      operand = 16'd0;
    end else begin
      operand = range_q[31:16];
    end
  end

  assign mult_cdf = internal_bypass ? range_bypass[15:0] : cdf;
  assign mult_freq = internal_bypass ? range_bypass[31:16] : freq;

  // radix-4 Booth digits of the operand
  logic [18:0] operand_ext;
  logic [8:0]  booth_one;
  logic [8:0]  booth_two;
  logic [8:0]  booth_neg;

  assign operand_ext = {2'b00, operand, 1'b0};

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      booth_one[i] = operand_ext[2*i+1] ^ operand_ext[2*i];
      booth_two[i] = (operand_ext[2*i+2] & ~operand_ext[2*i+1] & ~operand_ext[2*i])
                   | (~operand_ext[2*i+2] & operand_ext[2*i+1] & operand_ext[2*i]);
      booth_neg[i] = operand_ext[2*i+2];
    end
  end

  // Partial product rows. The sign extension of rows 0 to 7 is replaced by the constant-folded prefix
  // (s s ~s on row 0, ~s 1 on the others), and the +1 of a negative row rides in the next row's free low bits.
  // Digit 8 is never negative because the operand is unsigned.
  logic [33:0] rows_cdf  [9];
  logic [33:0] rows_freq [9];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic [16:0] mag_cdf;
      logic [16:0] mag_freq;
      logic [33:0] prefix;
      mag_cdf  = ({17{booth_one[i]}} & {1'b0, mult_cdf})  | ({17{booth_two[i]}} & {mult_cdf, 1'b0});
      mag_freq = ({17{booth_one[i]}} & {1'b0, mult_freq}) | ({17{booth_two[i]}} & {mult_freq, 1'b0});
      if (i == 0) begin
        prefix = {14'd0, ~booth_neg[0], booth_neg[0], booth_neg[0], 17'd0};
      end else if (i < 8) begin
        prefix = ({32'd0, 2'b10} | {33'd0, ~booth_neg[i]}) << (17 + 2 * i);
      end else begin
        prefix = 34'd0;
      end
      if (i < 8) begin
        rows_cdf[i]  = ({17'd0, mag_cdf  ^ {17{booth_neg[i]}}} << (2 * i)) | prefix;
        rows_freq[i] = ({17'd0, mag_freq ^ {17{booth_neg[i]}}} << (2 * i)) | prefix;
      end else begin
        rows_cdf[i]  = {17'd0, mag_cdf}  << (2 * i);
        rows_freq[i] = {17'd0, mag_freq} << (2 * i);
      end
      if (i > 0) begin
        rows_cdf[i]  = rows_cdf[i]  | ({33'd0, booth_neg[i-1]} << (2 * i - 2));
        rows_freq[i] = rows_freq[i] | ({33'd0, booth_neg[i-1]} << (2 * i - 2));
      end
    end
  end

  // cdf tree: nine rows and low, five levels
  logic [32:0] cdf_l1_s [3];
  logic [32:0] cdf_l1_c [3];
  logic [32:0] cdf_l2_s [2];
  logic [32:0] cdf_l2_c [2];
  logic [32:0] cdf_l3_s;
  logic [32:0] cdf_l3_c;
  logic [32:0] cdf_l4_s;
  logic [32:0] cdf_l4_c;
  logic [32:0] cdf_tree_s;
  logic [32:0] cdf_tree_c;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      {cdf_l1_c[g], cdf_l1_s[g]} = csa33(rows_cdf[3*g][32:0], rows_cdf[3*g+1][32:0], rows_cdf[3*g+2][32:0]);
    end
    {cdf_l2_c[0], cdf_l2_s[0]} = csa33(cdf_l1_s[0], cdf_l1_c[0], cdf_l1_s[1]);
    {cdf_l2_c[1], cdf_l2_s[1]} = csa33(cdf_l1_c[1], cdf_l1_s[2], cdf_l1_c[2]);
    {cdf_l3_c, cdf_l3_s} = csa33(cdf_l2_s[0], cdf_l2_c[0], cdf_l2_s[1]);
    {cdf_l4_c, cdf_l4_s} = csa33(cdf_l3_s, cdf_l3_c, cdf_l2_c[1]);
    {cdf_tree_c, cdf_tree_s} = csa33(cdf_l4_s, cdf_l4_c, low_q);
  end

  // freq tree: nine rows, four levels
  logic [31:0] freq_l1_s [3];
  logic [31:0] freq_l1_c [3];
  logic [31:0] freq_l2_s [2];
  logic [31:0] freq_l2_c [2];
  logic [31:0] freq_l3_s;
  logic [31:0] freq_l3_c;
  logic [31:0] freq_tree_s;
  logic [31:0] freq_tree_c;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      {freq_l1_c[g], freq_l1_s[g]} = csa32(rows_freq[3*g][31:0], rows_freq[3*g+1][31:0], rows_freq[3*g+2][31:0]);
    end
    {freq_l2_c[0], freq_l2_s[0]} = csa32(freq_l1_s[0], freq_l1_c[0], freq_l1_s[1]);
    {freq_l2_c[1], freq_l2_s[1]} = csa32(freq_l1_c[1], freq_l1_s[2], freq_l1_c[2]);
    {freq_l3_c, freq_l3_s} = csa32(freq_l2_s[0], freq_l2_c[0], freq_l2_s[1]);
    {freq_tree_c, freq_tree_s} = csa32(freq_l3_s, freq_l3_c, freq_l2_c[1]);
  end

  // bypass value and width of each step
  logic [14:0] escape_masked;
  logic [7:0]  bypass_value1;
  logic [3:0]  bypass_width1;
  logic [6:0]  bypass_value2;
  logic [2:0]  bypass_width2;
  logic [1:0]  bypass_steps;

  assign escape_masked = esc_bits & ~(15'h7FFF << esc_len);
  assign bypass_width2 = esc_len[2:0];
  assign bypass_value2 = escape_masked[6:0] & ~(7'h7F << bypass_width2);

  always_comb begin
    if (esc_len > 4'd8) begin
      bypass_width1 = 4'd8;
      bypass_value1 = 8'(escape_masked >> bypass_width2);
      bypass_steps = 2'd2;
    end else begin
      bypass_width1 = esc_len;
      bypass_value1 = escape_masked[7:0];
      bypass_steps = (esc_len != 4'd0) ? 2'd1 : 2'd0;
    end
  end

  // second cycle: final adds
  logic [32:0] bypass_high_s;
  logic [32:0] bypass_high_c;
  logic [32:0] merge_s1;
  logic [32:0] merge_c1;
  logic [32:0] merge_s2;
  logic [32:0] merge_c2;
  logic [32:0] low_total;
  logic [31:0] range_total;

  assign bypass_high_s = (step_kind_q == STEP_BYPASS) ? {range_sum_q[16:0], 16'd0} : 33'd0;
  assign bypass_high_c = (step_kind_q == STEP_BYPASS) ? {range_carry_q[16:0], 16'd0} : 33'd0;
  assign {merge_c1, merge_s1} = csa33(low_sum_q, low_carry_q, bypass_high_s);
  assign {merge_c2, merge_s2} = csa33(merge_s1, merge_c1, bypass_high_c);
  assign low_total = prefix_add33(merge_s2, merge_c2);
  assign range_total = 32'(prefix_add33({1'b0, range_sum_q}, {1'b0, range_carry_q}));

  // renormalization count
  logic       carry_into16;
  logic       carry_into24;
  logic       range_below16;
  logic       range_below24;
  logic [1:0] shift;

  assign carry_into16 = range_total[16] ^ range_sum_q[16] ^ range_carry_q[16];
  assign carry_into24 = range_total[24] ^ range_sum_q[24] ^ range_carry_q[24];
  assign range_below16 = top_zero16(range_sum_q[31:16], range_carry_q[31:16], carry_into16);
  assign range_below24 = top_zero8(range_sum_q[31:24], range_carry_q[31:24], carry_into24);

  always_comb begin
    case (step_kind_q)
      STEP_SYMBOL: begin
        if (range_below16) begin
          shift = 2'd2;
        end else if (range_below24) begin
          shift = 2'd1;
        end else begin
          shift = 2'd0;
        end
      end
      STEP_BYPASS: shift = (range_q[31:24] == 8'd0) ? 2'd1 : 2'd0;
      default:     shift = step_shift_q;
    endcase
  end

  // byte shifts
  logic        carry;
  logic [7:0]  top_first;
  logic [7:0]  top_second;
  logic        release_first;
  logic        release_second;
  logic        emit;
  logic [11:0] emit_run;
  logic        emit_tail;
  logic [7:0]  cache_next;
  logic [11:0] pending_next;
  logic [32:0] low_next;
  logic [31:0] range_next;

  assign carry = low_total[32];
  assign top_first = low_total[31:24];
  assign top_second = low_total[23:16];
  assign release_first = carry | (top_first != 8'hFF);
  assign release_second = top_second != 8'hFF;

  always_comb begin
    emit = 1'b0;
    emit_run = pending_q - 12'd1;
    emit_tail = 1'b0;
    cache_next = cache_q;
    pending_next = pending_q;
    low_next = low_total;
    case (shift)
      2'd1: begin
        emit = release_first;
        low_next = {1'b0, low_total[23:0], 8'd0};
        if (release_first) begin
          cache_next = top_first;
          pending_next = 12'd1;
        end else begin
          pending_next = pending_q + 12'd1;
        end
      end
      2'd2: begin
        emit = release_first | release_second;
        low_next = {1'b0, low_total[15:0], 16'd0};
        emit_tail = release_first & release_second;
        if (~release_first) begin
          emit_run = pending_q;
        end
        if (release_second) begin
          cache_next = top_second;
          pending_next = 12'd1;
        end else if (release_first) begin
          cache_next = top_first;
          pending_next = 12'd2;
        end else begin
          pending_next = pending_q + 12'd2;
        end
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    case (step_kind_q)
      STEP_SYMBOL: begin
        case (shift)
          2'd2:    range_next = {range_total[15:0], 16'd0};
          2'd1:    range_next = {range_total[23:0], 8'd0};
          default: range_next = range_total;
        endcase
      end
      STEP_BYPASS: range_next = (shift != 2'd0) ? {range_q[23:0], 8'd0} : range_q;
      default:     range_next = step_end_q ? 32'hFFFF_FFFF : range_q;
    endcase
  end

  // coder state
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      low_q <= 33'd0;
      range_q <= 32'hFFFF_FFFF;
      cache_q <= 8'd0;
      pending_q <= 12'd1;
    end else if (final_go) begin
      low_q <= low_next;
      range_q <= range_next;
      cache_q <= cache_next;
      pending_q <= pending_next;
    end else if (internal_bypass) begin
      range_q <= range_bypass;
    end
  end

  // step register
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      step_valid_q <= 1'b0;
    end else if (step_load) begin
      step_valid_q <= 1'b1;
    end else if (final_go) begin
      step_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (step_load) begin
      low_sum_q <= cdf_tree_s;
      low_carry_q <= cdf_tree_c;
      range_sum_q <= freq_tree_s;
      range_carry_q <= freq_tree_c;
      step_end_q <= internal_step & ~internal_bypass & (flush_left_q == 2'd1);
      if (internal_bypass) begin
        step_kind_q <= STEP_BYPASS;
        step_shift_q <= 2'd0;
      end else if (operand_zero) begin
        step_kind_q <= STEP_FLUSH;
        step_shift_q <= (internal_step & (flush_left_q == 2'd1)) ? 2'd1 : 2'd2;
      end else begin
        step_kind_q <= STEP_SYMBOL;
        step_shift_q <= 2'd0;
      end
    end
  end

  // escape and flush steps still to issue
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      bypass_left_q <= 2'd0;
      flush_left_q <= 2'd0;
      flushing_q <= 1'b0;
    end else begin
      if (accept & ~flush) begin
        bypass_left_q <= bypass_steps;
      end else if (internal_bypass) begin
        bypass_left_q <= bypass_left_q - 2'd1;
      end
      if (accept & flush) begin
        flush_left_q <= 2'd2;
        flushing_q <= 1'b1;
      end else begin
        if (internal_step & ~internal_bypass) begin
          flush_left_q <= flush_left_q - 2'd1;
        end
        if (byte_valid & byte_ready & run_end_q & (run_left_q == 12'd0) & ~tail_valid_q) begin
          flushing_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept) begin
      bypass_value_q <= bypass_value1;
      bypass_width_q <= bypass_width1;
      bypass_value2_q <= bypass_value2;
      bypass_width2_q <= bypass_width2;
    end else if (internal_bypass) begin
      bypass_value_q <= {1'b0, bypass_value2_q};
      bypass_width_q <= {1'b0, bypass_width2_q};
    end
  end

  // Token handshake. A token is taken only with no step in flight and nothing left to issue, because its
  // first cycle reads the range that the previous step's second cycle writes.
  logic step_valid_next;
  logic bypass_left_zero_next;
  logic flush_left_zero_next;
  logic flushing_next;

  assign step_valid_next = step_load | (step_valid_q & ~final_go);
  assign bypass_left_zero_next = accept ? (flush | (bypass_steps == 2'd0))
                                        : (bypass_left_q == 2'd0) | (internal_bypass & (bypass_left_q == 2'd1));
  assign flush_left_zero_next = ~(accept & flush)
                              & ((flush_left_q == 2'd0) | (internal_step & ~internal_bypass & (flush_left_q == 2'd1)));
  assign flushing_next = (accept & flush)
                       | (flushing_q & ~(byte_valid & byte_ready & run_end_q & (run_left_q == 12'd0) & ~tail_valid_q));

  // The issue selects are registered because they steer the operand muxes in front of the Booth encoders.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sym_ready <= 1'b0;
      internal_step <= 1'b0;
      internal_bypass <= 1'b0;
    end else begin
      sym_ready <= ~step_valid_next & bypass_left_zero_next & flush_left_zero_next & ~flushing_next;
      internal_step <= ~step_valid_next & ~(bypass_left_zero_next & flush_left_zero_next);
      internal_bypass <= ~step_valid_next & ~bypass_left_zero_next;
    end
  end

  // output run: head byte, then run_left fill bytes, then the tail byte
  logic run_last;

  assign run_last = (run_left_q == 12'd0) & ~tail_valid_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      byte_valid <= 1'b0;
    end else if (final_go & emit) begin
      byte_valid <= 1'b1;
    end else if (byte_valid & byte_ready & run_last) begin
      byte_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (final_go & emit) begin
      byte_data <= cache_q + {7'd0, carry};
      run_left_q <= emit_run;
      run_carry_q <= carry;
      tail_valid_q <= emit_tail;
      tail_q <= top_first;
      run_end_q <= step_end_q;
    end else if (byte_valid & byte_ready) begin
      if (run_left_q != 12'd0) begin
        byte_data <= {8{~run_carry_q}};
        run_left_q <= run_left_q - 12'd1;
      end else if (tail_valid_q) begin
        byte_data <= tail_q;
        tail_valid_q <= 1'b0;
      end
    end
  end

  // group byte count and end of flush
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      flush_done <= 1'b0;
      count_q <= 12'd0;
    end else begin
      flush_done <= byte_valid & byte_ready & run_end_q & run_last;
      count_q <= (flush_done ? 12'd0 : count_q) + {11'd0, byte_valid & byte_ready};
    end
  end

  assign byte_count = count_q;

endmodule
