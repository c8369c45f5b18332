// AXI4-Lite slave, its bridge to the core clock and the register bus to the ports.
// The AXI side holds one transfer at a time, answers the top registers and undecoded addresses
// itself, and passes port accesses to the core side as a held request. The core side starts the
// access on the register bus, which reaches port p through the spine register at its column, and
// presents the answer from one AXI edge to the next, using the AXI phase learned from a toggle
// register on axi_clk. The two clocks come from one source, so signals cross directly.
module mcrs_axi_regs (
  input  logic             clk,
  input  logic             axi_clk,
  input  logic             core_rst_n,
  input  logic             axi_rst_n,
  input  logic [3:0]       column_rst_n,

  // AXI4-Lite
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [15:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [15:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  // Register bus, spine column k serves ports k and k+4
  output logic [7:0]       reg_valid,
  output logic [3:0]       reg_write,
  output logic [3:0][5:0]  reg_addr,
  output logic [3:0][31:0] reg_wdata,
  output logic [3:0][3:0]  reg_strb,
  input  logic [7:0]       reg_ack,
  input  logic [7:0][31:0] reg_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [5:0] LAST_PORT_OFFSET = 6'h09;

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_WAIT,
    BRIDGE_HOLD,
    BRIDGE_RESPOND
  } bridge_state_t;

  // AXI side
  logic axi_toggle;
  logic aw_held;
  logic w_held;
  logic ar_held;
  logic [13:0] aw_addr;
  logic [13:0] ar_addr;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  logic [31:0] scratch;
  logic request_valid;
  logic request_write;
  logic [13:0] request_addr;
  logic [13:0] start_addr;
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic active;
  logic write_start;
  logic read_start;
  logic start;
  logic start_top;
  logic start_port;
  logic [1:0] start_resp;
  logic [31:0] start_rdata;
  logic finish;
  logic [1:0] finish_resp;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic active_next;
  logic bvalid_next;
  logic rvalid_next;
  logic request_valid_next;

  // Core side
  bridge_state_t bridge_state;
  logic bridge_rst_n;
  logic core_ready;
  logic toggle_sample;
  logic axi_edge_next;
  logic bus_valid;
  logic response_valid;
  logic [31:0] response_data;
  logic [3:0] return_ack;
  logic [3:0][31:0] return_rdata;
  logic any_ack;
  logic [31:0] any_rdata;

  // AXI phase toggle
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_toggle <= 1'b0;
    end else begin
      axi_toggle <= !axi_toggle;
    end
  end

  // Channel handshakes
  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr[15:2];
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr[15:2];
    end
  end

  // Start of a transfer: a write whose address or data is held goes before a held read
  assign active = request_valid || s_axi_bvalid || s_axi_rvalid;
  assign write_start = !active && aw_held && w_held;
  assign read_start = !active && ar_held && !aw_held && !w_held;
  assign start = write_start || read_start;
  assign start_addr = write_start ? aw_addr : ar_addr;
  assign request_addr = request_write ? aw_addr : ar_addr;

  // Address decode
  assign start_top = start_addr[13:6] == 8'h00 && start_addr[5:0] <= 6'h02;
  assign start_port = start_addr[13:9] == 5'b00010 && start_addr[5:0] <= LAST_PORT_OFFSET;

  always_comb begin
    if (!core_ready) begin
      start_resp = SLVERR;
    end else if (start_top) begin
      start_resp = OKAY;
    end else begin
      start_resp = DECERR;
    end
  end

  always_comb begin
    start_rdata = 32'h0;
    if (core_ready && start_top) begin
      case (start_addr[1:0])
        2'd0: start_rdata = mcrs_pkg::DESIGN_ID;
        2'd1: start_rdata = scratch;
        default: start_rdata = {31'h0, core_ready};
      endcase
    end
  end

  // End of a port access
  assign finish = request_valid && (response_valid || !core_ready);
  assign finish_resp = core_ready ? OKAY : SLVERR;

  // Next state
  assign aw_held_next = (aw_held && !write_start) || aw_take;
  assign w_held_next = (w_held && !write_start) || w_take;
  assign ar_held_next = (ar_held && !read_start) || ar_take;
  assign request_valid_next = (request_valid && !finish) || (start && core_ready && start_port);
  assign bvalid_next = (s_axi_bvalid && !s_axi_bready)
                    || (write_start && !(core_ready && start_port))
                    || (finish && request_write);
  assign rvalid_next = (s_axi_rvalid && !s_axi_rready)
                    || (read_start && !(core_ready && start_port))
                    || (finish && !request_write);
  assign active_next = request_valid_next || bvalid_next || rvalid_next;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      request_valid <= 1'b0;
      request_write <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
      scratch <= 32'h0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      request_valid <= request_valid_next;
      if (start) begin
        request_write <= write_start;
      end

      // Ready only while idle, and never while the core side is in reset
      s_axi_awready <= core_ready && !active_next && !aw_held_next;
      s_axi_wready <= core_ready && !active_next && !w_held_next;
      s_axi_arready <= core_ready && !active_next && !ar_held_next;

      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;
      if (write_start) begin
        s_axi_bresp <= start_resp;
      end else if (finish && request_write) begin
        s_axi_bresp <= finish_resp;
      end
      if (read_start) begin
        s_axi_rresp <= start_resp;
      end else if (finish && !request_write) begin
        s_axi_rresp <= finish_resp;
      end

      // SCRATCH
      if (write_start && core_ready && start_top && start_addr[1:0] == 2'd1) begin
        for (int b = 0; b < 4; b++) begin
          if (w_strb[b]) begin
            scratch[8*b +: 8] <= w_data[8*b +: 8];
          end
        end
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_start) begin
      s_axi_rdata <= start_rdata;
    end else if (finish && !request_write) begin
      s_axi_rdata <= core_ready ? response_data : 32'h0;
    end
  end

  // Core view of the AXI phase: equal means the next clk edge is also an axi_clk edge
  always_ff @(posedge clk) begin
    toggle_sample <= axi_toggle;
  end

  assign axi_edge_next = toggle_sample == axi_toggle;

  // Core side of the bridge, cleared by either reset
  assign bridge_rst_n = core_rst_n && axi_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      bridge_state <= BRIDGE_IDLE;
      bus_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      bus_valid <= 1'b0;
      case (bridge_state)
        BRIDGE_IDLE: begin
          if (request_valid) begin
            bus_valid <= 1'b1;
            bridge_state <= BRIDGE_WAIT;
          end
        end
        BRIDGE_WAIT: begin
          if (any_ack) begin
            bridge_state <= BRIDGE_HOLD;
          end
        end
        BRIDGE_HOLD: begin
          if (axi_edge_next) begin
            response_valid <= 1'b1;
            bridge_state <= BRIDGE_RESPOND;
          end
        end
        default: begin
          if (axi_edge_next) begin
            response_valid <= 1'b0;
            bridge_state <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (bridge_state == BRIDGE_WAIT && any_ack) begin
      response_data <= any_rdata;
    end
  end

  // Register bus through the spine. Equal copies at each column are kept apart, as in the distributor.
  for (genvar k = 0; k < 4; k++) begin : g_column
    always_ff @(posedge clk) begin
      if (!column_rst_n[k]) begin
        reg_valid[k] <= 1'b0;
        reg_valid[k+4] <= 1'b0;
        return_ack[k] <= 1'b0;
      end else begin
        reg_valid[k] <= bus_valid && request_addr[8:6] == 3'(k);
        reg_valid[k+4] <= bus_valid && request_addr[8:6] == 3'(k + 4);
        return_ack[k] <= reg_ack[k] || reg_ack[k+4];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      reg_write[k] <= request_write;
      reg_addr[k] <= request_addr[5:0];
      reg_wdata[k] <= w_data;
      reg_strb[k] <= w_strb;
      return_rdata[k] <= (reg_rdata[k] & {32{reg_ack[k]}}) | (reg_rdata[k+4] & {32{reg_ack[k+4]}});
    end
  end

  assign any_ack = |return_ack;
  assign any_rdata = return_rdata[0] | return_rdata[1] | return_rdata[2] | return_rdata[3];

  // Reset seen, for the checks
  // Simulation can start every register at a random value, so the checks
  // wait until a reset has been held for 16 cycles.
  logic [4:0] reset_cycles = 5'd0;
  logic reset_seen;

  always @(posedge clk) begin
    if (!reset_seen) begin
      reset_cycles <= bridge_rst_n ? 5'd0 : reset_cycles + 5'd1;
    end
  end

  assign reset_seen = reset_cycles[4];

  // Checks
  always @(posedge clk) begin
    if (bridge_rst_n && reset_seen) begin
      one_access: assert (!(any_ack && bridge_state != BRIDGE_WAIT));
      one_answer: assert ((return_ack & (return_ack - 4'd1)) == 4'd0);
    end
  end

  // The top's constraints time the request into the spine registers over two
  // clk cycles. That holds because bus_valid is high only at an axi_clk edge,
  // so the request the spine registers take with reg_valid was set at the
  // axi_clk edge before at the latest.
  request_two_cycles: assert property (@(posedge clk) disable iff (!(bridge_rst_n && reset_seen))
    !bus_valid || axi_edge_next);

endmodule
