// AXI4-Lite configuration slave, control registers, theta table and table access.
//
// The slave serves one access at a time on clk_cfg. It raises its ready outputs the cycle after it sees a request,
// and a THETA or CDF_DATA access is handed at that point to a small clk_core sequencer. The sequencer first holds the
// input stream for three cycles so that BUSY covers every beat already taken, then checks BUSY and either performs
// the access in one cycle (a tbl_valid strobe for the CDF SRAMs, or the theta flops here) or answers SLVERR. It
// times the access so that its answer, and the lane's read data, are there at a clk_cfg edge.
module lce_cfg_regs (
  input  logic              clk_core,
  input  logic              clk_cfg,
  input  logic              rst_cfg,
  input  logic              cfg_closed,

  input  logic [11:0]       s_axil_awaddr,
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [31:0]       s_axil_wdata,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  output logic [1:0]        s_axil_bresp,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  input  logic [11:0]       s_axil_araddr,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,

  output logic              enable,
  output logic [2:0]        lambda_init,
  output logic [15:0]       group_budget,
  output logic [15:0]       dead_band,
  output logic [1023:0]     theta_table,

  input  logic              busy,
  input  logic              in_frame,
  input  logic              abort_pending,
  input  logic [2:0]        lambda_last,
  input  logic [15:0]       seq_next,

  output logic              tbl_hold,
  output logic              tbl_valid,
  output logic              tbl_write,
  output logic [3:0]        tbl_lanes,
  output logic [9:0]        tbl_index,
  output logic [31:0]       tbl_wdata,
  input  logic [3:0][31:0]  tbl_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Word addresses
  localparam logic [9:0] ADDR_CTRL         = 10'h000;
  localparam logic [9:0] ADDR_STATUS       = 10'h001;
  localparam logic [9:0] ADDR_LAMBDA_INIT  = 10'h002;
  localparam logic [9:0] ADDR_GROUP_BUDGET = 10'h003;
  localparam logic [9:0] ADDR_DEAD_BAND    = 10'h004;
  localparam logic [9:0] ADDR_GROUP_SEQ    = 10'h005;
  localparam logic [9:0] ADDR_CDF_ADDR     = 10'h008;
  localparam logic [9:0] ADDR_CDF_DATA     = 10'h009;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_WRITE,
    BUS_READ,
    BUS_TABLE,
    BUS_RESPOND
  } bus_state_t;

  typedef enum logic [2:0] {
    TABLE_IDLE,
    TABLE_HOLD,
    TABLE_ACCESS,
    TABLE_READ,
    TABLE_DONE
  } table_state_t;

  bus_state_t   bus_state_q;
  table_state_t table_state_q;

  logic [9:0]  address_q;
  logic [31:0] wdata_q;
  logic        is_write_q;
  logic        enable_q;
  logic        is_theta_q;
  logic        is_table_q;
  logic        table_request_q;
  logic [3:0]  lanes_q;

  logic [9:0]  cdf_index_q;
  logic [3:0]  cdf_lanes_q;
  logic [1:0]  cdf_read_lane_q;

  logic        table_done_q;
  logic        table_error_q;
  logic [31:0] table_rdata;

  // Request decode
  logic       write_request;
  logic       read_request;
  logic [9:0] request_address;
  logic       request_theta;
  logic       request_table;

  assign write_request   = s_axil_awvalid && s_axil_wvalid;
  assign read_request    = s_axil_arvalid && !write_request;
  assign request_address = write_request ? s_axil_awaddr[11:2] : s_axil_araddr[11:2];
  assign request_theta   = (request_address[9:5] == 5'b00010);
  assign request_table   = request_theta || (request_address == ADDR_CDF_DATA);

  // Register map
  logic        address_known;
  logic [31:0] register_rdata;

  always_comb begin
    address_known  = 1'b1;
    register_rdata = 32'd0;
    case (address_q)
      ADDR_CTRL: begin
        register_rdata[0] = enable_q;
      end
      ADDR_STATUS: begin
        register_rdata[0]   = busy;
        register_rdata[1]   = in_frame;
        register_rdata[2]   = abort_pending;
        register_rdata[6:4] = lambda_last;
      end
      ADDR_LAMBDA_INIT: begin
        register_rdata[2:0] = lambda_init;
      end
      ADDR_GROUP_BUDGET: begin
        register_rdata[15:0] = group_budget;
      end
      ADDR_DEAD_BAND: begin
        register_rdata[15:0] = dead_band;
      end
      ADDR_GROUP_SEQ: begin
        register_rdata[15:0] = seq_next;
      end
      ADDR_CDF_ADDR: begin
        register_rdata[9:0]   = cdf_index_q;
        register_rdata[19:16] = cdf_lanes_q;
        register_rdata[25:24] = cdf_read_lane_q;
      end
      default: begin
        address_known = 1'b0;
      end
    endcase
  end

  // Port gating
  // clk_cfg stops while the configuration reset is held, so its flops keep their last values until the
  // restarted clock resets them. The handshake outputs are therefore closed by the divider's closure flop.
  logic port_closed;
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;

  assign port_closed    = cfg_closed;
  assign s_axil_awready = awready_q && !port_closed;
  assign s_axil_wready  = wready_q && !port_closed;
  assign s_axil_arready = arready_q && !port_closed;
  assign s_axil_bvalid  = bvalid_q && !port_closed;
  assign s_axil_rvalid  = rvalid_q && !port_closed;

  // AXI4-Lite sequencing
  logic write_accept;
  logic read_accept;
  logic table_answer;
  logic register_write;

  assign write_accept   = (bus_state_q == BUS_WRITE) && s_axil_awvalid && s_axil_wvalid && !port_closed;
  assign read_accept    = (bus_state_q == BUS_READ) && s_axil_arvalid && !port_closed;
  assign table_answer   = (bus_state_q == BUS_TABLE) && table_done_q;
  assign register_write = write_accept && !is_table_q;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      bus_state_q     <= BUS_IDLE;
      table_request_q <= 1'b0;
      awready_q  <= 1'b0;
      wready_q   <= 1'b0;
      arready_q  <= 1'b0;
      bvalid_q   <= 1'b0;
      rvalid_q   <= 1'b0;
    end else begin
      case (bus_state_q)
        BUS_IDLE: begin
          if (write_request) begin
            bus_state_q     <= BUS_WRITE;
            awready_q  <= 1'b1;
            wready_q   <= 1'b1;
            table_request_q <= request_table;
          end else if (read_request) begin
            bus_state_q     <= BUS_READ;
            arready_q  <= 1'b1;
            table_request_q <= request_table;
          end
        end
        BUS_WRITE: begin
          if (write_accept) begin
            awready_q <= 1'b0;
            wready_q  <= 1'b0;
            if (is_table_q) begin
              bus_state_q <= BUS_TABLE;
            end else begin
              bus_state_q   <= BUS_RESPOND;
              bvalid_q <= 1'b1;
            end
          end
        end
        BUS_READ: begin
          if (read_accept) begin
            arready_q <= 1'b0;
            if (is_table_q) begin
              bus_state_q <= BUS_TABLE;
            end else begin
              bus_state_q   <= BUS_RESPOND;
              rvalid_q <= 1'b1;
            end
          end
        end
        BUS_TABLE: begin
          if (table_done_q) begin
            bus_state_q     <= BUS_RESPOND;
            table_request_q <= 1'b0;
            bvalid_q   <= is_write_q;
            rvalid_q   <= !is_write_q;
          end
        end
        BUS_RESPOND: begin
          if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) begin
            bus_state_q   <= BUS_IDLE;
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
          end
        end
        default: begin
          bus_state_q <= BUS_IDLE;
        end
      endcase
    end
  end

  // Request capture
  always_ff @(posedge clk_cfg) begin
    if ((bus_state_q == BUS_IDLE) && (write_request || read_request)) begin
      address_q  <= request_address;
      wdata_q    <= s_axil_wdata;
      is_write_q <= write_request;
      is_theta_q <= request_theta;
      is_table_q <= request_table;
      if (write_request) begin
        lanes_q <= cdf_lanes_q;
      end else begin
        lanes_q <= 4'b0001 << cdf_read_lane_q;
      end
    end
  end

  // Responses
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      s_axil_bresp <= RESP_OKAY;
      s_axil_rresp <= RESP_OKAY;
    end else begin
      if (write_accept) begin
        s_axil_bresp <= address_known ? RESP_OKAY : RESP_SLVERR;
      end else if (table_answer) begin
        s_axil_bresp <= table_error_q ? RESP_SLVERR : RESP_OKAY;
      end
      if (read_accept) begin
        s_axil_rresp <= address_known ? RESP_OKAY : RESP_SLVERR;
      end else if (table_answer) begin
        s_axil_rresp <= table_error_q ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (read_accept) begin
      s_axil_rdata <= register_rdata;
    end else if (table_answer) begin
      s_axil_rdata <= table_error_q ? 32'd0 : table_rdata;
    end
  end

  // Control registers
  // ENABLE reaches the input unit as low while the configuration reset is held, because the clk_cfg flop
  // itself is reset only once the divider has restarted.
  assign enable = enable_q && !rst_cfg;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      enable_q        <= 1'b0;
      lambda_init     <= 3'd0;
      group_budget    <= 16'h0100;
      dead_band       <= 16'h0040;
      cdf_index_q     <= 10'd0;
      cdf_lanes_q     <= 4'hf;
      cdf_read_lane_q <= 2'd0;
    end else begin
      if (register_write) begin
        case (address_q)
          ADDR_CTRL: begin
            enable_q <= wdata_q[0];
          end
          ADDR_LAMBDA_INIT: begin
            lambda_init <= wdata_q[2:0];
          end
          ADDR_GROUP_BUDGET: begin
            group_budget <= wdata_q[15:0];
          end
          ADDR_DEAD_BAND: begin
            dead_band <= wdata_q[15:0];
          end
          ADDR_CDF_ADDR: begin
            cdf_index_q     <= wdata_q[9:0];
            cdf_lanes_q     <= wdata_q[19:16];
            cdf_read_lane_q <= wdata_q[25:24];
          end
          default: begin
          end
        endcase
      end
      if (table_answer && !is_theta_q && !table_error_q) begin
        cdf_index_q <= cdf_index_q + 10'd1;
      end
    end
  end

  // Table sequencer on clk_core. The three hold cycles cover the two register stages from an accepted beat to busy
  // (in_open, then busy), so a beat taken before the access always shows as busy when it is checked. A request is set
  // on a clk_cfg edge, so the check always falls in a cycle that ends on a clk_cfg edge and the strobe in one that
  // does not. The answer of a write is then seen at the next clk_cfg edge, and that of a read one edge later, when the
  // lane's read data (valid from the third cycle after the strobe) is there without further staging.
  logic [1:0] table_count_q;

  always_ff @(posedge clk_core) begin
    if (rst_cfg) begin
      table_state_q <= TABLE_IDLE;
      tbl_hold      <= 1'b0;
      tbl_valid     <= 1'b0;
      table_done_q  <= 1'b0;
    end else begin
      tbl_valid <= 1'b0;
      case (table_state_q)
        TABLE_IDLE: begin
          if (table_request_q) begin
            table_state_q <= TABLE_HOLD;
            table_count_q <= 2'd0;
            tbl_hold      <= 1'b1;
          end
        end
        TABLE_HOLD: begin
          if (table_count_q != 2'd2) begin
            table_count_q <= table_count_q + 2'd1;
          end else begin
            tbl_hold <= 1'b0;
            if (busy) begin
              table_state_q <= TABLE_DONE;
              table_done_q  <= 1'b1;
              table_error_q <= 1'b1;
            end else begin
              table_state_q <= TABLE_ACCESS;
              tbl_valid     <= !is_theta_q;
            end
          end
        end
        TABLE_ACCESS: begin
          table_error_q <= 1'b0;
          if (is_write_q || is_theta_q) begin
            table_state_q <= TABLE_DONE;
            table_done_q  <= 1'b1;
          end else begin
            table_state_q <= TABLE_READ;
          end
        end
        TABLE_READ: begin
          table_state_q <= TABLE_DONE;
          table_done_q  <= 1'b1;
        end
        TABLE_DONE: begin
          if (!table_request_q) begin
            table_state_q <= TABLE_IDLE;
            table_done_q  <= 1'b0;
          end
        end
        default: begin
          table_state_q <= TABLE_IDLE;
        end
      endcase
    end
  end

  // Theta flops and read data
  logic [31:0][31:0] theta_words;
  logic              theta_write;

  assign theta_write = (table_state_q == TABLE_ACCESS) && is_theta_q && is_write_q;

  always_ff @(posedge clk_core) begin
    for (int word = 0; word < 32; word++) begin
      if (theta_write && (address_q[4:0] == 5'(word))) begin
        theta_words[word] <= wdata_q;
      end
    end
  end

  assign theta_table = theta_words;
  assign table_rdata = is_theta_q ? theta_words[address_q[4:0]] : tbl_rdata[cdf_read_lane_q];

  assign tbl_write = is_write_q;
  assign tbl_lanes = lanes_q;
  assign tbl_index = cdf_index_q;
  assign tbl_wdata = wdata_q;

endmodule
