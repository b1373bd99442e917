// Unit testbench of the rate controller with model lanes, input unit and packer
module lce_rate_ctrl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_GROUPS = 1024;

  logic clk_core = 1'b0;
  always #0.5 clk_core = !clk_core;

  logic              rst_core;
  logic              grp_valid;
  logic              grp_slot;
  logic [8:0]        grp_beats;
  logic              grp_first;
  logic              grp_eof;
  logic [15:0]       grp_seq;
  logic              in_open;
  logic [1:0]        slot_free;
  logic [3:0]        buf_written;
  logic              pass_start;
  logic              pass_coding;
  logic              pass_slot;
  logic [8:0]        pass_count;
  logic              pass_first;
  logic [127:0]      theta_row;
  logic [3:0]        lane_done;
  logic [3:0][16:0]  lane_cost;
  logic              trl_valid;
  logic [2:0]        trl_lambda;
  logic [8:0]        trl_beats;
  logic              trl_eof;
  logic [15:0]       trl_seq;
  logic              trl_written;
  logic [2:0]        lambda_init;
  logic [15:0]       group_budget;
  logic [15:0]       dead_band;
  logic [1023:0]     theta_table;
  logic              busy;
  logic [2:0]        lambda_last;

  lce_rate_ctrl dut (.*);

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // Groups as sent by the model input unit
  int g_beats [MAX_GROUPS];
  bit g_first [MAX_GROUPS];
  bit g_eof   [MAX_GROUPS];
  int g_slot  [MAX_GROUPS];
  int g_cost  [MAX_GROUPS][4];
  int g_lambda1 [MAX_GROUPS];
  int g_lambda2 [MAX_GROUPS];

  int groups_opened;     // groups whose input has started
  int groups_pushed;     // descriptors delivered (grp_valid seen)
  int written [4];       // buf_written pulses per lane
  int p1_started;        // first passes started
  int p2_started;
  int p2_finished;       // second passes ended in all lanes (bench view)
  int trl_done;          // trl_written pulses given
  bit slot_busy [2];
  int next_slot;

  // Lane and packer model settings
  int lane_delay_max = 12;
  int trl_delay_min = 0;
  int trl_delay_max = 20;
  int write_delay_max = 30;

  // Model lanes, packer and checks, all on the clock edge with the values of the cycle that ended
  int  lane_timer [4];
  bit  pass_second;
  int  pass_group;
  bit  lane_finished [4];
  int  trl_timer;
  int  trl_queue;
  int  last_lambda2;
  int  expect_lambda_last;
  int  expect_lambda_last_at;
  int  idle_run;
  bit  in_open_d1;
  bit  grp_valid_d1;
  int  pending_d1;
  int  passes_seen;
  int  lambda_up_seen;
  int  lambda_down_seen;
  int  saturate_high_seen;
  int  saturate_low_seen;
  int  trl_wait_seen;

  function automatic int expected_lambda2(int g);
    longint budget;
    longint total;
    int lambda;
    budget = longint'(group_budget) * longint'(g_beats[g]);
    total = 64'(g_cost[g][0] + g_cost[g][1] + g_cost[g][2] + g_cost[g][3]);
    lambda = g_lambda1[g];
    if (total > budget + longint'(dead_band)) begin
      if (lambda < 7) lambda++;
    end else if (total + longint'(dead_band) < budget) begin
      if (lambda > 0) lambda--;
    end
    return lambda;
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (rst_core) begin
      for (int k = 0; k < 4; k++) begin
        lane_timer[k] = 0;
        lane_finished[k] = 1'b1;
      end
      lane_done <= 4'b0;
      trl_written <= 1'b0;
      trl_timer = 0;
      trl_queue = 0;
      pass_group = -1;
      idle_run = 0;
      expect_lambda_last_at = -1;
    end else begin
      // Pass starts
      if (pass_start) begin
        passes_seen++;
        if (!pass_coding) begin
          pass_group = p1_started;
          if (pass_group >= groups_pushed) fail("first pass before its descriptor");
          for (int k = 0; k < 4; k++) begin
            if (written[k] <= pass_group) fail($sformatf("first pass of group %0d before lane %0d buffered it", pass_group, k));
          end
          if (p2_finished != pass_group) fail("first pass before the previous second pass ended in all lanes");
          g_lambda1[pass_group] = g_first[pass_group] ? int'(lambda_init) : last_lambda2;
          if (int'(pass_count) != g_beats[pass_group]) fail("pass_count");
          if (pass_first != g_first[pass_group]) fail("pass_first");
          if (int'(pass_slot) != g_slot[pass_group]) fail("pass_slot");
          if (theta_row !== theta_table[128 * g_lambda1[pass_group] +: 128]) fail("theta row of the first pass");
          if (trl_valid) fail("trl_valid with a first pass");
          p1_started++;
        end else begin
          if (pass_group != p2_started) fail("second pass out of order");
          if (pass_group < 0) fail("second pass without a first pass");
          for (int k = 0; k < 4; k++) begin
            if (!lane_finished[k]) fail("second pass before the first pass ended in every lane");
          end
          if (trl_done != pass_group) fail($sformatf("second pass of group %0d before the previous trailer was written", pass_group));
          g_lambda2[pass_group] = expected_lambda2(pass_group);
          if (g_lambda2[pass_group] > g_lambda1[pass_group]) lambda_up_seen++;
          if (g_lambda2[pass_group] < g_lambda1[pass_group]) lambda_down_seen++;
          if (g_lambda1[pass_group] == 7 && g_lambda2[pass_group] == 7 && g_cost[pass_group][0] > 0) saturate_high_seen++;
          if (g_lambda1[pass_group] == 0 && g_lambda2[pass_group] == 0) saturate_low_seen++;
          if (theta_row !== theta_table[128 * g_lambda2[pass_group] +: 128]) fail("theta row of the second pass");
          if (!trl_valid) fail("no trl_valid with the second pass");
          if (int'(trl_lambda) != g_lambda2[pass_group]) begin
            fail($sformatf("group %0d lambda %0d, expected %0d (first pass %0d)", pass_group, trl_lambda,
                           g_lambda2[pass_group], g_lambda1[pass_group]));
          end
          if (int'(trl_beats) != g_beats[pass_group]) fail("trl_beats");
          if (trl_eof != g_eof[pass_group]) fail("trl_eof");
          if (int'(trl_seq) != (pass_group & 32'hffff)) fail("trl_seq");
          if (int'(pass_count) != g_beats[pass_group]) fail("pass_count of the second pass");
          if (int'(pass_slot) != g_slot[pass_group]) fail("pass_slot of the second pass");
          last_lambda2 = g_lambda2[pass_group];
          expect_lambda_last = g_lambda2[pass_group];
          expect_lambda_last_at = cycle + 1;
          p2_started++;
        end
        pass_second = pass_coding;
        for (int k = 0; k < 4; k++) begin
          lane_timer[k] = 1 + $urandom_range(lane_delay_max);
          lane_finished[k] = 1'b0;
        end
      end else if (trl_valid) begin
        fail("trl_valid without pass_start");
      end

      if (cycle == expect_lambda_last_at && int'(lambda_last) != expect_lambda_last) fail("lambda_last");

      // Model lanes
      for (int k = 0; k < 4; k++) begin
        lane_done[k] <= 1'b0;
        if (lane_timer[k] > 0) begin
          lane_timer[k]--;
          if (lane_timer[k] == 0) begin
            lane_done[k] <= 1'b1;
            lane_cost[k] <= pass_second ? 17'($urandom) : 17'(g_cost[pass_group][k]);
          end
        end
      end
      if (lane_done != 4'b0) begin
        for (int k = 0; k < 4; k++) begin
          if (lane_done[k]) lane_finished[k] = 1'b1;
        end
        if (pass_second && lane_finished[0] && lane_finished[1] && lane_finished[2] && lane_finished[3]) begin
          p2_finished++;
        end
      end

      // Slot release
      if (slot_free != 2'b00) begin
        if (slot_free == 2'b11) fail("two slots freed at once");
        if (p2_finished != p2_started) fail("slot freed before the second pass ended");
        if (!slot_free[g_slot[p2_finished - 1]]) fail("wrong slot freed");
        slot_busy[slot_free[1] ? 1 : 0] = 1'b0;
      end

      // Model packer
      trl_written <= 1'b0;
      if (trl_valid) trl_queue++;
      if (trl_timer > 0) begin
        trl_timer--;
        if (trl_timer == 0) begin
          trl_written <= 1'b1;
          trl_done++;
          trl_queue--;
        end
      end else if (trl_queue > 0) begin
        trl_timer = trl_delay_min + 1 + $urandom_range(trl_delay_max);
        if (trl_timer > 40) trl_wait_seen++;
      end

      // BUSY: high one cycle after in_open or a queued group, low three cycles after the last of them
      if ((in_open_d1 || grp_valid_d1 || pending_d1 > 0) && !busy) fail("busy low with a group open or queued");
      if (in_open || grp_valid || (groups_pushed - p2_finished) > 0) begin
        idle_run = 0;
      end else begin
        idle_run++;
        if (idle_run > 3 && busy) fail("busy high with nothing queued");
      end
    end
    in_open_d1 = in_open;
    grp_valid_d1 = grp_valid;
    pending_d1 = rst_core ? 0 : groups_pushed - p2_finished;
    if (grp_valid) groups_pushed++;
    for (int k = 0; k < 4; k++) begin
      if (buf_written[k]) written[k]++;
    end
  end

  // Model input unit: one group, with its lanes writing their buffers in order
  int lane_write_pending [4];

  task automatic send_group(input int beats, input bit first, input bit eof, input int costs [4]);
    int g;
    while (slot_busy[next_slot]) @(posedge clk_core);
    g = groups_opened;
    g_beats[g] = beats;
    g_first[g] = first;
    g_eof[g] = eof;
    g_slot[g] = next_slot;
    for (int k = 0; k < 4; k++) g_cost[g][k] = costs[k];
    slot_busy[next_slot] = 1'b1;
    next_slot = 1 - next_slot;
    groups_opened++;
    in_open <= 1'b1;
    repeat (1 + $urandom_range(6)) @(posedge clk_core);
    grp_valid <= 1'b1;
    grp_slot  <= 1'(g_slot[g]);
    grp_beats <= 9'(beats);
    grp_first <= first;
    grp_eof   <= eof;
    grp_seq   <= 16'(g);
    in_open   <= 1'b0;
    @(posedge clk_core);
    grp_valid <= 1'b0;
    grp_slot  <= 1'($urandom);
    grp_beats <= 9'($urandom);
    grp_first <= 1'($urandom);
    grp_eof   <= 1'($urandom);
    grp_seq   <= 16'($urandom);
    repeat ($urandom_range(3)) @(posedge clk_core);
  endtask

  for (genvar k = 0; k < 4; k++) begin : lane_writer
    initial begin
      buf_written[k] = 1'b0;
      forever begin
        @(posedge clk_core);
        buf_written[k] <= 1'b0;
        if (!rst_core && written[k] < groups_opened && lane_write_pending[k] == 0) begin
          lane_write_pending[k] = 1 + $urandom_range(write_delay_max);
        end
        if (lane_write_pending[k] > 0) begin
          lane_write_pending[k]--;
          if (lane_write_pending[k] == 0 && !rst_core) buf_written[k] <= 1'b1;
        end
      end
    end
  end

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      @(posedge clk_core);
      if (p2_finished == groups_opened && trl_done == p2_started && !busy) quiet++;
      else quiet = 0;
    end
  endtask

  task automatic core_reset();
    rst_core <= 1'b1;
    in_open <= 1'b0;
    grp_valid <= 1'b0;
    repeat (4) @(posedge clk_core);
    groups_opened = 0;
    groups_pushed = 0;
    p1_started = 0;
    p2_started = 0;
    p2_finished = 0;
    trl_done = 0;
    last_lambda2 = 0;
    for (int k = 0; k < 4; k++) begin
      written[k] = 0;
      lane_write_pending[k] = 0;
    end
    slot_busy[0] = 1'b0;
    slot_busy[1] = 1'b0;
    next_slot = 0;
    rst_core <= 1'b0;
    @(posedge clk_core);
    if (busy || pass_start || trl_valid || slot_free != 2'b00 || lambda_last != 3'd0) fail("outputs after reset");
  endtask

  // Costs for a wanted group total, spread over the lanes
  function automatic void spread(input int total, output int costs [4]);
    int left;
    int low;
    int high;
    left = (total < 4 * 131071) ? total : 4 * 131071;
    for (int k = 0; k < 3; k++) begin
      low = left - (3 - k) * 131071;
      if (low < 0) low = 0;
      high = (left < 131071) ? left : 131071;
      costs[k] = $urandom_range(high, low);
      left -= costs[k];
    end
    costs[3] = left;
  endfunction

  int costs [4];
  int budget;
  int first_group;

  initial begin
    rst_core = 1'b1;
    in_open = 1'b0;
    grp_valid = 1'b0;
    grp_slot = 1'b0;
    grp_beats = 9'd0;
    grp_first = 1'b0;
    grp_eof = 1'b0;
    grp_seq = 16'd0;
    lane_done = 4'b0;
    lane_cost = '0;
    trl_written = 1'b0;
    lambda_init = 3'd3;
    group_budget = 16'h0100;
    dead_band = 16'h0040;
    for (int i = 0; i < 32; i++) theta_table[32 * i +: 32] = $urandom;
    core_reset();

    // Over budget every group: lambda climbs from LAMBDA_INIT and holds at 7
    for (int g = 0; g < 8; g++) begin
      spread(400000, costs);
      send_group(256, g == 0, g == 7, costs);
    end
    wait_idle();
    if (last_lambda2 != 7) fail("lambda did not saturate at 7");

    // Under budget: lambda falls and holds at 0, the first group of the frame restarting from LAMBDA_INIT
    lambda_init = 3'd5;
    for (int g = 0; g < 9; g++) begin
      spread($urandom_range(2000), costs);
      send_group(200 + g, g == 0, g == 8, costs);
    end
    wait_idle();
    if (last_lambda2 != 0) fail("lambda did not saturate at 0");

    // Dead band edges: budget + band stays, one more steps up; budget - band stays, one less steps down
    first_group = groups_opened;
    lambda_init = 3'd4;
    group_budget = 16'd300;
    dead_band = 16'd500;
    budget = 300 * 100;
    spread(budget + 500, costs);
    send_group(100, 1'b1, 1'b0, costs);
    spread(budget + 501, costs);
    send_group(100, 1'b0, 1'b0, costs);
    spread(budget - 500, costs);
    send_group(100, 1'b0, 1'b0, costs);
    spread(budget - 501, costs);
    send_group(100, 1'b0, 1'b0, costs);
    spread(budget, costs);
    send_group(100, 1'b0, 1'b1, costs);
    wait_idle();
    if (g_lambda2[first_group] != 4 || g_lambda2[first_group + 1] != 5 || g_lambda2[first_group + 2] != 5 ||
        g_lambda2[first_group + 3] != 4 || g_lambda2[first_group + 4] != 4) begin
      fail($sformatf("dead band edges gave %0d %0d %0d %0d %0d", g_lambda2[first_group], g_lambda2[first_group + 1],
                     g_lambda2[first_group + 2], g_lambda2[first_group + 3], g_lambda2[first_group + 4]));
    end

    // Short groups and the largest budget
    group_budget = 16'hffff;
    dead_band = 16'hffff;
    for (int g = 0; g < 6; g++) begin
      costs[0] = 131071; costs[1] = 131071; costs[2] = 131071; costs[3] = 131071;
      send_group(1 + (g % 3), g == 0, 1'b0, costs);
    end
    spread(524284, costs);
    send_group(256, 1'b0, 1'b0, costs);
    wait_idle();
    group_budget = 16'd0;
    dead_band = 16'd0;
    costs[0] = 0; costs[1] = 0; costs[2] = 0; costs[3] = 1;
    send_group(1, 1'b0, 1'b1, costs);
    wait_idle();

    // Second pass held for the previous trailer
    wait_idle();
    group_budget = 16'h0100;
    dead_band = 16'h0040;
    trl_delay_min = 150;
    trl_delay_max = 100;
    for (int g = 0; g < 5; g++) begin
      spread($urandom_range(131071), costs);
      send_group(1 + $urandom_range(255), g == 0, g == 4, costs);
    end
    wait_idle();
    trl_delay_min = 0;
    trl_delay_max = 20;

    // Random groups, frames and delays
    for (int g = 0; g < 150; g++) begin
      if (g % 10 == 0) begin
        wait_idle();
        lambda_init = 3'($urandom);
        group_budget = 16'($urandom_range(2000));
        dead_band = 16'($urandom_range(3000));
        lane_delay_max = $urandom_range(40);
        write_delay_max = $urandom_range(60);
      end
      spread($urandom_range(2 * 2000 * 256), costs);
      send_group(1 + $urandom_range(255), ($urandom_range(4) == 0), ($urandom_range(4) == 0), costs);
    end
    wait_idle();

    // Core reset in the middle of a pass, then a new frame
    for (int g = 0; g < 3; g++) begin
      spread(400000, costs);
      send_group(256, g == 0, 1'b0, costs);
    end
    repeat (30) @(posedge clk_core);
    core_reset();
    repeat (20) @(posedge clk_core);
    if (pass_start || busy) fail("activity after core reset");
    lambda_init = 3'd6;
    spread(0, costs);
    send_group(50, 1'b1, 1'b1, costs);
    wait_idle();
    if (last_lambda2 != 5) fail("first group after core reset");

    $display("passes %0d, steps up %0d, down %0d, held at 7 %0d, held at 0 %0d, long trailer waits %0d",
             passes_seen, lambda_up_seen, lambda_down_seen, saturate_high_seen, saturate_low_seen, trl_wait_seen);
    if (lambda_up_seen == 0 || lambda_down_seen == 0 || saturate_high_seen == 0 || saturate_low_seen == 0 ||
        trl_wait_seen == 0) begin
      fail("a case was not reached");
    end
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
