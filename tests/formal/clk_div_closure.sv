// Proof for the two-cycle setup on the port closure flop: closed_q changes only on a clk_core edge after which
// the divider flop is low, so the next clk_cfg edge is at least two clk_core cycles later.
module clk_div_closure (
  input logic clk_core,
  input logic rst_core,
  input logic rst_cfg_sync,
  input logic scan_en,
  input logic scan_mode
);

  logic clk_cfg;
  logic cfg_phase;
  logic rst_cfg;
  logic rst_all;
  logic cfg_closed;

  lce_clk_div dut (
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

  logic past_valid = 1'b0;
  logic closed_past;
  logic phase_past;

  always_ff @(posedge clk_core) begin
    past_valid  <= 1'b1;
    closed_past <= cfg_closed;
    phase_past  <= cfg_phase;
  end

  // a change of the closure flop is followed by a cycle that ends on no clk_cfg edge
  always_comb begin
    if (past_valid && !scan_mode && (cfg_closed != closed_past)) begin
      assert (!cfg_phase);
    end
  end

endmodule
