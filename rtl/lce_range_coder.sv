// Range coder of one substream, with a 32-bit range, a 33-bit low, a cache byte and an outstanding-byte count.
// A step (symbol, bypass step or flush step) takes two cycles, and a bypass step one more ahead of them for the
// range shift. In the first cycle the operand (range >> 16, or the bypass value) is Booth-encoded and both products
// are reduced to carry-save pairs, with low folded into the cdf product. In the second the carry-propagate adds and
// the range test run, and low and range are stored as added, with their byte shift kept as one-hot selects that the
// next step's operand muxes apply. The cycle after, the released bytes go to an output run register.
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
  // Low and range are stored as the second cycle adds them. Their byte shift is kept in one-hot selects (no shift,
  // one byte, two bytes, and for the operand the bypass value), each in several copies so that no select drives
  // more than about sixteen mux bits. The two bypass operand selects are separate registers: as bits of one vector with
  // the same next state, Yosys's wreduce folds the upper bit into the lower (a sign extension), leaving one flop where
  // the RTL has two.
  logic [32:0] low_raw_q;
  logic [31:0] range_raw_q;
  logic [7:0]  cache_q;
  logic [11:0] pending_q;
  logic [11:0] count_q;

  logic [2:0]  low_sel_q;
  logic [2:0]  low_sel_copy_q [2];
  logic [3:0]  range_sel_q;
  logic [3:0]  cdf_operand_sel_q [2];
  logic [3:0]  freq_operand_sel_q [2];
  logic        bypass_operand_cdf_q;
  logic        bypass_operand_freq_q;

  // step between its cycles
  logic        step_valid_q;
  step_kind_t  step_kind_q;
  logic [1:0]  step_shift_q;
  logic        step_end_q;
  logic [32:0] low_sum_q;
  logic [32:0] low_carry_q;
  logic [31:0] range_sum_q;
  logic [31:0] range_carry_q;
  logic        release_valid_q;
  logic        release_end_q;

  // steps still to issue after the token
  logic [1:0]  bypass_left_q;
  logic [7:0]  bypass_value_q;
  logic [3:0]  bypass_width_q;
  logic [6:0]  bypass_value2_q;
  logic [2:0]  bypass_width2_q;
  logic        bypass_shifted_q;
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
  logic issue_shift_q;
  logic issue_bypass_q;
  logic issue_flush_q;
  logic step_load;
  logic run_free;
  logic final_go;
  logic run_last;

  assign accept = sym_valid & sym_ready;
  assign step_load = accept | issue_bypass_q | issue_flush_q;
  assign run_last = (run_left_q == 12'd0) & ~tail_valid_q;
  assign run_free = ~byte_valid | (byte_ready & run_last);
  assign final_go = step_valid_q & run_free;

  // normalized low and range
  logic [32:0] low_norm;
  logic [31:0] range_norm;

  logic [32:0] low_shift1;
  logic [32:0] low_shift2;

  assign low_shift1 = {1'b0, low_raw_q[23:0], 8'd0};
  assign low_shift2 = {1'b0, low_raw_q[15:0], 16'd0};

  always_comb begin
    for (int b = 0; b < 33; b++) begin
      logic [2:0] select;
      select = low_sel_copy_q[b / 17];
      low_norm[b] = (select[0] & low_raw_q[b]) | (select[1] & low_shift1[b]) | (select[2] & low_shift2[b]);
    end
  end

  always_comb begin
    case (range_sel_q[2:0])
      3'b010:  range_norm = {range_raw_q[23:0], 8'd0};
      3'b100:  range_norm = {range_raw_q[15:0], 16'd0};
      default: range_norm = range_raw_q;
    endcase
  end

  // operands of the first cycle
  // The cdf and freq products each take their operand from their own mux and Booth encoder, which halves the
  // load on every digit select. During a bypass step range has no byte shift, so the multiplicand is range as
  // stored. A flush step zeroes the cdf multiplicand, so that low passes unchanged.
  logic [15:0] cdf_operand;
  logic [15:0] freq_operand;
  logic [15:0] mult_cdf;
  logic [15:0] mult_freq;
  logic        cdf_live;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [3:0] cdf_select;
      logic [3:0] freq_select;
      logic       bypass_bit;
      cdf_select = cdf_operand_sel_q[b / 8];
      freq_select = freq_operand_sel_q[b / 8];
      bypass_bit = (b < 8) ? bypass_value_q[b % 8] : 1'b0;
      cdf_operand[b] = (cdf_select[0] & range_raw_q[b + 16]) | (cdf_select[1] & range_raw_q[b + 8])
                     | (cdf_select[2] & range_raw_q[b]) | (cdf_select[3] & bypass_bit);
      freq_operand[b] = (freq_select[0] & range_raw_q[b + 16]) | (freq_select[1] & range_raw_q[b + 8])
                      | (freq_select[2] & range_raw_q[b]) | (freq_select[3] & bypass_bit);
    end
  end

  assign cdf_live = ~flush & ~issue_flush_q;
  assign mult_cdf = bypass_operand_cdf_q ? range_raw_q[15:0] : (cdf & {16{cdf_live}});
  assign mult_freq = bypass_operand_freq_q ? range_raw_q[31:16] : freq;

  // radix-4 Booth digits of each operand
  logic [18:0] cdf_operand_ext;
  logic [18:0] freq_operand_ext;
  logic [8:0]  cdf_booth_one;
  logic [8:0]  cdf_booth_two;
  logic [8:0]  cdf_booth_neg;
  logic [8:0]  freq_booth_one;
  logic [8:0]  freq_booth_two;
  logic [8:0]  freq_booth_neg;

  assign cdf_operand_ext = {2'b00, cdf_operand, 1'b0};
  assign freq_operand_ext = {2'b00, freq_operand, 1'b0};

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      cdf_booth_one[i] = cdf_operand_ext[2*i+1] ^ cdf_operand_ext[2*i];
      cdf_booth_two[i] = (cdf_operand_ext[2*i+2] & ~cdf_operand_ext[2*i+1] & ~cdf_operand_ext[2*i])
                       | (~cdf_operand_ext[2*i+2] & cdf_operand_ext[2*i+1] & cdf_operand_ext[2*i]);
      cdf_booth_neg[i] = cdf_operand_ext[2*i+2];
      freq_booth_one[i] = freq_operand_ext[2*i+1] ^ freq_operand_ext[2*i];
      freq_booth_two[i] = (freq_operand_ext[2*i+2] & ~freq_operand_ext[2*i+1] & ~freq_operand_ext[2*i])
                        | (~freq_operand_ext[2*i+2] & freq_operand_ext[2*i+1] & freq_operand_ext[2*i]);
      freq_booth_neg[i] = freq_operand_ext[2*i+2];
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
      logic [33:0] cdf_prefix;
      logic [33:0] freq_prefix;
      mag_cdf  = ({17{cdf_booth_one[i]}} & {1'b0, mult_cdf})  | ({17{cdf_booth_two[i]}} & {mult_cdf, 1'b0});
      mag_freq = ({17{freq_booth_one[i]}} & {1'b0, mult_freq}) | ({17{freq_booth_two[i]}} & {mult_freq, 1'b0});
      if (i == 0) begin
        cdf_prefix  = {14'd0, ~cdf_booth_neg[0], cdf_booth_neg[0], cdf_booth_neg[0], 17'd0};
        freq_prefix = {14'd0, ~freq_booth_neg[0], freq_booth_neg[0], freq_booth_neg[0], 17'd0};
      end else if (i < 8) begin
        cdf_prefix  = ({32'd0, 2'b10} | {33'd0, ~cdf_booth_neg[i]}) << (17 + 2 * i);
        freq_prefix = ({32'd0, 2'b10} | {33'd0, ~freq_booth_neg[i]}) << (17 + 2 * i);
      end else begin
        cdf_prefix  = 34'd0;
        freq_prefix = 34'd0;
      end
      if (i < 8) begin
        rows_cdf[i]  = ({17'd0, mag_cdf  ^ {17{cdf_booth_neg[i]}}} << (2 * i)) | cdf_prefix;
        rows_freq[i] = ({17'd0, mag_freq ^ {17{freq_booth_neg[i]}}} << (2 * i)) | freq_prefix;
      end else begin
        rows_cdf[i]  = {17'd0, mag_cdf}  << (2 * i);
        rows_freq[i] = {17'd0, mag_freq} << (2 * i);
      end
      if (i > 0) begin
        rows_cdf[i]  = rows_cdf[i]  | ({33'd0, cdf_booth_neg[i-1]} << (2 * i - 2));
        rows_freq[i] = rows_freq[i] | ({33'd0, freq_booth_neg[i-1]} << (2 * i - 2));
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
    {cdf_tree_c, cdf_tree_s} = csa33(cdf_l4_s, cdf_l4_c, low_norm);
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
  logic [2:0] shift_sel;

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
      STEP_BYPASS: shift = (range_raw_q[31:24] == 8'd0) ? 2'd1 : 2'd0;
      default:     shift = step_shift_q;
    endcase
  end

  assign shift_sel = {shift == 2'd2, shift == 2'd1, shift == 2'd0};

  // next selects and range
  logic [2:0]  low_sel_next;
  logic [3:0]  range_sel_next;
  logic [31:0] range_next;

  always_comb begin
    low_sel_next = low_sel_q;
    range_sel_next = range_sel_q;
    range_next = range_raw_q;
    if (rst_core) begin
      low_sel_next = 3'b001;
      range_sel_next = 4'b0001;
      range_next = 32'hFFFF_FFFF;
    end else if (final_go) begin
      low_sel_next = shift_sel;
      case (step_kind_q)
        STEP_SYMBOL: begin
          range_sel_next = {1'b0, shift_sel};
          range_next = range_total;
        end
        STEP_BYPASS: range_sel_next = {1'b0, shift_sel};
        default: begin
          if (step_end_q) begin
            range_sel_next = 4'b0001;
            range_next = 32'hFFFF_FFFF;
          end
        end
      endcase
    end else if (issue_shift_q) begin
      range_sel_next = 4'b1000;
      range_next = range_norm >> bypass_width_q;
    end
  end

  // coder state
  always_ff @(posedge clk_core) begin
    range_raw_q <= range_next;
    range_sel_q <= range_sel_next;
    low_sel_q <= low_sel_next;
    for (int k = 0; k < 2; k++) begin
      low_sel_copy_q[k] <= low_sel_next;
      cdf_operand_sel_q[k] <= range_sel_next;
      freq_operand_sel_q[k] <= range_sel_next;
    end
    bypass_operand_cdf_q <= range_sel_next[3];
    bypass_operand_freq_q <= range_sel_next[3];
    if (rst_core) begin
      low_raw_q <= 33'd0;
    end else if (final_go) begin
      low_raw_q <= low_total;
    end
  end

  // step register
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      step_valid_q <= 1'b0;
      release_valid_q <= 1'b0;
    end else begin
      if (step_load) begin
        step_valid_q <= 1'b1;
      end else if (final_go) begin
        step_valid_q <= 1'b0;
      end
      release_valid_q <= final_go;
    end
  end

  always_ff @(posedge clk_core) begin
    if (final_go) begin
      release_end_q <= step_end_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (step_load) begin
      low_sum_q <= cdf_tree_s;
      low_carry_q <= cdf_tree_c;
      range_sum_q <= freq_tree_s;
      range_carry_q <= freq_tree_c;
      step_end_q <= issue_flush_q & (flush_left_q == 2'd1);
      if (issue_bypass_q) begin
        step_kind_q <= STEP_BYPASS;
        step_shift_q <= 2'd0;
      end else if (issue_flush_q | flush) begin
        step_kind_q <= STEP_FLUSH;
        step_shift_q <= (issue_flush_q & (flush_left_q == 2'd1)) ? 2'd1 : 2'd2;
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
      bypass_shifted_q <= 1'b0;
      flush_left_q <= 2'd0;
      flushing_q <= 1'b0;
    end else begin
      if (accept & ~flush) begin
        bypass_left_q <= bypass_steps;
      end else if (issue_bypass_q) begin
        bypass_left_q <= bypass_left_q - 2'd1;
      end
      if (issue_shift_q) begin
        bypass_shifted_q <= 1'b1;
      end else if (issue_bypass_q) begin
        bypass_shifted_q <= 1'b0;
      end
      if (accept & flush) begin
        flush_left_q <= 2'd2;
        flushing_q <= 1'b1;
      end else begin
        if (issue_flush_q) begin
          flush_left_q <= flush_left_q - 2'd1;
        end
        if (byte_valid & byte_ready & run_end_q & run_last) begin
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
    end else if (issue_bypass_q) begin
      bypass_value_q <= {1'b0, bypass_value2_q};
      bypass_width_q <= {1'b0, bypass_width2_q};
    end
  end

  // Token handshake. A token is taken only with no step in flight and nothing left to issue, because its
  // first cycle reads the range that the previous step's second cycle writes. A bypass step is issued as its
  // range shift and then its product.
  logic step_valid_next;
  logic bypass_left_zero_next;
  logic bypass_shifted_next;
  logic flush_left_zero_next;
  logic flushing_next;

  assign step_valid_next = step_load | (step_valid_q & ~final_go);
  assign bypass_left_zero_next = accept ? (flush | (bypass_steps == 2'd0))
                                        : (bypass_left_q == 2'd0) | (issue_bypass_q & (bypass_left_q == 2'd1));
  assign bypass_shifted_next = issue_shift_q | (bypass_shifted_q & ~issue_bypass_q);
  assign flush_left_zero_next = ~(accept & flush)
                              & ((flush_left_q == 2'd0) | (issue_flush_q & (flush_left_q == 2'd1)));
  assign flushing_next = (accept & flush)
                       | (flushing_q & ~(byte_valid & byte_ready & run_end_q & run_last));

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sym_ready <= 1'b0;
      issue_shift_q <= 1'b0;
      issue_bypass_q <= 1'b0;
      issue_flush_q <= 1'b0;
    end else begin
      sym_ready <= ~step_valid_next & bypass_left_zero_next & flush_left_zero_next & ~flushing_next;
      issue_shift_q <= ~step_valid_next & ~bypass_left_zero_next & ~bypass_shifted_next;
      issue_bypass_q <= ~step_valid_next & ~bypass_left_zero_next & bypass_shifted_next;
      issue_flush_q <= ~step_valid_next & bypass_left_zero_next & ~flush_left_zero_next;
    end
  end

  // byte release, the cycle after the adds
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

  assign carry = low_raw_q[32];
  assign top_first = low_raw_q[31:24];
  assign top_second = low_raw_q[23:16];
  assign release_first = carry | (top_first != 8'hFF);
  assign release_second = top_second != 8'hFF;

  always_comb begin
    emit = 1'b0;
    emit_run = pending_q - 12'd1;
    emit_tail = 1'b0;
    cache_next = cache_q;
    pending_next = pending_q;
    case (low_sel_q)
      3'b010: begin
        emit = release_first;
        if (release_first) begin
          cache_next = top_first;
          pending_next = 12'd1;
        end else begin
          pending_next = pending_q + 12'd1;
        end
      end
      3'b100: begin
        emit = release_first | release_second;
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

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cache_q <= 8'd0;
      pending_q <= 12'd1;
    end else if (release_valid_q) begin
      cache_q <= cache_next;
      pending_q <= pending_next;
    end
  end

  // output run: head byte, then run_left fill bytes, then the tail byte
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      byte_valid <= 1'b0;
    end else if (release_valid_q & emit) begin
      byte_valid <= 1'b1;
    end else if (byte_valid & byte_ready & run_last) begin
      byte_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (release_valid_q & emit) begin
      byte_data <= cache_q + {7'd0, carry};
      run_left_q <= emit_run;
      run_carry_q <= carry;
      tail_valid_q <= emit_tail;
      tail_q <= top_first;
      run_end_q <= release_end_q;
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
