// Four-state reset testbench of mcrs_top
`timescale 1ns/1ps
module fourstate_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 200;
  localparam int REPORT_LIMIT = 40;
  localparam int AXI_TIMEOUT = 64;
  localparam logic [31:0] DESIGN_ID = 32'h4D43_5253;
  localparam logic [31:0] WINDOW_RESET = 32'h0000_0010;

  // Clocks: axi_clk is clk divided by two, rising on every other rising edge of clk
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  always #5 clk = !clk;
  initial begin
    #5;
    forever begin
      axi_clk = !axi_clk;
      #10;
    end
  end

  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  // Inputs idle and known
  logic [15:0] dec_valid = '0;
  logic [1055:0] dec_block = '0;
  logic [15:0] dec_burst_start = '0;
  logic [15:0] dec_uncorrectable = '0;
  logic [31:0] mpcp_time = 32'd1000;
  logic mpcp_grant_valid = 1'b0;
  logic [2:0] mpcp_grant_port = '0;
  logic mpcp_grant_channel = 1'b0;
  logic [15:0] mpcp_grant_llid = '0;
  logic [31:0] mpcp_grant_start = '0;
  logic [15:0] mpcp_grant_length = '0;
  logic [3:0] eg_ready = 4'hF;
  logic s_axi_awvalid = 1'b0;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bready = 1'b1;
  logic s_axi_arvalid = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rready = 1'b1;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;

  wire [7:0] eg_valid;
  wire [527:0] eg_block;
  wire [127:0] eg_llid;
  wire [23:0] eg_port;
  wire [7:0] eg_first;
  wire [7:0] eg_last;
  wire [7:0] eg_error;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [35:0] scan_out;

  mcrs_top dut (.*);

  // Unknown values
  int reported = 0;
  int failures = 0;

  task automatic report_unknown(inout int unknown, input string name);
    unknown++;
    if (reported < REPORT_LIMIT) begin
      $display("unknown %s at %0t", name, $time);
      reported++;
    end
  endtask

  `include "fourstate_state.svh"

  // Core outputs: eg_valid is the control, the lane fields are qualified by it
  task automatic check_core_outputs(inout int unknown);
    if (^eg_valid === 1'bx) report_unknown(unknown, "eg_valid");
    for (int j = 0; j < 8; j++) begin
      if (eg_valid[j] === 1'b1) begin
        if (^eg_block[66*j +: 66] === 1'bx) report_unknown(unknown, $sformatf("eg_block lane %0d", j));
        if (^eg_llid[16*j +: 16] === 1'bx) report_unknown(unknown, $sformatf("eg_llid lane %0d", j));
        if (^eg_port[3*j +: 3] === 1'bx) report_unknown(unknown, $sformatf("eg_port lane %0d", j));
        if (^{eg_first[j], eg_last[j], eg_error[j]} === 1'bx) report_unknown(unknown, $sformatf("eg_first, eg_last or eg_error lane %0d", j));
      end
    end
    if (^scan_out === 1'bx) report_unknown(unknown, "scan_out");
  endtask

  // AXI outputs: valids and readies are controls, responses and data are qualified by the valids
  task automatic check_axi_valids(inout int unknown);
    if (^{s_axi_bvalid, s_axi_rvalid} === 1'bx) report_unknown(unknown, "s_axi_bvalid or s_axi_rvalid");
    if (s_axi_bvalid === 1'b1 && ^s_axi_bresp === 1'bx) report_unknown(unknown, "s_axi_bresp");
    if (s_axi_rvalid === 1'b1 && ^{s_axi_rresp, s_axi_rdata} === 1'bx) report_unknown(unknown, "s_axi_rresp or s_axi_rdata");
  endtask

  task automatic check_axi_readies(inout int unknown);
    if (^{s_axi_awready, s_axi_wready, s_axi_arready} === 1'bx) report_unknown(unknown, "s_axi_awready, s_axi_wready or s_axi_arready");
  endtask

  // Checks sample between edges, so every register has settled
  task automatic watch(input string what, input int cycles, input bit core, input bit axi);
    int unknown;
    unknown = 0;
    repeat (cycles) begin
      @(negedge clk);
      if (core) begin
        check_core_outputs(unknown);
        check_core_state(unknown);
      end
      if (axi) begin
        check_axi_valids(unknown);
        check_axi_state(unknown);
      end
      if (core && axi) begin
        check_axi_readies(unknown);
        check_bridge_state(unknown);
      end
    end
    if (unknown != 0) begin
      $display("%s: %0d unknown values over %0d cycles", what, unknown, cycles);
      failures++;
    end
  endtask

  // Held for the specification's minimum length: pins fall between edges and rise after the last edge
  task automatic core_reset_low();
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release(input int cycles);
    repeat (cycles) @(posedge clk);
    #2 rst_n = 1'b1;
  endtask

  task automatic axi_reset_low();
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
  endtask

  task automatic axi_reset_release(input int cycles);
    repeat (cycles) @(posedge axi_clk);
    #2 axi_rst_n = 1'b1;
  endtask

  // After the last edge of a reset every register it clears must be known, eg_valid must be low
  // in a core reset and the AXI ready outputs low while either side is in reset
  task automatic check_in_reset(input string what, input bit core, input bit axi);
    int unknown;
    unknown = 0;
    #1;
    if (core) begin
      check_core_outputs(unknown);
      check_core_state(unknown);
      if (eg_valid !== 8'h00) begin
        $display("eg_valid not low in reset at %0t", $time);
        unknown++;
      end
    end
    if (axi) begin
      check_axi_valids(unknown);
      check_axi_state(unknown);
    end
    if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) begin
      $display("s_axi_awready, s_axi_wready or s_axi_arready not low in reset at %0t", $time);
      unknown++;
    end
    check_bridge_state(unknown);
    if (unknown != 0) begin
      $display("%s: %0d unknown values", what, unknown);
      failures++;
    end
  endtask

  // AXI read with known response
  task automatic axi_read(input logic [15:0] address, input logic [31:0] expected);
    int waited;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    #1 s_axi_arvalid = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      #1 waited++;
    end
    $display("read 0x%04h: response %b data 0x%08h", address, s_axi_rresp, s_axi_rdata);
    if (s_axi_rvalid !== 1'b1) begin
      $display("read of 0x%04h: no response", address);
      failures++;
    end else if (s_axi_rresp !== 2'b00 || s_axi_rdata !== expected) begin
      $display("read of 0x%04h: response %b data 0x%08h, expected OKAY and 0x%08h", address, s_axi_rresp, s_axi_rdata, expected);
      failures++;
    end
    @(posedge axi_clk);
  endtask

  task automatic register_reads();
    axi_read(16'h0000, DESIGN_ID);
    axi_read(16'h0008, 32'h0000_0001);
    axi_read(16'h1000, WINDOW_RESET);
    axi_read(16'h1724, 32'h0000_0000);
  endtask

  // One envelope on port 0, channel 0, so that the qualified egress fields are seen with their valid
  localparam logic [15:0] LLID = 16'h0123;
  localparam int BLOCKS = 4;
  localparam int GRANT_LEAD = 100;
  int lanes_seen = 0;
  bit first_seen = 1'b0;
  bit last_seen = 1'b0;

  function automatic logic [7:0] crc8(input logic [55:0] data);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  task automatic send_envelope();
    logic [31:0] start;
    logic [55:0] fields;
    start = mpcp_time + GRANT_LEAD;

    @(negedge clk);
    mpcp_grant_valid = 1'b1;
    mpcp_grant_port = 3'd0;
    mpcp_grant_channel = 1'b0;
    mpcp_grant_llid = LLID;
    mpcp_grant_start = start;
    mpcp_grant_length = 16'(BLOCKS + 8);
    @(negedge clk);
    mpcp_grant_valid = 1'b0;

    while (mpcp_time != start) begin
      @(negedge clk);
      mpcp_time = mpcp_time + 1;
    end

    fields = {8'hE1, LLID, 16'(BLOCKS), 16'h0000};
    dec_valid[0] = 1'b1;
    dec_block[65:0] = {2'b10, fields, crc8(fields)};
    for (int b = 0; b < BLOCKS; b++) begin
      @(negedge clk);
      dec_block[65:0] = {2'b01, 32'hDA7A_0000 + 32'(b), 32'h0};
    end
    @(negedge clk);
    dec_valid[0] = 1'b0;
  endtask

  always @(negedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (eg_valid[j] === 1'b1 && eg_ready[j / 2] === 1'b1) begin
        lanes_seen++;
        if (eg_llid[16*j +: 16] !== LLID || eg_port[3*j +: 3] !== 3'd0) begin
          $display("egress lane %0d: LLID 0x%04h port %0d, expected 0x%04h and port 0", j, eg_llid[16*j +: 16], eg_port[3*j +: 3], LLID);
          failures++;
        end
        first_seen |= eg_first[j] === 1'b1;
        last_seen |= eg_last[j] === 1'b1;
      end
    end
  end

  task automatic check_envelope();
    $display("envelope: %0d blocks at egress, first %0d, last %0d", lanes_seen, first_seen, last_seen);
    if (lanes_seen != BLOCKS || !first_seen || !last_seen) begin
      $display("envelope: expected %0d blocks with first and last", BLOCKS);
      failures++;
    end
  endtask

  task automatic both_resets(input int core_cycles, input int axi_cycles);
    fork
      core_reset_low();
      axi_reset_low();
    join
    fork
      core_reset_release(core_cycles);
      axi_reset_release(axi_cycles);
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        check_in_reset("both resets held", 1'b1, 1'b1);
      end
    join
    watch("after both resets", WATCH_CYCLES, 1'b1, 1'b1);
    register_reads();
    watch("after the register reads", 20, 1'b1, 1'b1);
    fork
      send_envelope();
      watch("during an envelope", GRANT_LEAD + 100, 1'b1, 1'b1);
    join
    check_envelope();
  endtask

  string scenario;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "together";
    end
    $display("scenario %s: %0d core, %0d AXI and %0d bridge registers", scenario, STATE_CORE, STATE_AXI, STATE_BRIDGE);

    // Both resets from the same edge, released together
    if (scenario == "together") begin
      both_resets(CORE_RESET_CYCLES, AXI_RESET_CYCLES);

    // Both asserted, the core released first: the AXI release decides readiness
    end else if (scenario == "core_first") begin
      both_resets(CORE_RESET_CYCLES, 2 * AXI_RESET_CYCLES);

    end else if (scenario == "axi_first") begin
      both_resets(2 * CORE_RESET_CYCLES, AXI_RESET_CYCLES);

    // The core reset alone must clear the core side. The AXI side was never reset, so its
    // unknown requests may reach the core once the core reset ends; only egress is watched then.
    end else if (scenario == "core_alone") begin
      core_reset_low();
      fork
        core_reset_release(CORE_RESET_CYCLES);
        begin
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          check_in_reset("end of the core reset", 1'b1, 1'b0);
        end
      join
      repeat (WATCH_CYCLES) begin
        int unknown;
        unknown = 0;
        @(negedge clk);
        check_core_outputs(unknown);
        if (unknown != 0) begin
          $display("egress after the core reset: %0d unknown values", unknown);
          failures++;
        end
      end

    // The AXI reset alone must clear the AXI slave and the core side of the bridge. The core
    // was never reset, so the ready outputs, which wait for the core, are judged in reset only.
    end else if (scenario == "axi_alone") begin
      axi_reset_low();
      fork
        axi_reset_release(AXI_RESET_CYCLES);
        begin
          repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
          check_in_reset("end of the AXI reset", 1'b0, 1'b1);
        end
      join
      watch("after the AXI reset", WATCH_CYCLES, 1'b0, 1'b1);

    end else begin
      $display("unknown scenario %s", scenario);
      failures++;
    end

    if (failures == 0) begin
      $display("FOURSTATE PASS %s", scenario);
    end else begin
      $display("FOURSTATE FAIL %s", scenario);
    end
    $finish;
  end

endmodule
