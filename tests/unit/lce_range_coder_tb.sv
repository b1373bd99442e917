// Unit testbench of lce_range_coder against a behavioural model of the coder arithmetic

/* verilator lint_off INITIALDLY */
module lce_range_coder_tb;

  logic        clk_core = 1'b0;
  logic        rst_core = 1'b1;
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic [15:0] cdf = '0;
  logic [15:0] freq = '0;
  logic [3:0]  esc_len = '0;
  logic [14:0] esc_bits = '0;
  logic        flush = 1'b0;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_ready = 1'b0;
  logic        flush_done;
  logic [11:0] byte_count;

  lce_range_coder dut (.*);

  always #0.5 clk_core = ~clk_core;

  // model state
  longint unsigned model_low;
  longint unsigned model_range;
  int unsigned     model_cache;
  int unsigned     model_pending;
  int              model_count;
  byte unsigned    expected_bytes[$];
  int              expected_counts[$];

  // coverage of the model
  int stat_carry_runs;
  int stat_zero_fills;
  int stat_longest_run;
  int stat_two_byte_symbols;
  int stat_escape_len[16];
  int stat_groups;
  int stat_empty_groups;
  int stat_bytes;

  int errors;
  int cycle;

  function automatic void model_init();
    model_low = 0;
    model_range = 64'hFFFF_FFFF;
    model_cache = 0;
    model_pending = 1;
    model_count = 0;
  endfunction

  function automatic void model_push(int unsigned value);
    expected_bytes.push_back(8'(value));
    model_count++;
  endfunction

  function automatic void model_shift();
    if (model_low < 64'hFF00_0000 || model_low >= 64'h1_0000_0000) begin
      int unsigned carry_bit;
      carry_bit = int'(model_low >> 32);
      model_push(model_cache + carry_bit);
      for (int unsigned i = 1; i < model_pending; i++) begin
        model_push(255 + carry_bit);
      end
      if (model_pending > 1 && carry_bit != 0) begin
        stat_zero_fills++;
      end
      if (model_pending > 1) begin
        stat_carry_runs++;
      end
      if (int'(model_pending) > stat_longest_run) begin
        stat_longest_run = model_pending;
      end
      model_cache = int'((model_low >> 24) & 255);
      model_pending = 1;
    end else begin
      model_pending++;
    end
    model_low = (model_low & 64'hFF_FFFF) << 8;
  endfunction

  function automatic void model_symbol(int unsigned c, int unsigned f);
    longint unsigned r;
    int shifts;
    r = model_range >> 16;
    model_low = model_low + r * c;
    model_range = r * f;
    shifts = 0;
    while (model_range < 64'h100_0000) begin
      model_range = model_range << 8;
      model_shift();
      shifts++;
    end
    if (shifts == 2) begin
      stat_two_byte_symbols++;
    end
  endfunction

  function automatic void model_bypass(int length, int unsigned bits);
    bits = bits & ((32'd1 << length) - 1);
    stat_escape_len[length]++;
    while (length > 0) begin
      int step;
      longint unsigned value;
      step = (length > 8) ? 8 : length;
      value = {32'd0, (bits >> (length - step)) & ((32'd1 << step) - 32'd1)};
      length = length - step;
      model_range = model_range >> step;
      model_low = model_low + value * model_range;
      if (model_range < 64'h100_0000) begin
        model_range = model_range << 8;
        model_shift();
      end
    end
  endfunction

  function automatic void model_flush();
    for (int i = 0; i < 5; i++) begin
      model_shift();
    end
    expected_counts.push_back(model_count);
    stat_groups++;
    model_init();
  endfunction

  // token source
  typedef struct {
    logic [15:0] cdf;
    logic [15:0] freq;
    logic [3:0]  esc_len;
    logic [14:0] esc_bits;
    logic        flush;
    logic        straddle;
    logic        target;
  } token_t;

  token_t tokens[$];
  int     valid_percent = 100;
  int     ready_percent = 100;

  function automatic token_t random_symbol(int mode);
    token_t t;
    int unsigned f;
    int unsigned c;
    case (mode)
      // large frequencies only: at most one byte a symbol
      1: f = 4096 + ($urandom % 61440);
      // top of the interval with small frequencies: long 0xFF runs and carries through them
      2: f = 1 + ($urandom % ((($urandom % 2) != 0) ? 16 : 4096));
      // the smallest frequencies: two bytes a symbol
      3: f = 1 + ($urandom % 255);
      default: f = 1 + ($urandom % (1 << ($urandom % 17)));
    endcase
    if (f > 65535) begin
      f = 65535;
    end
    case (mode)
      2: c = ($urandom % 8 != 0) ? 65536 - f : $urandom % (65537 - f);
      default: begin
        case ($urandom % 8)
          0: c = 0;
          1: c = 65536 - f;
          default: c = $urandom % (65537 - f);
        endcase
      end
    endcase
    t.cdf = 16'(c);
    t.freq = 16'(f);
    t.flush = 1'b0;
    t.straddle = (mode == 2) && ($urandom % 16 != 0);
    t.target = (mode == 5);
    t.esc_len = 4'd0;
    t.esc_bits = 15'($urandom);
    if (mode == 4 || (mode == 0 && $urandom % 16 == 0)) begin
      t.esc_len = 4'(1 + $urandom % 15);
    end
    if ($urandom % 2 == 0) begin
      t.esc_bits = t.esc_bits & 15'((1 << t.esc_len) - 1);
    end
    return t;
  endfunction

  // While the interval holds 2^32, pick a symbol whose sub-interval still holds it. Every byte shifted
  // meanwhile is a pending 0xFF, so this builds long runs that end with or without a carry.
  function automatic void straddle_symbol(ref token_t t);
    longint unsigned r;
    longint unsigned top_cdf;
    longint unsigned c;
    longint unsigned f;
    if (model_low < 64'h1_0000_0000 && model_low + model_range >= 64'h1_0000_0000) begin
      r = model_range >> 16;
      top_cdf = (64'h1_0000_0000 - model_low - 1) / r;
      if (top_cdf > 65535) begin
        top_cdf = 65535;
      end
      f = {32'd0, 32'd1 + $urandom % 256};
      c = top_cdf - ((top_cdf < f - 1) ? top_cdf : longint'($urandom) % f);
      if (c + f > 65536) begin
        f = 65536 - c;
      end
      t.cdf = 16'(c);
      t.freq = 16'(f);
    end
  endfunction

  // Pick the last symbol of a group so that low ends in 0xFFFFFF with no renormalization. The flush then
  // holds three 0xFF bytes back and releases them behind the cache in its last step. This needs r odd and
  // a solution of low + r * cdf = 0xFFFFFF (mod 2^24) that leaves room for freq >= 2^24 / r.
  int stat_flush_runs;

  function automatic logic target_symbol(ref token_t t);
    longint unsigned r;
    longint unsigned inverse;
    longint unsigned c;
    longint unsigned f_min;
    r = model_range >> 16;
    if (r % 2 == 0) begin
      return 1'b0;
    end
    inverse = r;
    for (int i = 0; i < 5; i++) begin
      inverse = (inverse * (2 - r * inverse)) & 64'hFF_FFFF;
    end
    c = ((64'hFF_FFFF - model_low) * inverse) & 64'hFF_FFFF;
    f_min = (64'h100_0000 + r - 1) / r;
    if (c + f_min > 65536) begin
      return 1'b0;
    end
    t.cdf = 16'(c);
    t.freq = 16'(f_min + longint'($urandom) % (65537 - c - f_min));
    t.esc_len = 4'd0;
    stat_flush_runs++;
    return 1'b1;
  endfunction

  task automatic add_group(int symbols, int mode);
    token_t t;
    for (int i = 0; i < symbols; i++) begin
      tokens.push_back(random_symbol(mode));
    end
    t.cdf = 16'($urandom);
    t.freq = 16'($urandom);
    t.esc_len = 4'($urandom);
    t.esc_bits = 15'($urandom);
    t.flush = 1'b1;
    t.straddle = 1'b0;
    t.target = 1'b0;
    tokens.push_back(t);
  endtask

  // From the start of a group, symbols with cdf 1 and freq 1 keep range at 0xFFFF0000 and put 0xFFFFFFFF
  // in low, so each holds back two 0xFF bytes. After 512 of them the outstanding count is 1,023, and a
  // symbol with cdf 0 and freq 2 holds back one more byte, which carries the count into bit 10. In lce a
  // coder gets at most 128 symbols a group, so the block itself never takes the count this far.
  task automatic add_long_run_group();
    token_t t;
    t.esc_len = 4'd0;
    t.esc_bits = 15'd0;
    t.flush = 1'b0;
    t.straddle = 1'b0;
    t.target = 1'b0;
    t.cdf = 16'd1;
    t.freq = 16'd1;
    for (int i = 0; i < 512; i++) begin
      tokens.push_back(t);
    end
    t.cdf = 16'd0;
    t.freq = 16'd2;
    tokens.push_back(t);
    add_group(8, 0);
  endtask

  // drive, model and check on every edge
  int accepted;
  int received;
  int group_bytes;
  int last_accept;
  int accept_gaps;
  int long_stall;
  logic in_reset_test;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (rst_core) begin
      model_init();
      expected_bytes.delete();
      expected_counts.delete();
      group_bytes = 0;
    end else begin
      if (sym_valid && sym_ready) begin
        accepted++;
        if (cycle - last_accept == 2) begin
          accept_gaps++;
        end
        last_accept = cycle;
        if (flush) begin
          model_flush();
        end else begin
          model_symbol(32'(cdf), 32'(freq));
          if (esc_len != 0) begin
            model_bypass(32'(esc_len), 32'(esc_bits));
          end
        end
      end
      if (byte_valid && byte_ready) begin
        received++;
        group_bytes++;
        stat_bytes++;
        if (expected_bytes.size() == 0) begin
          $display("ERROR cycle %0d: unexpected byte %02x", cycle, byte_data);
          errors++;
        end else begin
          byte unsigned want;
          want = expected_bytes.pop_front();
          if (want != byte_data) begin
            if (errors < 10) begin
              $display("ERROR cycle %0d: byte %02x, expected %02x", cycle, byte_data, want);
            end
            errors++;
          end
        end
      end
      if (flush_done) begin
        if (expected_counts.size() == 0) begin
          $display("ERROR cycle %0d: flush_done without a flush", cycle);
          errors++;
        end else begin
          int want;
          want = expected_counts.pop_front();
          if (want != int'(byte_count) || want != group_bytes) begin
            $display("ERROR cycle %0d: byte_count %0d, bytes seen %0d, expected %0d",
                     cycle, byte_count, group_bytes, want);
            errors++;
          end
        end
        group_bytes = 0;
      end
    end

    // next token
    if (!(sym_valid && !sym_ready) || rst_core) begin
      if (!rst_core && tokens.size() > 0 && ($urandom % 100) < valid_percent) begin
        token_t t;
        t = tokens.pop_front();
        if (t.straddle) begin
          straddle_symbol(t);
        end
        if (t.target && target_symbol(t)) begin
          while (tokens.size() > 0 && !tokens[0].flush) begin
            void'(tokens.pop_front());
          end
        end
        sym_valid <= 1'b1;
        cdf <= t.cdf;
        freq <= t.freq;
        esc_len <= t.esc_len;
        esc_bits <= t.esc_bits;
        flush <= t.flush;
      end else begin
        sym_valid <= 1'b0;
        cdf <= 16'($urandom);
        freq <= 16'($urandom);
        flush <= 1'($urandom);
      end
    end
    byte_ready <= (long_stall == 0) && (($urandom % 100) < ready_percent);
  end

  // sym_ready must never rise in a cycle right after a token was taken
  logic took_token;
  always @(posedge clk_core) begin
    took_token <= sym_valid & sym_ready & ~rst_core;
    if (took_token && sym_ready && !rst_core) begin
      $display("ERROR cycle %0d: sym_ready high right after a token", cycle);
      errors++;
    end
  end

  // A token that waits at the end of a flush is taken in the cycle that flush_done pulses, so the coder
  // loses no cycle between groups.
  int flush_turnarounds;
  always @(posedge clk_core) begin
    if (!rst_core && flush_done && sym_valid) begin
      flush_turnarounds++;
      if (!sym_ready) begin
        $display("ERROR cycle %0d: sym_ready low with a token waiting as flush_done pulses", cycle);
        errors++;
      end
    end
  end

  task automatic wait_drained(int limit);
    int start;
    start = cycle;
    while ((tokens.size() > 0 || sym_valid || expected_counts.size() > 0) && cycle - start < limit) begin
      @(posedge clk_core);
    end
    if (cycle - start >= limit) begin
      $display("ERROR: timed out after %0d cycles, %0d tokens and %0d groups left",
               limit, tokens.size(), expected_counts.size());
      errors++;
    end
  endtask

  initial begin
    int seed;
    int start;
    int tokens_before;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    long_stall = 0;
    model_init();
    repeat (4) @(posedge clk_core);
    rst_core <= 1'b0;

    // throughput: one token every other cycle with at most one byte a symbol
    valid_percent = 100;
    ready_percent = 100;
    add_group(400, 1);
    tokens_before = accepted;
    start = cycle;
    accept_gaps = 0;
    wait_drained(4000);
    $display("throughput: %0d tokens in %0d cycles, %0d at a two-cycle spacing", accepted - tokens_before,
             cycle - start, accept_gaps);
    if (accept_gaps < 395) begin
      $display("ERROR: tokens not taken every other cycle");
      errors++;
    end

    // empty, single-symbol and short groups
    add_group(0, 0);
    add_group(1, 0);
    add_group(0, 0);
    add_group(2, 4);
    add_group(1, 3);
    stat_empty_groups = 2;
    wait_drained(2000);

    // random groups with random valid and ready
    for (int g = 0; g < 60; g++) begin
      valid_percent = 30 + $urandom % 71;
      ready_percent = 20 + $urandom % 81;
      add_group($urandom % 129, $urandom % 5);
      wait_drained(20000);
    end

    // long carry runs, escapes of every length, smallest frequencies
    valid_percent = 100;
    ready_percent = 60;
    for (int g = 0; g < 20; g++) begin
      add_group(128, 2);
    end
    wait_drained(100000);
    for (int g = 0; g < 6; g++) begin
      add_group(128, 4);
      add_group(128, 3);
    end
    wait_drained(100000);

    // outstanding count past 1,023
    ready_percent = 100;
    add_long_run_group();
    add_long_run_group();
    wait_drained(20000);

    // flushes that end on a run of held-back bytes
    for (int g = 0; g < 150; g++) begin
      ready_percent = 50 + $urandom % 51;
      add_group(128, 5);
    end
    wait_drained(300000);

    // byte_ready held low for a long time in mid-group
    add_group(128, 0);
    repeat (100) @(posedge clk_core);
    long_stall = 1;
    repeat (3000) @(posedge clk_core);
    long_stall = 0;
    wait_drained(20000);

    // core reset in mid-group, then a clean group
    add_group(128, 2);
    repeat (37 + $urandom % 50) @(posedge clk_core);
    rst_core <= 1'b1;
    tokens.delete();
    repeat (2) @(posedge clk_core);
    if (byte_valid || sym_ready) begin
      $display("ERROR: byte_valid or sym_ready high in reset");
      errors++;
    end
    rst_core <= 1'b0;
    add_group(64, 0);
    add_group(0, 0);
    wait_drained(20000);
    repeat (10) @(posedge clk_core);
    if (expected_bytes.size() != 0) begin
      $display("ERROR: %0d expected bytes never came", expected_bytes.size());
      errors++;
    end

    $display("groups %0d, bytes %0d, fill runs %0d (through a carry %0d), longest run %0d, two-byte symbols %0d",
             stat_groups, stat_bytes, stat_carry_runs, stat_zero_fills, stat_longest_run, stat_two_byte_symbols);
    for (int l = 1; l < 16; l++) begin
      if (stat_escape_len[l] == 0) begin
        $display("ERROR: no escape of %0d bits", l);
        errors++;
      end
    end
    $display("flushes ending on a held-back run %0d", stat_flush_runs);
    if (stat_zero_fills == 0 || stat_longest_run < 16 || stat_two_byte_symbols == 0 || stat_flush_runs < 5) begin
      $display("ERROR: carry runs or two-byte symbols not reached");
      errors++;
    end
    $display("tokens waiting at the end of a flush %0d", flush_turnarounds);
    if (stat_longest_run < 1024 || flush_turnarounds < 20) begin
      $display("ERROR: outstanding count of 1,024 or a token waiting at a flush's end not reached");
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
