// Unit testbench of one lane: latent buffer, quantizer lane, CDF lookup and bit cost against a bench model
module lce_quant_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk_core = 1'b0;
  always #0.5 clk_core = !clk_core;

  logic         rst_core;
  logic         rst_all;
  logic         rec_valid;
  logic [31:0]  rec_data;
  logic         rec_slot;
  logic [7:0]   rec_index;
  logic         rec_last;
  logic         rec_credit;
  logic         buf_written;
  logic         pass_start;
  logic         pass_coding;
  logic         pass_slot;
  logic [8:0]   pass_count;
  logic         pass_first;
  logic [127:0] theta_row;
  logic         lane_done;
  logic [16:0]  lane_cost;
  logic         tbl_valid;
  logic         tbl_write;
  logic         tbl_lane;
  logic [9:0]   tbl_index;
  logic [31:0]  tbl_wdata;
  logic [31:0]  tbl_rdata;
  logic         word_valid;
  logic [63:0]  word_data;
  logic         word_credit;
  logic         cdf_valid;
  logic [9:0]   cdf_index;
  logic [15:0]  entry_cdf;
  logic [15:0]  entry_freq;
  logic         cost_clear;
  logic         cost_valid;
  logic [3:0]   cost_esc_len;
  logic [1:0]   sym_valid;
  logic [1:0]   sym_ready;
  logic [15:0]  sym_cdf [2];
  logic [15:0]  sym_freq [2];
  logic [3:0]   sym_esc_len [2];
  logic [14:0]  sym_esc_bits [2];
  logic [1:0]   sym_flush;

  lce_latent_buf u_buf (
    .clk_core, .rst_core, .rec_valid, .rec_data, .rec_slot, .rec_index, .rec_last, .rec_credit, .buf_written,
    .pass_start, .pass_slot, .pass_count, .word_valid, .word_data, .word_credit
  );

  lce_quant_lane u_quant (
    .clk_core, .rst_core, .pass_start, .pass_coding, .pass_count, .pass_first, .theta_row, .lane_done,
    .word_valid, .word_data, .word_credit, .cdf_valid, .cdf_index, .entry_cdf, .entry_freq,
    .cost_clear, .cost_valid, .cost_esc_len,
    .sym0_valid (sym_valid[0]), .sym0_ready (sym_ready[0]), .sym0_cdf (sym_cdf[0]), .sym0_freq (sym_freq[0]),
    .sym0_esc_len (sym_esc_len[0]), .sym0_esc_bits (sym_esc_bits[0]), .sym0_flush (sym_flush[0]),
    .sym1_valid (sym_valid[1]), .sym1_ready (sym_ready[1]), .sym1_cdf (sym_cdf[1]), .sym1_freq (sym_freq[1]),
    .sym1_esc_len (sym_esc_len[1]), .sym1_esc_bits (sym_esc_bits[1]), .sym1_flush (sym_flush[1])
  );

  lce_cdf_lookup u_cdf (
    .clk_core, .rst_core, .rst_all, .cdf_valid, .cdf_index, .entry_cdf, .entry_freq,
    .tbl_valid, .tbl_write, .tbl_lane, .tbl_index, .tbl_wdata, .tbl_rdata
  );

  lce_bit_cost u_cost (
    .clk_core, .rst_core, .cost_clear, .cost_valid, .entry_freq, .cost_esc_len, .lane_cost
  );

  int errors = 0;
  int cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  // model of the table and of one lane
  logic [31:0] table_model [1024];
  int          chain;

  function automatic int quantize(input int latent, input int mean, input int weight, input int left,
                                  input int theta);
    int residual;
    int q;
    residual = latent - mean - 4 * weight * left;
    if (residual >= 0) begin
      q = (residual + theta) >>> 4;
    end else begin
      q = (residual + 15 - theta) >>> 4;
    end
    if (q > 255) q = 255;
    if (q < -255) q = -255;
    return q;
  endfunction

  function automatic int signed12(input logic [11:0] value);
    return int'($signed(value));
  endfunction

  typedef struct {
    logic [15:0] cdf;
    logic [15:0] freq;
    logic [3:0]  length;
    logic [14:0] bits;
    logic        flush;
  } token_t;

  token_t expect_queue [2][$];

  logic [31:0] records [$];

  // Runs the model over one pass and returns the lane total; in the coding pass it also queues the tokens.
  function automatic int model_pass(input int count, input logic first, input logic [127:0] row,
                                    input logic coding);
    int left;
    int total;
    left  = chain;
    total = 0;
    for (int i = 0; i < count; i++) begin
      logic [31:0] r;
      int q;
      int weight;
      int symbol;
      int magnitude;
      int index;
      logic [31:0] entry;
      int length;
      int value;
      int order;
      int e;
      int m;
      token_t t;
      r = records[i];
      weight = int'(r[31:30]);
      if (r[29] || (first && i == 0)) left = 0;
      q = quantize(signed12(r[11:0]), signed12(r[23:12]), weight, left, int'(row[4*r[28:24] +: 4]));
      left = q;
      symbol = q > 15 ? 15 : (q < -15 ? -15 : q);
      magnitude = q < 0 ? -q : q;
      index = int'(r[28:24]) * 32 + symbol + 15;
      entry = table_model[index];
      length = 0;
      value = 0;
      if (magnitude >= 15) begin
        value = magnitude - 14;
        order = 0;
        while ((value >> (order + 1)) != 0) order++;
        length = 2 * order + 1;
      end
      e = 0;
      for (int b = 0; b < 16; b++) if (entry[16 + b]) e = b;
      m = e >= 4 ? int'((entry[31:16] >> (e - 4)) & 16'hF) : int'((entry[31:16] << (4 - e)) & 16'hF);
      total += 16 * (16 - e) - m + 16 * length;
      if (coding) begin
        t.cdf = entry[15:0];
        t.freq = entry[31:16];
        t.length = 4'(length);
        t.bits = 15'(value);
        t.flush = 1'b0;
        expect_queue[i % 2].push_back(t);
      end
    end
    if (coding) begin
      token_t t;
      t.cdf = '0;
      t.freq = '0;
      t.length = '0;
      t.bits = '0;
      t.flush = 1'b1;
      expect_queue[count % 2].push_back(t);
      expect_queue[(count + 1) % 2].push_back(t);
      chain = left;
    end
    return total;
  endfunction

  // coders: ready from a flop, at most every other cycle, with random stalls when slow is set
  logic slow = 1'b0;
  logic ignore = 1'b0;
  int   taken [2] = '{0, 0};
  int   flushes [2] = '{0, 0};

  for (genvar c = 0; c < 2; c++) begin : g_coder
    always @(posedge clk_core) begin
      if (rst_core) begin
        sym_ready[c] <= 1'b0;
      end else begin
        if (sym_valid[c] && sym_ready[c] && !ignore) begin
          token_t t;
          taken[c]++;
          if (expect_queue[c].size() == 0) begin
            fail($sformatf("coder %0d: unexpected token", c));
          end else begin
            t = expect_queue[c].pop_front();
            if (sym_flush[c] != t.flush) begin
              fail($sformatf("coder %0d token %0d: flush %0d, expected %0d", c, taken[c], sym_flush[c], t.flush));
            end else if (!t.flush && (sym_cdf[c] != t.cdf || sym_freq[c] != t.freq || sym_esc_len[c] != t.length
                                      || sym_esc_bits[c] != t.bits)) begin
              fail($sformatf("coder %0d token %0d: %h %h %0d %h, expected %h %h %0d %h", c, taken[c], sym_cdf[c],
                             sym_freq[c], sym_esc_len[c], sym_esc_bits[c], t.cdf, t.freq, t.length, t.bits));
            end
            if (t.flush) flushes[c]++;
          end
        end
        sym_ready[c] <= !sym_ready[c] && (!slow || ($urandom % 4 == 0));
      end
    end
  end

  // input side: credits of the write queue
  int credits;
  always @(posedge clk_core) begin
    if (rst_core) credits <= 4;
    else credits <= credits - int'(rec_valid) + int'(rec_credit);
  end

  task automatic tick();
    @(posedge clk_core);
    #0.1;
  endtask

  int written = 0;
  always @(posedge clk_core) if (buf_written) written <= written + 1;

  int done_count = 0;
  always @(posedge clk_core) if (lane_done) done_count <= done_count + 1;

  task automatic write_group(input int count, input logic slot, input logic gaps);
    for (int i = 0; i < count; i++) begin
      while (credits == 0 || (gaps && $urandom % 3 == 0)) tick();
      rec_valid = 1'b1;
      rec_data  = records[i];
      rec_slot  = slot;
      rec_index = 8'(i);
      rec_last  = i == count - 1;
      tick();
      rec_valid = 1'b0;
    end
  endtask

  task automatic run_pass(input int count, input logic slot, input logic first, input logic coding,
                          input logic [127:0] row, output int cycles);
    int start;
    int done_before;
    done_before = done_count;
    pass_start  = 1'b1;
    pass_coding = coding;
    pass_slot   = slot;
    pass_count  = 9'(count);
    pass_first  = first;
    theta_row   = row;
    tick();
    start = cycle;
    pass_start = 1'b0;
    while (done_count == done_before) tick();
    cycles = cycle - start;
    tick();
    if (done_count != done_before + 1) fail("lane_done pulsed more than once");
  endtask

  function automatic logic [31:0] random_record(input int kind);
    logic [11:0] latent;
    logic [11:0] mean;
    logic [4:0]  bucket;
    logic        row;
    logic [1:0]  weight;
    mean   = 12'($urandom);
    bucket = 5'($urandom);
    row    = ($urandom % 16) == 0;
    weight = 2'($urandom);
    case (kind)
      0: latent = mean + 12'($urandom_range(0, 80)) - 12'd40;
      1: latent = 12'($urandom);
      2: latent = ($urandom % 2) ? 12'h7FF : 12'h800;
      default: latent = mean + 12'($urandom_range(0, 600)) - 12'd300;
    endcase
    if (kind == 2) mean = latent == 12'h7FF ? 12'h800 : 12'h7FF;
    return {weight, row, bucket, mean, latent};
  endfunction

  function automatic logic [127:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic table_access(input logic write, input int index, input logic [31:0] data);
    tbl_valid = 1'b1;
    tbl_write = write;
    tbl_lane  = 1'b1;
    tbl_index = 10'(index);
    tbl_wdata = data;
    tick();
    tbl_valid = 1'b0;
    repeat (2) tick();
    #0.1;
    if (!write && tbl_rdata != table_model[index]) begin
      fail($sformatf("table read %0d: %h, expected %h", index, tbl_rdata, table_model[index]));
    end
    repeat (2) tick();
  endtask

  // one group: written, first pass, second pass, and the checks of both
  int pass_cycles [$];

  task automatic run_group(input int count, input logic slot, input logic first, input int kind,
                           input logic gaps);
    logic [127:0] row1;
    logic [127:0] row2;
    int           expected;
    int           cycles;
    int           target;
    records.delete();
    for (int i = 0; i < count; i++) records.push_back(random_record(kind == 4 ? $urandom % 4 : kind));
    target = written + 1;
    write_group(count, slot, gaps);
    while (written < target) tick();
    repeat ($urandom % 4) tick();
    row1 = random_row();
    row2 = random_row();
    expected = model_pass(count, first, row1, 1'b0);
    run_pass(count, slot, first, 1'b0, row1, cycles);
    pass_cycles.push_back(cycles);
    if (int'(lane_cost) != expected) fail($sformatf("lane_cost %0d, expected %0d", lane_cost, expected));
    repeat ($urandom % 20) tick();
    void'(model_pass(count, first, row2, 1'b1));
    run_pass(count, slot, first, 1'b1, row2, cycles);
    pass_cycles.push_back(cycles);
    while (expect_queue[0].size() != 0 || expect_queue[1].size() != 0) tick();
  endtask

  // A stream of groups: the next group is written into the other slot while the passes of this one run.
  // A slot is written again only after the second pass of its previous group has ended, and a second pass
  // starts only after the tokens of the previous group have been taken by the coders.
  logic [31:0] store [8][256];
  int          store_count [8];
  logic        store_first [8];
  int          released;

  task automatic write_stored(input int group, input logic slot);
    for (int i = 0; i < store_count[group]; i++) begin
      while (credits == 0 || $urandom % 4 == 0) tick();
      rec_valid = 1'b1;
      rec_data  = store[group][i];
      rec_slot  = slot;
      rec_index = 8'(i);
      rec_last  = i == store_count[group] - 1;
      tick();
      rec_valid = 1'b0;
    end
  endtask

  int   feed_next = 0;
  int   feed_total = 0;
  logic feed_slot = 1'b0;

  initial begin
    forever begin
      while (feed_next >= feed_total || released < feed_next - 1) tick();
      write_stored(feed_next, feed_slot ^ 1'(feed_next));
      feed_next++;
    end
  end

  task automatic pass_stream(input int groups, input logic full, input logic slot, input int written_base);
    logic [127:0] row1;
    logic [127:0] row2;
    int           expected;
    int           cycles;
    for (int g = 0; g < groups; g++) begin
      while (written < written_base + g + 1) tick();
      records.delete();
      for (int i = 0; i < store_count[g]; i++) records.push_back(store[g][i]);
      row1 = random_row();
      row2 = random_row();
      expected = model_pass(store_count[g], store_first[g], row1, 1'b0);
      run_pass(store_count[g], slot ^ 1'(g), store_first[g], 1'b0, row1, cycles);
      if (full) pass_cycles.push_back(cycles);
      if (int'(lane_cost) != expected) fail($sformatf("lane_cost %0d, expected %0d", lane_cost, expected));
      repeat ($urandom % 8) tick();
      while (expect_queue[0].size() != 0 || expect_queue[1].size() != 0) tick();
      void'(model_pass(store_count[g], store_first[g], row2, 1'b1));
      run_pass(store_count[g], slot ^ 1'(g), store_first[g], 1'b1, row2, cycles);
      if (full) pass_cycles.push_back(cycles);
      released++;
    end
  endtask

  task automatic run_stream(input int groups, input logic full, input logic slot);
    int written_base;
    released = 0;
    written_base = written;
    for (int g = 0; g < groups; g++) begin
      store_count[g] = full ? 256 : int'($urandom_range(1, 256));
      store_first[g] = $urandom % 4 == 0;
      for (int i = 0; i < store_count[g]; i++) store[g][i] = random_record($urandom % 4);
    end
    feed_slot  = slot;
    feed_next  = 0;
    feed_total = groups;
    pass_stream(groups, full, slot, written_base);
    feed_total = 0;
    while (expect_queue[0].size() != 0 || expect_queue[1].size() != 0) tick();
  endtask

  initial begin
    int     full_rate [$];
    int     index;
    rst_core    = 1'b1;
    rst_all     = 1'b1;
    rec_valid   = 1'b0;
    rec_data    = '0;
    rec_slot    = 1'b0;
    rec_index   = '0;
    rec_last    = 1'b0;
    pass_start  = 1'b0;
    pass_coding = 1'b0;
    pass_slot   = 1'b0;
    pass_count  = '0;
    pass_first  = 1'b0;
    theta_row   = '0;
    tbl_valid   = 1'b0;
    tbl_write   = 1'b0;
    tbl_lane    = 1'b0;
    tbl_index   = '0;
    tbl_wdata   = '0;
    chain       = 0;
    repeat (4) tick();
    rst_core = 1'b0;
    rst_all  = 1'b0;
    tick();

    // table load through the access port, then read back
    for (int i = 0; i < 1024; i++) begin
      table_model[i] = {16'($urandom_range(1, 65535)), 16'($urandom)};
      if (i % 7 == 3) table_model[i][31:16] = 16'd1 << ($urandom % 16);
      table_access(1'b1, i, table_model[i]);
    end
    for (int i = 0; i < 200; i++) begin
      index = (i < 8) ? i : int'($urandom % 1024);
      table_access(1'b0, index, '0);
    end

    // groups: small symbols, wide residuals, holds, mixed; short and full lengths
    run_group(1, 1'b0, 1'b1, 0, 1'b0);
    run_group(2, 1'b1, 1'b0, 3, 1'b1);
    run_group(3, 1'b0, 1'b0, 1, 1'b1);
    run_group(256, 1'b1, 1'b0, 0, 1'b0);
    full_rate.push_back(pass_cycles[$-1]);
    full_rate.push_back(pass_cycles[$]);
    run_group(255, 1'b0, 1'b0, 2, 1'b1);
    run_group(256, 1'b1, 1'b1, 1, 1'b0);
    full_rate.push_back(pass_cycles[$-1]);
    full_rate.push_back(pass_cycles[$]);
    slow = 1'b1;
    for (int g = 0; g < 6; g++) begin
      run_group(int'($urandom_range(1, 256)), 1'(g), 1'($urandom % 3 == 0), 4, 1'b1);
    end
    run_stream(8, 1'b0, 1'b0);
    slow = 1'b0;
    run_group(256, 1'b0, 1'b0, 4, 1'b0);
    full_rate.push_back(pass_cycles[$-1]);
    full_rate.push_back(pass_cycles[$]);
    pass_cycles.delete();
    run_stream(6, 1'b1, 1'b1);
    foreach (pass_cycles[i]) full_rate.push_back(pass_cycles[i]);
    run_stream(8, 1'b0, 1'b0);

    // core reset in the middle of a second pass, then groups from a clean chain
    ignore = 1'b1;
    records.delete();
    for (int i = 0; i < 200; i++) records.push_back(random_record(3));
    write_group(200, 1'b1, 1'b0);
    repeat (8) tick();
    pass_start  = 1'b1;
    pass_coding = 1'b1;
    pass_slot   = 1'b1;
    pass_count  = 9'd200;
    pass_first  = 1'b0;
    tick();
    pass_start = 1'b0;
    repeat (60) tick();
    rst_core = 1'b1;
    repeat (4) tick();
    rst_core = 1'b0;
    expect_queue[0].delete();
    expect_queue[1].delete();
    ignore = 1'b0;
    chain = 0;
    tick();
    run_group(100, 1'b0, 1'b1, 4, 1'b1);
    run_group(256, 1'b1, 1'b0, 4, 1'b0);
    full_rate.push_back(pass_cycles[$-1]);
    full_rate.push_back(pass_cycles[$]);

    // every table entry read once more after the traffic
    for (int i = 0; i < 1024; i += 37) table_access(1'b0, i, '0);

    foreach (full_rate[i]) begin
      $display("full-rate pass of 256 records: %0d cycles from pass_start to lane_done", full_rate[i]);
      if (full_rate[i] > 256 + 24) fail($sformatf("pass took %0d cycles", full_rate[i]));
    end
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #400000;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
