// Reset pin synchronizer with scan bypass
module lce_reset_sync (
  input  logic clk_core,
  input  logic scan_mode,
  input  logic rst_n_pin,
  output logic rst
);

  logic rst_pin;
  logic rst_synced;

  // Assertion and release both pass the two stages, so every flop sees an aligned edge.
  assign rst_pin = !rst_n_pin;

  lce_sync u_sync (
    .clk (clk_core),
    .d   (rst_pin),
    .q   (rst_synced)
  );

  assign rst = scan_mode ? rst_pin : rst_synced;

endmodule
