`timescale 1ns/1ps

// Self-checking top-level testbench of Discovery-LCE, driven by the reference model's vectors
module lce_tb;

  // sizes and limits
  localparam int IN_DEPTH = 16384;
  localparam int OUT_DEPTH = 65536;
  localparam int CFG_DEPTH = 4096;
  localparam int CASE_GROUPS = 2048;
  localparam int CASE_FRAMES = 512;
  localparam int RING = 1024;
  localparam int IDLE_LIMIT = 12000;
  localparam int CYCLE_LIMIT = 300000;
  localparam int ERROR_LIMIT = 10;
  // output path: words that count as written while m_axis is stalled (FIFO and output registers), the cycle
  // after rst_core_n rises in which the abort pair is first offered, and the quiet time that ends a stalled fill
  localparam int HELD_WRITTEN = 258;
  localparam int ABORT_OFFER_CYCLE = 3;
  localparam int HELD_QUIET = 3000;

  // register map
  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_LAMBDA_INIT = 12'h008;
  localparam logic [11:0] A_GROUP_BUDGET = 12'h00C;
  localparam logic [11:0] A_DEAD_BAND = 12'h010;
  localparam logic [11:0] A_GROUP_SEQ = 12'h014;
  localparam logic [11:0] A_CDF_ADDR = 12'h020;
  localparam logic [11:0] A_CDF_DATA = 12'h024;
  localparam logic [11:0] A_THETA = 12'h100;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int NO_RESPONSE = -1;

  localparam int EN_OFF = 0;
  localparam int EN_ON = 1;
  localparam int EN_EITHER = 2;

  localparam int AX_NORMAL = 0;
  localparam int AX_ENTRY = 1;
  localparam int AX_RESET = 2;
  localparam int AX_REOPEN = 3;

  // ports
  logic clk_core;
  logic rst_core_n;
  logic rst_cfg_n;
  logic [127:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [3:0] m_axis_tdest;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic cfg_phase;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  lce dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .cfg_phase(cfg_phase),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  initial begin
    real period;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    clk_core = 1'b0;
    forever #(period / 2.0) clk_core = ~clk_core;
  end

  // vectors of the current case
  logic [43:0] cfg_mem [0:CFG_DEPTH-1];
  logic [131:0] in_mem [0:IN_DEPTH-1];
  logic [71:0] out_mem [0:OUT_DEPTH-1];
  int cfg_count;
  int in_count;
  int out_count;
  string case_name;

  // case structure
  int beat_group [0:IN_DEPTH-1];
  bit beat_opens_frame [0:IN_DEPTH-1];
  bit beat_opens_group [0:IN_DEPTH-1];
  int frame_first [0:CASE_FRAMES-1];
  int frame_end [0:CASE_FRAMES-1];
  int frame_count;
  int group_count;
  int cg_first_beat [0:CASE_GROUPS-1];
  int cg_beats [0:CASE_GROUPS-1];
  bit cg_eof [0:CASE_GROUPS-1];
  int cg_start [0:CASE_GROUPS-1][0:8];
  int cg_words [0:CASE_GROUPS-1][0:7];
  int cg_total_words [0:CASE_GROUPS-1];
  int cg_start_cycle [0:CASE_GROUPS-1];
  int case_lambda_init;
  int case_budget;
  int case_dead_band;
  int case_ctrl;

  // run state
  int unsigned cycle;
  real period_ns;
  int errors;
  bit checks_on;
  bit axil_checks_on;
  event tick;
  int unsigned rng;
  int last_progress;
  int cycle_limit;
  int error_limit;

  // reset pins and their synchronized view
  bit want_core_n;
  bit want_cfg_n;
  logic [7:0] core_hist;
  logic [7:0] cfg_hist;
  bit core_rst;
  bit cfg_rst;
  bit core_rst_prev;
  bit cfg_rst_prev;
  int core_release_cycle;
  int cfg_release_cycle;
  int core_fall_cycle;
  int cfg_fall_cycle;
  int core_resets_seen;
  int withdrawals;
  int abort_offers_timed;
  int trailers_cut;
  int both_resets_seen;
  int cfg_resets_seen;

  // latent stream source
  int src_pos;
  int src_limit;
  bit src_offer;
  bit src_hold;
  int src_gap_pct;
  int beats_taken;
  int beats_discarded;
  int last_accept_cycle;

  // byte stream sink
  int snk_ready_pct;
  bit snk_stall;
  bit snk_stop_on_trailer;
  bit m_offered_prev;
  logic [63:0] m_data_prev;
  logic [3:0] m_dest_prev;
  bit m_last_prev;
  int words_taken;
  logic [1:0] m_taken_hist;

  // input model (what the block must have done with the beats it took)
  bit in_frame;
  bit discard;
  bit grp_open;
  bit frame_exact;
  bit cfg_disturbed;
  bit keep_exact_on_cfg_reset;
  int cur_eg;
  int seq_next;
  int en_state;
  bit ctrl_pending;

  // output model: groups taken at the input and not yet closed by a trailer on m_axis
  int eg_case [0:RING-1];
  int eg_seq [0:RING-1];
  bit eg_exact [0:RING-1];
  int eg_beats [0:RING-1];
  bit eg_eof [0:RING-1];
  bit eg_closed [0:RING-1];
  int eg_head;
  int eg_tail;
  int got [0:7];
  int trl_got;
  logic [63:0] trl_word0;
  bit abort_pending;
  int abort_seq;
  int abort_got;
  int groups_done;
  int exact_done;
  int loose_done;
  int aborts_seen;
  int last_lambda;
  bit lambda_seen [0:7];
  int lambda_ups;
  int lambda_downs;

  // configuration model
  logic [31:0] reg_ctrl;
  logic [31:0] reg_lambda_init;
  logic [31:0] reg_budget;
  logic [31:0] reg_dead_band;
  logic [31:0] reg_cdf_addr;
  logic [31:0] theta_model [0:31];
  bit theta_known [0:31];
  logic [31:0] cdf_model [0:3][0:1023];
  bit cdf_known [0:3][0:1023];

  // AXI4-Lite master
  bit phase_last;
  bit mr_new;
  bit mr_active;
  bit mr_done;
  bit mr_dropped;
  bit mr_wr;
  bit mr_rd;
  logic [11:0] mr_waddr;
  logic [11:0] mr_raddr;
  logic [31:0] mr_wdata;
  int mr_aw_wait;
  int mr_w_wait;
  int mr_ar_wait;
  bit mr_aw_on;
  bit mr_w_on;
  bit mr_ar_on;
  bit mr_aw_done;
  bit mr_w_done;
  bit mr_ar_done;
  bit mr_b_done;
  bit mr_r_done;
  int mr_bresp;
  int mr_rresp;
  logic [31:0] mr_rdata;
  int mr_aw_cycle;
  int mr_ar_cycle;
  int mr_bready_pct;
  int mr_rready_pct;

  // AXI4-Lite slave observation
  int ax_mode;
  int reopen_edges;
  int slv_out;
  int slv_out_edges;
  bit b_wait_prev;
  bit r_wait_prev;
  logic [1:0] bresp_prev;
  logic [1:0] rresp_prev;
  logic [31:0] rdata_prev;
  logic [40:0] ax_out_prev;
  bit ax_out_prev_valid;
  int cfg_running;

  // random numbers
  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int rand_pct();
    return int'(rand32() % 100);
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % unsigned'(high - low + 1));
  endfunction

  // reporting
  function automatic void finish_fail();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void error(string text);
    errors++;
    $display("ERROR %s cycle %0d at %0t ps: %s", case_name, cycle, $time, text);
    if (errors >= error_limit) begin
      $display("too many errors, run stopped");
      finish_fail();
    end
  endfunction

  function automatic void fatal(string text);
    errors++;
    $display("ERROR %s cycle %0d at %0t ps: %s", case_name, cycle, $time, text);
    finish_fail();
  endfunction

  function automatic void note(string text);
    $display("note %s cycle %0d: %s", case_name, cycle, text);
  endfunction

  // vector loading
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void load_case(string name);
    string dir;
    int group;
    int in_group;
    bit new_frame;
    int d;
    int prev_dest;
    int g;
    int tword;
    case_name = name;
    dir = {"tests/cases/", name, "/"};
    if (!file_exists({dir, "cfg.hex"}) || !file_exists({dir, "in.hex"}) || !file_exists({dir, "out.hex"}))
      fatal({"vectors missing in ", dir});
    for (int i = 0; i < CFG_DEPTH; i++) cfg_mem[i] = '0;
    for (int i = 0; i < IN_DEPTH; i++) in_mem[i] = '0;
    for (int i = 0; i < OUT_DEPTH; i++) out_mem[i] = '0;
    $readmemh({dir, "cfg.hex"}, cfg_mem);
    $readmemh({dir, "in.hex"}, in_mem);
    $readmemh({dir, "out.hex"}, out_mem);

    // configuration writes
    cfg_count = -1;
    case_lambda_init = 0;
    case_budget = 32'h100;
    case_dead_band = 32'h40;
    case_ctrl = 0;
    for (int i = 0; i < CFG_DEPTH; i++) begin
      if (cfg_mem[i] == 44'hFFFFFFFFFFF) begin
        cfg_count = i;
        break;
      end
      case (cfg_mem[i][43:32] & 12'hFFC)
        A_LAMBDA_INIT: case_lambda_init = int'(cfg_mem[i][31:0]);
        A_GROUP_BUDGET: case_budget = int'(cfg_mem[i][31:0]);
        A_DEAD_BAND: case_dead_band = int'(cfg_mem[i][31:0]);
        A_CTRL: case_ctrl = int'(cfg_mem[i][31:0]);
        default: ;
      endcase
    end
    if (cfg_count < 0) fatal("cfg.hex has no end line");

    // beats, frames and groups
    in_count = -1;
    frame_count = 0;
    group_count = 0;
    group = -1;
    in_group = 0;
    new_frame = 1'b1;
    for (int i = 0; i < IN_DEPTH; i++) begin
      if (in_mem[i][131:128] == 4'hF) begin
        in_count = i;
        break;
      end
      if (in_mem[i][131:129] != 3'b000) fatal($sformatf("in.hex line %0d has nonzero pad bits", i));
      beat_opens_frame[i] = new_frame;
      beat_opens_group[i] = new_frame || in_group == 256;
      if (new_frame) begin
        if (frame_count >= CASE_FRAMES) fatal("too many frames in in.hex");
        frame_first[frame_count] = i;
        frame_count++;
      end
      if (beat_opens_group[i]) begin
        group++;
        if (group >= CASE_GROUPS) fatal("too many groups in in.hex");
        in_group = 0;
        cg_first_beat[group] = i;
        cg_beats[group] = 0;
      end
      beat_group[i] = group;
      in_group++;
      cg_beats[group]++;
      cg_eof[group] = in_mem[i][128];
      new_frame = in_mem[i][128];
      if (new_frame) frame_end[frame_count - 1] = i + 1;
    end
    if (in_count <= 0) fatal("in.hex is empty or has no end line");
    if (!new_frame) fatal("the last frame of in.hex has no TLAST");
    group_count = group + 1;

    // expected words, group by group
    out_count = -1;
    g = 0;
    prev_dest = -1;
    tword = 0;
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (out_mem[i][71:68] == 4'hF) begin
        out_count = i;
        break;
      end
      if (g >= group_count) fatal($sformatf("out.hex has more groups than in.hex (line %0d)", i));
      if (out_mem[i][67:65] != 3'b000) fatal($sformatf("out.hex line %0d has nonzero pad bits", i));
      d = int'(out_mem[i][71:68]);
      if (d > 8) fatal($sformatf("out.hex line %0d has TDEST %0d", i, d));
      if (prev_dest == -1) begin
        for (int k = 0; k < 8; k++) begin
          cg_words[g][k] = 0;
          cg_start[g][k] = i;
        end
        prev_dest = 0;
      end
      if (d < prev_dest) fatal($sformatf("out.hex line %0d: substreams out of order", i));
      if (d < 8) begin
        if (cg_words[g][d] == 0) cg_start[g][d] = i;
        cg_words[g][d]++;
        if (out_mem[i][64]) fatal($sformatf("out.hex line %0d: TLAST on a substream word", i));
      end else begin
        if (tword == 0) begin
          cg_start[g][8] = i;
          if (out_mem[i][64]) fatal($sformatf("out.hex line %0d: TLAST on the first trailer word", i));
          tword = 1;
        end else begin
          if (!out_mem[i][64]) fatal($sformatf("out.hex line %0d: no TLAST on the second trailer word", i));
          tword = 0;
          g++;
          prev_dest = -1;
          continue;
        end
      end
      prev_dest = d;
    end
    if (out_count < 0) fatal("out.hex has no end line");
    if (tword != 0) fatal("out.hex ends inside a trailer");
    if (g != group_count) fatal($sformatf("out.hex has %0d groups, in.hex %0d", g, group_count));

    // each trailer against the words and the beats
    for (int k = 0; k < group_count; k++) begin
      logic [127:0] t;
      t = {out_mem[cg_start[k][8] + 1][63:0], out_mem[cg_start[k][8]][63:0]};
      cg_total_words[k] = 0;
      for (int s = 0; s < 8; s++) begin
        int bytes;
        bytes = int'(t[12*s +: 12]);
        if ((bytes + 7) / 8 != cg_words[k][s] || bytes < 5)
          fatal($sformatf("out.hex group %0d substream %0d: %0d bytes but %0d words", k, s, bytes, cg_words[k][s]));
        cg_total_words[k] += cg_words[k][s];
      end
      if (int'(t[107:99]) != cg_beats[k] || t[108] != cg_eof[k] || t[109] || t[127:126] != 2'b00
          || int'(t[125:110]) != (k & 32'hFFFF))
        fatal($sformatf("out.hex group %0d: trailer fields disagree with in.hex", k));
      cg_start_cycle[k] = -1;
    end
    $display("case %s: %0d configuration writes, %0d beats, %0d frames, %0d groups, %0d words",
             name, cfg_count, in_count, frame_count, group_count, out_count - 2 * group_count);
  endfunction

  // input model
  function automatic void beat_taken(int b);
    bit last;
    int slot;
    last = in_mem[b][128];
    beats_taken++;
    last_accept_cycle = int'(cycle);
    if (b >= in_count) begin
      error("bench: beat past the end of in.hex");
      return;
    end
    if (discard) begin
      beats_discarded++;
      if (last) discard = 1'b0;
      in_frame = !last;
      return;
    end
    if (!grp_open) begin
      if (en_state == EN_OFF) error($sformatf("beat %0d taken as the first beat of a group while ENABLE is low", b));
      if (!in_frame) frame_exact = !cfg_disturbed && beat_opens_frame[b];
      if (eg_tail - eg_head >= RING) fatal("bench: too many groups in flight");
      slot = eg_tail % RING;
      eg_tail++;
      eg_case[slot] = beat_group[b];
      eg_exact[slot] = frame_exact;
      if (frame_exact && !beat_opens_group[b]) error("bench: exact group does not start on a group boundary of the case");
      eg_seq[slot] = seq_next & 32'hFFFF;
      seq_next = (seq_next + 1) & 32'hFFFF;
      eg_beats[slot] = 0;
      eg_eof[slot] = 1'b0;
      eg_closed[slot] = 1'b0;
      cur_eg = slot;
      grp_open = 1'b1;
      if (frame_exact) cg_start_cycle[beat_group[b]] = int'(cycle);
    end
    slot = cur_eg;
    eg_beats[slot]++;
    in_frame = !last;
    if (last || eg_beats[slot] == 256) begin
      eg_closed[slot] = 1'b1;
      eg_eof[slot] = last;
      grp_open = 1'b0;
    end
  endfunction

  // output model
  function automatic void check_trailer(int slot, logic [127:0] t);
    int cg;
    int lambda;
    lambda = int'(t[98:96]);
    if (int'(t[125:110]) != eg_seq[slot])
      error($sformatf("trailer sequence number %0d, expected %0d", t[125:110], eg_seq[slot]));
    if (eg_exact[slot]) begin
      logic [127:0] e;
      cg = eg_case[slot];
      e = {out_mem[cg_start[cg][8] + 1][63:0], out_mem[cg_start[cg][8]][63:0]};
      if (t[109:0] !== e[109:0] || t[127:126] !== e[127:126])
        error($sformatf("trailer of case group %0d (sequence %0d) is %h, expected %h (sequence field masked)",
                        cg, eg_seq[slot], t, e));
      if (cg_beats[cg] != eg_beats[slot] || cg_eof[cg] != eg_eof[slot])
        error("bench: group length or end of frame disagrees with the case");
      exact_done++;
    end else begin
      for (int s = 0; s < 8; s++) begin
        int bytes;
        bytes = int'(t[12*s +: 12]);
        if (bytes < 5 || (bytes + 7) / 8 != got[s])
          error($sformatf("trailer byte count %0d of substream %0d does not match its %0d words", bytes, s, got[s]));
      end
      if (int'(t[107:99]) != eg_beats[slot] || t[108] != eg_eof[slot])
        error($sformatf("trailer group length %0d end of frame %0d, expected %0d %0d",
                        t[107:99], t[108], eg_beats[slot], eg_eof[slot]));
      if (t[109] || t[127:126] != 2'b00) error($sformatf("trailer %h has abort or reserved bits set", t));
      loose_done++;
    end
    if (groups_done > 0 && lambda > last_lambda) lambda_ups++;
    if (groups_done > 0 && lambda < last_lambda) lambda_downs++;
    last_lambda = lambda;
    lambda_seen[lambda] = 1'b1;
    groups_done++;
  endfunction

  function automatic void word_taken(logic [3:0] dest, logic [63:0] data, bit last);
    int slot;
    int cg;
    int d;
    words_taken++;
    d = int'(dest);
    if (abort_pending) begin
      logic [63:0] expect_word;
      expect_word = abort_got == 0 ? 64'h0 : (64'h1 << 45) | (64'(abort_seq) << 46);
      if (d != 8 || data !== expect_word || last != (abort_got == 1))
        error($sformatf("expected abort word %0d (TDEST 8, %h, TLAST %0d), got TDEST %0d %h TLAST %0d",
                        abort_got, expect_word, abort_got == 1, d, data, last));
      abort_got++;
      if (abort_got == 2) begin
        abort_pending = 1'b0;
        abort_got = 0;
        aborts_seen++;
      end
      return;
    end
    if (eg_head == eg_tail) begin
      error($sformatf("word on TDEST %0d (%h) with no group in flight", d, data));
      return;
    end
    slot = eg_head % RING;
    cg = eg_case[slot];
    if (d < 8) begin
      if (trl_got != 0) error($sformatf("substream word on TDEST %0d between the two trailer words", d));
      if (last) error($sformatf("TLAST on a substream word (TDEST %0d)", d));
      if (eg_exact[slot]) begin
        if (got[d] >= cg_words[cg][d])
          error($sformatf("extra word on TDEST %0d in case group %0d (it has %0d): a word after the group's end and before its trailer",
                          d, cg, cg_words[cg][d]));
        else if (data !== out_mem[cg_start[cg][d] + got[d]][63:0])
          error($sformatf("case group %0d TDEST %0d word %0d is %h, expected %h",
                          cg, d, got[d], data, out_mem[cg_start[cg][d] + got[d]][63:0]));
      end
      got[d]++;
    end else if (d == 8) begin
      if (!eg_closed[slot]) error("trailer word before the group's last beat was taken");
      if (trl_got == 0) begin
        if (last) error("TLAST on the first trailer word");
        if (eg_exact[slot]) begin
          for (int s = 0; s < 8; s++)
            if (got[s] != cg_words[cg][s])
              error($sformatf("trailer of case group %0d after %0d of %0d words on TDEST %0d", cg, got[s], cg_words[cg][s], s));
        end
        trl_word0 = data;
        trl_got = 1;
        if (snk_stop_on_trailer) snk_stall = 1'b1;
      end else begin
        if (!last) error("no TLAST on the second trailer word");
        check_trailer(slot, {data, trl_word0});
        eg_head++;
        for (int s = 0; s < 8; s++) got[s] = 0;
        trl_got = 0;
      end
    end else begin
      error($sformatf("word on TDEST %0d", d));
    end
  endfunction

  // effects of the synchronized resets on the models
  function automatic void core_reset_model();
    core_resets_seen++;
    if (m_offered_prev) withdrawals++;
    if (trl_got != 0) trailers_cut++;
    if (eg_head != eg_tail) begin
      if (!abort_pending) abort_seq = eg_seq[eg_head % RING];
      abort_pending = 1'b1;
      eg_head = eg_tail;
    end else if (in_frame) begin
      if (!abort_pending) abort_seq = seq_next;
      abort_pending = 1'b1;
    end
    abort_got = 0;
    for (int s = 0; s < 8; s++) got[s] = 0;
    trl_got = 0;
    grp_open = 1'b0;
    discard = in_frame;
  endfunction

  function automatic void both_reset_model();
    if (!(core_rst_prev && cfg_rst_prev)) both_resets_seen++;
    eg_head = eg_tail;
    abort_pending = 1'b0;
    abort_got = 0;
    for (int s = 0; s < 8; s++) got[s] = 0;
    trl_got = 0;
    grp_open = 1'b0;
    discard = 1'b0;
    in_frame = 1'b0;
    seq_next = 0;
  endfunction

  function automatic void registers_to_reset();
    reg_ctrl = 32'h0;
    reg_lambda_init = 32'h0;
    reg_budget = 32'h100;
    reg_dead_band = 32'h40;
    reg_cdf_addr = 32'h000F0000;
  endfunction

  function automatic void cfg_reset_model();
    cfg_resets_seen++;
    registers_to_reset();
    if (!keep_exact_on_cfg_reset) begin
      for (int i = eg_head; i < eg_tail; i++) eg_exact[i % RING] = 1'b0;
      frame_exact = 1'b0;
      cfg_disturbed = 1'b1;
    end
  endfunction

  // register model
  function automatic void model_write(logic [11:0] addr, logic [31:0] data, int resp);
    logic [11:0] a;
    a = addr & 12'hFFC;
    if (resp != OKAY) return;
    if (a == A_CTRL) reg_ctrl = data & 32'h1;
    else if (a == A_LAMBDA_INIT) reg_lambda_init = data & 32'h7;
    else if (a == A_GROUP_BUDGET) reg_budget = data & 32'hFFFF;
    else if (a == A_DEAD_BAND) reg_dead_band = data & 32'hFFFF;
    else if (a == A_CDF_ADDR) reg_cdf_addr = data & 32'h030F03FF;
    else if (a == A_CDF_DATA) begin
      for (int l = 0; l < 4; l++) begin
        if (reg_cdf_addr[16 + l]) begin
          cdf_model[l][reg_cdf_addr[9:0]] = data;
          cdf_known[l][reg_cdf_addr[9:0]] = 1'b1;
        end
      end
      reg_cdf_addr[9:0] = reg_cdf_addr[9:0] + 10'd1;
    end else if (a >= A_THETA && a < A_THETA + 12'h080) begin
      theta_model[5'((a - A_THETA) >> 2)] = data;
      theta_known[5'((a - A_THETA) >> 2)] = 1'b1;
    end
  endfunction

  function automatic void model_read(logic [11:0] addr, int resp);
    if ((addr & 12'hFFC) == A_CDF_DATA && resp == OKAY) reg_cdf_addr[9:0] = reg_cdf_addr[9:0] + 10'd1;
  endfunction

  function automatic bit mapped(logic [11:0] addr);
    logic [11:0] a;
    a = addr & 12'hFFC;
    return a == A_CTRL || a == A_STATUS || a == A_LAMBDA_INIT || a == A_GROUP_BUDGET || a == A_DEAD_BAND
        || a == A_GROUP_SEQ || a == A_CDF_ADDR || a == A_CDF_DATA || (a >= A_THETA && a < A_THETA + 12'h080);
  endfunction

  // drive, on the falling edge of clk_core
  function automatic void master_drive();
    if (!want_cfg_n) begin
      if (mr_active || mr_new) begin
        mr_dropped = 1'b1;
        mr_done = 1'b1;
      end
      mr_active = 1'b0;
      mr_new = 1'b0;
      mr_aw_on = 1'b0;
      mr_w_on = 1'b0;
      mr_ar_on = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      return;
    end

    // the master changes its outputs only after a clk_cfg edge
    if (!phase_last) return;
    if (mr_new && !mr_active) begin
      mr_new = 1'b0;
      mr_active = 1'b1;
    end
    if (mr_active) begin
      if (mr_wr && !mr_aw_done && !mr_aw_on) begin
        if (mr_aw_wait == 0) mr_aw_on = 1'b1;
        else mr_aw_wait--;
      end
      if (mr_wr && !mr_w_done && !mr_w_on) begin
        if (mr_w_wait == 0) mr_w_on = 1'b1;
        else mr_w_wait--;
      end
      if (mr_rd && !mr_ar_done && !mr_ar_on) begin
        if (mr_ar_wait == 0) mr_ar_on = 1'b1;
        else mr_ar_wait--;
      end
    end
    s_axil_awvalid = mr_aw_on;
    s_axil_awaddr = mr_aw_on ? mr_waddr : 12'(rand32());
    s_axil_wvalid = mr_w_on;
    s_axil_wdata = mr_w_on ? mr_wdata : rand32();
    s_axil_arvalid = mr_ar_on;
    s_axil_araddr = mr_ar_on ? mr_raddr : 12'(rand32());
    s_axil_bready = rand_pct() < mr_bready_pct;
    s_axil_rready = rand_pct() < mr_rready_pct;
  endfunction

  function automatic void drive();
    rst_core_n = want_core_n;
    rst_cfg_n = want_cfg_n;

    if (!src_offer && !src_hold && src_pos < src_limit && src_pos < in_count)
      if (rand_pct() >= src_gap_pct) src_offer = 1'b1;
    s_axis_tvalid = src_offer;
    if (src_offer) begin
      s_axis_tdata = in_mem[src_pos][127:0];
      s_axis_tlast = in_mem[src_pos][128];
    end else begin
      s_axis_tdata = {rand32(), rand32(), rand32(), rand32()};
      s_axis_tlast = rand32() % 2 == 1;
    end

    m_axis_tready = !snk_stall && rand_pct() < snk_ready_pct;

    master_drive();
  endfunction

  function automatic string axil_open_signals();
    string names;
    names = "";
    if (s_axil_awready) names = {names, " AWREADY"};
    if (s_axil_wready) names = {names, " WREADY"};
    if (s_axil_arready) names = {names, " ARREADY"};
    if (s_axil_bvalid) names = {names, " BVALID"};
    if (s_axil_rvalid) names = {names, " RVALID"};
    return names.substr(1, names.len() - 1);
  endfunction

  // sample, a quarter period before the rising edge that ends the cycle
  function automatic void sample_axil();
    bit aw_hs;
    bit w_hs;
    bit ar_hs;
    bit b_hs;
    bit r_hs;
    bit closed;
    logic [40:0] outs;

    // port state around the configuration reset
    // the configuration logic samples its reset one cycle after the synchronizer output
    if (!rst_cfg_n) begin
      if (ax_mode != AX_RESET) ax_mode = (cfg_rst && cfg_rst_prev) ? AX_RESET : AX_ENTRY;
      slv_out = 0;
    end
    if (cfg_rst && cfg_rst_prev) ax_mode = AX_RESET;
    else if (ax_mode == AX_RESET) begin
      ax_mode = AX_REOPEN;
      reopen_edges = 0;
    end
    closed = s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid;
    if (axil_checks_on && ax_mode == AX_RESET && closed)
      error($sformatf("AXI4-Lite %s high while the configuration reset is asserted (%0d cycles after rst_cfg_n fell)",
                      axil_open_signals(), int'(cycle) - cfg_fall_cycle));
    if (axil_checks_on && cfg_rst && cfg_rst_prev && cfg_phase)
      error("cfg_phase high while the configuration reset is asserted: clk_cfg not stopped");

    // cfg_phase: never two clk_cfg edges one clk_core cycle apart, and running outside the reset
    if (checks_on && cfg_phase && phase_last) error("cfg_phase high in two consecutive cycles");
    if (rst_cfg_n && !cfg_rst) cfg_running++;
    else cfg_running = 0;
    if (checks_on && cfg_running > 8 && !cfg_phase && !phase_last) error("cfg_phase low in two consecutive cycles: clk_cfg stopped");

    // outputs change only on clk_cfg edges
    outs = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rresp,
            s_axil_rdata};
    if (axil_checks_on && ax_mode == AX_NORMAL && ax_out_prev_valid && !phase_last && outs !== ax_out_prev)
      error($sformatf("AXI4-Lite outputs changed on a clk_core edge that is not a clk_cfg edge (%h to %h)", ax_out_prev, outs));
    ax_out_prev = outs;
    ax_out_prev_valid = ax_mode == AX_NORMAL;

    phase_last = cfg_phase;
    if (!cfg_phase) return;

    // a clk_cfg edge ends this cycle
    aw_hs = s_axil_awvalid && s_axil_awready;
    w_hs = s_axil_wvalid && s_axil_wready;
    ar_hs = s_axil_arvalid && s_axil_arready;
    b_hs = s_axil_bvalid && s_axil_bready;
    r_hs = s_axil_rvalid && s_axil_rready;
    if (ax_mode == AX_ENTRY) begin
      b_wait_prev = 1'b0;
      r_wait_prev = 1'b0;
      return;
    end
    if (ax_mode == AX_REOPEN) begin
      reopen_edges++;
      if (axil_checks_on && closed)
        error($sformatf("AXI4-Lite %s high at clk_cfg edge %0d after the configuration reset, inside the stretched reset",
                        axil_open_signals(), reopen_edges));
      if (reopen_edges == 2) begin
        ax_mode = AX_NORMAL;
        if (!axil_checks_on) axil_checks_on = 1'b1;
      end
      return;
    end
    if (ax_mode != AX_NORMAL) begin
      b_wait_prev = 1'b0;
      r_wait_prev = 1'b0;
      return;
    end
    if (aw_hs || w_hs || ar_hs || b_hs || r_hs) last_progress = int'(cycle);

    // slave rules
    if (aw_hs != w_hs) error("AXI4-Lite address and data of a write not taken together");
    if (aw_hs && ar_hs) error("AXI4-Lite write and read taken in the same cycle");
    if (ar_hs && mr_wr && !mr_aw_done && s_axil_awvalid && s_axil_wvalid) error("AXI4-Lite read taken ahead of a write valid at the same time");
    if (s_axil_bvalid && slv_out != 1) error("BVALID with no write outstanding");
    if (s_axil_rvalid && slv_out != 2) error("RVALID with no read outstanding");
    if (s_axil_bvalid && s_axil_bresp != 2'b00 && s_axil_bresp != 2'b10) error($sformatf("BRESP %0d", s_axil_bresp));
    if (s_axil_rvalid && s_axil_rresp != 2'b00 && s_axil_rresp != 2'b10) error($sformatf("RRESP %0d", s_axil_rresp));
    if (b_wait_prev && (!s_axil_bvalid || s_axil_bresp != bresp_prev)) error("BVALID or BRESP changed before the response was taken");
    if (r_wait_prev && (!s_axil_rvalid || s_axil_rresp != rresp_prev || s_axil_rdata != rdata_prev))
      error("RVALID, RRESP or RDATA changed before the response was taken");
    if (slv_out != 0 && !s_axil_bvalid && !s_axil_rvalid) begin
      slv_out_edges++;
      if (slv_out_edges > 4) error("AXI4-Lite response later than four clk_cfg cycles");
    end
    b_wait_prev = s_axil_bvalid && !s_axil_bready;
    r_wait_prev = s_axil_rvalid && !s_axil_rready;
    bresp_prev = s_axil_bresp;
    rresp_prev = s_axil_rresp;
    rdata_prev = s_axil_rdata;

    // master bookkeeping
    if (b_hs) begin
      slv_out = 0;
      if (mr_active && mr_wr && !mr_b_done) begin
        mr_b_done = 1'b1;
        mr_bresp = int'(s_axil_bresp);
        model_write(mr_waddr, mr_wdata, mr_bresp);
        if ((mr_waddr & 12'hFFC) == A_CTRL) ctrl_pending = 1'b0;
      end
    end
    if (r_hs) begin
      slv_out = 0;
      if (mr_active && mr_rd && !mr_r_done) begin
        mr_r_done = 1'b1;
        mr_rresp = int'(s_axil_rresp);
        mr_rdata = s_axil_rdata;
        model_read(mr_raddr, mr_rresp);
      end
    end
    if ((aw_hs || ar_hs) && slv_out != 0) error("AXI4-Lite access taken before the previous response was accepted");
    if (aw_hs) begin
      slv_out = 1;
      slv_out_edges = 0;
      mr_aw_done = 1'b1;
      mr_w_done = 1'b1;
      mr_aw_on = 1'b0;
      mr_w_on = 1'b0;
      mr_aw_cycle = int'(cycle);
      if ((mr_waddr & 12'hFFC) == A_CTRL) ctrl_pending = 1'b1;
    end else if (ar_hs) begin
      slv_out = 2;
      slv_out_edges = 0;
      mr_ar_done = 1'b1;
      mr_ar_on = 1'b0;
      mr_ar_cycle = int'(cycle);
    end
    if (mr_active && (!mr_wr || mr_b_done) && (!mr_rd || mr_r_done)) begin
      mr_active = 1'b0;
      mr_done = 1'b1;
    end
  endfunction

  function automatic void sample();
    bit s_hs;
    bit m_hs;
    cycle++;

    // reset pins as seen through a two-flop synchronizer
    core_hist = {core_hist[6:0], rst_core_n};
    cfg_hist = {cfg_hist[6:0], rst_cfg_n};
    core_rst_prev = core_rst;
    cfg_rst_prev = cfg_rst;
    core_rst = scan_mode ? !rst_core_n : !core_hist[2];
    cfg_rst = scan_mode ? !rst_cfg_n : !cfg_hist[2];
    if (rst_core_n && !core_hist[1]) core_release_cycle = int'(cycle);
    if (!rst_core_n && core_hist[1]) core_fall_cycle = int'(cycle);
    if (rst_cfg_n && !cfg_hist[1]) cfg_release_cycle = int'(cycle);
    if (!rst_cfg_n && cfg_hist[1]) cfg_fall_cycle = int'(cycle);
    if (core_rst && !core_rst_prev) core_reset_model();
    if (cfg_rst && !cfg_rst_prev) cfg_reset_model();
    if (core_rst && cfg_rst) both_reset_model();
    if (cycle == 4) checks_on = 1'b1;

    // enable as the input unit may see it
    if (!rst_cfg_n || cfg_rst || ax_mode != AX_NORMAL || int'(cycle) - cfg_release_cycle < 16 || ctrl_pending) en_state = EN_EITHER;
    else en_state = reg_ctrl[0] ? EN_ON : EN_OFF;

    // no transfer while the logic behind a port is in reset
    if (checks_on && core_rst) begin
      if (s_axis_tready) error("s_axis_tready high while the synchronized rst_core_n is asserted");
      if (m_axis_tvalid) error("m_axis_tvalid high while the synchronized rst_core_n is asserted");
    end

    // latent stream
    s_hs = s_axis_tvalid && s_axis_tready;
    if (s_hs) begin
      last_progress = int'(cycle);
      beat_taken(src_pos);
      src_pos++;
      src_offer = 1'b0;
    end

    // The abort pair goes straight into the output register, so its first word is offered in a fixed cycle
    // after the core reset ends. Scan mode bypasses the synchronizer and is left out.
    if (checks_on && !scan_mode && abort_pending && abort_got == 0 && !core_rst && core_release_cycle > core_fall_cycle) begin
      if (int'(cycle) - core_release_cycle < ABORT_OFFER_CYCLE && m_axis_tvalid)
        error($sformatf("m_axis_tvalid high %0d cycles after rst_core_n rose, ahead of the abort pair",
                        int'(cycle) - core_release_cycle));
      if (int'(cycle) - core_release_cycle == ABORT_OFFER_CYCLE) begin
        if (!m_axis_tvalid) error($sformatf("abort pair not offered %0d cycles after rst_core_n rose", ABORT_OFFER_CYCLE));
        else abort_offers_timed++;
      end
    end

    // byte stream: held until taken, except the withdrawal at a core reset
    if (checks_on && m_offered_prev && !core_rst) begin
      if (!m_axis_tvalid) error("m_axis_tvalid dropped before the word was taken");
      else if (m_axis_tdata !== m_data_prev || m_axis_tdest !== m_dest_prev || m_axis_tlast !== m_last_prev)
        error("m_axis word changed before it was taken");
    end
    m_offered_prev = m_axis_tvalid && !m_axis_tready;
    m_data_prev = m_axis_tdata;
    m_dest_prev = m_axis_tdest;
    m_last_prev = m_axis_tlast;
    m_hs = m_axis_tvalid && m_axis_tready;
    if (m_hs && checks_on) begin
      last_progress = int'(cycle);
      word_taken(m_axis_tdest, m_axis_tdata, m_axis_tlast);
    end

    // at most two words in any three cycles
    if (checks_on && m_hs && m_taken_hist == 2'b11) error("m_axis took a word in three consecutive cycles");
    m_taken_hist = {m_taken_hist[0], m_hs};

    sample_axil();

    // watchdog
    if (int'(cycle) - last_progress > IDLE_LIMIT) fatal($sformatf("watchdog: no transfer on any port for %0d cycles", IDLE_LIMIT));
    if (int'(cycle) > cycle_limit) fatal($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
  endfunction

  function automatic void bench_init();
    cycle = 0;
    errors = 0;
    checks_on = 1'b0;
    axil_checks_on = 1'b0;
    last_progress = 0;
    cycle_limit = CYCLE_LIMIT;
    error_limit = ERROR_LIMIT;
    void'($value$plusargs("max_errors=%d", error_limit));
    want_core_n = 1'b0;
    want_cfg_n = 1'b0;
    core_hist = '0;
    cfg_hist = '0;
    core_rst = 1'b1;
    cfg_rst = 1'b1;
    core_rst_prev = 1'b1;
    cfg_rst_prev = 1'b1;
    core_release_cycle = 0;
    cfg_release_cycle = 0;
    core_fall_cycle = 0;
    cfg_fall_cycle = 0;
    core_resets_seen = 0;
    withdrawals = 0;
    abort_offers_timed = 0;
    trailers_cut = 0;
    both_resets_seen = 0;
    cfg_resets_seen = 0;
    src_pos = 0;
    src_limit = 0;
    src_offer = 1'b0;
    src_hold = 1'b0;
    src_gap_pct = 0;
    beats_taken = 0;
    beats_discarded = 0;
    last_accept_cycle = 0;
    snk_ready_pct = 100;
    snk_stall = 1'b0;
    snk_stop_on_trailer = 1'b0;
    m_offered_prev = 1'b0;
    m_data_prev = '0;
    m_dest_prev = '0;
    m_last_prev = 1'b0;
    words_taken = 0;
    m_taken_hist = 2'b00;
    in_frame = 1'b0;
    discard = 1'b0;
    grp_open = 1'b0;
    frame_exact = 1'b0;
    cfg_disturbed = 1'b0;
    keep_exact_on_cfg_reset = 1'b0;
    cur_eg = 0;
    seq_next = 0;
    en_state = EN_EITHER;
    ctrl_pending = 1'b0;
    eg_head = 0;
    eg_tail = 0;
    for (int s = 0; s < 8; s++) got[s] = 0;
    trl_got = 0;
    trl_word0 = '0;
    abort_pending = 1'b0;
    abort_seq = 0;
    abort_got = 0;
    groups_done = 0;
    exact_done = 0;
    loose_done = 0;
    aborts_seen = 0;
    last_lambda = 0;
    for (int l = 0; l < 8; l++) lambda_seen[l] = 1'b0;
    lambda_ups = 0;
    lambda_downs = 0;
    registers_to_reset();
    for (int i = 0; i < 32; i++) begin
      theta_model[i] = '0;
      theta_known[i] = 1'b0;
    end
    for (int l = 0; l < 4; l++)
      for (int i = 0; i < 1024; i++) begin
        cdf_model[l][i] = '0;
        cdf_known[l][i] = 1'b0;
      end
    phase_last = 1'b0;
    mr_new = 1'b0;
    mr_active = 1'b0;
    mr_done = 1'b0;
    mr_dropped = 1'b0;
    mr_wr = 1'b0;
    mr_rd = 1'b0;
    mr_waddr = '0;
    mr_raddr = '0;
    mr_wdata = '0;
    mr_aw_wait = 0;
    mr_w_wait = 0;
    mr_ar_wait = 0;
    mr_aw_on = 1'b0;
    mr_w_on = 1'b0;
    mr_ar_on = 1'b0;
    mr_aw_done = 1'b0;
    mr_w_done = 1'b0;
    mr_ar_done = 1'b0;
    mr_b_done = 1'b0;
    mr_r_done = 1'b0;
    mr_bresp = NO_RESPONSE;
    mr_rresp = NO_RESPONSE;
    mr_rdata = '0;
    mr_aw_cycle = 0;
    mr_ar_cycle = 0;
    mr_bready_pct = 100;
    mr_rready_pct = 100;
    ax_mode = AX_RESET;
    reopen_edges = 0;
    slv_out = 0;
    slv_out_edges = 0;
    b_wait_prev = 1'b0;
    r_wait_prev = 1'b0;
    bresp_prev = '0;
    rresp_prev = '0;
    rdata_prev = '0;
    ax_out_prev = '0;
    ax_out_prev_valid = 1'b0;
    cfg_running = 0;

    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  endfunction

  // cycle loop: drive after the falling edge, sample a quarter period before the rising edge
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    bench_init();
    forever begin
      @(negedge clk_core);
      drive();
      #(period_ns / 4.0);
      sample();
      ->tick;
    end
  end

  // test helpers
  task automatic step(int n = 1);
    repeat (n) @(tick);
  endtask

  task automatic axil_post(bit wr, bit rd, logic [11:0] waddr, logic [31:0] wdata, logic [11:0] raddr,
                           int aw_wait = 0, int w_wait = 0, int ar_wait = 0);
    if (mr_new || mr_active) fatal("bench: AXI4-Lite request while another is open");
    mr_wr = wr;
    mr_rd = rd;
    mr_waddr = waddr;
    mr_wdata = wdata;
    mr_raddr = raddr;
    mr_aw_wait = aw_wait;
    mr_w_wait = w_wait;
    mr_ar_wait = ar_wait;
    mr_aw_on = 1'b0;
    mr_w_on = 1'b0;
    mr_ar_on = 1'b0;
    mr_aw_done = 1'b0;
    mr_w_done = 1'b0;
    mr_ar_done = 1'b0;
    mr_b_done = 1'b0;
    mr_r_done = 1'b0;
    mr_bresp = NO_RESPONSE;
    mr_rresp = NO_RESPONSE;
    mr_rdata = '0;
    mr_done = 1'b0;
    mr_dropped = 1'b0;
    mr_new = 1'b1;
  endtask

  task automatic axil_wait();
    while (!mr_done) step();
  endtask

  task automatic axil_write(logic [11:0] addr, logic [31:0] data, output int resp);
    axil_post(1'b1, 1'b0, addr, data, 12'h0);
    axil_wait();
    resp = mr_bresp;
  endtask

  task automatic axil_read(logic [11:0] addr, output logic [31:0] data, output int resp);
    axil_post(1'b0, 1'b1, 12'h0, 32'h0, addr);
    axil_wait();
    data = mr_rdata;
    resp = mr_rresp;
  endtask

  task automatic expect_write(logic [11:0] addr, logic [31:0] data, int expect_resp, string what);
    int resp;
    axil_write(addr, data, resp);
    if (resp != expect_resp)
      error($sformatf("%s: write of %h to 0x%03h answered %0d, expected %0d", what, data, addr, resp, expect_resp));
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, int expect_resp, string what);
    int resp;
    logic [31:0] data;
    axil_read(addr, data, resp);
    if (resp != expect_resp)
      error($sformatf("%s: read of 0x%03h answered %0d, expected %0d", what, addr, resp, expect_resp));
    else if ((data & mask) !== (value & mask))
      error($sformatf("%s: read of 0x%03h gave %h, expected %h (mask %h)", what, addr, data, value, mask));
  endtask

  // the read-write registers against the model
  task automatic expect_registers(string what);
    expect_read(A_CTRL, reg_ctrl, 32'hFFFFFFFF, OKAY, {what, ": CTRL"});
    expect_read(A_LAMBDA_INIT, reg_lambda_init, 32'hFFFFFFFF, OKAY, {what, ": LAMBDA_INIT"});
    expect_read(A_GROUP_BUDGET, reg_budget, 32'hFFFFFFFF, OKAY, {what, ": GROUP_BUDGET"});
    expect_read(A_DEAD_BAND, reg_dead_band, 32'hFFFFFFFF, OKAY, {what, ": DEAD_BAND"});
    expect_read(A_CDF_ADDR, reg_cdf_addr, 32'hFFFFFFFF, OKAY, {what, ": CDF_ADDR"});
  endtask

  task automatic load_cfg();
    int resp;
    for (int i = 0; i < cfg_count; i++) begin
      axil_write(cfg_mem[i][43:32], cfg_mem[i][31:0], resp);
      if (resp != OKAY) error($sformatf("configuration write %0d to 0x%03h answered %0d", i, cfg_mem[i][43:32], resp));
    end
  endtask

  // rewrite the registers of the case after a configuration reset, ENABLE last
  task automatic reconfigure();
    expect_write(A_LAMBDA_INIT, case_lambda_init, OKAY, "reconfigure");
    expect_write(A_GROUP_BUDGET, case_budget, OKAY, "reconfigure");
    expect_write(A_DEAD_BAND, case_dead_band, OKAY, "reconfigure");
    cfg_disturbed = 1'b0;
    expect_write(A_CTRL, case_ctrl, OKAY, "reconfigure");
  endtask

  task automatic power_on();
    want_core_n = 1'b0;
    want_cfg_n = 1'b0;
    step(16);
    want_core_n = 1'b1;
    want_cfg_n = 1'b1;
    step(4);
    while (ax_mode != AX_NORMAL) step();
    step(4);
  endtask

  task automatic feed(int first, int limit);
    if (src_offer && src_pos != first) fatal("bench: source moved while a beat is offered");
    src_pos = first;
    src_limit = limit;
  endtask

  task automatic source_restart(int first, int limit);
    src_offer = 1'b0;
    src_pos = first;
    src_limit = limit;
  endtask

  function automatic bit drained();
    return src_pos >= src_limit && !src_offer && !grp_open && eg_head == eg_tail && !abort_pending;
  endfunction

  task automatic wait_drained(int quiet = 200);
    while (!drained()) step();
    step(quiet);
    if (!drained()) error("output after the last expected word");
  endtask

  task automatic pulse_reset(bit core, bit cfg, int length);
    if (core) want_core_n = 1'b0;
    if (cfg) want_cfg_n = 1'b0;
    step(length);
    want_core_n = 1'b1;
    want_cfg_n = 1'b1;
  endtask

  // s_axis must take an offered beat within four cycles after a core reset ends
  task automatic expect_s_axis_reopen(int limit = 4);
    int start_beats;
    while (!rst_core_n || core_release_cycle <= core_fall_cycle) step();
    start_beats = beats_taken;
    while (beats_taken == start_beats && int'(cycle) - core_release_cycle <= limit + 1) step();
    if (beats_taken == start_beats || last_accept_cycle - core_release_cycle > limit)
      error($sformatf("s_axis took no beat within %0d cycles after rst_core_n rose", limit + 1));
  endtask

  // s_axis pauses for the table access alone: one run of three or four cycles between request and response
  task automatic expect_table_pause(bit write, logic [11:0] addr, logic [31:0] data, int expect_resp, string what);
    int low;
    int runs;
    bit low_prev;
    if (!drained() || en_state != EN_ON || !s_axis_tready) fatal("bench: table pause measured while not idle with ENABLE high");
    low = 0;
    runs = 0;
    low_prev = 1'b0;
    axil_post(write, !write, addr, data, addr);
    while (!mr_done) begin
      step();
      if (!s_axis_tready) begin
        low++;
        if (!low_prev) runs++;
      end
      low_prev = !s_axis_tready;
    end
    if ((write ? mr_bresp : mr_rresp) != expect_resp)
      error($sformatf("%s: answered %0d, expected %0d", what, write ? mr_bresp : mr_rresp, expect_resp));
    if (runs != 1 || low < 3 || low > 4)
      error($sformatf("%s: s_axis_tready low for %0d cycles in %0d runs around the access, expected one run of 3 to 4", what, low, runs));
  endtask

  function automatic logic [31:0] status_word(bit busy, bit in_frame_flag, bit abort_flag, int lambda);
    return {25'h0, 3'(lambda), 1'b0, abort_flag, in_frame_flag, busy};
  endfunction

  // Words held through a stall leave with no two cycles in a row without a word, once m_axis_tready is high.
  task automatic expect_drain(int held, string what);
    int taken_before;
    int start;
    int idle;
    bit reported;
    snk_stall = 1'b0;
    snk_ready_pct = 100;
    taken_before = words_taken;
    while (words_taken == taken_before) step();
    start = int'(cycle);
    idle = 0;
    reported = 1'b0;
    while (words_taken - taken_before < held) begin
      int taken_last;
      taken_last = words_taken;
      step();
      if (words_taken != taken_last) begin
        idle = 0;
      end else begin
        idle++;
        if (idle == 2 && !reported) begin
          error($sformatf("%s: no word on m_axis for two cycles with %0d of %0d held words taken",
                          what, words_taken - taken_before, held));
          reported = 1'b1;
        end
      end
    end
    $display("%s: %0d held words taken in %0d cycles", what, held, int'(cycle) - start + 1);
  endtask

  // tests

  task automatic test_workload();
    int first;
    int last;
    int latents;
    int window;
    load_case("workload");
    power_on();
    load_cfg();
    src_gap_pct = 0;
    snk_ready_pct = 100;
    feed(0, in_count);
    wait_drained();
    if (exact_done != group_count) error($sformatf("%0d of %0d groups checked", exact_done, group_count));
    if (group_count < 5) fatal("workload case too short for a steady-state window");

    // steady state: from the first beat of the third group to the first beat of the last group,
    // which leaves out the first two groups and the drain
    first = 2;
    last = group_count - 1;
    latents = 0;
    for (int g = first; g < last; g++) latents += 4 * cg_beats[g];
    window = cg_start_cycle[last] - cg_start_cycle[first];
    if (window <= 0) fatal("workload window not measured");
    $display("steady state: %0d latents in %0d cycles, groups %0d to %0d", latents, window, first, last - 1);
    $display("FIGURE latents_per_kcycle %0d", (longint'(latents) * 1000) / longint'(window));

    // a cycle's rising edge is half a period after its number of periods
    $display("FIGURE steady_start_ns %0d", int'((real'(cg_start_cycle[first]) + 0.5) * period_ns));
    $display("FIGURE steady_end_ns %0d", int'((real'(cg_start_cycle[last]) + 0.5) * period_ns));
  endtask

  task automatic test_random();
    int target_group;
    int stall_at;
    int words_before;
    int stall_cycles;
    int stall_mid;
    bit stalled;
    int passes;
    int held;
    load_case("random");
    power_on();
    load_cfg();

    // the long stall ends the group with the most words, 260 words short of its trailer
    target_group = 0;
    for (int g = 0; g < group_count; g++)
      if (cg_total_words[g] > cg_total_words[target_group]) target_group = g;
    words_before = 0;
    for (int g = 0; g < target_group; g++) words_before += cg_total_words[g] + 2;
    stall_at = words_before + cg_total_words[target_group] + 2 - 260;
    if (stall_at < 0) stall_at = 0;
    stall_cycles = 4000;
    $display("long stall after %0d words, inside case group %0d of %0d words", stall_at, target_group, cg_total_words[target_group]);

    // the second time through, the stall comes early in the same group, so that every word assembler fills
    // and waits behind the full FIFO in the middle of its substream
    stall_mid = 16 + words_before;
    for (int g = 0; g < group_count; g++) stall_mid += cg_total_words[g] + 2;

    for (passes = 0; passes < 2; passes++) begin
      stalled = 1'b0;
      feed(0, in_count);
      while (!drained()) begin
        if (cycle % 128 == 0) begin
          src_gap_pct = rand_range(0, 70);
          snk_ready_pct = rand_range(20, 100);
        end
        if (!stalled && words_taken >= (passes == 0 ? stall_at : stall_mid)) begin
          stalled = 1'b1;
          snk_stall = 1'b1;
          step(stall_cycles);
          held = (passes + 1) * out_count - words_taken;
          expect_drain(held < HELD_WRITTEN ? held : HELD_WRITTEN, "after the long stall");
        end
        step();
      end
      step(200);
      if (!drained()) error("output after the last expected word");
    end
    if (exact_done != 2 * group_count) error($sformatf("%0d of %0d groups checked", exact_done, 2 * group_count));
  endtask

  task automatic test_extreme();
    load_case("extreme");
    power_on();
    load_cfg();
    src_gap_pct = 0;
    snk_ready_pct = 100;
    feed(0, in_count);
    wait_drained();
    src_gap_pct = 20;
    snk_ready_pct = 60;
    feed(0, in_count);
    wait_drained();
    if (exact_done != 2 * group_count) error($sformatf("%0d of %0d groups checked", exact_done, 2 * group_count));
    test_chain();
  endtask

  // One frame of five groups whose lanes end each group on q of 0, -1, +255 and -255 in turn and start the
  // next on a weighted record with no row start. Both passes of a group start from the q that the previous
  // group left, so a fault in the carried q changes that record's symbol.
  task automatic test_chain();
    int done_before;
    int base;
    int polls;
    int tight;
    load_case("chain");
    load_cfg();
    if (frame_count != 1 || group_count != 5) fatal("chain case needs one frame of five groups");
    done_before = exact_done;
    src_gap_pct = 0;
    snk_ready_pct = 100;
    feed(0, in_count);
    wait_drained();
    if (exact_done - done_before != group_count)
      error($sformatf("%0d of %0d chain groups checked", exact_done - done_before, group_count));

    // Again behind a slow sink, so the FIFO stays full and each group's first pass and decision end before
    // the previous trailer can be written. STATUS must then show the lambda of a group whose second pass
    // may have started: one whose previous trailer can be in the FIFO, and not older than the group on m_axis.
    done_before = exact_done;
    base = words_taken;
    polls = 0;
    tight = 0;
    snk_ready_pct = 2;
    feed(0, in_count);
    while (!drained()) begin
      int oldest;
      int newest;
      logic [31:0] data;
      int resp;
      bit found;
      oldest = exact_done - done_before - (trl_got != 0 ? 0 : 1);
      for (int s = 0; s < 8; s++) if (got[s] != 0) oldest = exact_done - done_before;
      axil_read(A_STATUS, data, resp);
      if (words_taken - base >= cg_start[2][8] + 2) snk_ready_pct = 100;
      newest = 0;
      for (int g = 1; g < group_count; g++)
        if (cg_start[g - 1][8] + 1 < words_taken - base + HELD_WRITTEN) newest = g;
      if (oldest < 0 || resp != OKAY) continue;
      found = 1'b0;
      for (int g = oldest; g <= newest; g++)
        if (int'(data[6:4]) == int'(out_mem[cg_start[g][8] + 1][34:32])) found = 1'b1;
      polls++;
      if (newest < group_count - 1) tight++;
      if (!found)
        error($sformatf("STATUS lambda %0d, but only groups %0d to %0d of the chain case can have started their second pass (%0d words taken)",
                        data[6:4], oldest, newest, words_taken - base));
    end
    step(200);
    if (!drained()) error("output after the last expected word");
    $display("chain behind a slow sink: %0d STATUS reads checked, %0d before the last group could start", polls, tight);
    if (exact_done - done_before != group_count)
      error($sformatf("%0d of %0d chain groups checked behind a slow sink", exact_done - done_before, group_count));
  endtask

  task automatic test_short();
    int target;
    load_case("short");
    power_on();
    load_cfg();
    src_gap_pct = 0;
    snk_ready_pct = 100;
    feed(0, in_count);
    wait_drained();

    // again with gaps, and ENABLE cleared inside the first group of the longest frame
    target = 0;
    for (int f = 0; f < frame_count; f++)
      if (frame_end[f] - frame_first[f] > frame_end[target] - frame_first[target]) target = f;
    src_gap_pct = 30;
    snk_ready_pct = 70;
    feed(0, in_count);
    while (src_pos < frame_first[target] + 100) step();
    expect_write(A_CTRL, 32'h0, OKAY, "ENABLE cleared inside a group");
    if (frame_end[target] - frame_first[target] > 256) begin
      while (src_pos < frame_first[target] + 256) step();
      step(300);
      if (src_pos != frame_first[target] + 256) error("a beat of a new group taken while ENABLE is low");
      if (grp_open) error("open group not taken to its end while ENABLE is low");
    end
    expect_write(A_CTRL, 32'h1, OKAY, "ENABLE set again");
    wait_drained();
    if (exact_done != 2 * group_count) error($sformatf("%0d of %0d groups checked", exact_done, 2 * group_count));
    test_held_words();
  endtask

  function automatic int frame_words(int f);
    return cg_total_words[beat_group[frame_first[f]]] + 2;
  endfunction

  // With m_axis_tready low, a group's trailer is written only if its second word is among the HELD_WRITTEN oldest
  // words not yet taken. The first group past that limit is still coded, the next one finishes its first pass
  // and waits, and one more fills the second latent-buffer slot, so s_axis takes exactly two groups past it.
  // A run of large frames and then one-beat frames puts a trailer's last word on the limit, and then one past it.
  task automatic test_held_words();
    int small_frame;
    int large_frame;
    small_frame = -1;
    large_frame = -1;
    for (int f = 0; f < frame_count; f++) begin
      if (frame_end[f] - frame_first[f] > 256) continue;
      if (small_frame < 0 && frame_words(f) == 10) small_frame = f;
      else if (large_frame < 0 && frame_words(f) > 10) large_frame = f;
    end
    if (small_frame < 0 || large_frame < 0) fatal("bench: the short case needs a one-group frame of 10 words and a larger one");
    for (int limit = HELD_WRITTEN; limit <= HELD_WRITTEN + 1; limit++) begin
      int count;
      count = 1;
      while (count * frame_words(large_frame) <= limit && (limit - count * frame_words(large_frame)) % frame_words(small_frame) != 0)
        count++;
      if (count * frame_words(large_frame) > limit) fatal("bench: no run of large frames reaches the held-word limit");
      held_sequence(small_frame, large_frame, count, (limit - count * frame_words(large_frame)) / frame_words(small_frame) + 6,
                    $sformatf("last trailer word at %0d", limit));
    end
  endtask

  task automatic held_sequence(int small_frame, int large_frame, int large_count, int small_count, string what);
    int frames [$];
    int total;
    int expect_groups;
    int groups_before;
    int done_before;
    int index;
    for (int i = 0; i < large_count; i++) frames.push_back(large_frame);
    for (int i = 0; i < small_count; i++) frames.push_back(small_frame);
    total = 0;
    expect_groups = -1;
    foreach (frames[i]) begin
      total += frame_words(frames[i]);
      if (expect_groups < 0 && total > HELD_WRITTEN) expect_groups = i + 3;
    end

    // sink held low from idle until s_axis has taken nothing for a while
    snk_stall = 1'b1;
    src_gap_pct = 0;
    groups_before = eg_tail;
    done_before = exact_done;
    index = 0;
    feed(frame_first[frames[0]], frame_end[frames[0]]);
    last_accept_cycle = int'(cycle);
    while (int'(cycle) - last_accept_cycle < HELD_QUIET) begin
      step();
      if (src_pos >= src_limit && !src_offer && index + 1 < frames.size()) begin
        index++;
        feed(frame_first[frames[index]], frame_end[frames[index]]);
      end
    end
    $display("held words, %s: %0d frames of %0d words and %0d of %0d, %0d groups taken with m_axis_tready low",
             what, large_count, frame_words(large_frame), small_count, frame_words(small_frame), eg_tail - groups_before);
    if (eg_tail - groups_before != expect_groups)
      error($sformatf("held words, %s: s_axis took %0d groups with m_axis_tready low, expected %0d",
                      what, eg_tail - groups_before, expect_groups));

    // the held words drain, then the rest of the frames
    expect_drain(HELD_WRITTEN, {"held words, ", what});
    while (index + 1 < frames.size()) begin
      step();
      if (src_pos >= src_limit && !src_offer) begin
        index++;
        feed(frame_first[frames[index]], frame_end[frames[index]]);
      end
    end
    wait_drained();
    if (exact_done - done_before != frames.size())
      error($sformatf("held words, %s: %0d of %0d groups checked", what, exact_done - done_before, frames.size()));
  endtask

  task automatic test_lambda();
    load_case("lambda");
    power_on();
    load_cfg();
    src_gap_pct = 0;
    snk_ready_pct = 100;
    if (case_lambda_init == 0) note("LAMBDA_INIT of the lambda case is 0");
    for (int f = 0; f < frame_count; f++) begin
      feed(frame_first[f], frame_end[f]);
      wait_drained(50);
      expect_read(A_STATUS, status_word(1'b0, 1'b0, 1'b0, last_lambda), 32'hFFFFFFFF, OKAY, "STATUS after a frame");
      expect_read(A_GROUP_SEQ, groups_done, 32'hFFFFFFFF, OKAY, "GROUP_SEQ after a frame");
    end
    if (exact_done != group_count) error($sformatf("%0d of %0d groups checked", exact_done, group_count));
    if (!lambda_seen[0] || !lambda_seen[7] || lambda_ups == 0 || lambda_downs == 0)
      error($sformatf("lambda case does not step both ways to 0 and 7 (ups %0d downs %0d)", lambda_ups, lambda_downs));
    test_threshold();
  endtask

  // One-group frames whose first-pass totals are budget + DEAD_BAND, one more, budget - DEAD_BAND and one less,
  // in that order, each sent four times with its records rotated across the lanes. The total is the same in
  // every rotation, so each estimator lane in turn carries every record.
  task automatic test_threshold();
    int done_before;
    int side;
    int expect_lambda;
    string edges [4];
    edges = '{"budget + DEAD_BAND", "budget + DEAD_BAND + 1", "budget - DEAD_BAND", "budget - DEAD_BAND - 1"};
    load_case("threshold");
    load_cfg();
    if (frame_count != 16 || group_count != 16) fatal("threshold case needs 16 one-group frames");
    done_before = exact_done;
    for (int f = 0; f < frame_count; f++) begin
      side = f / 4;
      expect_lambda = case_lambda_init + (side == 1 ? 1 : side == 3 ? -1 : 0);
      if (int'(out_mem[cg_start[f][8] + 1][34:32]) != expect_lambda)
        fatal($sformatf("threshold case frame %0d does not choose lambda %0d", f, expect_lambda));
      feed(frame_first[f], frame_end[f]);
      wait_drained(50);
      if (last_lambda != expect_lambda)
        error($sformatf("%0d beats with the total on %s: lambda %0d, expected %0d (records rotated by %0d lanes)",
                        cg_beats[f], edges[side], last_lambda, expect_lambda, f % 4));
      expect_read(A_STATUS, status_word(1'b0, 1'b0, 1'b0, expect_lambda), 32'hFFFFFFFF, OKAY, "STATUS after a threshold frame");
    end
    if (exact_done - done_before != group_count)
      error($sformatf("%0d of %0d threshold groups checked", exact_done - done_before, group_count));
  endtask

  task automatic test_tables();
    logic [31:0] data;
    int resp;
    int busy_group;
    int entry;
    logic [31:0] original;
    logic [11:0] unmapped [12];
    load_case("random");
    power_on();

    // reset values
    expect_read(A_CTRL, 32'h0, 32'hFFFFFFFF, OKAY, "CTRL reset value");
    expect_read(A_STATUS, 32'h0, 32'hFFFFFFFF, OKAY, "STATUS reset value");
    expect_read(A_LAMBDA_INIT, 32'h0, 32'hFFFFFFFF, OKAY, "LAMBDA_INIT reset value");
    expect_read(A_GROUP_BUDGET, 32'h100, 32'hFFFFFFFF, OKAY, "GROUP_BUDGET reset value");
    expect_read(A_DEAD_BAND, 32'h40, 32'hFFFFFFFF, OKAY, "DEAD_BAND reset value");
    expect_read(A_GROUP_SEQ, 32'h0, 32'hFFFFFFFF, OKAY, "GROUP_SEQ reset value");
    expect_read(A_CDF_ADDR, 32'h000F0000, 32'hFFFFFFFF, OKAY, "CDF_ADDR reset value");
    expect_read(A_CDF_DATA, 32'h0, 32'h0, OKAY, "CDF_DATA read at reset");
    expect_read(A_CDF_ADDR, 32'h000F0001, 32'hFFFFFFFF, OKAY, "CDF_ADDR after a CDF_DATA read");

    // write and read back, unused bits
    expect_write(A_CTRL, 32'hFFFFFFFE, OKAY, "CTRL");
    expect_read(A_CTRL, 32'h0, 32'hFFFFFFFF, OKAY, "CTRL unused bits");
    expect_write(A_LAMBDA_INIT, 32'hFFFFFFFF, OKAY, "LAMBDA_INIT");
    expect_read(A_LAMBDA_INIT, 32'h7, 32'hFFFFFFFF, OKAY, "LAMBDA_INIT");
    expect_write(A_LAMBDA_INIT, 32'h5, OKAY, "LAMBDA_INIT");
    expect_read(A_LAMBDA_INIT, 32'h5, 32'hFFFFFFFF, OKAY, "LAMBDA_INIT");
    expect_write(A_GROUP_BUDGET, 32'hFFFFFFFF, OKAY, "GROUP_BUDGET");
    expect_read(A_GROUP_BUDGET, 32'hFFFF, 32'hFFFFFFFF, OKAY, "GROUP_BUDGET");
    expect_write(A_GROUP_BUDGET, 32'h1234, OKAY, "GROUP_BUDGET");
    expect_read(A_GROUP_BUDGET, 32'h1234, 32'hFFFFFFFF, OKAY, "GROUP_BUDGET");
    expect_write(A_DEAD_BAND, 32'hFFFFFFFF, OKAY, "DEAD_BAND");
    expect_read(A_DEAD_BAND, 32'hFFFF, 32'hFFFFFFFF, OKAY, "DEAD_BAND");
    expect_write(A_DEAD_BAND, 32'h00A5, OKAY, "DEAD_BAND");
    expect_read(A_DEAD_BAND, 32'h00A5, 32'hFFFFFFFF, OKAY, "DEAD_BAND");
    expect_write(A_CDF_ADDR, 32'hFFFFFFFF, OKAY, "CDF_ADDR");
    expect_read(A_CDF_ADDR, 32'h030F03FF, 32'hFFFFFFFF, OKAY, "CDF_ADDR");
    expect_write(A_CDF_ADDR, 32'h02050123, OKAY, "CDF_ADDR");
    expect_read(A_CDF_ADDR, 32'h02050123, 32'hFFFFFFFF, OKAY, "CDF_ADDR");

    // address bits 1:0 are ignored
    expect_read(12'h00F, 32'h1234, 32'hFFFFFFFF, OKAY, "GROUP_BUDGET at byte address 0x00F");
    expect_write(12'h00B, 32'h3, OKAY, "LAMBDA_INIT at byte address 0x00B");
    expect_read(A_LAMBDA_INIT, 32'h3, 32'hFFFFFFFF, OKAY, "LAMBDA_INIT written at 0x00B");

    // read-only registers
    expect_write(A_STATUS, 32'hFFFFFFFF, OKAY, "STATUS write");
    expect_read(A_STATUS, 32'h0, 32'hFFFFFFFF, OKAY, "STATUS after a write");
    expect_write(A_GROUP_SEQ, 32'h1234, OKAY, "GROUP_SEQ write");
    expect_read(A_GROUP_SEQ, 32'h0, 32'hFFFFFFFF, OKAY, "GROUP_SEQ after a write");

    // unmapped addresses
    unmapped = '{12'h018, 12'h01C, 12'h028, 12'h02C, 12'h030, 12'h0FC, 12'h180, 12'h1FC, 12'h200, 12'h7FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_write(unmapped[i], 32'hFFFFFFFF, SLVERR, "unmapped write");
      expect_read(unmapped[i], 32'h0, 32'hFFFFFFFF, SLVERR, "unmapped read");
    end
    expect_read(A_LAMBDA_INIT, 32'h3, 32'hFFFFFFFF, OKAY, "LAMBDA_INIT after unmapped writes");

    // write and read valid in the same cycle, with the write response held back
    mr_bready_pct = 30;
    mr_rready_pct = 30;
    axil_post(1'b1, 1'b1, A_LAMBDA_INIT, 32'h6, A_LAMBDA_INIT);
    axil_wait();
    if (mr_bresp != OKAY || mr_rresp != OKAY || mr_rdata != 32'h6)
      error($sformatf("write and read together: BRESP %0d RRESP %0d data %h, expected the new value 6", mr_bresp, mr_rresp, mr_rdata));
    if (mr_ar_cycle <= mr_aw_cycle) error("write and read together: read taken before the write");

    // address ahead of data and data ahead of address
    axil_post(1'b1, 1'b0, A_DEAD_BAND, 32'h0077, 12'h0, 0, 3, 0);
    axil_wait();
    if (mr_bresp != OKAY) error("write with data late");
    axil_post(1'b1, 1'b0, A_DEAD_BAND, 32'h0066, 12'h0, 3, 0, 0);
    axil_wait();
    if (mr_bresp != OKAY) error("write with address late");
    expect_read(A_DEAD_BAND, 32'h0066, 32'hFFFFFFFF, OKAY, "DEAD_BAND after split writes");
    mr_bready_pct = 100;
    mr_rready_pct = 100;

    // tables of the case, then read back across the wrap of the entry index
    load_cfg();
    expect_registers("after loading the case");
    for (int l = 0; l < 4; l++) begin
      expect_write(A_CDF_ADDR, (l << 24) | 32'h000F0000 | 32'd1021, OKAY, "CDF_ADDR");
      for (int i = 0; i < 6; i++) begin
        entry = (1021 + i) % 1024;
        if (!cdf_known[l][entry]) fatal("bench: CDF entry not loaded by the case");
        expect_read(A_CDF_DATA, cdf_model[l][entry], 32'hFFFFFFFF, OKAY, $sformatf("CDF lane %0d entry %0d", l, entry));
      end
      expect_read(A_CDF_ADDR, (l << 24) | 32'h000F0000 | 32'd3, 32'hFFFFFFFF, OKAY, "CDF_ADDR after a wrap");
    end
    for (int i = 0; i < 32; i++)
      if (theta_known[i]) expect_read(A_THETA + 12'(4 * i), theta_model[i], 32'hFFFFFFFF, OKAY, $sformatf("THETA[%0d]", i));

    // a write to one lane only, with a register write between the lane select and the data
    entry = cg_first_beat[0] < in_count ? 32 * int'(in_mem[0][28:24]) + 15 : 15;
    original = cdf_model[1][entry];
    expect_write(A_CDF_ADDR, 32'h00020000 | entry, OKAY, "CDF_ADDR lane 1");
    expect_write(A_LAMBDA_INIT, case_lambda_init, OKAY, "LAMBDA_INIT between CDF_ADDR and CDF_DATA");
    expect_read(A_CDF_ADDR, 32'h00020000 | entry, 32'hFFFFFFFF, OKAY, "CDF_ADDR lane 1 after a register write");
    expect_write(A_CDF_DATA, original ^ 32'h00010000, OKAY, "CDF_DATA lane 1");
    for (int l = 0; l < 4; l++) begin
      expect_write(A_CDF_ADDR, (l << 24) | entry, OKAY, "CDF_ADDR");
      expect_read(A_CDF_DATA, l == 1 ? original ^ 32'h00010000 : cdf_model[l][entry], 32'hFFFFFFFF, OKAY,
                  $sformatf("CDF lane %0d after a lane 1 write", l));
    end
    expect_write(A_CDF_ADDR, 32'h00020000 | entry, OKAY, "CDF_ADDR lane 1");
    expect_write(A_CDF_DATA, original, OKAY, "CDF_DATA lane 1 restored");
    expect_write(A_LAMBDA_INIT, case_lambda_init, OKAY, "LAMBDA_INIT of the case");
    expect_write(A_GROUP_BUDGET, case_budget, OKAY, "GROUP_BUDGET of the case");
    expect_write(A_DEAD_BAND, case_dead_band, OKAY, "DEAD_BAND of the case");

    // idle with ENABLE high: every table access pauses s_axis, and a register access does not
    if (case_ctrl[0] != 1'b1) fatal("bench: the random case does not set ENABLE");
    step(20);
    expect_table_pause(1'b1, A_THETA + 12'h010, theta_model[4], OKAY, "THETA write when idle");
    expect_table_pause(1'b0, A_THETA + 12'h010, 32'h0, OKAY, "THETA read when idle");
    expect_write(A_CDF_ADDR, 32'h000F0000 | entry, OKAY, "CDF_ADDR");
    expect_table_pause(1'b1, A_CDF_DATA, cdf_model[0][entry], OKAY, "CDF_DATA write when idle");
    expect_write(A_CDF_ADDR, 32'h000F0000 | entry, OKAY, "CDF_ADDR");
    expect_table_pause(1'b0, A_CDF_DATA, 32'h0, OKAY, "CDF_DATA read when idle");
    if (mr_rdata != cdf_model[0][entry]) error($sformatf("CDF_DATA read when idle gave %h, expected %h", mr_rdata, cdf_model[0][entry]));
    begin
      int low;
      low = 0;
      axil_post(1'b1, 1'b1, A_LAMBDA_INIT, case_lambda_init, A_GROUP_BUDGET);
      while (!mr_done) begin
        step();
        if (!s_axis_tready) low++;
      end
      if (low != 0) error($sformatf("s_axis_tready low for %0d cycles around a register access", low));
    end

    // traffic, with table accesses while a group is open
    src_gap_pct = 0;
    snk_ready_pct = 100;
    feed(0, in_count);
    busy_group = 0;
    for (int g = 0; g < group_count; g++)
      if (cg_beats[g] == 256) begin
        busy_group = g;
        break;
      end
    while (src_pos < cg_first_beat[busy_group] + 8) step();
    src_gap_pct = 50;
    entry = 32 * int'(in_mem[cg_first_beat[busy_group]][28:24]) + 15;
    expect_write(A_THETA + 12'h010, ~theta_model[4], SLVERR, "THETA write while coding");
    expect_write(A_CDF_ADDR, 32'h000F0000 | entry, OKAY, "CDF_ADDR while coding");
    expect_write(A_CDF_DATA, cdf_model[0][entry] ^ 32'h00030000, SLVERR, "CDF_DATA write while coding");
    expect_read(A_CDF_ADDR, 32'h000F0000 | entry, 32'hFFFFFFFF, OKAY, "entry index after a refused write");
    expect_read(A_CDF_DATA, 32'h0, 32'hFFFFFFFF, SLVERR, "CDF_DATA read while coding");
    expect_read(A_CDF_ADDR, 32'h000F0000 | entry, 32'hFFFFFFFF, OKAY, "entry index after a refused read");
    expect_read(A_STATUS, status_word(1'b1, 1'b1, 1'b0, 0), 32'h7, OKAY, "STATUS while coding");
    expect_read(A_LAMBDA_INIT, case_lambda_init, 32'hFFFFFFFF, OKAY, "LAMBDA_INIT while coding");
    axil_read(A_THETA + 12'h010, data, resp);
    if (!((resp == OKAY && data == theta_model[4]) || (resp == SLVERR && data == 32'h0)))
      error($sformatf("THETA read while coding: response %0d data %h", resp, data));
    src_gap_pct = 0;
    wait_drained();
    if (exact_done != group_count) error($sformatf("%0d of %0d groups checked", exact_done, group_count));

    // idle again: tables unchanged, status
    expect_read(A_THETA + 12'h010, theta_model[4], 32'hFFFFFFFF, OKAY, "THETA after a refused write");
    expect_write(A_CDF_ADDR, 32'h000F0000 | entry, OKAY, "CDF_ADDR");
    expect_read(A_CDF_DATA, cdf_model[0][entry], 32'hFFFFFFFF, OKAY, "CDF entry after a refused write");
    expect_read(A_STATUS, status_word(1'b0, 1'b0, 1'b0, last_lambda), 32'hFFFFFFFF, OKAY, "STATUS when idle");
    expect_read(A_GROUP_SEQ, group_count, 32'hFFFFFFFF, OKAY, "GROUP_SEQ when idle");

    // a table access against a beat in the same cycle: either order, the output is unchanged
    expect_write(A_CDF_ADDR, 32'h000F0000 | entry, OKAY, "CDF_ADDR");
    feed(0, in_count);
    axil_post(1'b1, 1'b0, A_CDF_DATA, cdf_model[0][entry], 12'h0);
    axil_wait();
    expect_read(A_CDF_ADDR, 32'h000F0000 | ((entry + (mr_bresp == OKAY ? 1 : 0)) % 1024), 32'hFFFFFFFF, OKAY,
                "entry index after a write that met a beat");
    wait_drained();
    if (exact_done != 2 * group_count) error($sformatf("%0d of %0d groups checked", exact_done, 2 * group_count));
  endtask

  // case "reset": frame 0 is cut by resets, frame 1 must follow exactly
  task automatic reset_core_scenario(string what, int hold_beat, bit stall_sink, int stall_wait, bit mid_trailer,
                                     bit at_frame_end, bit second_reset);
    int f1_groups_before;
    int aborts_before;
    logic [31:0] seq_before;
    $display("core reset: %s", what);
    f1_groups_before = exact_done;
    aborts_before = aborts_seen;
    snk_ready_pct = 100;
    snk_stall = 1'b0;
    snk_stop_on_trailer = mid_trailer;
    src_gap_pct = 0;
    feed(frame_first[0], at_frame_end ? frame_end[0] : frame_first[0] + hold_beat);
    if (stall_sink) snk_stall = 1'b1;
    while (src_pos < src_limit) step();
    if (mid_trailer) begin
      while (!(snk_stall && m_axis_tvalid && m_axis_tdest == 4'd8)) step();
      step(5);
    end else begin
      step(stall_wait);
    end

    // with the sink stalled, the reset must find a word waiting on m_axis
    if (stall_sink) while (!m_axis_tvalid) step();
    if (!at_frame_end) src_limit = frame_end[1];
    seq_before = seq_next;

    pulse_reset(1'b1, 1'b0, 8);
    if (second_reset) begin
      step(12);
      pulse_reset(1'b1, 1'b0, 6);
    end
    if (at_frame_end) src_limit = frame_end[1];

    // an access in the first cycle after the reset
    axil_post(1'b0, 1'b1, 12'h0, 32'h0, A_GROUP_SEQ);
    expect_s_axis_reopen();
    axil_wait();
    if (mr_rresp != OKAY || (mr_rdata != seq_before && mr_rdata != ((seq_before + 1) & 32'hFFFF)))
      error($sformatf("GROUP_SEQ after a core reset: response %0d value %0d, expected %0d", mr_rresp, mr_rdata, seq_before));
    if (second_reset) expect_read(A_STATUS, status_word(1'b0, 1'b1, 1'b0, 0), 32'h2, OKAY, "IN_FRAME while the cut frame is dropped");
    snk_stall = 1'b0;
    snk_stop_on_trailer = 1'b0;
    wait_drained();
    if (exact_done - f1_groups_before < (at_frame_end ? 2 : 2)) error("frame after the core reset not coded");
    if (aborts_seen != aborts_before + 1) error($sformatf("%0d abort pairs after the reset, expected 1", aborts_seen - aborts_before));
  endtask

  task automatic test_reset_core();
    load_case("reset");
    if (frame_count < 2) fatal("reset case needs two frames");
    power_on();
    load_cfg();
    reset_core_scenario("mid-group, m_axis_tready low", 300, 1'b1, 150, 1'b0, 1'b0, 1'b0);
    reset_core_scenario("mid-trailer, m_axis_tready low", 300, 1'b0, 0, 1'b1, 1'b0, 1'b0);
    reset_core_scenario("mid-traffic", 200, 1'b0, 40, 1'b0, 1'b0, 1'b0);
    reset_core_scenario("between frames while coding", 0, 1'b0, 2, 1'b0, 1'b1, 1'b0);
    reset_core_scenario("between frames while coding, m_axis_tready low", 0, 1'b1, 100, 1'b0, 1'b1, 1'b0);
    reset_core_scenario("twice before the abort pair leaves", 300, 1'b1, 100, 1'b0, 1'b0, 1'b1);

    // a core reset after the last trailer, inside a frame: an abort pair naming the next group, the rest of the frame dropped
    begin
      int aborts_before;
      int done_before;
      aborts_before = aborts_seen;
      done_before = exact_done;
      feed(frame_first[0], frame_first[0] + 256);
      while (exact_done == done_before) step();
      step(20);
      pulse_reset(1'b1, 1'b0, 5);
      src_limit = frame_end[1];
      expect_s_axis_reopen();
      wait_drained();
      if (aborts_seen != aborts_before + 1) error("no abort pair after a core reset that cut a frame with no group unfinished");
      if (exact_done - done_before != 3) error("frame after the core reset not coded");
    end

    // the same with m_axis_tready low, and a second core reset after the rest of the frame was dropped and before
    // the abort pair was taken: the pair is still owed
    begin
      int aborts_before;
      int done_before;
      aborts_before = aborts_seen;
      done_before = exact_done;
      feed(frame_first[0], frame_first[0] + 256);
      while (exact_done == done_before) step();
      step(20);
      snk_stall = 1'b1;
      pulse_reset(1'b1, 1'b0, 5);
      src_limit = frame_end[0];
      expect_s_axis_reopen();
      while (src_pos < src_limit || src_offer) step();
      step(10);
      if (discard || in_frame || aborts_seen != aborts_before) fatal("bench: the cut frame was not dropped with the abort pair held");
      pulse_reset(1'b1, 1'b0, 5);
      step(10);
      snk_stall = 1'b0;
      src_limit = frame_end[1];
      wait_drained();
      if (aborts_seen != aborts_before + 1) error("no abort pair after a second core reset that came before the pair owed for a cut frame was taken");
      if (exact_done - done_before != 3) error("frame after the core resets not coded");
    end

    // the scenarios must have met what they were written for
    $display("core resets %0d, words withdrawn %0d, trailers cut %0d, beats discarded %0d, abort pairs timed %0d",
             core_resets_seen, withdrawals, trailers_cut, beats_discarded, abort_offers_timed);
    if (withdrawals < 3 || trailers_cut < 1 || beats_discarded == 0 || abort_offers_timed < 7)
      error("core reset scenarios did not reach their cases");
  endtask

  task automatic test_reset_cfg();
    load_case("reset");
    if (frame_count < 2 || frame_end[0] - frame_first[0] <= 320) fatal("reset case needs two frames of two groups");
    power_on();
    load_cfg();
    snk_ready_pct = 100;
    src_gap_pct = 0;

    // first group coded, second group open
    feed(frame_first[0], frame_first[0] + 320);
    while (exact_done < 1) step();
    src_limit = frame_end[1];

    // the open group's decision falls well after the registers are written again, so it stays exact
    keep_exact_on_cfg_reset = 1'b1;
    mr_rready_pct = 0;
    axil_post(1'b0, 1'b1, 12'h0, 32'h0, A_STATUS);
    while (!mr_ar_done) step();
    step(3);
    pulse_reset(1'b0, 1'b1, 10);
    mr_rready_pct = 100;
    if (!mr_dropped) error("bench: read in flight was not dropped by the configuration reset");

    // first access after the reset, then the registers
    axil_post(1'b0, 1'b1, 12'h0, 32'h0, A_CTRL);
    axil_wait();
    if (mr_rresp != OKAY || mr_rdata != 32'h0) error($sformatf("CTRL after the configuration reset: %0d %h", mr_rresp, mr_rdata));
    if (mr_ar_cycle - cfg_release_cycle > 10)
      error($sformatf("AXI4-Lite took the first access %0d cycles after rst_cfg_n rose", mr_ar_cycle - cfg_release_cycle));
    expect_write(A_LAMBDA_INIT, case_lambda_init, OKAY, "reconfigure");
    expect_write(A_GROUP_BUDGET, case_budget, OKAY, "reconfigure");
    expect_write(A_DEAD_BAND, case_dead_band, OKAY, "reconfigure");
    keep_exact_on_cfg_reset = 1'b0;
    expect_read(A_CDF_ADDR, 32'h000F0000, 32'hFFFFFFFF, OKAY, "CDF_ADDR after the configuration reset");
    expect_read(A_GROUP_SEQ, 32'd2, 32'hFFFFFFFF, OKAY, "GROUP_SEQ after the configuration reset");
    expect_read(A_STATUS, status_word(1'b1, 1'b1, 1'b0, 0), 32'h7, OKAY, "STATUS after the configuration reset");

    // the open group is finished, then nothing new starts
    while (src_pos < frame_end[0]) step();
    step(300);
    if (src_pos != frame_end[0]) error("beat of the next frame taken while ENABLE is low");
    while (exact_done < 2) step();
    expect_read(A_CTRL, 32'h0, 32'hFFFFFFFF, OKAY, "CTRL");
    expect_read(A_LAMBDA_INIT, case_lambda_init, 32'hFFFFFFFF, OKAY, "LAMBDA_INIT");
    expect_write(A_CTRL, case_ctrl, OKAY, "ENABLE again");
    wait_drained();
    if (exact_done != 4) error($sformatf("%0d of 4 groups checked", exact_done));

    // tables kept through the reset
    for (int i = 0; i < 32; i++)
      if (theta_known[i]) expect_read(A_THETA + 12'(4 * i), theta_model[i], 32'hFFFFFFFF, OKAY, $sformatf("THETA[%0d] after the reset", i));
    expect_write(A_CDF_ADDR, 32'h030F0000, OKAY, "CDF_ADDR");
    for (int i = 0; i < 4; i++)
      if (cdf_known[3][i]) expect_read(A_CDF_DATA, cdf_model[3][i], 32'hFFFFFFFF, OKAY, "CDF after the reset");

    // a write whose response is pending when the reset comes: dropped, no BVALID afterwards
    mr_bready_pct = 0;
    axil_post(1'b1, 1'b0, A_LAMBDA_INIT, 32'h2, 12'h0);
    while (!mr_aw_done) step();
    step(4);
    pulse_reset(1'b0, 1'b1, 6);
    mr_bready_pct = 100;

    // a write as the first access, offered while the stretched reset still holds the port
    axil_post(1'b1, 1'b0, A_GROUP_BUDGET, 32'h0123, 12'h0);
    axil_wait();
    if (mr_bresp != OKAY) error($sformatf("first write after the configuration reset answered %0d", mr_bresp));
    if (mr_aw_cycle - cfg_release_cycle > 10)
      error($sformatf("AXI4-Lite took the first write %0d cycles after rst_cfg_n rose", mr_aw_cycle - cfg_release_cycle));
    step(30);
    expect_read(A_LAMBDA_INIT, 32'h0, 32'hFFFFFFFF, OKAY, "LAMBDA_INIT after the reset");
    expect_read(A_DEAD_BAND, 32'h40, 32'hFFFFFFFF, OKAY, "DEAD_BAND reset value");
    expect_read(A_GROUP_BUDGET, 32'h0123, 32'hFFFFFFFF, OKAY, "GROUP_BUDGET written first after the reset");
    expect_read(A_GROUP_SEQ, 32'd4, 32'hFFFFFFFF, OKAY, "GROUP_SEQ after the reset");
    expect_read(A_STATUS, 32'h0, 32'h7, OKAY, "STATUS when idle");

    // the reset while an address is offered, before and around its handshake: the port stays closed
    for (int offset = 0; offset < 4; offset++) begin
      for (int read = 0; read < 2; read++) begin
        axil_post(read == 0, read == 1, A_LAMBDA_INIT, 32'h5, A_LAMBDA_INIT);
        while (!(read == 1 ? s_axil_arvalid : s_axil_awvalid)) step();
        step(offset);
        pulse_reset(1'b0, 1'b1, 4);
        axil_wait();
        while (ax_mode != AX_NORMAL) step();
      end
      expect_read(A_LAMBDA_INIT, 32'h0, 32'hFFFFFFFF, OKAY, "LAMBDA_INIT after a write cut by the reset");
    end
    reconfigure();
    feed(frame_first[1], frame_end[1]);
    wait_drained();
    if (exact_done != 6) error($sformatf("%0d of 6 groups checked", exact_done));

    // Scan mode bypasses the reset synchronizers, so clk_cfg stops from the cycle after rst_cfg_n falls and
    // s_axis closes in the cycle rst_core_n falls. The port is idle here, because in scan mode the clk_cfg
    // flops see the reset only when it meets a clk_cfg edge, and the registers are written again afterwards.
    scan_mode = 1'b1;
    step(4);
    for (int offset = 0; offset < 2; offset++) begin
      step(offset);
      pulse_reset(1'b0, 1'b1, 4);
      while (ax_mode != AX_NORMAL) step();
      step(4);
    end
    expect_write(A_CDF_ADDR, 32'h000F0000, OKAY, "CDF_ADDR after the resets in scan mode");
    reconfigure();
    step(20);
    if (!s_axis_tready) error("s_axis_tready low when idle with ENABLE high");
    want_core_n = 1'b0;
    step();
    if (s_axis_tready) error("s_axis_tready high in the cycle rst_core_n fell in scan mode");
    step(3);
    want_core_n = 1'b1;
    step(8);
    scan_mode = 1'b0;
    step(4);
    expect_registers("after the resets in scan mode");
  endtask

  // resets at their minimum length, from random traffic, against an access crossing into clk_core
  task automatic test_reset_min();
    int kind;
    int offset;
    int length;
    int access;
    int done_before;
    int entry;
    load_case("reset");
    if (frame_count < 2) fatal("reset case needs two frames");
    power_on();
    load_cfg();
    entry = 32 * int'(in_mem[0][28:24]) + 15;
    for (int scenario = 0; scenario < 12; scenario++) begin
      kind = scenario % 3;
      offset = scenario / 3;
      length = offset < 2 ? 4 : 5;
      access = rand_range(0, 3);
      $display("reset at minimum length: %s, %0d cycles after the access is taken, %0d cycles long, access %0d",
               kind == 0 ? "rst_core_n" : kind == 1 ? "rst_cfg_n" : "both", offset, length, access);

      // random traffic from the start of frame 0
      src_gap_pct = rand_range(0, 60);
      snk_ready_pct = rand_range(30, 100);
      feed(frame_first[0], frame_end[1]);
      step(rand_range(20, 900));

      // an access in flight
      if (access == 0) begin
        expect_write(A_CDF_ADDR, 32'h000F0000 | entry, OKAY, "CDF_ADDR");
        axil_post(1'b1, 1'b0, A_CDF_DATA, cdf_model[0][entry], 12'h0);
      end else if (access == 1) begin
        expect_write(A_CDF_ADDR, 32'h000F0000 | entry, OKAY, "CDF_ADDR");
        axil_post(1'b0, 1'b1, 12'h0, 32'h0, A_CDF_DATA);
      end else if (access == 2) begin
        axil_post(1'b1, 1'b0, A_THETA + 12'h020, theta_model[8], 12'h0);
      end else begin
        axil_post(1'b0, 1'b1, 12'h0, 32'h0, A_STATUS);
      end
      while (!mr_aw_done && !mr_ar_done) step();
      step(offset);
      // the source is reset with both pins and holds until they rise
      if (kind == 0) src_gap_pct = 0;
      if (kind == 2) begin
        source_restart(frame_first[1], frame_end[1]);
        src_hold = 1'b1;
      end
      pulse_reset(kind != 1, kind != 0, length);
      src_hold = 1'b0;
      axil_wait();
      if (!mr_dropped) begin
        if (access == 1 && mr_rresp == OKAY && mr_rdata != cdf_model[0][entry])
          error($sformatf("CDF_DATA read across a core reset answered OKAY with %h, expected %h", mr_rdata, cdf_model[0][entry]));
        if (mr_bresp == NO_RESPONSE && mr_rresp == NO_RESPONSE) error("bench: access neither answered nor dropped");
      end

      // the block works afterwards
      if (kind == 0 && src_pos < src_limit) expect_s_axis_reopen();
      // the first access after a configuration reset is a write or a read, in turn
      if (kind != 0) begin
        if (scenario % 2 == 0) expect_write(A_LAMBDA_INIT, case_lambda_init, OKAY, "first write after the configuration reset");
        else expect_read(A_CTRL, 32'h0, 32'hFFFFFFFF, OKAY, "CTRL after the configuration reset");
        reconfigure();
      end
      expect_registers("after the reset");
      done_before = exact_done;
      while (!drained()) step();

      // when the reset cut frame 1, frame 1 is sent once more
      if (exact_done - done_before < 2) begin
        done_before = exact_done;
        feed(frame_first[1], frame_end[1]);
        wait_drained();
        if (exact_done - done_before != 2) error("frame after the reset not coded exactly");
      end
      step(50);
    end

    $display("core resets %0d, configuration resets %0d, both together %0d, words withdrawn %0d, trailers cut %0d, beats discarded %0d, abort pairs timed %0d",
             core_resets_seen, cfg_resets_seen, both_resets_seen, withdrawals, trailers_cut, beats_discarded, abort_offers_timed);

    // tables kept through every reset
    expect_write(A_CDF_ADDR, 32'h000F0000 | entry, OKAY, "CDF_ADDR");
    expect_read(A_CDF_DATA, cdf_model[0][entry], 32'hFFFFFFFF, OKAY, "CDF entry after the resets");
    expect_read(A_THETA + 12'h020, theta_model[8], 32'hFFFFFFFF, OKAY, "THETA after the resets");
  endtask

  // run selection
  initial begin : main
    string test;
    int seed;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rng = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (rng == 0) rng = 1;
    case_name = test;
    step(1);
    $display("test %s seed %0d", test, seed);
    case (test)
      "workload": test_workload();
      "random": test_random();
      "extreme": test_extreme();
      "short": test_short();
      "lambda": test_lambda();
      "tables": test_tables();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_min": test_reset_min();
      default: fatal({"unknown test ", test});
    endcase
    $display("%0d groups checked exactly, %0d by structure, %0d abort pairs, %0d beats taken, %0d discarded, %0d words",
             exact_done, loose_done, aborts_seen, beats_taken, beats_discarded, words_taken);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
