// CDF table of one lane: one SRAM word holds four entries, so a lane read registers the word address and
// selects the entry when the data returns. A table write from the configuration unit is a read-modify-write
// of the word (read in the cycle after the access, write two cycles later), since the SRAM has no write mask.
module lce_cdf_lookup (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        rst_all,
  input  logic        cdf_valid,
  input  logic [9:0]  cdf_index,
  output logic [15:0] entry_cdf,
  output logic [15:0] entry_freq,
  input  logic        tbl_valid,
  input  logic        tbl_write,
  input  logic        tbl_lane,
  input  logic [9:0]  tbl_index,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] tbl_rdata
);

  logic         table_take;
  logic         table_read_q;
  logic         table_merge_q;
  logic         table_write_q;
  logic         sram_ce_q;
  logic         sram_we_q;
  logic [7:0]   sram_addr_q;
  logic [127:0] sram_wdata_q;
  logic [1:0]   select_q;
  logic [1:0]   return_select_q;
  logic         return_q;
  logic [127:0] sram_rdata;
  logic [31:0]  entry_q;

  assign table_take = tbl_valid && tbl_lane;

  // Table access steps. They are cleared only with both resets, so that a write which has started
  // is never cut by a core reset alone and the table stays consistent.
  always_ff @(posedge clk_core) begin
    if (rst_all) begin
      table_read_q  <= 1'b0;
      table_merge_q <= 1'b0;
    end else begin
      table_read_q  <= table_take;
      table_merge_q <= table_read_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (table_take) begin
      table_write_q <= tbl_write;
    end
  end

  // SRAM inputs, all from this one register stage
  always_ff @(posedge clk_core) begin
    sram_ce_q <= table_take || (table_merge_q && table_write_q) || (cdf_valid && !rst_core);
    sram_we_q <= !table_take && table_merge_q && table_write_q;
    if (table_take) begin
      sram_addr_q <= tbl_index[9:2];
      select_q    <= tbl_index[1:0];
    end else if (cdf_valid && !table_read_q && !table_merge_q) begin
      sram_addr_q <= cdf_index[9:2];
      select_q    <= cdf_index[1:0];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < 4; e++) begin
      if (table_take) begin
        sram_wdata_q[32*e +: 32] <= tbl_wdata;
      end else if (table_merge_q && return_select_q != 2'(e)) begin
        sram_wdata_q[32*e +: 32] <= sram_rdata[32*e +: 32];
      end
    end
  end

  lce_sram_256x128 u_sram (
    .clk   (clk_core),
    .ce    (sram_ce_q),
    .we    (sram_we_q),
    .addr  (sram_addr_q),
    .wdata (sram_wdata_q),
    .rdata (sram_rdata)
  );

  // entry select after the read
  always_ff @(posedge clk_core) begin
    return_q        <= sram_ce_q && !sram_we_q;
    return_select_q <= select_q;
    if (return_q) begin
      entry_q <= sram_rdata[32*return_select_q +: 32];
    end
  end

  assign entry_cdf  = entry_q[15:0];
  assign entry_freq = entry_q[31:16];
  assign tbl_rdata  = entry_q;

endmodule
