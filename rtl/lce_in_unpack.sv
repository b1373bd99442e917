// Input unit: takes beats of the latent stream into a two-entry skid buffer, cuts them into groups of up to
// 256 beats or up to TLAST, and hands each beat to the four latent buffers when every lane has write credit.
// s_axis_tready is a flop that looks one cycle ahead, so the port never waits on the lanes in the same cycle.
// After a core reset that cut a frame the unit takes and drops beats up to and including the next TLAST.
module lce_in_unpack (
  input  logic             clk_core,
  input  logic             rst_core,
  input  logic             rst_all,
  input  logic [127:0]     s_axis_tdata,
  input  logic             s_axis_tvalid,
  input  logic             s_axis_tlast,
  output logic             s_axis_tready,
  input  logic             enable,
  input  logic             tbl_hold,
  output logic             in_frame,
  output logic [15:0]      seq_next,
  output logic             rec_valid,
  output logic [3:0][31:0] rec_data,
  output logic             rec_slot,
  output logic [7:0]       rec_index,
  output logic             rec_last,
  input  logic [3:0]       rec_credit,
  output logic             grp_valid,
  output logic             grp_slot,
  output logic [8:0]       grp_beats,
  output logic             grp_first,
  output logic             grp_eof,
  output logic [15:0]      grp_seq,
  output logic             in_open,
  input  logic [1:0]       slot_free
);

  // inputs from other units, registered on arrival
  logic       enable_q;
  logic [1:0] slot_free_q;
  logic [3:0] credit_in_q;

  always_ff @(posedge clk_core) begin
    enable_q <= enable;
    if (rst_core) begin
      slot_free_q <= '0;
      credit_in_q <= '0;
    end else begin
      slot_free_q <= slot_free;
      credit_in_q <= rec_credit;
    end
  end

  // accepted beat and its group
  logic       take;
  logic       keep;
  logic       discard_q;
  logic       open_q;
  logic [7:0] beat_q;
  logic       group_slot_q;
  logic       group_first_q;
  logic [15:0] group_seq_q;
  logic       next_slot_q;
  logic [1:0] slot_used_q;
  logic       frame_start_q;
  logic       opening;
  logic       beat_slot;
  logic       beat_first;
  logic [15:0] beat_seq;
  logic [7:0] beat_index;
  logic       group_end;

  assign take       = s_axis_tvalid && s_axis_tready;
  assign keep       = take && !discard_q;
  assign opening    = keep && !open_q;
  assign beat_slot  = open_q ? group_slot_q : next_slot_q;
  assign beat_first = open_q ? group_first_q : frame_start_q;
  assign beat_seq   = open_q ? group_seq_q : seq_next;
  assign beat_index = open_q ? beat_q : 8'd0;
  assign group_end  = s_axis_tlast || beat_index == 8'd255;

  // skid buffer, entry {seq, first, eof, end, index, slot, beat}
  localparam int ENTRY_BITS = 156;

  logic [1:0]            fill_q;
  logic [ENTRY_BITS-1:0] skid_q [2];
  logic                  send;
  logic [1:0]            fill_shift;
  logic [1:0]            put;
  logic [ENTRY_BITS-1:0] entry;

  assign entry = {beat_seq, beat_first, s_axis_tlast, group_end, beat_index, beat_slot, s_axis_tdata};

  always_comb begin
    fill_shift = send ? {1'b0, fill_q[1]} : fill_q;
    put[0]     = keep && !fill_shift[0];
    put[1]     = keep && fill_shift[0] && !fill_shift[1];
  end

  always_ff @(posedge clk_core) begin
    if (put[0]) begin
      skid_q[0] <= entry;
    end else if (send) begin
      skid_q[0] <= skid_q[1];
    end
    if (put[1]) begin
      skid_q[1] <= entry;
    end
  end

  // group and slot state
  logic [1:0] slot_used_next;
  logic       next_slot_next;
  logic       open_next;
  logic       discard_next;

  always_comb begin
    slot_used_next = slot_used_q & ~slot_free_q;
    next_slot_next = next_slot_q;
    if (opening) begin
      slot_used_next[next_slot_q] = 1'b1;
      next_slot_next              = !next_slot_q;
    end
    open_next    = keep ? !group_end : open_q;
    discard_next = discard_q && !(take && s_axis_tlast);
  end

  always_ff @(posedge clk_core) begin
    if (opening) begin
      group_slot_q  <= next_slot_q;
      group_first_q <= frame_start_q;
      group_seq_q   <= seq_next;
    end
    if (keep) begin
      beat_q <= beat_index + 8'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      open_q        <= 1'b0;
      slot_used_q   <= '0;
      next_slot_q   <= 1'b0;
      frame_start_q <= 1'b1;
    end else begin
      open_q      <= open_next;
      slot_used_q <= slot_used_next;
      next_slot_q <= next_slot_next;
      if (take && s_axis_tlast) begin
        frame_start_q <= 1'b1;
      end else if (opening) begin
        frame_start_q <= 1'b0;
      end
    end
  end

  // Frame flag and sequence count survive a core reset alone. A core reset inside a frame starts the discard.
  always_ff @(posedge clk_core) begin
    if (rst_all) begin
      in_frame  <= 1'b0;
      seq_next  <= '0;
      discard_q <= 1'b0;
    end else if (rst_core) begin
      discard_q <= in_frame;
    end else begin
      if (take) begin
        in_frame <= !s_axis_tlast;
      end
      if (opening) begin
        seq_next <= seq_next + 16'd1;
      end
      discard_q <= discard_next;
    end
  end

  // Ready for the next cycle. The synchronized reset also gates the port directly, so that no beat is
  // taken in the first cycle of a core reset, before the ready flop has cleared.
  logic [1:0] fill_next;
  logic       ready_q;

  assign fill_next = fill_shift | put;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !tbl_hold
              && (discard_next || (!fill_next[1] && (open_next || (enable_q && !slot_used_next[next_slot_next]))));
    end
  end

  assign s_axis_tready = ready_q && !rst_core;

  // write credits of the four lanes
  logic [3:0][2:0] credit_q;
  logic            credit_ok;

  always_comb begin
    credit_ok = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (credit_q[k] == 3'd0) begin
        credit_ok = 1'b0;
      end
    end
  end

  assign send = fill_q[0] && credit_ok;

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (rst_core) begin
        credit_q[k] <= 3'd4;
      end else begin
        credit_q[k] <= credit_q[k] - 3'(send) + 3'(credit_in_q[k]);
      end
    end
  end

  // records and group descriptors
  logic [1:0] pending_q;
  logic       closing;

  assign closing = send && skid_q[0][137];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fill_q    <= '0;
      rec_valid <= 1'b0;
      grp_valid <= 1'b0;
      pending_q <= '0;
      in_open   <= 1'b0;
    end else begin
      fill_q    <= fill_next;
      rec_valid <= send;
      grp_valid <= closing;
      pending_q <= pending_q + 2'(opening) - 2'(closing);
      in_open   <= pending_q != 2'd0 || opening;
    end
  end

  always_ff @(posedge clk_core) begin
    if (send) begin
      rec_data  <= skid_q[0][127:0];
      rec_slot  <= skid_q[0][128];
      rec_index <= skid_q[0][136:129];
      rec_last  <= skid_q[0][137];
    end
    if (closing) begin
      grp_slot  <= skid_q[0][128];
      grp_beats <= {1'b0, skid_q[0][136:129]} + 9'd1;
      grp_first <= skid_q[0][139];
      grp_eof   <= skid_q[0][138];
      grp_seq   <= skid_q[0][155:140];
    end
  end

endmodule
