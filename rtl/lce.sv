// Discovery-LCE top level: four lanes, eight range coders, byte packer and configuration port
module lce #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic [3:0]   m_axis_tdest,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         cfg_phase,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Clocks and resets
  logic clk_cfg;
  logic rst_core;
  logic rst_cfg_sync;
  logic rst_cfg;
  logic rst_all;
  logic cfg_closed;

  lce_reset_sync u_rst_core (
    .clk_core  (clk_core),
    .scan_mode (scan_mode),
    .rst_n_pin (rst_core_n),
    .rst       (rst_core)
  );

  lce_reset_sync u_rst_cfg (
    .clk_core  (clk_core),
    .scan_mode (scan_mode),
    .rst_n_pin (rst_cfg_n),
    .rst       (rst_cfg_sync)
  );

  lce_clk_div u_clk_div (
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .rst_cfg_sync (rst_cfg_sync),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .clk_cfg      (clk_cfg),
    .cfg_phase    (cfg_phase),
    .rst_cfg      (rst_cfg),
    .rst_all      (rst_all),
    .cfg_closed   (cfg_closed)
  );

  // Configuration
  logic                 enable;
  logic [2:0]           lambda_init;
  logic [15:0]          group_budget;
  logic [15:0]          dead_band;
  logic [1023:0]        theta_table;
  logic                 busy;
  logic                 in_frame;
  logic                 abort_pending;
  logic [2:0]           lambda_last;
  logic [15:0]          seq_next;
  logic                 tbl_hold;
  logic                 tbl_valid;
  logic                 tbl_write;
  logic [3:0]           tbl_lanes;
  logic [9:0]           tbl_index;
  logic [31:0]          tbl_wdata;
  logic [LANES-1:0][31:0] tbl_rdata;

  lce_cfg_regs u_cfg (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_cfg        (rst_cfg),
    .cfg_closed     (cfg_closed),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .enable         (enable),
    .lambda_init    (lambda_init),
    .group_budget   (group_budget),
    .dead_band      (dead_band),
    .theta_table    (theta_table),
    .busy           (busy),
    .in_frame       (in_frame),
    .abort_pending  (abort_pending),
    .lambda_last    (lambda_last),
    .seq_next       (seq_next),
    .tbl_hold       (tbl_hold),
    .tbl_valid      (tbl_valid),
    .tbl_write      (tbl_write),
    .tbl_lanes      (tbl_lanes),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .tbl_rdata      (tbl_rdata)
  );

  // Input unit
  logic                   rec_valid;
  logic [LANES-1:0][31:0] rec_data;
  logic                   rec_slot;
  logic [7:0]             rec_index;
  logic                   rec_last;
  logic [LANES-1:0]       rec_credit;
  logic                   grp_valid;
  logic                   grp_slot;
  logic [8:0]             grp_beats;
  logic                   grp_first;
  logic                   grp_eof;
  logic [15:0]            grp_seq;
  logic                   in_open;
  logic [1:0]             slot_free;

  lce_in_unpack u_in (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .rst_all       (rst_all),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .enable        (enable),
    .tbl_hold      (tbl_hold),
    .in_frame      (in_frame),
    .seq_next      (seq_next),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_slot      (rec_slot),
    .rec_index     (rec_index),
    .rec_last      (rec_last),
    .rec_credit    (rec_credit),
    .grp_valid     (grp_valid),
    .grp_slot      (grp_slot),
    .grp_beats     (grp_beats),
    .grp_first     (grp_first),
    .grp_eof       (grp_eof),
    .grp_seq       (grp_seq),
    .in_open       (in_open),
    .slot_free     (slot_free)
  );

  // Rate control
  logic [LANES-1:0]       buf_written;
  logic                   pass_start;
  logic                   pass_coding;
  logic                   pass_slot;
  logic [8:0]             pass_count;
  logic                   pass_first;
  logic [127:0]           theta_row;
  logic [LANES-1:0]       lane_done;
  logic [LANES-1:0][16:0] lane_cost;
  logic                   trl_valid;
  logic [2:0]             trl_lambda;
  logic [8:0]             trl_beats;
  logic                   trl_eof;
  logic [15:0]            trl_seq;
  logic                   trl_written;

  lce_rate_ctrl u_rate (
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .grp_valid    (grp_valid),
    .grp_slot     (grp_slot),
    .grp_beats    (grp_beats),
    .grp_first    (grp_first),
    .grp_eof      (grp_eof),
    .grp_seq      (grp_seq),
    .in_open      (in_open),
    .slot_free    (slot_free),
    .buf_written  (buf_written),
    .pass_start   (pass_start),
    .pass_coding  (pass_coding),
    .pass_slot    (pass_slot),
    .pass_count   (pass_count),
    .pass_first   (pass_first),
    .theta_row    (theta_row),
    .lane_done    (lane_done),
    .lane_cost    (lane_cost),
    .trl_valid    (trl_valid),
    .trl_lambda   (trl_lambda),
    .trl_beats    (trl_beats),
    .trl_eof      (trl_eof),
    .trl_seq      (trl_seq),
    .trl_written  (trl_written),
    .lambda_init  (lambda_init),
    .group_budget (group_budget),
    .dead_band    (dead_band),
    .theta_table  (theta_table),
    .busy         (busy),
    .lambda_last  (lambda_last)
  );

  // Lanes, each with its two coders
  logic [2*LANES-1:0]       byte_valid;
  logic [2*LANES-1:0][7:0]  byte_data;
  logic [2*LANES-1:0]       byte_ready;
  logic [2*LANES-1:0]       flush_done;
  logic [2*LANES-1:0][11:0] byte_count;

  for (genvar k = 0; k < LANES; k++) begin : u_lane
    logic        word_valid;
    logic [63:0] word_data;
    logic        word_credit;
    logic        cdf_valid;
    logic [9:0]  cdf_index;
    logic [15:0] entry_cdf;
    logic [15:0] entry_freq;
    logic        cost_clear;
    logic        cost_valid;
    logic [3:0]  cost_esc_len;
    logic        sym0_valid;
    logic        sym0_ready;
    logic [15:0] sym0_cdf;
    logic [15:0] sym0_freq;
    logic [3:0]  sym0_esc_len;
    logic [14:0] sym0_esc_bits;
    logic        sym0_flush;
    logic        sym1_valid;
    logic        sym1_ready;
    logic [15:0] sym1_cdf;
    logic [15:0] sym1_freq;
    logic [3:0]  sym1_esc_len;
    logic [14:0] sym1_esc_bits;
    logic        sym1_flush;

    lce_latent_buf u_buf (
      .clk_core    (clk_core),
      .rst_core    (rst_core),
      .rec_valid   (rec_valid),
      .rec_data    (rec_data[k]),
      .rec_slot    (rec_slot),
      .rec_index   (rec_index),
      .rec_last    (rec_last),
      .rec_credit  (rec_credit[k]),
      .buf_written (buf_written[k]),
      .pass_start  (pass_start),
      .pass_slot   (pass_slot),
      .pass_count  (pass_count),
      .word_valid  (word_valid),
      .word_data   (word_data),
      .word_credit (word_credit)
    );

    lce_quant_lane u_quant (
      .clk_core      (clk_core),
      .rst_core      (rst_core),
      .pass_start    (pass_start),
      .pass_coding   (pass_coding),
      .pass_count    (pass_count),
      .pass_first    (pass_first),
      .theta_row     (theta_row),
      .lane_done     (lane_done[k]),
      .word_valid    (word_valid),
      .word_data     (word_data),
      .word_credit   (word_credit),
      .cdf_valid     (cdf_valid),
      .cdf_index     (cdf_index),
      .entry_cdf     (entry_cdf),
      .entry_freq    (entry_freq),
      .cost_clear    (cost_clear),
      .cost_valid    (cost_valid),
      .cost_esc_len  (cost_esc_len),
      .sym0_valid    (sym0_valid),
      .sym0_ready    (sym0_ready),
      .sym0_cdf      (sym0_cdf),
      .sym0_freq     (sym0_freq),
      .sym0_esc_len  (sym0_esc_len),
      .sym0_esc_bits (sym0_esc_bits),
      .sym0_flush    (sym0_flush),
      .sym1_valid    (sym1_valid),
      .sym1_ready    (sym1_ready),
      .sym1_cdf      (sym1_cdf),
      .sym1_freq     (sym1_freq),
      .sym1_esc_len  (sym1_esc_len),
      .sym1_esc_bits (sym1_esc_bits),
      .sym1_flush    (sym1_flush)
    );

    lce_cdf_lookup u_cdf (
      .clk_core   (clk_core),
      .rst_core   (rst_core),
      .rst_all    (rst_all),
      .cdf_valid  (cdf_valid),
      .cdf_index  (cdf_index),
      .entry_cdf  (entry_cdf),
      .entry_freq (entry_freq),
      .tbl_valid  (tbl_valid),
      .tbl_write  (tbl_write),
      .tbl_lane   (tbl_lanes[k]),
      .tbl_index  (tbl_index),
      .tbl_wdata  (tbl_wdata),
      .tbl_rdata  (tbl_rdata[k])
    );

    lce_bit_cost u_cost (
      .clk_core     (clk_core),
      .rst_core     (rst_core),
      .cost_clear   (cost_clear),
      .cost_valid   (cost_valid),
      .entry_freq   (entry_freq),
      .cost_esc_len (cost_esc_len),
      .lane_cost    (lane_cost[k])
    );

    lce_range_coder u_coder0 (
      .clk_core   (clk_core),
      .rst_core   (rst_core),
      .sym_valid  (sym0_valid),
      .sym_ready  (sym0_ready),
      .cdf        (sym0_cdf),
      .freq       (sym0_freq),
      .esc_len    (sym0_esc_len),
      .esc_bits   (sym0_esc_bits),
      .flush      (sym0_flush),
      .byte_valid (byte_valid[2*k]),
      .byte_data  (byte_data[2*k]),
      .byte_ready (byte_ready[2*k]),
      .flush_done (flush_done[2*k]),
      .byte_count (byte_count[2*k])
    );

    lce_range_coder u_coder1 (
      .clk_core   (clk_core),
      .rst_core   (rst_core),
      .sym_valid  (sym1_valid),
      .sym_ready  (sym1_ready),
      .cdf        (sym1_cdf),
      .freq       (sym1_freq),
      .esc_len    (sym1_esc_len),
      .esc_bits   (sym1_esc_bits),
      .flush      (sym1_flush),
      .byte_valid (byte_valid[2*k+1]),
      .byte_data  (byte_data[2*k+1]),
      .byte_ready (byte_ready[2*k+1]),
      .flush_done (flush_done[2*k+1]),
      .byte_count (byte_count[2*k+1])
    );
  end

  // Byte packer
  lce_byte_packer u_packer (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .rst_all       (rst_all),
    .byte_valid    (byte_valid),
    .byte_data     (byte_data),
    .byte_ready    (byte_ready),
    .flush_done    (flush_done),
    .byte_count    (byte_count),
    .trl_valid     (trl_valid),
    .trl_lambda    (trl_lambda),
    .trl_beats     (trl_beats),
    .trl_eof       (trl_eof),
    .trl_seq       (trl_seq),
    .trl_written   (trl_written),
    .seq_next      (seq_next),
    .in_frame      (in_frame),
    .abort_pending (abort_pending),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

endmodule
