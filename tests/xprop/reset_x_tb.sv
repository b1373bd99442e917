// Four-state reset check: no control output of lce is unknown after both resets
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  // Ports reopen at the latest this many clk_core cycles after the pins rise
  localparam int STREAM_OPEN = 4;
  localparam int CONFIG_OPEN = 10;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;

  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic [3:0]   m_axis_tdest;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         cfg_phase;
  logic [15:0]  scan_out;

  // Idle master on every port, always ready to take a response
  lce dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .s_axis_tdata   (128'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tdest   (m_axis_tdest),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .cfg_phase      (cfg_phase),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #0.5 clk_core = ~clk_core;

  // Control outputs, one bit each, and the cycle after release from which each must be known
  localparam int OUTPUTS = 17;
  logic [OUTPUTS-1:0] outputs;
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdest[3]",
                             "m_axis_tdest[2]", "m_axis_tdest[1]", "m_axis_tdest[0]", "cfg_phase",
                             "s_axil_awready", "s_axil_wready", "s_axil_arready", "s_axil_bvalid",
                             "s_axil_rvalid", "s_axil_bresp[1]", "s_axil_bresp[0]", "s_axil_rresp[1]",
                             "s_axil_rresp[0]"};
  assign outputs = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdest, cfg_phase,
                    s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
                    s_axil_bresp, s_axil_rresp};

  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int last_unknown [OUTPUTS];
  int failed;

  // Both pins low from time zero for the minimum length, then idle
  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
    end
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(posedge clk_core);
      #0.4;
      for (int i = 0; i < OUTPUTS; i++) begin
        int index;
        index = OUTPUTS - 1 - i;
        if (cycle >= (i < 8 ? STREAM_OPEN : CONFIG_OPEN) && $isunknown(outputs[index])) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = cycle;
          end
          last_unknown[i] = cycle;
          unknown[i]++;
        end
      end
    end

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] != 0) begin
        $display("%-16s unknown in %0d cycles, from cycle %0d to %0d after release", names[i], unknown[i],
                 first_unknown[i], last_unknown[i]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("RESET-X PASS: %0d control outputs known from their port's opening to cycle %0d", OUTPUTS,
               IDLE_CYCLES);
    end else begin
      $display("RESET-X FAIL: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    end
    $finish;
  end

endmodule
