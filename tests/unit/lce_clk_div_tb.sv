// Unit testbench of the reset synchronizers and the clk_cfg divider with its reset stretch
module lce_clk_div_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk_core = 1'b0;
  always #0.5 clk_core = !clk_core;

  logic rst_core_n;
  logic rst_cfg_n;
  logic scan_en;
  logic scan_mode;
  logic rst_core;
  logic rst_cfg_sync;
  logic clk_cfg;
  logic cfg_phase;
  logic rst_cfg;
  logic rst_all;

  lce_reset_sync u_rst_core (
    .clk_core  (clk_core),
    .scan_mode (scan_mode),
    .rst_n_pin (rst_core_n),
    .rst       (rst_core)
  );

  lce_reset_sync u_rst_cfg (
    .clk_core  (clk_core),
    .scan_mode (scan_mode),
    .rst_n_pin (rst_cfg_n),
    .rst       (rst_cfg_sync)
  );

  lce_clk_div dut (
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .rst_cfg_sync (rst_cfg_sync),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .clk_cfg      (clk_cfg),
    .cfg_phase    (cfg_phase),
    .rst_cfg      (rst_cfg),
    .rst_all      (rst_all)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // A clk_cfg flop that samples a clk_core counter must see the value from before the shared edge.
  logic [7:0] core_count = 8'd0;
  logic [7:0] cfg_sample;
  logic [7:0] cfg_expect;

  always_ff @(posedge clk_core) core_count <= core_count + 8'd1;
  always_ff @(posedge clk_cfg) cfg_sample <= core_count;

  // Edge bookkeeping
  realtime last_cfg_rise = -100.0;
  realtime cfg_rise;
  bit      phase_before;
  bit      rst_cfg_before;
  int      cfg_edges;
  int      reset_edges;
  bit      sync_before;
  int      pin_core_fall_cycle;
  int      pin_core_rise_cycle;
  int      pin_cfg_fall_cycle;
  int      pin_cfg_rise_cycle;
  int      core_rst_rise_cycle;
  int      core_rst_fall_cycle;
  int      cfg_rst_rise_cycle;
  int      cfg_rst_fall_cycle;
  int      stretch_end_cycle;
  int      checked_restarts;
  int      scan_edges;

  // The values of each cycle are taken at its falling edge, away from either clock's rising edge.
  realtime last_core_fall;

  always @(posedge clk_core) cycle++;

  always @(negedge clk_core) begin
    last_core_fall = $realtime;
    phase_before = cfg_phase;
    rst_cfg_before = rst_cfg;
  end

  // Nothing is judged until both resets have acted once.
  bit armed;

  always @(posedge clk_cfg) begin
    cfg_rise = $realtime;
    cfg_edges++;
    if (armed) begin
      if (cfg_rise != last_core_fall + 0.5) fail("clk_cfg edge not on a clk_core edge");
      if (!scan_en) begin
        if (!phase_before) fail("clk_cfg edge after a cycle with cfg_phase low");
        if (cfg_rise - last_cfg_rise < 1.9) fail("two clk_cfg edges one clk_core cycle apart");
        if (sync_before) fail("clk_cfg edge while rst_cfg_sync is high");
        if (rst_cfg_before) reset_edges++;
      end else begin
        scan_edges++;
      end
    end
    last_cfg_rise = cfg_rise;
  end

  always @(negedge clk_cfg) begin
    if (armed && !scan_en && ($realtime - cfg_rise) > 0.51) fail("clk_cfg high longer than half a clk_core period");
  end

  always @(negedge clk_core) begin
    if (cycle > 40 && $realtime - last_cfg_rise < 0.6 && cfg_sample !== cfg_expect) begin
      fail($sformatf("clk_cfg flop took %0d, expected %0d", cfg_sample, cfg_expect));
    end
    cfg_expect = core_count;
  end

  // Reset timing, sampled in the middle of each cycle
  bit rst_core_prev;
  bit rst_cfg_sync_prev;
  bit rst_cfg_prev;

  always @(negedge clk_core) begin
    if (armed && !scan_mode) begin
      if (rst_core && !rst_core_prev) core_rst_rise_cycle = cycle;
      if (!rst_core && rst_core_prev) core_rst_fall_cycle = cycle;
      if (rst_cfg_sync && !rst_cfg_sync_prev) cfg_rst_rise_cycle = cycle;
      if (!rst_cfg_sync && rst_cfg_sync_prev) begin
        cfg_rst_fall_cycle = cycle;
        reset_edges = 0;
      end
      if (!rst_cfg && rst_cfg_prev) stretch_end_cycle = cycle;
      // The divider and rst_cfg are flops, so they follow rst_cfg_sync one cycle later.
      if (rst_cfg_sync && rst_cfg_sync_prev && !rst_cfg) fail("rst_cfg low while rst_cfg_sync is high");
      if (rst_cfg_sync && rst_cfg_sync_prev && cfg_phase) fail("cfg_phase high while rst_cfg_sync is high");
    end
    if (armed && rst_all !== (rst_core && rst_cfg_sync)) fail("rst_all");
    if (scan_mode && rst_cfg !== rst_cfg_sync) fail("rst_cfg does not follow the bypassed pin in scan mode");
    sync_before = rst_cfg_sync && rst_cfg_sync_prev;
    rst_core_prev = rst_core;
    rst_cfg_sync_prev = rst_cfg_sync;
    rst_cfg_prev = rst_cfg;
  end

  // Pins change a quarter period after an edge
  task automatic pin_step();
    @(posedge clk_core);
    #0.25;
  endtask

  task automatic pulse_cfg_pin(input int length);
    pin_step();
    rst_cfg_n = 1'b0;
    pin_cfg_fall_cycle = cycle;
    repeat (length) pin_step();
    rst_cfg_n = 1'b1;
    pin_cfg_rise_cycle = cycle;
    repeat (12) pin_step();
    if (cfg_rst_rise_cycle != pin_cfg_fall_cycle + 2) fail("rst_cfg_sync assertion latency");
    if (cfg_rst_fall_cycle != pin_cfg_rise_cycle + 2) fail("rst_cfg_sync release latency");
    if (stretch_end_cycle != cfg_rst_fall_cycle + 4) begin
      fail($sformatf("rst_cfg released %0d cycles after rst_cfg_sync", stretch_end_cycle - cfg_rst_fall_cycle));
    end
    if (stretch_end_cycle - pin_cfg_rise_cycle > 6) fail("configuration reset longer than six cycles after the pin");
    if (reset_edges != 2) fail($sformatf("%0d clk_cfg edges with rst_cfg high after the restart", reset_edges));
    checked_restarts++;
  endtask

  task automatic pulse_core_pin(input int length);
    int edges_before;
    edges_before = cfg_edges;
    pin_step();
    rst_core_n = 1'b0;
    pin_core_fall_cycle = cycle;
    repeat (length) pin_step();
    rst_core_n = 1'b1;
    pin_core_rise_cycle = cycle;
    repeat (6) pin_step();
    if (core_rst_rise_cycle != pin_core_fall_cycle + 2) fail("rst_core assertion latency");
    if (core_rst_fall_cycle != pin_core_rise_cycle + 2) fail("rst_core release latency");
    if (cfg_edges - edges_before < (length + 6) / 2 - 1) fail("clk_cfg stopped during a core reset");
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    repeat (6) pin_step();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (2) pin_step();
    armed = 1'b1;
    repeat (20) pin_step();

    // Configuration reset at the minimum length and longer, from both phases of the divider
    for (int i = 0; i < 24; i++) begin
      pulse_cfg_pin(4 + (i % 5) + ((i % 7 == 0) ? 20 : 0));
      repeat ($urandom_range(3)) pin_step();
    end

    // Core reset alone leaves clk_cfg running
    for (int i = 0; i < 6; i++) begin
      pulse_core_pin(4 + i);
    end

    // Both together
    pin_step();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (2) pin_step();
    if (!rst_all) fail("rst_all low with both resets");
    repeat (3) pin_step();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (12) pin_step();
    if (rst_all || rst_core || rst_cfg) fail("reset held after both pins rose");

    // Scan shift: the gate passes clk_core and the pins bypass the synchronizers
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_edges = 0;
    repeat (10) pin_step();
    if (scan_edges < 9) fail("clk_cfg does not follow clk_core in shift");
    rst_cfg_n = 1'b0;
    rst_core_n = 1'b0;
    #0.1;
    if (!rst_core || !rst_cfg_sync || !rst_cfg || !rst_all) fail("scan_mode bypass");
    pin_step();
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    #0.1;
    if (rst_core || rst_cfg_sync || rst_cfg || rst_all) fail("scan_mode bypass release");
    scan_en = 1'b0;
    scan_mode = 1'b0;
    repeat (10) pin_step();
    pulse_cfg_pin(4);

    if (checked_restarts != 25) fail("not every restart was checked");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
