// Unit testbench of the input unit against a bench model of groups, frames, discard and credits
module lce_in_unpack_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk_core = 1'b0;
  always #0.5 clk_core = !clk_core;

  logic             rst_core;
  logic             rst_all;
  logic [127:0]     s_axis_tdata;
  logic             s_axis_tvalid;
  logic             s_axis_tlast;
  logic             s_axis_tready;
  logic             enable;
  logic             tbl_hold;
  logic             in_frame;
  logic [15:0]      seq_next;
  logic             rec_valid;
  logic [3:0][31:0] rec_data;
  logic             rec_slot;
  logic [7:0]       rec_index;
  logic             rec_last;
  logic [3:0]       rec_credit;
  logic             grp_valid;
  logic             grp_slot;
  logic [8:0]       grp_beats;
  logic             grp_first;
  logic             grp_eof;
  logic [15:0]      grp_seq;
  logic             in_open;
  logic [1:0]       slot_free;

  lce_in_unpack u_in (.*);

  int errors = 0;
  int cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  task automatic tick();
    @(posedge clk_core);
    #0.1;
  endtask

  // model state, updated at every clock edge from what the port took
  typedef struct {
    logic [127:0] data;
    logic         slot;
    logic [7:0]   index;
    logic         last;
  } beat_t;

  typedef struct {
    logic        slot;
    logic [8:0]  beats;
    logic        first;
    logic        eof;
    logic [15:0] seq;
  } group_t;

  beat_t  beat_queue [$];
  group_t group_queue [$];
  logic   m_in_frame = 1'b0;
  logic   m_discard = 1'b0;
  logic   m_open = 1'b0;
  logic   m_frame_start = 1'b1;
  logic   m_slot = 1'b0;
  logic   m_group_slot;
  logic   m_group_first;
  logic [15:0] m_seq = '0;
  logic [15:0] m_group_seq;
  logic [7:0]  m_index;
  logic   slot_busy [2];
  logic   hold_q = 1'b0;
  int     accepted = 0;
  int     kept = 0;
  int     enable_low = 0;
  int     open_since = -1;

  always @(posedge clk_core) begin
    hold_q <= tbl_hold;
    enable_low <= enable ? 0 : enable_low + 1;
    if (rst_core) begin
      if (s_axis_tready) fail("s_axis_tready high during rst_core");
      if (rst_all) begin
        m_in_frame = 1'b0;
        m_seq = '0;
        m_discard = 1'b0;
      end else begin
        m_discard = m_in_frame;
      end
      m_open = 1'b0;
      m_frame_start = 1'b1;
      m_slot = 1'b0;
      slot_busy[0] = 1'b0;
      slot_busy[1] = 1'b0;
      beat_queue.delete();
      group_queue.delete();
    end else begin
      if (s_axis_tready && hold_q) fail("s_axis_tready high in the cycle after tbl_hold");
      if (s_axis_tvalid && s_axis_tready) begin
        accepted++;
        if (m_discard) begin
          if (s_axis_tlast) m_discard = 1'b0;
        end else begin
          beat_t b;
          kept++;
          if (!m_open) begin
            if (enable_low > 3) fail("group opened while ENABLE was low");
            if (slot_busy[m_slot]) fail($sformatf("group opened in busy slot %0d", m_slot));
            slot_busy[m_slot] = 1'b1;
            m_group_slot = m_slot;
            m_slot = !m_slot;
            m_group_first = m_frame_start;
            m_group_seq = m_seq;
            m_seq++;
            m_index = 0;
            m_open = 1'b1;
            m_frame_start = 1'b0;
          end
          b.data = s_axis_tdata;
          b.slot = m_group_slot;
          b.index = m_index;
          b.last = s_axis_tlast || m_index == 8'd255;
          beat_queue.push_back(b);
          if (b.last) begin
            group_t g;
            g.slot = m_group_slot;
            g.beats = {1'b0, m_index} + 9'd1;
            g.first = m_group_first;
            g.eof = s_axis_tlast;
            g.seq = m_group_seq;
            group_queue.push_back(g);
            m_open = 1'b0;
          end
          m_index++;
        end
        m_in_frame = !s_axis_tlast;
        if (s_axis_tlast) m_frame_start = 1'b1;
      end
      if (slot_free[0]) slot_busy[0] = 1'b0;
      if (slot_free[1]) slot_busy[1] = 1'b0;
    end
  end

  // outputs against the model
  int pending_groups = 0;

  always @(posedge clk_core) begin
    if (!rst_core) begin
      if (rec_valid) begin
        if (beat_queue.size() == 0) begin
          fail("record without an accepted beat");
        end else begin
          beat_t b;
          b = beat_queue.pop_front();
          if (rec_data != b.data || rec_slot != b.slot || rec_index != b.index || rec_last != b.last) begin
            fail($sformatf("record slot %0d index %0d last %0d, expected %0d %0d %0d", rec_slot, rec_index, rec_last,
                           b.slot, b.index, b.last));
          end
          if (grp_valid != b.last) fail("grp_valid not with the group's last record");
        end
      end else if (grp_valid) begin
        fail("grp_valid without a record");
      end
      if (grp_valid) begin
        if (group_queue.size() == 0) begin
          fail("group without a model group");
        end else begin
          group_t g;
          g = group_queue.pop_front();
          if (grp_slot != g.slot || grp_beats != g.beats || grp_first != g.first || grp_eof != g.eof
              || grp_seq != g.seq) begin
            fail($sformatf("group slot %0d beats %0d first %0d eof %0d seq %0d, expected %0d %0d %0d %0d %0d",
                           grp_slot, grp_beats, grp_first, grp_eof, grp_seq, g.slot, g.beats, g.first, g.eof,
                           g.seq));
          end
        end
      end
      if (in_frame != m_in_frame) fail("in_frame differs from the model");
      if (seq_next != m_seq) fail("seq_next differs from the model");
    end
  end

  // in_open: high from the cycle after a group's first beat is taken up to its grp_valid
  int open_groups = 0;
  logic opened_q = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core) begin
      open_groups = 0;
      opened_q <= 1'b0;
    end else begin
      if (opened_q) open_groups++;
      if ((open_groups != 0) != in_open) fail($sformatf("in_open %0d with %0d groups open", in_open, open_groups));
      if (grp_valid) open_groups--;
      opened_q <= s_axis_tvalid && s_axis_tready && !m_discard_before && !m_open_before;
    end
  end

  logic m_discard_before;
  logic m_open_before;
  always @(negedge clk_core) begin
    m_discard_before = m_discard;
    m_open_before = m_open;
  end

  // lanes: a record occupies the write queue until its credit returns
  // (a credit returns two cycles after its record at the earliest, as from the latent buffer's queue)
  int   outstanding [4] = '{0, 0, 0, 0};
  int   due [4][$];
  logic slow_lanes = 1'b0;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    always @(posedge clk_core) begin
      if (rst_core) begin
        outstanding[k] = 0;
        due[k].delete();
        rec_credit[k] <= 1'b0;
      end else begin
        if (rec_credit[k]) outstanding[k]--;
        if (rec_valid) begin
          outstanding[k]++;
          due[k].push_back(cycle + 1);
          if (outstanding[k] > 4) fail($sformatf("lane %0d write queue overflow", k));
        end
        if (due[k].size() > 0 && due[k][0] <= cycle && (!slow_lanes || $urandom % 3 == 0)) begin
          rec_credit[k] <= 1'b1;
          void'(due[k].pop_front());
        end else begin
          rec_credit[k] <= 1'b0;
        end
      end
    end
  end

  // rate controller: frees a slot some time after its group arrived, in order
  int   free_at [$];
  logic free_slot [$];
  int   free_delay = 20;

  always @(posedge clk_core) begin
    slot_free <= '0;
    if (rst_core) begin
      free_at.delete();
      free_slot.delete();
    end else begin
      if (grp_valid) begin
        free_at.push_back(cycle + free_delay + int'($urandom % 8));
        free_slot.push_back(grp_slot);
      end
      if (free_at.size() != 0 && cycle >= free_at[0]) begin
        slot_free[free_slot[0]] <= 1'b1;
        void'(free_at.pop_front());
        void'(free_slot.pop_front());
      end
    end
  end

  // stream driver
  int valid_percent = 100;
  int hold_percent = 0;

  always @(posedge clk_core) begin
    tbl_hold <= ($urandom % 100) < hold_percent;
  end

  int frame_left = 0;

  task automatic send_beats(input int count, input int frame_min, input int frame_max);
    int   sent;
    logic taken;
    sent = 0;
    while (sent < count) begin
      if (!s_axis_tvalid || s_axis_tready) begin
        if (($urandom % 100) < valid_percent) begin
          if (frame_left == 0) frame_left = int'($urandom_range(frame_min, frame_max));
          s_axis_tvalid = 1'b1;
          s_axis_tdata  = {$urandom, $urandom, $urandom, $urandom};
          s_axis_tlast  = frame_left == 1;
        end else begin
          s_axis_tvalid = 1'b0;
        end
      end
      #0.8;
      taken = s_axis_tvalid && s_axis_tready;
      tick();
      if (taken) begin
        sent++;
        frame_left--;
        s_axis_tvalid = 1'b0;
      end
    end
  endtask

  task automatic drain();
    int quiet;
    s_axis_tvalid = 1'b0;
    quiet = 0;
    while (quiet < 400) begin
      tick();
      quiet = (beat_queue.size() == 0 && group_queue.size() == 0) ? quiet + 1 : 0;
    end
  endtask

  initial begin
    int start;
    int taken;
    rst_core      = 1'b1;
    rst_all       = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    enable        = 1'b1;
    repeat (4) tick();
    rst_core = 1'b0;
    rst_all  = 1'b0;
    repeat (3) tick();

    // short frames, long frames, exact multiples of a group
    send_beats(600, 1, 8);
    send_beats(1500, 250, 520);
    send_beats(1024, 256, 256);
    send_beats(1000, 1, 1);

    // rate at the port with prompt credits and slots
    drain();
    free_delay = 0;
    start = cycle;
    taken = accepted;
    send_beats(2048, 256, 256);
    $display("input rate: %0d beats in %0d cycles", accepted - taken, cycle - start);
    if ((accepted - taken) * 100 < (cycle - start) * 60) fail("input rate under 0.6 beats per cycle");
    free_delay = 20;

    // gaps, slow lanes, table holds
    valid_percent = 60;
    slow_lanes = 1'b1;
    hold_percent = 10;
    send_beats(2000, 1, 700);
    valid_percent = 100;
    slow_lanes = 1'b0;
    hold_percent = 0;

    // ENABLE low: the open group is taken to its end, then the port stays closed
    send_beats(100, 600, 600);
    enable = 1'b0;
    begin
      int closed;
      closed = 0;
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = {$urandom, $urandom, $urandom, $urandom};
      s_axis_tlast  = 1'b0;
      while (closed < 50) begin
        #0.8;
        if (s_axis_tready) begin
          closed = 0;
          tick();
          s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
        end else begin
          closed++;
          tick();
        end
      end
    end
    s_axis_tvalid = 1'b0;
    if (m_open) fail("group still open after ENABLE fell");
    enable = 1'b1;
    repeat (3) tick();
    send_beats(300, 1, 40);

    // core reset inside a frame: the rest of the frame up to TLAST is taken and dropped
    drain();
    frame_left = 0;
    send_beats(50, 120, 120);
    rst_core = 1'b1;
    repeat (4) tick();
    rst_core = 1'b0;
    send_beats(300, 30, 90);

    // core reset in the middle of a group with beats still queued, slow lanes
    slow_lanes = 1'b1;
    send_beats(77, 300, 300);
    rst_core = 1'b1;
    s_axis_tvalid = 1'b0;
    repeat (4) tick();
    rst_core = 1'b0;
    slow_lanes = 1'b0;
    send_beats(600, 1, 300);

    // core reset between frames: nothing is dropped
    if (frame_left != 0) send_beats(frame_left, 1, 1);
    drain();
    if (in_frame) fail("in_frame set after TLAST");
    rst_core = 1'b1;
    repeat (4) tick();
    rst_core = 1'b0;
    frame_left = 0;
    send_beats(200, 1, 100);

    // both resets: sequence count and frame flag return to zero
    send_beats(10, 40, 40);
    rst_core = 1'b1;
    rst_all  = 1'b1;
    repeat (4) tick();
    rst_core = 1'b0;
    rst_all  = 1'b0;
    frame_left = 0;
    send_beats(300, 1, 300);
    drain();

    $display("%0d beats taken, %0d kept", accepted, kept);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
