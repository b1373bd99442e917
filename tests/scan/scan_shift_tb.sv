// Scan shift through all 16 chains of the stitched lce netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int CHECKED_BITS = 256;

  logic         clk_core = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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

  // Shift mode, resets released, every functional input quiet
  lce dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .rst_cfg_n      (1'b1),
    .s_axis_tdata   (128'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tdest   (m_axis_tdest),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .cfg_phase      (cfg_phase),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // 100 MHz shift clock
  always #5 clk_core = ~clk_core;

  logic [31:0]       lengths [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  int                errors [CHAINS];
  int                checked [CHAINS];
  int                longest;
  int                cycles;
  int                failed;
  string             chain_file;

  // Each chain gets its own random pattern. After rising edge k, scan_out[i] shows the bit driven
  // before edge k - length + 1, inverted once per register.
  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL: no +chains=FILE given");
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      lengths[i] = 32'hFFFF_FFFF;
    end
    $readmemh(chain_file, lengths);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (lengths[i] == 32'hFFFF_FFFF || lengths[i] == 0) begin
        $display("SCAN FAIL: no length for chain %0d in %s", i, chain_file);
        $finish;
      end
      if (int'(lengths[i]) > longest) begin
        longest = int'(lengths[i]);
      end
      errors[i] = 0;
      checked[i] = 0;
    end
    cycles = longest + CHECKED_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d registers exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    for (int k = 0; k < cycles; k++) begin
      sent[k] = CHAINS'($urandom);
      scan_in = sent[k];
      @(posedge clk_core);
      @(negedge clk_core);
      for (int i = 0; i < CHAINS; i++) begin
        int length;
        logic expected;
        length = int'(lengths[i]);
        if (k >= length - 1) begin
          expected = sent[k - length + 1][i] ^ lengths[i][0];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            if (errors[i] < 3) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", i, k, scan_out[i], expected);
            end
            errors[i]++;
          end
        end
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d: %4d registers, %s, %0d bits checked, %0d wrong", i, lengths[i],
               lengths[i][0] ? "inverting" : "non-inverting", checked[i], errors[i]);
      if (errors[i] != 0 || checked[i] < CHECKED_BITS) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shifted, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains wrong", failed, CHAINS);
    end
    $finish;
  end

endmodule
