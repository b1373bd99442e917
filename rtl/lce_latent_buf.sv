// Latent buffer of one lane: two group slots in one SRAM, two records a word. Records from the input unit
// wait in a queue of four until their word is complete, and a pass streams the slot's words to the
// quantizer lane against the credits of its word FIFO. Writes and reads share the single port and take
// turns when both are waiting.
module lce_latent_buf (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        rec_valid,
  input  logic [31:0] rec_data,
  input  logic        rec_slot,
  input  logic [7:0]  rec_index,
  input  logic        rec_last,
  output logic        rec_credit,
  output logic        buf_written,
  input  logic        pass_start,
  input  logic        pass_slot,
  input  logic [8:0]  pass_count,
  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic        word_credit
);

  localparam int QUEUE_DEPTH = 4;
  localparam int WORD_CREDITS = 4;

  // write queue, entry {last, slot, index, record}
  logic [QUEUE_DEPTH-1:0] fill_q;
  logic [41:0]            queue_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] fill_shift;
  logic [QUEUE_DEPTH-1:0] put;
  logic                   head_last;
  logic                   write_ready;
  logic                   write_grant;
  logic                   pop_two;

  assign head_last   = queue_q[0][41];
  assign write_ready = fill_q[0] && (fill_q[1] || head_last);
  assign pop_two     = write_grant && !head_last;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pop_two) begin
        fill_shift[i] = (i < QUEUE_DEPTH - 2) ? fill_q[(i + 2) % QUEUE_DEPTH] : 1'b0;
      end else if (write_grant) begin
        fill_shift[i] = (i < QUEUE_DEPTH - 1) ? fill_q[(i + 1) % QUEUE_DEPTH] : 1'b0;
      end else begin
        fill_shift[i] = fill_q[i];
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      put[i] = rec_valid && !fill_shift[i] && (i == 0 || fill_shift[(i + QUEUE_DEPTH - 1) % QUEUE_DEPTH]);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (put[i]) begin
        queue_q[i] <= {rec_last, rec_slot, rec_index, rec_data};
      end else if (pop_two && i < QUEUE_DEPTH - 2) begin
        queue_q[i] <= queue_q[(i + 2) % QUEUE_DEPTH];
      end else if (write_grant && !pop_two && i < QUEUE_DEPTH - 1) begin
        queue_q[i] <= queue_q[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  // One credit goes back per cycle, because a pair leaves the queue at once.
  logic [2:0] owed_q;
  logic [2:0] owed_total;

  assign owed_total = owed_q + (write_grant ? (pop_two ? 3'd2 : 3'd1) : 3'd0);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fill_q      <= '0;
      owed_q      <= '0;
      rec_credit  <= 1'b0;
      buf_written <= 1'b0;
    end else begin
      fill_q      <= fill_shift | put;
      owed_q      <= owed_total - 3'(owed_total != 3'd0);
      rec_credit  <= owed_total != 3'd0;
      buf_written <= write_grant && (head_last || queue_q[1][41]);
    end
  end

  // pass reads
  logic       read_slot_q;
  logic [6:0] read_word_q;
  logic [7:0] words_left_q;
  logic [2:0] credit_q;
  logic       read_ready;
  logic       read_grant;
  logic       read_turn_q;

  assign read_ready  = words_left_q != 8'd0 && credit_q != 3'd0;
  assign read_grant  = read_ready && (!write_ready || read_turn_q);
  assign write_grant = write_ready && !read_grant;

  always_ff @(posedge clk_core) begin
    if (pass_start) begin
      read_slot_q <= pass_slot;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      words_left_q <= '0;
      read_word_q  <= '0;
      credit_q     <= 3'(WORD_CREDITS);
      read_turn_q  <= 1'b0;
    end else begin
      credit_q <= credit_q - 3'(read_grant) + 3'(word_credit);
      if (pass_start) begin
        words_left_q <= 8'((pass_count + 9'd1) >> 1);
        read_word_q  <= '0;
      end else if (read_grant) begin
        words_left_q <= words_left_q - 8'd1;
        read_word_q  <= read_word_q + 7'd1;
      end
      if (read_ready && write_ready) begin
        read_turn_q <= !read_grant;
      end
    end
  end

  // SRAM inputs, all from this one register stage
  logic        sram_ce_q;
  logic        sram_we_q;
  logic [7:0]  sram_addr_q;
  logic [63:0] sram_wdata_q;
  logic [63:0] sram_rdata;
  logic        reading_q;
  logic        returning_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sram_ce_q   <= 1'b0;
      reading_q   <= 1'b0;
      returning_q <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      sram_ce_q   <= read_grant || write_grant;
      reading_q   <= read_grant;
      returning_q <= reading_q;
      word_valid  <= returning_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_grant) begin
      sram_we_q    <= 1'b1;
      sram_addr_q  <= {queue_q[0][40], queue_q[0][39:33]};
      sram_wdata_q <= {head_last ? 32'd0 : queue_q[1][31:0], queue_q[0][31:0]};
    end else if (read_grant) begin
      sram_we_q   <= 1'b0;
      sram_addr_q <= {read_slot_q, read_word_q};
    end
    if (returning_q) begin
      word_data <= sram_rdata;
    end
  end

  lce_sram_256x64 u_sram (
    .clk   (clk_core),
    .ce    (sram_ce_q),
    .we    (sram_we_q),
    .addr  (sram_addr_q),
    .wdata (sram_wdata_q),
    .rdata (sram_rdata)
  );

endmodule
