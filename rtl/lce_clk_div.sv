// Divide-by-two clock for the configuration port, its phase and the configuration reset.
//
// The divider flop toggles every clk_core cycle and enables the clock gate, so clk_cfg rises on the clk_core edge
// that ends each cycle in which the flop is high. While the synchronized configuration reset is high the flop is held
// low, so clk_cfg stops without a short pulse and restarts with a full low phase. rst_cfg stays high for four
// clk_core cycles after the restart, which gives the clk_cfg flops two reset edges.
module lce_clk_div (
  input  logic clk_core,
  input  logic rst_core,
  input  logic rst_cfg_sync,
  input  logic scan_en,
  input  logic scan_mode,
  output logic clk_cfg,
  output logic cfg_phase,
  output logic rst_cfg,
  output logic rst_all,
  output logic cfg_closed
);

  logic       phase_q;
  logic [1:0] restart_count_q;
  logic       rst_cfg_q;
  logic       closed_q;

  // Divider and reset stretch
  always_ff @(posedge clk_core) begin
    if (rst_cfg_sync) begin
      phase_q         <= 1'b0;
      restart_count_q <= 2'd0;
      rst_cfg_q       <= 1'b1;
    end else begin
      phase_q   <= !phase_q;
      rst_cfg_q <= (restart_count_q != 2'd3);
      if (restart_count_q != 2'd3) begin
        restart_count_q <= restart_count_q + 2'd1;
      end
    end
  end

  lce_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (phase_q),
    .test_enable (scan_en),
    .gclk        (clk_cfg)
  );

  assign cfg_phase = phase_q;

  // Test mode takes the bypassed pin, so the clk_cfg flops are reset from the pin in capture.
  assign rst_cfg = scan_mode ? rst_cfg_sync : rst_cfg_q;

  assign rst_all = rst_core && rst_cfg_sync;

  // Port closure
  // The AXI4-Lite outputs are gated by this clk_core flop while clk_cfg is stopped. It changes only on a clk_core
  // edge that is also a clk_cfg edge, or while the divider is held, so the next clk_cfg edge is always two clk_core
  // cycles after a change. The SDC gives its paths to clk_cfg a two-cycle setup on that ground.
  always_ff @(posedge clk_core) begin
    if (phase_q || rst_cfg_sync) begin
      closed_q <= rst_cfg_sync || rst_cfg_q;
    end
  end

  assign cfg_closed = closed_q;

endmodule
