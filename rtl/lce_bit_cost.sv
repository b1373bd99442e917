// Estimated bits of each first-pass symbol from its frequency, and their total for the lane
module lce_bit_cost (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        cost_clear,
  input  logic        cost_valid,
  input  logic [15:0] entry_freq,
  input  logic [3:0]  cost_esc_len,
  output logic [16:0] lane_cost
);

  // leading one and the four bits below it
  logic [3:0]  exponent;
  logic [3:0]  mantissa;
  logic [8:0]  cost;

  always_comb begin
    exponent = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (entry_freq[i]) begin
        exponent = 4'(i);
      end
    end
  end

  assign mantissa = 4'(16'(entry_freq << ~exponent) >> 11);
  assign cost   = 9'd256 - {1'b0, exponent, mantissa} + {1'b0, cost_esc_len, 4'd0};

  logic       cost_valid_q;
  logic [8:0] cost_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cost_valid_q <= 1'b0;
    end else begin
      cost_valid_q <= cost_valid;
    end
    cost_q <= cost;
  end

  // lane total
  always_ff @(posedge clk_core) begin
    if (rst_core || cost_clear) begin
      lane_cost <= '0;
    end else if (cost_valid_q) begin
      lane_cost <= lane_cost + {8'd0, cost_q};
    end
  end

endmodule
