// Unit testbench of lce_byte_packer with eight byte sources, a rate-control stand-in and a checking m_axis sink
/* verilator lint_off INITIALDLY */
module lce_byte_packer_tb;

  logic             clk_core = 1'b0;
  logic             rst_core = 1'b1;
  logic             rst_all = 1'b1;
  logic [7:0]       byte_valid = '0;
  logic [7:0][7:0]  byte_data = '0;
  logic [7:0]       byte_ready;
  logic [7:0]       flush_done = '0;
  logic [7:0][11:0] byte_count = '0;
  logic             trl_valid = 1'b0;
  logic [2:0]       trl_lambda = '0;
  logic [8:0]       trl_beats = '0;
  logic             trl_eof = 1'b0;
  logic [15:0]      trl_seq = '0;
  logic             trl_written;
  logic [15:0]      seq_next = '0;
  logic             in_frame = 1'b0;
  logic             abort_pending;
  logic [63:0]      m_axis_tdata;
  logic [3:0]       m_axis_tdest;
  logic             m_axis_tvalid;
  logic             m_axis_tlast;
  logic             m_axis_tready = 1'b0;

  lce_byte_packer dut (.*);

  always #0.5 clk_core = ~clk_core;

  // groups as sent
  typedef struct {
    logic [2:0]  lambda;
    logic [8:0]  beats;
    logic        eof;
    logic [15:0] seq;
    int          length [8];
  } group_t;

  group_t      groups [int];
  byte unsigned stream [int][8][$];

  // knobs
  int valid_percent = 100;
  int ready_percent = 100;
  int eager = 0;
  int min_length = 5;
  int max_length = 300;
  int hold_ready = 0;

  int errors;
  int cycle;

  // rate-control stand-in: a group opens with trl_valid, and in the normal mode the next one only after
  // trl_written, as the rate controller does
  int  groups_wanted;
  int  next_group;
  int  open_groups;
  int  source_group [8];
  int  source_pos [8];
  int  source_wait [8];
  int  trailers_written;

  // sink
  int  sink_group;
  int  sink_pos [8];
  int  sink_words;
  int  trailer_half;
  logic [63:0] trailer_first;
  int  seq_done;
  int  seq_resume;
  logic expect_abort;
  int  abort_words;
  int  aborts_seen;
  int  takes_window;
  int  trailers_seen;
  logic cut_trailer = 1'b0;

  task automatic open_group();
    group_t g;
    g.lambda = 3'($urandom);
    g.beats = 9'(1 + $urandom % 256);
    g.eof = 1'($urandom);
    g.seq = 16'(next_group);
    for (int j = 0; j < 8; j++) begin
      g.length[j] = min_length + $urandom % (max_length - min_length + 1);
      for (int b = 0; b < g.length[j]; b++) begin
        stream[next_group][j].push_back(8'($urandom));
      end
    end
    groups[next_group] = g;
    trl_valid <= 1'b1;
    trl_lambda <= g.lambda;
    trl_beats <= g.beats;
    trl_eof <= g.eof;
    trl_seq <= g.seq;
    next_group++;
    seq_next <= 16'(next_group);
    open_groups++;
  endtask

  function automatic logic [127:0] trailer_of(int index);
    logic [127:0] t;
    t = '0;
    for (int j = 0; j < 8; j++) begin
      t[12*j +: 12] = 12'(groups[index].length[j]);
    end
    t[98:96] = groups[index].lambda;
    t[107:99] = groups[index].beats;
    t[108] = groups[index].eof;
    t[125:110] = groups[index].seq;
    return t;
  endfunction

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    trl_valid <= 1'b0;
    flush_done <= '0;

    if (rst_core) begin
      byte_valid <= '0;
      if (m_axis_tvalid) begin
        $display("ERROR cycle %0d: m_axis_tvalid high in reset", cycle);
        errors++;
      end
    end else begin
      // sources
      for (int j = 0; j < 8; j++) begin
        int gi;
        gi = source_group[j];
        if (byte_valid[j] && byte_ready[j]) begin
          source_pos[j]++;
          if (source_pos[j] == groups[gi].length[j]) begin
            flush_done[j] <= 1'b1;
            byte_count[j] <= 12'(groups[gi].length[j]);
            source_group[j]++;
            source_pos[j] = 0;
            source_wait[j] = 2;
          end
        end
        if (source_wait[j] > 0) begin
          source_wait[j]--;
          byte_valid[j] <= 1'b0;
        end else if (!byte_valid[j] || byte_ready[j]) begin
          gi = source_group[j];
          if (gi < next_group && ($urandom % 100) < valid_percent) begin
            byte_valid[j] <= 1'b1;
            byte_data[j] <= stream[gi][j][source_pos[j]];
          end else begin
            byte_valid[j] <= 1'b0;
            byte_data[j] <= 8'($urandom);
          end
        end
      end

      // group opening
      if (trl_written) begin
        trailers_written++;
        open_groups--;
      end
      if (next_group < groups_wanted && !trl_valid
          && (open_groups == 0 || (eager != 0 && open_groups == 1 && $urandom % 4 == 0))) begin
        open_group();
      end

      // sink
      if (m_axis_tvalid && m_axis_tready) begin
        sink_words++;
        takes_window++;
        if (expect_abort) begin
          abort_words++;
          if (m_axis_tdest != 4'd8 || m_axis_tlast != (abort_words == 2)
              || m_axis_tdata != ((abort_words == 2) ? {2'b00, 16'(seq_done), 1'b1, 45'd0} : 64'd0)) begin
            $display("ERROR cycle %0d: abort word %0d is %016x dest %0d last %0d", cycle, abort_words,
                     m_axis_tdata, m_axis_tdest, m_axis_tlast);
            errors++;
          end
          if (abort_words == 2) begin
            expect_abort = 1'b0;
            aborts_seen++;
            seq_done = seq_resume;
          end
        end else if (!groups.exists(sink_group)) begin
          $display("ERROR cycle %0d: word with no group open", cycle);
          errors++;
        end else if (m_axis_tdest < 4'd8) begin
          int j;
          logic [63:0] want;
          j = int'(m_axis_tdest);
          want = '0;
          for (int b = 0; b < 8; b++) begin
            if (sink_pos[j] + b < groups[sink_group].length[j]) begin
              want[8*b +: 8] = stream[sink_group][j][sink_pos[j] + b];
            end
          end
          if (sink_pos[j] >= groups[sink_group].length[j]) begin
            $display("ERROR cycle %0d: word of substream %0d past the end of group %0d", cycle, j, sink_group);
            errors++;
          end else if (m_axis_tdata != want || m_axis_tlast) begin
            $display("ERROR cycle %0d: substream %0d word at byte %0d is %016x last %0d, expected %016x", cycle,
                     j, sink_pos[j], m_axis_tdata, m_axis_tlast, want);
            errors++;
          end
          sink_pos[j] += 8;
        end else if (m_axis_tdest == 4'd8) begin
          logic [127:0] want;
          want = trailer_of(sink_group);
          if (trailer_half == 0) begin
            for (int j = 0; j < 8; j++) begin
              if (sink_pos[j] < groups[sink_group].length[j]) begin
                $display("ERROR cycle %0d: trailer of group %0d before the last word of substream %0d", cycle,
                         sink_group, j);
                errors++;
              end
            end
            if (m_axis_tdata != want[63:0] || m_axis_tlast) begin
              $display("ERROR cycle %0d: trailer word 0 %016x last %0d, expected %016x", cycle, m_axis_tdata,
                       m_axis_tlast, want[63:0]);
              errors++;
            end
            trailer_half = 1;
            if (cut_trailer) begin
              hold_ready = 1;
            end
          end else begin
            if (m_axis_tdata != want[127:64] || !m_axis_tlast) begin
              $display("ERROR cycle %0d: trailer word 1 %016x last %0d, expected %016x", cycle, m_axis_tdata,
                       m_axis_tlast, want[127:64]);
              errors++;
            end
            trailer_half = 0;
            trailers_seen++;
            groups.delete(sink_group);
            stream.delete(sink_group);
            sink_group++;
            seq_done++;
            for (int j = 0; j < 8; j++) begin
              sink_pos[j] = 0;
            end
          end
        end else begin
          $display("ERROR cycle %0d: TDEST %0d", cycle, m_axis_tdest);
          errors++;
        end
      end
    end
    m_axis_tready <= (hold_ready == 0) && (($urandom % 100) < ready_percent);
  end

  task automatic run_groups(int count, int limit);
    int start;
    start = cycle;
    groups_wanted = next_group + count;
    while ((next_group < groups_wanted || sink_group < next_group || expect_abort) && cycle - start < limit) begin
      @(posedge clk_core);
    end
    if (cycle - start >= limit) begin
      $display("ERROR: timed out, sent %0d groups, %0d completed", next_group, sink_group);
      errors++;
    end
  endtask

  // A core reset drops every group in flight. The sink then expects an abort pair if a group was opened
  // whose trailer had not been taken, if the input unit is inside a frame, or if a pair was already due and
  // not yet taken; both resets together give none.
  task automatic core_reset(int length);
    rst_core <= 1'b1;
    @(posedge clk_core);
    expect_abort = !rst_all && (expect_abort || (seq_done != next_group) || in_frame);
    seq_resume = next_group;
    abort_words = 0;
    repeat (length - 1) @(posedge clk_core);
    groups.delete();
    stream.delete();
    for (int j = 0; j < 8; j++) begin
      source_group[j] = next_group;
      source_pos[j] = 0;
      source_wait[j] = 0;
      sink_pos[j] = 0;
    end
    open_groups = 0;
    sink_group = next_group;
    groups_wanted = next_group;
    trailer_half = 0;
    if (abort_pending != expect_abort) begin
      $display("ERROR: abort_pending %0d, expected %0d", abort_pending, expect_abort);
      errors++;
    end
    rst_core <= 1'b0;
    @(posedge clk_core);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    for (int j = 0; j < 8; j++) begin
      source_group[j] = 0;
      source_pos[j] = 0;
      source_wait[j] = 0;
      sink_pos[j] = 0;
    end
    repeat (4) @(posedge clk_core);
    rst_core <= 1'b0;
    rst_all <= 1'b0;
    @(posedge clk_core);
    if (abort_pending) begin
      $display("ERROR: abort_pending after the first reset");
      errors++;
    end

    // free-running, then random valid and ready
    run_groups(4, 20000);
    for (int i = 0; i < 10; i++) begin
      valid_percent = 10 + $urandom % 91;
      ready_percent = 10 + $urandom % 91;
      min_length = (($urandom % 2) != 0) ? 5 : 100;
      max_length = min_length + $urandom % 420;
      run_groups(2, 40000);
    end

    // the next group's bytes offered as soon as each source has flushed
    eager = 1;
    valid_percent = 100;
    ready_percent = 50;
    run_groups(8, 60000);
    eager = 0;

    // m_axis held low long enough to fill the FIFO and stall every source
    min_length = 400;
    max_length = 500;
    valid_percent = 100;
    ready_percent = 100;
    groups_wanted = next_group + 1;
    hold_ready = 1;
    repeat (5000) @(posedge clk_core);
    if (dut.level_q != 9'd256 || byte_ready != 8'd0) begin
      $display("ERROR: FIFO level %0d and byte_ready %02x after a long stall", dut.level_q, byte_ready);
      errors++;
    end
    hold_ready = 0;
    @(posedge clk_core);
    @(posedge clk_core);
    takes_window = 0;
    repeat (200) @(posedge clk_core);
    $display("free-running m_axis after the stall: %0d words in 200 cycles", takes_window);
    if (takes_window < 100) begin
      $display("ERROR: m_axis slower than a word every other cycle");
      errors++;
    end
    run_groups(0, 40000);

    // core reset in mid-group with m_axis stalled, then traffic
    min_length = 5;
    max_length = 300;
    ready_percent = 30;
    groups_wanted = next_group + 1;
    repeat (150 + $urandom % 100) @(posedge clk_core);
    core_reset(4);
    ready_percent = 70;
    run_groups(3, 40000);

    // core reset during a trailer: m_axis held low after the first trailer word
    groups_wanted = next_group + 1;
    ready_percent = 100;
    cut_trailer = 1'b1;
    while (hold_ready == 0) begin
      @(posedge clk_core);
    end
    cut_trailer = 1'b0;
    repeat (3) @(posedge clk_core);
    if (!m_axis_tvalid || m_axis_tdest != 4'd8 || !m_axis_tlast) begin
      $display("ERROR: second trailer word not waiting on m_axis");
      errors++;
    end
    core_reset(2);
    hold_ready = 0;
    run_groups(2, 40000);

    // Core reset with nothing in flight gives no abort pair. Then a second reset cuts the pair of the first
    // before it is sent, so three pairs are seen in all.
    core_reset(3);
    run_groups(1, 20000);
    groups_wanted = next_group + 1;
    repeat (60) @(posedge clk_core);
    hold_ready = 1;
    core_reset(3);
    repeat (20) @(posedge clk_core);
    core_reset(1);
    hold_ready = 0;
    run_groups(2, 40000);

    // Core reset with nothing in flight while the input unit is inside a frame: an abort pair naming the next group
    in_frame <= 1'b1;
    @(posedge clk_core);
    core_reset(2);
    in_frame <= 1'b0;
    run_groups(1, 20000);

    // The same with m_axis_tready held low, the frame flag cleared after the reset and a second core reset
    // before the pair is taken: the pair stays due and is sent once.
    hold_ready = 1;
    in_frame <= 1'b1;
    @(posedge clk_core);
    core_reset(2);
    repeat (5) @(posedge clk_core);
    in_frame <= 1'b0;
    repeat (10) @(posedge clk_core);
    core_reset(3);
    repeat (10) @(posedge clk_core);
    hold_ready = 0;
    run_groups(1, 20000);

    // both resets clear the sequence counts
    groups_wanted = next_group + 1;
    repeat (100) @(posedge clk_core);
    rst_all <= 1'b1;
    seq_next <= 16'd0;
    next_group = 0;
    seq_done = 0;
    core_reset(4);
    rst_all <= 1'b0;
    run_groups(2, 40000);

    $display("words %0d, trailers %0d, abort pairs %0d", sink_words, trailers_seen, aborts_seen);
    if (aborts_seen != 5) begin
      $display("ERROR: five abort pairs expected");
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
    #1000000;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
