// Group and pass sequencing, lambda choice and BUSY.
//
// Descriptors from the input unit wait in a queue of two. The oldest group's first pass starts once every lane has
// buffered it and the previous second pass has ended, at the previous group's lambda (LAMBDA_INIT for a frame's first
// group). When all four lanes have reported their cost, the total is compared with GROUP_BUDGET * beats over about a
// dozen cycles and lambda steps by one, and the second pass starts once the previous group's trailer is in the FIFO.
module lce_rate_ctrl (
  input  logic              clk_core,
  input  logic              rst_core,

  input  logic              grp_valid,
  input  logic              grp_slot,
  input  logic [8:0]        grp_beats,
  input  logic              grp_first,
  input  logic              grp_eof,
  input  logic [15:0]       grp_seq,
  input  logic              in_open,
  output logic [1:0]        slot_free,

  input  logic [3:0]        buf_written,
  output logic              pass_start,
  output logic              pass_coding,
  output logic              pass_slot,
  output logic [8:0]        pass_count,
  output logic              pass_first,
  output logic [127:0]      theta_row,
  input  logic [3:0]        lane_done,
  input  logic [3:0][16:0]  lane_cost,

  output logic              trl_valid,
  output logic [2:0]        trl_lambda,
  output logic [8:0]        trl_beats,
  output logic              trl_eof,
  output logic [15:0]       trl_seq,
  input  logic              trl_written,

  input  logic [2:0]        lambda_init,
  input  logic [15:0]       group_budget,
  input  logic [15:0]       dead_band,
  input  logic [1023:0]     theta_table,
  output logic              busy,
  output logic [2:0]        lambda_last
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD_FIRST,
    PASS_FIRST,
    DECIDE,
    LOAD_SECOND,
    PASS_SECOND
  } state_t;

  state_t     state_q;
  logic [3:0] done_q;
  logic       pass_load;

  // Descriptor queue
  logic [1:0]       desc_slot_q;
  logic [1:0][8:0]  desc_beats_q;
  logic [1:0]       desc_first_q;
  logic [1:0]       desc_eof_q;
  logic [1:0][15:0] desc_seq_q;
  logic             head_q;
  logic             tail_q;
  logic [1:0]       count_q;

  logic        head_slot;
  logic [8:0]  head_beats;
  logic        head_first;
  logic        head_eof;
  logic [15:0] head_seq;
  logic        push;
  logic        pop;

  assign head_slot  = desc_slot_q[head_q];
  assign head_beats = desc_beats_q[head_q];
  assign head_first = desc_first_q[head_q];
  assign head_eof   = desc_eof_q[head_q];
  assign head_seq   = desc_seq_q[head_q];

  assign push = grp_valid;
  assign pop  = (state_q == PASS_SECOND) && (&done_q);

  always_ff @(posedge clk_core) begin
    if (push) begin
      desc_slot_q[tail_q]  <= grp_slot;
      desc_beats_q[tail_q] <= grp_beats;
      desc_first_q[tail_q] <= grp_first;
      desc_eof_q[tail_q]   <= grp_eof;
      desc_seq_q[tail_q]   <= grp_seq;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      head_q  <= 1'b0;
      tail_q  <= 1'b0;
      count_q <= 2'd0;
    end else begin
      if (push) begin
        tail_q <= !tail_q;
      end
      if (pop) begin
        head_q <= !head_q;
      end
      if (push && !pop) begin
        count_q <= count_q + 2'd1;
      end else if (pop && !push) begin
        count_q <= count_q - 2'd1;
      end
    end
  end

  // Groups buffered per lane
  logic [3:0][1:0] written_q;
  logic [3:0]      lane_ready;
  logic            group_ready;
  logic            take_group;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_ready[k] = (written_q[k] != 2'd0);
    end
  end

  assign group_ready = (count_q != 2'd0) && (&lane_ready);
  assign take_group  = (state_q == IDLE) && group_ready;

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (rst_core) begin
        written_q[k] <= 2'd0;
      end else if (buf_written[k] && !take_group) begin
        written_q[k] <= written_q[k] + 2'd1;
      end else if (take_group && !buf_written[k]) begin
        written_q[k] <= written_q[k] - 2'd1;
      end
    end
  end

  // Lane completion and first-pass costs
  logic [3:0][16:0] cost_q;
  logic             pass_running;

  assign pass_running = (state_q == PASS_FIRST) || (state_q == PASS_SECOND);

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (pass_load) begin
        done_q[k] <= 1'b0;
      end else if (pass_running && lane_done[k]) begin
        done_q[k] <= 1'b1;
      end
      if ((state_q == PASS_FIRST) && lane_done[k]) begin
        cost_q[k] <= lane_cost[k];
      end
    end
  end

  // Decision datapath
  logic [3:0]  step_q;
  logic [15:0] budget_q;
  logic [15:0] dead_band_q;
  logic [8:0]  multiplier_q;
  logic [24:0] budget_total_q;
  logic [16:0] partial_sum;
  logic [17:0] sum_low_q;
  logic [17:0] sum_high_q;
  logic [18:0] total_q;
  logic [19:0] total_up_q;
  logic [19:0] total_down_q;
  logic        over_q;
  logic        under_q;
  logic        decide_start;

  assign decide_start = (state_q == PASS_FIRST) && (&done_q);

  // Budget is group_budget * beats, one multiplier bit per cycle from the least significant end.
  assign partial_sum = {1'b0, budget_total_q[24:9]} + (multiplier_q[0] ? {1'b0, budget_q} : 17'd0);

  always_ff @(posedge clk_core) begin
    if (decide_start) begin
      step_q <= 4'd0;
    end else if (state_q == DECIDE) begin
      step_q <= step_q + 4'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (decide_start) begin
      budget_q       <= group_budget;
      dead_band_q    <= dead_band;
      multiplier_q   <= head_beats;
      budget_total_q <= 25'd0;
    end else if ((state_q == DECIDE) && (step_q < 4'd9)) begin
      budget_total_q <= {partial_sum, budget_total_q[8:1]};
      multiplier_q   <= {1'b0, multiplier_q[8:1]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (state_q == DECIDE) begin
      if (step_q == 4'd0) begin
        sum_low_q  <= {1'b0, cost_q[0]} + {1'b0, cost_q[1]};
        sum_high_q <= {1'b0, cost_q[2]} + {1'b0, cost_q[3]};
      end
      if (step_q == 4'd1) begin
        total_q <= {1'b0, sum_low_q} + {1'b0, sum_high_q};
      end
      if (step_q == 4'd2) begin
        total_up_q   <= {1'b0, total_q} - {4'd0, dead_band_q};
        total_down_q <= {1'b0, total_q} + {4'd0, dead_band_q};
      end
      if (step_q == 4'd9) begin
        over_q  <= !total_up_q[19] && ({6'd0, total_up_q[18:0]} > budget_total_q);
        under_q <= {5'd0, total_down_q} < budget_total_q;
      end
    end
  end

  // Lambda of the current pass
  logic [2:0] lambda_q;
  logic       decide_end;

  assign decide_end = (state_q == DECIDE) && (step_q == 4'd10);

  always_ff @(posedge clk_core) begin
    if (take_group) begin
      lambda_q <= head_first ? lambda_init : lambda_last;
    end else if (decide_end) begin
      if (over_q && (lambda_q != 3'd7)) begin
        lambda_q <= lambda_q + 3'd1;
      end else if (under_q && (lambda_q != 3'd0)) begin
        lambda_q <= lambda_q - 3'd1;
      end
    end
  end

  // Pass sequencing
  logic trl_pending_q;
  logic second_load;

  assign second_load = (state_q == LOAD_SECOND) && !trl_pending_q;
  assign pass_load   = (state_q == LOAD_FIRST) || second_load;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (group_ready) begin
            state_q <= LOAD_FIRST;
          end
        end
        LOAD_FIRST: begin
          state_q <= PASS_FIRST;
        end
        PASS_FIRST: begin
          if (&done_q) begin
            state_q <= DECIDE;
          end
        end
        DECIDE: begin
          if (decide_end) begin
            state_q <= LOAD_SECOND;
          end
        end
        LOAD_SECOND: begin
          if (!trl_pending_q) begin
            state_q <= PASS_SECOND;
          end
        end
        PASS_SECOND: begin
          if (&done_q) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // The second pass of a group waits until the previous trailer is in the FIFO.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      trl_pending_q <= 1'b0;
    end else if (second_load) begin
      trl_pending_q <= 1'b1;
    end else if (trl_written) begin
      trl_pending_q <= 1'b0;
    end
  end

  // Pass and trailer outputs
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      pass_start <= 1'b0;
      trl_valid  <= 1'b0;
      slot_free  <= 2'b00;
    end else begin
      pass_start <= pass_load;
      trl_valid  <= second_load;
      slot_free  <= pop ? (head_slot ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  always_ff @(posedge clk_core) begin
    if (pass_load) begin
      theta_row   <= theta_table[128 * lambda_q +: 128];
      pass_coding <= second_load;
      pass_slot   <= head_slot;
      pass_count  <= head_beats;
      pass_first  <= head_first;
    end
    if (second_load) begin
      trl_lambda <= lambda_q;
      trl_beats  <= head_beats;
      trl_eof    <= head_eof;
      trl_seq    <= head_seq;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      lambda_last <= 3'd0;
    end else if (second_load) begin
      lambda_last <= lambda_q;
    end
  end

  // BUSY
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      busy <= 1'b0;
    end else begin
      busy <= in_open || grp_valid || (count_q != 2'd0);
    end
  end

endmodule
