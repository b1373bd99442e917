// Unit testbench of the configuration slave with the divider, model lanes and a model input stream
module lce_cfg_regs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] CTRL         = 12'h000;
  localparam logic [11:0] STATUS       = 12'h004;
  localparam logic [11:0] LAMBDA_INIT  = 12'h008;
  localparam logic [11:0] GROUP_BUDGET = 12'h00c;
  localparam logic [11:0] DEAD_BAND    = 12'h010;
  localparam logic [11:0] GROUP_SEQ    = 12'h014;
  localparam logic [11:0] CDF_ADDR     = 12'h020;
  localparam logic [11:0] CDF_DATA     = 12'h024;
  localparam logic [11:0] THETA        = 12'h100;

  logic clk_core = 1'b0;
  always #0.5 clk_core = !clk_core;

  logic              rst_cfg_n;
  logic              rst_cfg_sync;
  logic              rst_core;
  logic              clk_cfg;
  logic              cfg_phase;
  logic              rst_cfg;
  logic              rst_all;

  logic [11:0]       s_axil_awaddr;
  logic              s_axil_awvalid;
  logic              s_axil_awready;
  logic [31:0]       s_axil_wdata;
  logic              s_axil_wvalid;
  logic              s_axil_wready;
  logic [1:0]        s_axil_bresp;
  logic              s_axil_bvalid;
  logic              s_axil_bready;
  logic [11:0]       s_axil_araddr;
  logic              s_axil_arvalid;
  logic              s_axil_arready;
  logic [31:0]       s_axil_rdata;
  logic [1:0]        s_axil_rresp;
  logic              s_axil_rvalid;
  logic              s_axil_rready;
  logic              enable;
  logic [2:0]        lambda_init;
  logic [15:0]       group_budget;
  logic [15:0]       dead_band;
  logic [1023:0]     theta_table;
  logic              busy;
  logic              in_frame;
  logic              abort_pending;
  logic [2:0]        lambda_last;
  logic [15:0]       seq_next;
  logic              tbl_hold;
  logic              tbl_valid;
  logic              tbl_write;
  logic [3:0]        tbl_lanes;
  logic [9:0]        tbl_index;
  logic [31:0]       tbl_wdata;
  logic [3:0][31:0]  tbl_rdata;
  logic              cfg_closed;

  lce_reset_sync u_rst_cfg (
    .clk_core  (clk_core),
    .scan_mode (1'b0),
    .rst_n_pin (rst_cfg_n),
    .rst       (rst_cfg_sync)
  );

  lce_clk_div u_clk_div (
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .rst_cfg_sync (rst_cfg_sync),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .clk_cfg      (clk_cfg),
    .cfg_phase    (cfg_phase),
    .rst_cfg      (rst_cfg),
    .rst_all      (rst_all),
    .cfg_closed   (cfg_closed)
  );

  lce_cfg_regs dut (.*);

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // Every bench input changes at a falling edge of clk_core and every output is read there, so each value belongs to
  // the cycle in which it is read and no rising edge sees a race.
  always @(posedge clk_core) cycle++;

  // Model lanes: CDF tables with read data valid from the third cycle after the strobe
  logic [31:0] cdf_mem [4][1024];
  int          read_at = -1;
  bit          expect_strobe;
  bit          expect_write;
  logic [3:0]  expect_lanes;
  logic [31:0] expect_wdata;
  logic [9:0]  read_index;
  int          last_strobe = -100;
  int          strobes;

  // Model input stream and rate controller
  bit ready_random;
  bit hold_prev;
  bit tready;
  bit tvalid;
  bit group_open;
  int group_left;
  int group_length = 30;
  int queued_left;
  bit in_open_now;
  bit in_open_prev;
  bit queued_prev;
  int traffic_level;     // 0: no beats, 1: sparse, 2: dense
  int beats_taken;
  bit beat_pending;
  int beat_from_cycle;
  int strobes_checked;

  bit tready_prev_cycle;
  logic [1023:0] theta_prev;
  bit            theta_seen;
  bit            spec_busy_prev;

  always @(negedge clk_core) begin
    // Input stream: s_axis_tready is a flop that the hold of the previous cycle clears
    tready = !hold_prev && ready_random && !rst_core;
    tvalid = (traffic_level == 2) ? ($urandom_range(3) != 0) : (traffic_level == 1) ? ($urandom_range(40) == 0) : 1'b0;
    if (beat_pending && cycle >= beat_from_cycle) tvalid = 1'b1;
    in_open_now = group_open;
    if (tready && tvalid) begin
      beats_taken++;
      if (beat_pending && cycle >= beat_from_cycle) beat_pending = 1'b0;
      if (!group_open) begin
        group_open = 1'b1;
        group_left = 1 + $urandom_range(group_length - 1);
      end
      group_left--;
      if (group_left == 0) begin
        group_open = 1'b0;
        queued_left = 1 + $urandom_range(60);
      end
    end
    if (rst_core) begin
      group_open = 1'b0;
      queued_left = 0;
      in_open_now = 1'b0;
    end
    busy <= in_open_prev || queued_prev;
    in_open_prev = in_open_now;
    queued_prev = (queued_left > 0);
    if (queued_left > 0) queued_left--;
    hold_prev = tbl_hold;
    ready_random = ($urandom_range(4) != 0);

    // Table strobes
    if (tbl_valid && armed) begin
      strobes++;
      if (tready) fail("table access in a cycle with s_axis_tready high");
      if (in_open_now) fail("table access after a beat of an open group was taken");
      if (cycle - last_strobe < 4) fail("table strobes closer than four cycles");
      last_strobe = cycle;
      strobes_checked++;
      if (!expect_strobe && !master_abort) fail("table strobe without a CDF access");
      expect_strobe = 1'b0;
      if (tbl_write !== expect_write || tbl_index !== m_index || tbl_lanes !== expect_lanes ||
          (expect_write && tbl_wdata !== expect_wdata)) begin
        fail("table strobe fields");
      end
      if (tbl_write) begin
        for (int k = 0; k < 4; k++) begin
          if (tbl_lanes[k]) cdf_mem[k][tbl_index] = tbl_wdata;
        end
      end else begin
        if (!$onehot(tbl_lanes)) fail("read strobe does not select one lane");
        read_at = cycle + 3;
        read_index = tbl_index;
      end
    end
    if (read_at >= 0 && cycle == read_at - 1) begin
      for (int k = 0; k < 4; k++) tbl_rdata[k] <= $urandom;
    end
    if (cycle == read_at) begin
      for (int k = 0; k < 4; k++) tbl_rdata[k] <= cdf_mem[k][read_index];
    end

    // Theta flops change only at the end of an access cycle
    if (armed && theta_seen && theta_table !== theta_prev && (spec_busy_prev || tready_prev_cycle)) begin
      fail("theta table changed while the input was open or a beat could be taken");
    end
    theta_prev = theta_table;
    theta_seen = 1'b1;
    spec_busy_prev = in_open_now;
    tready_prev_cycle = tready;
  end

  // AXI4-Lite master on clk_core, acting at the falling edge of each cycle that ends on a clk_cfg edge
  bit master_abort;
  int sample;
  bit busy_seen;
  bit idle_seen;

  always @(negedge clk_core) begin
    if (cfg_phase) sample++;
  end

  always @(negedge clk_core) begin
    if (busy) busy_seen = 1'b1;
    else idle_seen = 1'b1;
  end

  task automatic cfg_edge();
    do @(negedge clk_core); while (!cfg_phase);
  endtask

  int response_ready_delay = 0;

  task automatic response_wait(input bit is_write, output logic [1:0] resp, output logic [31:0] data);
    int delay;
    delay = $urandom_range(response_ready_delay);
    forever begin
      if (master_abort) begin
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
        resp = 2'bxx;
        return;
      end
      if (is_write) s_axil_bready = (delay == 0);
      else s_axil_rready = (delay == 0);
      if (delay > 0) delay--;
      if (is_write && s_axil_bvalid && s_axil_bready) break;
      if (!is_write && s_axil_rvalid && s_axil_rready) break;
      if (is_write && s_axil_rvalid) fail("read response to a write");
      if (!is_write && s_axil_bvalid) fail("write response to a read");
      cfg_edge();
    end
    resp = is_write ? s_axil_bresp : s_axil_rresp;
    data = s_axil_rdata;
    cfg_edge();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  int last_latency;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    logic [31:0] unused;
    int taken;
    cfg_edge();
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    busy_seen = busy;
    idle_seen = !busy;
    while (!(s_axil_awready && s_axil_wready)) begin
      cfg_edge();
      if (master_abort) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        resp = 2'bxx;
        return;
      end
    end
    taken = sample;
    cfg_edge();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = 12'($urandom);
    s_axil_wdata = $urandom;
    response_wait(1'b1, resp, unused);
    last_latency = sample - taken;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int taken;
    cfg_edge();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    busy_seen = busy;
    idle_seen = !busy;
    while (!s_axil_arready) begin
      cfg_edge();
      if (master_abort) begin
        s_axil_arvalid = 1'b0;
        resp = 2'bxx;
        return;
      end
    end
    taken = sample;
    cfg_edge();
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'($urandom);
    response_wait(1'b0, resp, data);
    last_latency = sample - taken;
  endtask

  // Protocol monitor at each clk_cfg edge
  bit b_pending;
  bit r_pending;
  logic [1:0] bresp_held;
  logic [1:0] rresp_held;
  logic [31:0] rdata_held;
  int handshakes;
  bit armed;

  always @(negedge clk_core) begin
    if (armed && cfg_phase && !rst_cfg && !cfg_closed) begin
      if (s_axil_awready !== s_axil_wready) fail("AWREADY and WREADY differ");
      if (s_axil_awready && s_axil_arready) fail("write and read ready together");
      if (b_pending && !s_axil_bvalid) fail("BVALID dropped before BREADY");
      if (r_pending && !s_axil_rvalid) fail("RVALID dropped before RREADY");
      if (b_pending && s_axil_bresp !== bresp_held) fail("BRESP changed while valid");
      if (r_pending && (s_axil_rresp !== rresp_held || s_axil_rdata !== rdata_held)) fail("read response changed while valid");
      if ((s_axil_bvalid || s_axil_rvalid) && (s_axil_awready || s_axil_arready)) fail("new access taken with a response pending");
      if (s_axil_awready && s_axil_awvalid && s_axil_wvalid) handshakes++;
      if (s_axil_arready && s_axil_arvalid) handshakes++;
      b_pending = s_axil_bvalid && !s_axil_bready;
      r_pending = s_axil_rvalid && !s_axil_rready;
      bresp_held = s_axil_bresp;
      rresp_held = s_axil_rresp;
      rdata_held = s_axil_rdata;
    end
    if (rst_cfg) begin
      b_pending = 1'b0;
      r_pending = 1'b0;
    end
  end

  // Register model
  logic        m_enable;
  logic [2:0]  m_lambda_init;
  logic [15:0] m_group_budget;
  logic [15:0] m_dead_band;
  logic [9:0]  m_index;
  logic [3:0]  m_lanes;
  logic [1:0]  m_read_lane;
  logic [31:0] m_theta [32];
  bit          theta_known [32];

  task automatic model_reset();
    m_enable = 1'b0;
    m_lambda_init = 3'd0;
    m_group_budget = 16'h0100;
    m_dead_band = 16'h0040;
    m_index = 10'd0;
    m_lanes = 4'hf;
    m_read_lane = 2'd0;
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] addr, output logic [1:0] resp);
    resp = OKAY;
    case (addr[11:2])
      10'h000: return {31'd0, m_enable};
      10'h001: return {25'd0, lambda_last, 1'b0, abort_pending, in_frame, busy};
      10'h002: return {29'd0, m_lambda_init};
      10'h003: return {16'd0, m_group_budget};
      10'h004: return {16'd0, m_dead_band};
      10'h005: return {16'd0, seq_next};
      10'h008: return {6'd0, m_read_lane, 4'd0, m_lanes, 6'd0, m_index};
      default: begin
        resp = SLVERR;
        return 32'd0;
      end
    endcase
  endfunction

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    resp = OKAY;
    case (addr[11:2])
      10'h000: m_enable = data[0];
      10'h001: begin end
      10'h002: m_lambda_init = data[2:0];
      10'h003: m_group_budget = data[15:0];
      10'h004: m_dead_band = data[15:0];
      10'h005: begin end
      10'h008: begin
        m_index = data[9:0];
        m_lanes = data[19:16];
        m_read_lane = data[25:24];
      end
      default: resp = SLVERR;
    endcase
  endtask

  task automatic check_outputs();
    if (enable !== m_enable) fail("ENABLE output");
    if (lambda_init !== m_lambda_init) fail("LAMBDA_INIT output");
    if (group_budget !== m_group_budget) fail("GROUP_BUDGET output");
    if (dead_band !== m_dead_band) fail("DEAD_BAND output");
    for (int i = 0; i < 32; i++) begin
      if (theta_known[i] && theta_table[32 * i +: 32] !== m_theta[i]) fail($sformatf("theta word %0d", i));
    end
  endtask

  // One checked access to a control register or a table
  logic [1:0]  resp;
  logic [31:0] data;
  int          table_ok;
  int          table_refused;
  int          max_cdf_read_latency;

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    logic [1:0] expect_resp;
    axi_write(addr, value, resp);
    if (master_abort) return;
    model_write(addr, value, expect_resp);
    if (resp !== expect_resp) fail($sformatf("write 0x%03x answered %0d, expected %0d", addr, resp, expect_resp));
    check_outputs();
  endtask

  task automatic reg_read(input logic [11:0] addr);
    logic [1:0]  expect_resp;
    logic [31:0] expect_data;
    axi_read(addr, data, resp);
    if (master_abort) return;
    expect_data = model_read(addr, expect_resp);
    if (resp !== expect_resp || data !== expect_data) begin
      fail($sformatf("read 0x%03x gave %08x/%0d, expected %08x/%0d", addr, data, resp, expect_data, expect_resp));
    end
  endtask

  // A table access answers OKAY only if the datapath was idle at some point, and SLVERR only if it was busy.
  task automatic judge_table(input logic [1:0] got, output bit ok);
    ok = (got == OKAY);
    if (master_abort) begin
      ok = 1'b0;
      return;
    end
    if (got !== OKAY && got !== SLVERR) fail("table access answer");
    if (ok && !idle_seen) fail("table access answered OKAY while busy throughout");
    if (!ok && !busy_seen) fail("table access answered SLVERR while never busy");
    if (ok) table_ok++;
    else table_refused++;
  endtask

  task automatic theta_write(input int i, input logic [31:0] value);
    bit ok;
    axi_write(THETA + 12'(4 * i) + 12'($urandom_range(3)), value, resp);
    judge_table(resp, ok);
    if (ok) begin
      m_theta[i] = value;
      theta_known[i] = 1'b1;
    end
    repeat (3) @(negedge clk_core);
    check_outputs();
  endtask

  task automatic theta_read(input int i);
    bit ok;
    axi_read(THETA + 12'(4 * i), data, resp);
    judge_table(resp, ok);
    if (ok && theta_known[i] && data !== m_theta[i]) fail($sformatf("THETA[%0d] read %08x, expected %08x", i, data, m_theta[i]));
    if (!ok && !master_abort && data !== 32'd0) fail("refused THETA read returned data");
  endtask

  // An OKAY table access must have used its strobe, a refused one must not have.
  function automatic bit ok_strobe_check(input logic [1:0] got);
    bit fine;
    fine = master_abort || (got == OKAY) == !expect_strobe;
    expect_strobe = 1'b0;
    return fine;
  endfunction

  task automatic cdf_write(input logic [31:0] value);
    bit ok;
    logic [31:0] old_entry [4];
    for (int k = 0; k < 4; k++) old_entry[k] = cdf_mem[k][m_index];
    expect_strobe = 1'b1;
    expect_write = 1'b1;
    expect_lanes = m_lanes;
    expect_wdata = value;
    axi_write(CDF_DATA, value, resp);
    if (!ok_strobe_check(resp)) fail("CDF write answered without its strobe");
    judge_table(resp, ok);
    for (int k = 0; k < 4; k++) begin
      if (ok && m_lanes[k] && cdf_mem[k][m_index] !== value) fail($sformatf("CDF write missed lane %0d", k));
      if ((!ok || !m_lanes[k]) && !master_abort && cdf_mem[k][m_index] !== old_entry[k]) begin
        fail($sformatf("CDF write reached lane %0d", k));
      end
    end
    if (ok) m_index++;
  endtask

  task automatic cdf_read();
    bit ok;
    expect_strobe = 1'b1;
    expect_write = 1'b0;
    expect_lanes = 4'b0001 << m_read_lane;
    axi_read(CDF_DATA, data, resp);
    if (!ok_strobe_check(resp)) fail("CDF read answered without its strobe");
    judge_table(resp, ok);
    if (ok && data !== cdf_mem[m_read_lane][m_index]) begin
      fail($sformatf("CDF read lane %0d entry %0d gave %08x, expected %08x", m_read_lane, m_index, data,
                     cdf_mem[m_read_lane][m_index]));
    end
    if (!ok && !master_abort && data !== 32'd0) fail("refused CDF read returned data");
    if (ok) m_index++;
  endtask

  // Configuration reset from the pin, in the middle of whatever the master is doing
  int reset_pin_rise_cycle;
  int first_handshake_cycle;

  task automatic cfg_reset_pin(input int length);
    @(negedge clk_core);
    rst_cfg_n = 1'b0;
    master_abort = 1'b1;
    repeat (length) @(negedge clk_core);
    rst_cfg_n = 1'b1;
    reset_pin_rise_cycle = cycle;
    model_reset();
    while (!rst_cfg) @(negedge clk_core);
  endtask

  int refused_before;

  initial begin
    rst_cfg_n = 1'b0;
    rst_core = 1'b0;
    s_axil_awaddr = 12'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 12'd0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    busy = 1'b0;
    in_frame = 1'b0;
    abort_pending = 1'b0;
    lambda_last = 3'd0;
    seq_next = 16'd0;
    tbl_rdata = '0;
    traffic_level = 0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 1024; i++) cdf_mem[k][i] = $urandom;
    end
    model_reset();
    repeat (6) @(negedge clk_core);
    rst_cfg_n = 1'b1;
    while (rst_cfg || rst_cfg_sync) @(negedge clk_core);
    armed = 1'b1;
    master_abort = 1'b0;

    // Reset values, the read-only registers and unmapped addresses
    reg_read(CTRL);
    reg_read(STATUS);
    reg_read(LAMBDA_INIT);
    reg_read(GROUP_BUDGET);
    reg_read(DEAD_BAND);
    reg_read(GROUP_SEQ);
    reg_read(CDF_ADDR);
    for (int i = 0; i < 12; i++) begin
      automatic logic [11:0] unmapped [12] = '{12'h018, 12'h01c, 12'h028, 12'h02c, 12'h040, 12'h0fc, 12'h180, 12'h184,
                                     12'h200, 12'h804, 12'hffc, 12'h01b};
      reg_read(unmapped[i]);
      reg_write(unmapped[i], $urandom);
    end

    // Every RW register, with the unused bits set
    for (int n = 0; n < 20; n++) begin
      reg_write(CTRL, $urandom);
      reg_write(LAMBDA_INIT, $urandom);
      reg_write(GROUP_BUDGET, $urandom);
      reg_write(DEAD_BAND, $urandom);
      reg_write(CDF_ADDR + 12'($urandom_range(3)), $urandom);
      reg_read(CTRL);
      reg_read(LAMBDA_INIT + 12'($urandom_range(3)));
      reg_read(GROUP_BUDGET);
      reg_read(DEAD_BAND);
      reg_read(CDF_ADDR);
    end
    reg_write(STATUS, 32'hffffffff);
    reg_write(GROUP_SEQ, 32'hffffffff);

    // STATUS and GROUP_SEQ follow their sources
    for (int n = 0; n < 20; n++) begin
      @(negedge clk_core);
      in_frame = 1'($urandom);
      abort_pending = 1'($urandom);
      lambda_last = 3'($urandom);
      seq_next = 16'($urandom);
      reg_read(STATUS);
      reg_read(GROUP_SEQ);
    end

    // Theta table, then the whole CDF table through the auto-increment, lanes in turn
    for (int i = 0; i < 32; i++) theta_write(i, $urandom);
    for (int i = 0; i < 32; i++) theta_read(i);
    reg_write(CDF_ADDR, 32'h000f0000);
    for (int i = 0; i < 1024; i++) cdf_write($urandom);
    reg_read(CDF_ADDR);
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(CDF_ADDR, {6'd0, 2'(lane), 4'd0, 4'(1 << lane), 6'd0, 10'h3f0});
      for (int i = 0; i < 24; i++) begin
        if (i % 3 == 0) cdf_write($urandom);
        else cdf_read();
        if (last_latency - 1 > max_cdf_read_latency) max_cdf_read_latency = last_latency - 1;
      end
      reg_read(CDF_ADDR);
    end
    if (max_cdf_read_latency > 4) fail($sformatf("CDF access took %0d clk_cfg cycles", max_cdf_read_latency));
    reg_write(CDF_ADDR, 32'h00000000);
    cdf_write($urandom);
    reg_read(CDF_ADDR);
    check_outputs();

    // Busy: every table access refused and nothing changes
    @(negedge clk_core);
    traffic_level = 0;
    queued_left = 100000;
    repeat (4) @(negedge clk_core);
    reg_write(CDF_ADDR, 32'h030f0010);
    refused_before = table_refused;
    for (int i = 0; i < 6; i++) begin
      theta_write(i, $urandom);
      theta_read(i);
      cdf_write($urandom);
      cdf_read();
    end
    reg_read(CDF_ADDR);
    reg_read(STATUS);
    if (table_refused - refused_before != 24) fail("accesses not refused while busy");
    queued_left = 0;
    repeat (4) @(negedge clk_core);

    // A write and a read valid in the same cycle: the write goes first
    for (int n = 0; n < 12; n++) begin
      logic [11:0] same;
      logic [31:0] value;
      logic [1:0]  wresp;
      logic [1:0]  rresp;
      logic [31:0] rdata;
      logic [1:0]  expect_resp;
      same = (n % 3 == 0) ? DEAD_BAND : (n % 3 == 1) ? THETA + 12'(4 * n) : CDF_ADDR;
      value = $urandom;
      fork
        axi_write(same, value, wresp);
        axi_read(same, rdata, rresp);
      join
      if (same[11:8] == 4'h1) begin
        m_theta[n] = value;
        theta_known[n] = 1'b1;
        if (wresp !== OKAY || rresp !== OKAY || rdata !== value) fail("THETA write and read together");
      end else begin
        model_write(same, value, expect_resp);
        if (wresp !== OKAY || rresp !== OKAY || rdata !== model_read(same, expect_resp)) begin
          fail($sformatf("write and read together at 0x%03x gave %08x", same, rdata));
        end
      end
    end
    check_outputs();

    // Back to back, then BREADY and RREADY held low for a while
    for (int n = 0; n < 40; n++) begin
      response_ready_delay = (n < 20) ? 0 : 12;
      case ($urandom_range(5))
        0: reg_write(GROUP_BUDGET, $urandom);
        1: reg_read(GROUP_BUDGET);
        2: theta_write($urandom_range(31), $urandom);
        3: theta_read($urandom_range(31));
        4: cdf_write($urandom);
        default: cdf_read();
      endcase
    end
    response_ready_delay = 3;

    // Table accesses against a live input stream
    traffic_level = 1;
    for (int n = 0; n < 300; n++) begin
      if (n == 150) traffic_level = 2;
      case ($urandom_range(3))
        0: theta_write($urandom_range(31), $urandom);
        1: theta_read($urandom_range(31));
        2: cdf_write($urandom);
        default: cdf_read();
      endcase
    end
    traffic_level = 0;
    queued_left = 0;
    repeat (80) @(negedge clk_core);
    check_outputs();

    // One beat offered in each cycle around a table access, with the datapath idle before it
    group_length = 1;
    for (int offset = 0; offset < 14; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        queued_left = 0;
        repeat (70) @(negedge clk_core);
        beat_from_cycle = cycle + offset;
        beat_pending = 1'b1;
        case (kind)
          0: cdf_write($urandom);
          1: cdf_read();
          default: theta_write(offset, $urandom);
        endcase
      end
    end
    group_length = 30;
    repeat (80) @(negedge clk_core);

    // Core resets during table accesses: each access still completes once
    fork
      begin
        for (int n = 0; n < 60; n++) begin
          if ($urandom_range(1) == 1) cdf_write($urandom);
          else cdf_read();
        end
      end
      begin
        for (int n = 0; n < 40; n++) begin
          repeat ($urandom_range(30)) @(negedge clk_core);
          rst_core = 1'b1;
          repeat (4 + $urandom_range(4)) @(negedge clk_core);
          rst_core = 1'b0;
        end
      end
    join
    reg_read(CDF_ADDR);

    // Configuration reset in every phase of an access, then an access as soon as the port opens
    for (int n = 0; n < 24; n++) begin
      fork
        begin
          case (n % 4)
            0: cdf_read();
            1: cdf_write($urandom);
            2: reg_write(DEAD_BAND, $urandom);
            default: theta_read(n);
          endcase
        end
        begin
          repeat (n) @(negedge clk_core);
          cfg_reset_pin(4 + (n % 3));
        end
      join
      // Wait for the first clk_cfg edge that resets the port, then ask at once
      while (!(rst_cfg && cfg_phase)) @(negedge clk_core);
      cfg_edge();
      master_abort = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      first_handshake_cycle = -1;
      fork
        reg_read(DEAD_BAND);
        begin
          while (first_handshake_cycle < 0) begin
            @(negedge clk_core);
            if (cfg_phase && s_axil_arvalid && s_axil_arready) first_handshake_cycle = cycle + 1;
            if (cfg_phase && rst_cfg && (s_axil_arready || s_axil_awready || s_axil_bvalid || s_axil_rvalid)) begin
              fail("port active during the configuration reset");
            end
          end
        end
      join
      if (first_handshake_cycle - reset_pin_rise_cycle > 10) begin
        fail($sformatf("port opened %0d cycles after the pin", first_handshake_cycle - reset_pin_rise_cycle));
      end
      check_outputs();
      reg_read(CDF_ADDR);
      reg_read(CTRL);
    end
    for (int i = 0; i < 32; i++) theta_read(i);

    $display("table accesses: %0d performed, %0d refused, %0d strobes, %0d beats, CDF read %0d clk_cfg cycles",
             table_ok, table_refused, strobes_checked, beats_taken, max_cdf_read_latency);
    if (strobes_checked < 1000 || table_refused < 30) fail("too few table accesses were judged");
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
