// Configuration registers and event counters of a port.
// Every access on the register bus is answered one cycle after the input register, with read data zero for
// a write or an unlisted offset. Counters saturate and clear on read, and a count that arrives with the
// read is kept as the new value. GRANTS_MISSED can count several grants in one cycle.
module mcrs_port_regs
  import mcrs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [3:0]  reg_strb,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic [1:0]  cnt_hdr_errors,
  input  logic [1:0]  cnt_no_grant,
  input  logic [1:0]  cnt_no_entry,
  input  logic [2*GRANTS_MISSED_BITS-1:0] cnt_grants_missed,
  input  logic [1:0]  cnt_grants_dropped,
  input  logic [1:0]  cnt_closed,
  input  logic [1:0]  cnt_accepted,
  input  logic [15:0] grant_level,
  input  logic [4:0]  tracker_level,
  output logic [15:0] window,
  output logic [31:0] rx_delay
);

  // Word offsets
  localparam logic [5:0] WINDOW_OFFSET = 6'h00;
  localparam logic [5:0] RX_DELAY_OFFSET = 6'h01;
  localparam logic [5:0] FIRST_COUNTER_OFFSET = 6'h02;
  localparam logic [5:0] LEVEL_OFFSET = 6'h09;
  localparam int unsigned COUNTERS = 7;
  localparam logic [15:0] WINDOW_RESET = 16'h0010;

  logic read;
  logic write;

  assign read = reg_valid && !reg_write;
  assign write = reg_valid && reg_write;

  // Configuration
  logic       config_enable;
  logic       config_clk;
  logic [3:0] window_bytes;
  logic [3:0] delay_bytes;

  assign window_bytes = (write && (reg_addr == WINDOW_OFFSET)) ? reg_strb : 4'b0000;
  assign delay_bytes = (write && (reg_addr == RX_DELAY_OFFSET)) ? reg_strb : 4'b0000;
  assign config_enable = (|window_bytes[1:0]) || (|delay_bytes) || !rst_n;

  mcrs_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_enable),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      window <= WINDOW_RESET;
      rx_delay <= 32'h0000_0000;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (window_bytes[b]) begin
          window[8*b +: 8] <= reg_wdata[8*b +: 8];
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (delay_bytes[b]) begin
          rx_delay[8*b +: 8] <= reg_wdata[8*b +: 8];
        end
      end
    end
  end

  // Event counters
  localparam int unsigned AMOUNT_BITS = GRANTS_MISSED_BITS;

  logic [COUNTERS-1:0][1:0][AMOUNT_BITS-1:0] events;
  logic [COUNTERS-1:0][31:0]                 counters;

  for (genvar c = 0; c < 2; c++) begin : g_events
    assign events[0][c] = AMOUNT_BITS'(cnt_hdr_errors[c]);
    assign events[1][c] = AMOUNT_BITS'(cnt_no_grant[c]);
    assign events[2][c] = AMOUNT_BITS'(cnt_no_entry[c]);
    assign events[3][c] = cnt_grants_missed[AMOUNT_BITS*c +: AMOUNT_BITS];
    assign events[4][c] = AMOUNT_BITS'(cnt_grants_dropped[c]);
    assign events[5][c] = AMOUNT_BITS'(cnt_closed[c]);
    assign events[6][c] = AMOUNT_BITS'(cnt_accepted[c]);
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic clear;
    logic counter_clk;

    assign clear = read && (reg_addr == FIRST_COUNTER_OFFSET + 6'(i));

    mcrs_clock_gate u_counter_gate (
      .clk(clk),
      .enable((|events[i]) || clear || !rst_n),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    for (genvar c = 0; c < 2; c++) begin : g_half
      logic [15:0] count;
      logic [16:0] sum;

      assign sum = 17'(count) + 17'(events[i][c]);

      always_ff @(posedge counter_clk) begin
        if (!rst_n) begin
          count <= 16'h0000;
        end else if (clear) begin
          count <= 16'(events[i][c]);
        end else if (|events[i][c]) begin
          count <= sum[16] ? 16'hFFFF : sum[15:0];
        end
      end

      assign counters[i][16*c +: 16] = count;
    end
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'h0000_0000;
    if (reg_addr == WINDOW_OFFSET) begin
      read_data = {16'h0000, window};
    end else if (reg_addr == RX_DELAY_OFFSET) begin
      read_data = rx_delay;
    end else if (reg_addr == LEVEL_OFFSET) begin
      read_data = {11'h000, tracker_level, grant_level};
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (reg_addr == FIRST_COUNTER_OFFSET + 6'(i)) begin
          read_data = counters[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'h0000_0000;
    end else begin
      reg_ack <= reg_valid;
      reg_rdata <= read ? read_data : 32'h0000_0000;
    end
  end

endmodule
