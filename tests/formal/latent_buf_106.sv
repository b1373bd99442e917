// Proof that mutant 106 of lce_latent_buf changes nothing while lce_in_unpack feeds it
module latent_buf_106 (
  input logic         clk_core,
  input logic         rst_core,
  input logic         rst_all,
  input logic [127:0] s_axis_tdata,
  input logic         s_axis_tvalid,
  input logic         s_axis_tlast,
  input logic         enable,
  input logic         tbl_hold,
  input logic [2:0]   other_credit,
  input logic [1:0]   slot_free,
  input logic         pass_start,
  input logic         pass_slot,
  input logic [8:0]   pass_count,
  input logic         word_credit
);

  // input unit
  logic             s_axis_tready;
  logic             in_frame;
  logic [15:0]      seq_next;
  logic             rec_valid;
  logic [3:0][31:0] rec_data;
  logic             rec_slot;
  logic [7:0]       rec_index;
  logic             rec_last;
  logic             grp_valid;
  logic             grp_slot;
  logic [8:0]       grp_beats;
  logic             grp_first;
  logic             grp_eof;
  logic [15:0]      grp_seq;
  logic             in_open;
  logic             original_credit;

  // The input unit's credit loop limits the records in flight, so the write queue never holds three records
  // after a pop, the only case in which put[3] matters. The other lanes' credits are left free.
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
    .rec_credit    ({other_credit[2:1], original_credit, other_credit[0]}),
    .grp_valid     (grp_valid),
    .grp_slot      (grp_slot),
    .grp_beats     (grp_beats),
    .grp_first     (grp_first),
    .grp_eof       (grp_eof),
    .grp_seq       (grp_seq),
    .in_open       (in_open),
    .slot_free     (slot_free)
  );

  // lane 1 buffer and its mutant
  logic        original_written;
  logic        original_word_valid;
  logic [63:0] original_word_data;
  logic        mutant_credit;
  logic        mutant_written;
  logic        mutant_word_valid;
  logic [63:0] mutant_word_data;

  lce_latent_buf original (
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data[1]),
    .rec_slot    (rec_slot),
    .rec_index   (rec_index),
    .rec_last    (rec_last),
    .rec_credit  (original_credit),
    .buf_written (original_written),
    .pass_start  (pass_start),
    .pass_slot   (pass_slot),
    .pass_count  (pass_count),
    .word_valid  (original_word_valid),
    .word_data   (original_word_data),
    .word_credit (word_credit)
  );

  lce_latent_buf_mutant mutant (
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data[1]),
    .rec_slot    (rec_slot),
    .rec_index   (rec_index),
    .rec_last    (rec_last),
    .rec_credit  (mutant_credit),
    .buf_written (mutant_written),
    .pass_start  (pass_start),
    .pass_slot   (pass_slot),
    .pass_count  (pass_count),
    .word_valid  (mutant_word_valid),
    .word_data   (mutant_word_data),
    .word_credit (word_credit)
  );

  // outputs
  always_comb begin
    assert (original_credit == mutant_credit);
    assert (original_written == mutant_written);
    assert (original_word_valid == mutant_word_valid);
    assert (original_word_data == mutant_word_data);
  end

  // The SRAMs are cut out and both copies read the same free data. Equal inputs at every access then keep
  // the two memories equal.
  always_comb begin
    assert (original.sram_ce_q == mutant.sram_ce_q);
    if (original.sram_ce_q) begin
      assert (original.sram_we_q == mutant.sram_we_q);
      assert (original.sram_addr_q == mutant.sram_addr_q);
      if (original.sram_we_q) begin
        assert (original.sram_wdata_q == mutant.sram_wdata_q);
      end
    end
  end

endmodule
