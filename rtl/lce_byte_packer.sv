// Byte packer: eight word assemblers, the output FIFO in one 256x64 SRAM, trailers and the m_axis port.
// Each assembler collects eight bytes of its substream into a word, and a round-robin arbiter moves full words
// (and, after a group's eight flushes, its two trailer words) through a two-word staging queue into the FIFO.
// The SRAM serves one access a cycle. Reads for m_axis win unless the staging is full, and two output registers
// keep m_axis fed. After a core reset alone that finds an accepted group unfinished, the input unit inside a
// frame or an abort pair due and not yet taken, an abort pair is sent ahead of everything else.
module lce_byte_packer (
  input  logic             clk_core,
  input  logic             rst_core,
  input  logic             rst_all,

  input  logic [7:0]       byte_valid,
  input  logic [7:0][7:0]  byte_data,
  output logic [7:0]       byte_ready,
  input  logic [7:0]       flush_done,
  input  logic [7:0][11:0] byte_count,

  input  logic             trl_valid,
  input  logic [2:0]       trl_lambda,
  input  logic [8:0]       trl_beats,
  input  logic             trl_eof,
  input  logic [15:0]      trl_seq,
  output logic             trl_written,

  input  logic [15:0]      seq_next,
  input  logic             in_frame,
  output logic             abort_pending,

  output logic [63:0]      m_axis_tdata,
  output logic [3:0]       m_axis_tdest,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  input  logic             m_axis_tready
);

  localparam logic [3:0] TRAILER_DEST = 4'd8;

  // word assemblers
  logic [7:0][63:0] word_q;
  logic [7:0][2:0]  fill_q;
  logic [7:0]       full_q;
  logic [7:0]       flushed_q;
  logic [7:0][11:0] length_q;

  logic [7:0] byte_take;
  logic [7:0] grant;
  logic       trailer_push_last;
  logic [7:0] full_next;
  logic [7:0] flushed_next;

  assign byte_take = byte_valid & byte_ready;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      full_next[j] = (full_q[j] & ~grant[j])
                   | (byte_take[j] & (fill_q[j] == 3'd7))
                   | (flush_done[j] & (fill_q[j] != 3'd0));
      flushed_next[j] = (flushed_q[j] & ~trailer_push_last) | flush_done[j];
    end
  end

  // A flushed substream takes no byte until its group's trailer is staged, so no word of the next group
  // can get ahead of that trailer in the FIFO.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      full_q <= '0;
      flushed_q <= '0;
      byte_ready <= '0;
      for (int j = 0; j < 8; j++) begin
        fill_q[j] <= 3'd0;
      end
    end else begin
      full_q <= full_next;
      flushed_q <= flushed_next;
      byte_ready <= ~full_next & ~flushed_next;
      for (int j = 0; j < 8; j++) begin
        if (grant[j]) begin
          fill_q[j] <= 3'd0;
        end else if (byte_take[j]) begin
          fill_q[j] <= fill_q[j] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int j = 0; j < 8; j++) begin
      for (int b = 0; b < 8; b++) begin
        if (byte_take[j] & (fill_q[j] == 3'(b))) begin
          word_q[j][8*b +: 8] <= byte_data[j];
        end
      end
      if (flush_done[j]) begin
        length_q[j] <= byte_count[j];
      end
    end
  end

  // trailer descriptor queue
  logic [1:0]  trailer_count_q;
  logic [28:0] trailer_desc_q [2];
  logic        trailer_word_q;
  logic        trailer_ready;
  logic        trailer_accept;
  logic [2:0]  head_lambda;
  logic [8:0]  head_beats;
  logic        head_eof;
  logic [15:0] head_seq;
  logic [127:0] trailer;
  logic [63:0] trailer_word;

  assign {head_lambda, head_beats, head_eof, head_seq} = trailer_desc_q[0];
  assign trailer_ready = (trailer_count_q != 2'd0) & (&flushed_q) & ~(|full_q);
  assign trailer_accept = trl_valid & ((trailer_count_q != 2'd2) | trailer_push_last);
  assign trailer = {2'b00, head_seq, 1'b0, head_eof, head_beats, head_lambda,
                    length_q[7], length_q[6], length_q[5], length_q[4],
                    length_q[3], length_q[2], length_q[1], length_q[0]};
  assign trailer_word = trailer_word_q ? trailer[127:64] : trailer[63:0];

  // staging queue in front of the SRAM
  logic [1:0]       stage_valid_q;
  logic [1:0][63:0] stage_data_q;
  logic [1:0][3:0]  stage_dest_q;
  logic [1:0]       stage_end_q;

  logic        stage_push;
  logic        stage_pop;
  logic [63:0] push_data;
  logic [3:0]  push_dest;
  logic        push_end;

  // round-robin choice among full assemblers
  logic [2:0] last_grant_q;
  logic       grant_found;
  logic [2:0] grant_index;

  always_comb begin
    grant_found = 1'b0;
    grant_index = 3'd0;
    for (int k = 1; k <= 8; k++) begin
      logic [2:0] index;
      index = 3'(last_grant_q + 3'(k));
      if (~grant_found & full_q[index]) begin
        grant_found = 1'b1;
        grant_index = index;
      end
    end
  end

  // A padded word keeps only its first fill_q bytes, the rest goes out as zero.
  logic [63:0] byte_mask;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_mask[8*b +: 8] = {8{(fill_q[grant_index] == 3'd0) | (3'(b) < fill_q[grant_index])}};
    end
  end

  assign stage_push = ~stage_valid_q[1] & (grant_found | trailer_ready);
  assign grant = (stage_push & ~trailer_ready & grant_found) ? (8'd1 << grant_index) : 8'd0;
  assign trailer_push_last = stage_push & trailer_ready & trailer_word_q;
  assign push_data = trailer_ready ? trailer_word : (word_q[grant_index] & byte_mask);
  assign push_dest = trailer_ready ? TRAILER_DEST : {1'b0, grant_index};
  assign push_end = trailer_ready & trailer_word_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      last_grant_q <= 3'd7;
      trailer_count_q <= 2'd0;
      trailer_word_q <= 1'b0;
    end else begin
      if (grant_found & stage_push & ~trailer_ready) begin
        last_grant_q <= grant_index;
      end
      if (stage_push & trailer_ready) begin
        trailer_word_q <= ~trailer_word_q;
      end
      case ({trailer_accept, trailer_push_last})
        2'b10:   trailer_count_q <= trailer_count_q + 2'd1;
        2'b01:   trailer_count_q <= trailer_count_q - 2'd1;
        default: trailer_count_q <= trailer_count_q;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (trailer_push_last) begin
      trailer_desc_q[0] <= trailer_desc_q[1];
    end
    if (trailer_accept) begin
      if (trailer_count_q == {1'b0, trailer_push_last}) begin
        trailer_desc_q[0] <= {trl_lambda, trl_beats, trl_eof, trl_seq};
      end else begin
        trailer_desc_q[1] <= {trl_lambda, trl_beats, trl_eof, trl_seq};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      stage_valid_q <= 2'b00;
    end else begin
      case ({stage_push, stage_pop})
        2'b10:   stage_valid_q <= stage_valid_q[0] ? 2'b11 : 2'b01;
        2'b01:   stage_valid_q <= {1'b0, stage_valid_q[1]};
        default: stage_valid_q <= stage_valid_q;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (stage_pop) begin
      stage_data_q[0] <= stage_data_q[1];
      stage_dest_q[0] <= stage_dest_q[1];
      stage_end_q[0] <= stage_end_q[1];
    end
    if (stage_push) begin
      if (stage_pop ? ~stage_valid_q[1] : ~stage_valid_q[0]) begin
        stage_data_q[0] <= push_data;
        stage_dest_q[0] <= push_dest;
        stage_end_q[0] <= push_end;
      end else begin
        stage_data_q[1] <= push_data;
        stage_dest_q[1] <= push_dest;
        stage_end_q[1] <= push_end;
      end
    end
  end

  // FIFO access, one a cycle
  logic [7:0]  write_pointer_q;
  logic [7:0]  read_pointer_q;
  logic [8:0]  level_q;
  logic [3:0]  dest_q [256];
  logic        read_pending_q;
  logic [3:0]  read_dest_q;
  logic        read_last_q;
  logic        trailer_half_q;
  logic        valid0_q;
  logic        valid1_q;

  logic        write_possible;
  logic        read_wanted;
  logic        fifo_read;
  logic        fifo_write;
  logic [3:0]  read_dest;
  logic [63:0] fifo_rdata;

  assign write_possible = stage_valid_q[0] & ~level_q[8];
  assign read_wanted = (level_q != 9'd0) & ~abort_pending
                     & ({1'b0, valid0_q} + {1'b0, valid1_q} + {1'b0, read_pending_q} < 2'd2);
  assign fifo_read = read_wanted & ~(stage_valid_q[1] & write_possible);
  assign fifo_write = write_possible & ~fifo_read;
  assign stage_pop = fifo_write;
  assign read_dest = dest_q[read_pointer_q];

  lce_sram_256x64 u_fifo (
    .clk   (clk_core),
    .ce    (fifo_read | fifo_write),
    .we    (fifo_write),
    .addr  (fifo_write ? write_pointer_q : read_pointer_q),
    .wdata (stage_data_q[0]),
    .rdata (fifo_rdata)
  );

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_pointer_q <= 8'd0;
      read_pointer_q <= 8'd0;
      level_q <= 9'd0;
      read_pending_q <= 1'b0;
      trailer_half_q <= 1'b0;
      trl_written <= 1'b0;
    end else begin
      read_pending_q <= fifo_read;
      trl_written <= fifo_write & stage_end_q[0];
      if (fifo_write) begin
        write_pointer_q <= write_pointer_q + 8'd1;
        level_q <= level_q + 9'd1;
      end
      if (fifo_read) begin
        read_pointer_q <= read_pointer_q + 8'd1;
        level_q <= level_q - 9'd1;
        if (read_dest == TRAILER_DEST) begin
          trailer_half_q <= ~trailer_half_q;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (fifo_write) begin
      dest_q[write_pointer_q] <= stage_dest_q[0];
    end
    if (fifo_read) begin
      read_dest_q <= read_dest;
      read_last_q <= (read_dest == TRAILER_DEST) & trailer_half_q;
    end
  end

  // abort pair and completed-group count
  logic [15:0] seq_done_q;
  logic [15:0] seq_resume_q;
  logic [1:0]  abort_loaded_q;
  logic        take;
  logic        abort_load;
  logic [63:0] abort_word;

  assign take = m_axis_tvalid & m_axis_tready;
  assign abort_load = abort_pending & (abort_loaded_q != 2'd2) & (~valid0_q | take);
  assign abort_word = abort_loaded_q[0] ? {2'b00, seq_done_q, 1'b1, 45'd0} : 64'd0;

  // The sequence count and the frame flag are sampled in every reset cycle, because the input unit keeps them
  // across a core reset and holds them still only while the reset is asserted. A pair that is due stays due
  // through a later core reset alone. The pair names the first unfinished group, which is the next group's
  // number when none is unfinished.
  always_ff @(posedge clk_core) begin
    if (rst_all) begin
      abort_pending <= 1'b0;
      seq_resume_q <= seq_next;
      abort_loaded_q <= 2'd0;
    end else if (rst_core) begin
      abort_pending <= abort_pending | (seq_next != seq_done_q) | in_frame;
      seq_resume_q <= seq_next;
      abort_loaded_q <= 2'd0;
    end else begin
      if (abort_load) begin
        abort_loaded_q <= abort_loaded_q + 2'd1;
      end
      if (take & m_axis_tlast & abort_pending) begin
        abort_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_all) begin
      seq_done_q <= 16'd0;
    end else if (take & m_axis_tlast) begin
      seq_done_q <= abort_pending ? seq_resume_q : seq_done_q + 16'd1;
    end
  end

  // output registers: word 0 drives m_axis, word 1 catches a read that arrives while word 0 waits
  logic [63:0] word1_data_q;
  logic [3:0]  word1_dest_q;
  logic        word1_last_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
    end else begin
      if (abort_load) begin
        valid0_q <= 1'b1;
      end else if (take) begin
        valid0_q <= valid1_q | read_pending_q;
        valid1_q <= valid1_q & read_pending_q;
      end else if (read_pending_q) begin
        valid0_q <= 1'b1;
        valid1_q <= valid0_q;
      end
    end
  end

  // TDEST and TLAST are reset so that they are never unknown, even with m_axis_tvalid low
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      m_axis_tdest <= 4'd0;
      m_axis_tlast <= 1'b0;
    end else if (abort_load) begin
      m_axis_tdata <= abort_word;
      m_axis_tdest <= TRAILER_DEST;
      m_axis_tlast <= abort_loaded_q[0];
    end else if (take & valid1_q) begin
      m_axis_tdata <= word1_data_q;
      m_axis_tdest <= word1_dest_q;
      m_axis_tlast <= word1_last_q;
    end else if ((take | ~valid0_q) & read_pending_q) begin
      m_axis_tdata <= fifo_rdata;
      m_axis_tdest <= read_dest_q;
      m_axis_tlast <= read_last_q;
    end
    if (read_pending_q & valid0_q & (valid1_q | ~take)) begin
      word1_data_q <= fifo_rdata;
      word1_dest_q <= read_dest_q;
      word1_last_q <= read_last_q;
    end
  end

  assign m_axis_tvalid = valid0_q & ~rst_core;

endmodule
