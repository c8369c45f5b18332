// Chalcedony-MCRS top level: eight port partitions around the spine, the grant and time-base
// distributor, four egress streams and the AXI4-Lite registers.
module mcrs_top (
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,

  // Decoders, channel 2p+c
  input  logic [15:0]   dec_valid,
  input  logic [1055:0] dec_block,
  input  logic [15:0]   dec_burst_start,
  input  logic [15:0]   dec_uncorrectable,

  // MPCP engine
  input  logic [31:0]   mpcp_time,
  input  logic          mpcp_grant_valid,
  input  logic [2:0]    mpcp_grant_port,
  input  logic          mpcp_grant_channel,
  input  logic [15:0]   mpcp_grant_llid,
  input  logic [31:0]   mpcp_grant_start,
  input  logic [15:0]   mpcp_grant_length,

  // Egress, lane 2k+l of stream k
  output logic [7:0]    eg_valid,
  output logic [527:0]  eg_block,
  output logic [127:0]  eg_llid,
  output logic [23:0]   eg_port,
  output logic [7:0]    eg_first,
  output logic [7:0]    eg_last,
  output logic [7:0]    eg_error,
  input  logic [3:0]    eg_ready,

  // AXI4-Lite
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [15:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [15:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  // Scan
  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  localparam int unsigned ENTRY_BITS = 155;

  // Partition scan ports
  // The partitions' chains run between the west pins and the partitions, up to 700 um, and carry
  // nothing in functional operation. They are gated with scan_en at the west strip: while scan_en
  // is low, every partition scan_in is low and scan_out[31:0] is low. The constraints give these
  // long wires ten cycles in func, and shift times them in its 10 ns period.
  logic [31:0] port_scan_in;
  logic [31:0] port_scan_out;

  assign port_scan_in = scan_in[31:0] & {32{scan_en}};
  assign scan_out[31:0] = port_scan_out & {32{scan_en}};

  // Checks
  always @(posedge clk) begin
    scan_in_gated: assert (scan_en || port_scan_in == '0);
  end

  logic core_rst_sync_n;
  logic axi_rst_sync_n;
  logic west_rst_n;
  logic [3:0] column_rst_n;

  // Distributor outputs per column
  logic [3:0][31:0] time_base;
  logic [7:0] grant_valid;
  logic [3:0] grant_channel;
  logic [3:0][15:0] grant_llid;
  logic [3:0][31:0] grant_start;
  logic [3:0][15:0] grant_length;

  // Register bus
  logic [7:0] reg_valid;
  logic [3:0] reg_write;
  logic [3:0][5:0] reg_addr;
  logic [3:0][31:0] reg_wdata;
  logic [3:0][3:0] reg_strb;
  logic [7:0] reg_ack;
  logic [7:0][31:0] reg_rdata;

  // Partition egress
  logic [7:0][1:0] port_eg_valid;
  logic [7:0][131:0] port_eg_block;
  logic [7:0][15:0] port_eg_llid;
  logic [7:0] port_eg_first;
  logic [7:0][1:0] port_eg_last;
  logic [7:0][1:0] port_eg_error;
  logic [7:0] port_eg_complete;
  logic [7:0] port_eg_credit;

  // Resets
  mcrs_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_async_n(rst_n),
    .rst_sync_n(core_rst_sync_n)
  );

  mcrs_reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .rst_async_n(axi_rst_n),
    .rst_sync_n(axi_rst_sync_n)
  );

  // Grant and time-base distributor
  mcrs_distributor u_distributor (
    .clk(clk),
    .core_rst_n(core_rst_sync_n),
    .mpcp_time(mpcp_time),
    .mpcp_grant_valid(mpcp_grant_valid),
    .mpcp_grant_port(mpcp_grant_port),
    .mpcp_grant_channel(mpcp_grant_channel),
    .mpcp_grant_llid(mpcp_grant_llid),
    .mpcp_grant_start(mpcp_grant_start),
    .mpcp_grant_length(mpcp_grant_length),
    .west_rst_n(west_rst_n),
    .column_rst_n(column_rst_n),
    .time_base(time_base),
    .grant_valid(grant_valid),
    .grant_channel(grant_channel),
    .grant_llid(grant_llid),
    .grant_start(grant_start),
    .grant_length(grant_length)
  );

  // Registers
  mcrs_axi_regs u_axi_regs (
    .clk(clk),
    .axi_clk(axi_clk),
    .core_rst_n(west_rst_n),
    .axi_rst_n(axi_rst_sync_n),
    .column_rst_n(column_rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_strb(reg_strb),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Port partitions, ports k and k+4 at spine column k

  mcrs_port u_port0 (
    .clk(clk),
    .rst_n(column_rst_n[0]),
    .dec_valid(dec_valid[0+:2]),
    .dec_block(dec_block[0+:132]),
    .dec_burst_start(dec_burst_start[0+:2]),
    .dec_uncorrectable(dec_uncorrectable[0+:2]),
    .time_base(time_base[0]),
    .grant_valid(grant_valid[0]),
    .grant_channel(grant_channel[0]),
    .grant_llid(grant_llid[0]),
    .grant_start(grant_start[0]),
    .grant_length(grant_length[0]),
    .eg_valid(port_eg_valid[0]),
    .eg_block(port_eg_block[0]),
    .eg_llid(port_eg_llid[0]),
    .eg_first(port_eg_first[0]),
    .eg_last(port_eg_last[0]),
    .eg_error(port_eg_error[0]),
    .eg_complete(port_eg_complete[0]),
    .eg_credit(port_eg_credit[0]),
    .reg_valid(reg_valid[0]),
    .reg_write(reg_write[0]),
    .reg_addr(reg_addr[0]),
    .reg_wdata(reg_wdata[0]),
    .reg_strb(reg_strb[0]),
    .reg_ack(reg_ack[0]),
    .reg_rdata(reg_rdata[0]),
    .scan_en(scan_en),
    .scan_in(port_scan_in[0+:4]),
    .scan_out(port_scan_out[0+:4])
  );

  mcrs_port u_port1 (
    .clk(clk),
    .rst_n(column_rst_n[1]),
    .dec_valid(dec_valid[2+:2]),
    .dec_block(dec_block[132+:132]),
    .dec_burst_start(dec_burst_start[2+:2]),
    .dec_uncorrectable(dec_uncorrectable[2+:2]),
    .time_base(time_base[1]),
    .grant_valid(grant_valid[1]),
    .grant_channel(grant_channel[1]),
    .grant_llid(grant_llid[1]),
    .grant_start(grant_start[1]),
    .grant_length(grant_length[1]),
    .eg_valid(port_eg_valid[1]),
    .eg_block(port_eg_block[1]),
    .eg_llid(port_eg_llid[1]),
    .eg_first(port_eg_first[1]),
    .eg_last(port_eg_last[1]),
    .eg_error(port_eg_error[1]),
    .eg_complete(port_eg_complete[1]),
    .eg_credit(port_eg_credit[1]),
    .reg_valid(reg_valid[1]),
    .reg_write(reg_write[1]),
    .reg_addr(reg_addr[1]),
    .reg_wdata(reg_wdata[1]),
    .reg_strb(reg_strb[1]),
    .reg_ack(reg_ack[1]),
    .reg_rdata(reg_rdata[1]),
    .scan_en(scan_en),
    .scan_in(port_scan_in[4+:4]),
    .scan_out(port_scan_out[4+:4])
  );

  mcrs_port u_port2 (
    .clk(clk),
    .rst_n(column_rst_n[2]),
    .dec_valid(dec_valid[4+:2]),
    .dec_block(dec_block[264+:132]),
    .dec_burst_start(dec_burst_start[4+:2]),
    .dec_uncorrectable(dec_uncorrectable[4+:2]),
    .time_base(time_base[2]),
    .grant_valid(grant_valid[2]),
    .grant_channel(grant_channel[2]),
    .grant_llid(grant_llid[2]),
    .grant_start(grant_start[2]),
    .grant_length(grant_length[2]),
    .eg_valid(port_eg_valid[2]),
    .eg_block(port_eg_block[2]),
    .eg_llid(port_eg_llid[2]),
    .eg_first(port_eg_first[2]),
    .eg_last(port_eg_last[2]),
    .eg_error(port_eg_error[2]),
    .eg_complete(port_eg_complete[2]),
    .eg_credit(port_eg_credit[2]),
    .reg_valid(reg_valid[2]),
    .reg_write(reg_write[2]),
    .reg_addr(reg_addr[2]),
    .reg_wdata(reg_wdata[2]),
    .reg_strb(reg_strb[2]),
    .reg_ack(reg_ack[2]),
    .reg_rdata(reg_rdata[2]),
    .scan_en(scan_en),
    .scan_in(port_scan_in[8+:4]),
    .scan_out(port_scan_out[8+:4])
  );

  mcrs_port u_port3 (
    .clk(clk),
    .rst_n(column_rst_n[3]),
    .dec_valid(dec_valid[6+:2]),
    .dec_block(dec_block[396+:132]),
    .dec_burst_start(dec_burst_start[6+:2]),
    .dec_uncorrectable(dec_uncorrectable[6+:2]),
    .time_base(time_base[3]),
    .grant_valid(grant_valid[3]),
    .grant_channel(grant_channel[3]),
    .grant_llid(grant_llid[3]),
    .grant_start(grant_start[3]),
    .grant_length(grant_length[3]),
    .eg_valid(port_eg_valid[3]),
    .eg_block(port_eg_block[3]),
    .eg_llid(port_eg_llid[3]),
    .eg_first(port_eg_first[3]),
    .eg_last(port_eg_last[3]),
    .eg_error(port_eg_error[3]),
    .eg_complete(port_eg_complete[3]),
    .eg_credit(port_eg_credit[3]),
    .reg_valid(reg_valid[3]),
    .reg_write(reg_write[3]),
    .reg_addr(reg_addr[3]),
    .reg_wdata(reg_wdata[3]),
    .reg_strb(reg_strb[3]),
    .reg_ack(reg_ack[3]),
    .reg_rdata(reg_rdata[3]),
    .scan_en(scan_en),
    .scan_in(port_scan_in[12+:4]),
    .scan_out(port_scan_out[12+:4])
  );

  mcrs_port u_port4 (
    .clk(clk),
    .rst_n(column_rst_n[0]),
    .dec_valid(dec_valid[8+:2]),
    .dec_block(dec_block[528+:132]),
    .dec_burst_start(dec_burst_start[8+:2]),
    .dec_uncorrectable(dec_uncorrectable[8+:2]),
    .time_base(time_base[0]),
    .grant_valid(grant_valid[4]),
    .grant_channel(grant_channel[0]),
    .grant_llid(grant_llid[0]),
    .grant_start(grant_start[0]),
    .grant_length(grant_length[0]),
    .eg_valid(port_eg_valid[4]),
    .eg_block(port_eg_block[4]),
    .eg_llid(port_eg_llid[4]),
    .eg_first(port_eg_first[4]),
    .eg_last(port_eg_last[4]),
    .eg_error(port_eg_error[4]),
    .eg_complete(port_eg_complete[4]),
    .eg_credit(port_eg_credit[4]),
    .reg_valid(reg_valid[4]),
    .reg_write(reg_write[0]),
    .reg_addr(reg_addr[0]),
    .reg_wdata(reg_wdata[0]),
    .reg_strb(reg_strb[0]),
    .reg_ack(reg_ack[4]),
    .reg_rdata(reg_rdata[4]),
    .scan_en(scan_en),
    .scan_in(port_scan_in[16+:4]),
    .scan_out(port_scan_out[16+:4])
  );

  mcrs_port u_port5 (
    .clk(clk),
    .rst_n(column_rst_n[1]),
    .dec_valid(dec_valid[10+:2]),
    .dec_block(dec_block[660+:132]),
    .dec_burst_start(dec_burst_start[10+:2]),
    .dec_uncorrectable(dec_uncorrectable[10+:2]),
    .time_base(time_base[1]),
    .grant_valid(grant_valid[5]),
    .grant_channel(grant_channel[1]),
    .grant_llid(grant_llid[1]),
    .grant_start(grant_start[1]),
    .grant_length(grant_length[1]),
    .eg_valid(port_eg_valid[5]),
    .eg_block(port_eg_block[5]),
    .eg_llid(port_eg_llid[5]),
    .eg_first(port_eg_first[5]),
    .eg_last(port_eg_last[5]),
    .eg_error(port_eg_error[5]),
    .eg_complete(port_eg_complete[5]),
    .eg_credit(port_eg_credit[5]),
    .reg_valid(reg_valid[5]),
    .reg_write(reg_write[1]),
    .reg_addr(reg_addr[1]),
    .reg_wdata(reg_wdata[1]),
    .reg_strb(reg_strb[1]),
    .reg_ack(reg_ack[5]),
    .reg_rdata(reg_rdata[5]),
    .scan_en(scan_en),
    .scan_in(port_scan_in[20+:4]),
    .scan_out(port_scan_out[20+:4])
  );

  mcrs_port u_port6 (
    .clk(clk),
    .rst_n(column_rst_n[2]),
    .dec_valid(dec_valid[12+:2]),
    .dec_block(dec_block[792+:132]),
    .dec_burst_start(dec_burst_start[12+:2]),
    .dec_uncorrectable(dec_uncorrectable[12+:2]),
    .time_base(time_base[2]),
    .grant_valid(grant_valid[6]),
    .grant_channel(grant_channel[2]),
    .grant_llid(grant_llid[2]),
    .grant_start(grant_start[2]),
    .grant_length(grant_length[2]),
    .eg_valid(port_eg_valid[6]),
    .eg_block(port_eg_block[6]),
    .eg_llid(port_eg_llid[6]),
    .eg_first(port_eg_first[6]),
    .eg_last(port_eg_last[6]),
    .eg_error(port_eg_error[6]),
    .eg_complete(port_eg_complete[6]),
    .eg_credit(port_eg_credit[6]),
    .reg_valid(reg_valid[6]),
    .reg_write(reg_write[2]),
    .reg_addr(reg_addr[2]),
    .reg_wdata(reg_wdata[2]),
    .reg_strb(reg_strb[2]),
    .reg_ack(reg_ack[6]),
    .reg_rdata(reg_rdata[6]),
    .scan_en(scan_en),
    .scan_in(port_scan_in[24+:4]),
    .scan_out(port_scan_out[24+:4])
  );

  mcrs_port u_port7 (
    .clk(clk),
    .rst_n(column_rst_n[3]),
    .dec_valid(dec_valid[14+:2]),
    .dec_block(dec_block[924+:132]),
    .dec_burst_start(dec_burst_start[14+:2]),
    .dec_uncorrectable(dec_uncorrectable[14+:2]),
    .time_base(time_base[3]),
    .grant_valid(grant_valid[7]),
    .grant_channel(grant_channel[3]),
    .grant_llid(grant_llid[3]),
    .grant_start(grant_start[3]),
    .grant_length(grant_length[3]),
    .eg_valid(port_eg_valid[7]),
    .eg_block(port_eg_block[7]),
    .eg_llid(port_eg_llid[7]),
    .eg_first(port_eg_first[7]),
    .eg_last(port_eg_last[7]),
    .eg_error(port_eg_error[7]),
    .eg_complete(port_eg_complete[7]),
    .eg_credit(port_eg_credit[7]),
    .reg_valid(reg_valid[7]),
    .reg_write(reg_write[3]),
    .reg_addr(reg_addr[3]),
    .reg_wdata(reg_wdata[3]),
    .reg_strb(reg_strb[3]),
    .reg_ack(reg_ack[7]),
    .reg_rdata(reg_rdata[7]),
    .scan_en(scan_en),
    .scan_in(port_scan_in[28+:4]),
    .scan_out(port_scan_out[28+:4])
  );

  // Egress streams. Stream k merges ports k and k+4 at column k and crosses columns k+1 to 3 to
  // the east strip, one register and one credit register per column.
  for (genvar k = 0; k < 4; k++) begin : g_stream
    localparam int unsigned HOPS = 3 - k;

    // A credit comes back 2 HOPS + 3 cycles after it is spent: the hops out, the FIFO write, the
    // registered move, the credit register and the hops back. The FIFO holds that many entries so
    // the stream can send every cycle.
    localparam int unsigned ROUND_TRIP = 2 * HOPS + 3;

    logic [HOPS:0] stage_valid;
    logic [HOPS:0][ENTRY_BITS-1:0] stage_entry;
    logic [HOPS:0] stage_credit;
    logic [1:0] east_valid;
    logic [131:0] east_block;
    logic [15:0] east_llid;
    logic east_first;
    logic [1:0] east_last;
    logic [1:0] east_error;
    logic east_source;

    mcrs_egress_merge #(
      .EAST_CREDITS(ROUND_TRIP)
    ) u_merge (
      .clk(clk),
      .rst_n(column_rst_n[k]),
      .scan_en(scan_en),
      .port_valid({port_eg_valid[k+4], port_eg_valid[k]}),
      .port_block({port_eg_block[k+4], port_eg_block[k]}),
      .port_llid({port_eg_llid[k+4], port_eg_llid[k]}),
      .port_first({port_eg_first[k+4], port_eg_first[k]}),
      .port_last({port_eg_last[k+4], port_eg_last[k]}),
      .port_error({port_eg_error[k+4], port_eg_error[k]}),
      .port_complete({port_eg_complete[k+4], port_eg_complete[k]}),
      .port_credit({port_eg_credit[k+4], port_eg_credit[k]}),
      .out_valid(stage_valid[0]),
      .out_entry(stage_entry[0]),
      .east_credit(stage_credit[0])
    );

    for (genvar h = 1; h <= HOPS; h++) begin : g_hop
      mcrs_egress_hop #(
        .WIDTH(ENTRY_BITS)
      ) u_hop (
        .clk(clk),
        .rst_n(column_rst_n[k+h]),
        .in_valid(stage_valid[h-1]),
        .in_entry(stage_entry[h-1]),
        .out_valid(stage_valid[h]),
        .out_entry(stage_entry[h]),
        .credit_in(stage_credit[h]),
        .credit_out(stage_credit[h-1])
      );
    end

    mcrs_egress_east #(
      .DEPTH(ROUND_TRIP)
    ) u_east (
      .clk(clk),
      .rst_n(column_rst_n[3]),
      .scan_en(scan_en),
      .in_valid(stage_valid[HOPS]),
      .in_entry(stage_entry[HOPS]),
      .credit(stage_credit[HOPS]),
      .eg_ready(eg_ready[k]),
      .eg_valid(east_valid),
      .eg_block(east_block),
      .eg_llid(east_llid),
      .eg_first(east_first),
      .eg_last(east_last),
      .eg_error(east_error),
      .eg_source(east_source)
    );

    // Lane 1 is never the first block, and both lanes carry one envelope
    assign eg_valid[2*k+:2] = east_valid;
    assign eg_block[132*k+:132] = east_block;
    assign eg_llid[32*k+:32] = {east_llid, east_llid};
    assign eg_port[6*k+:6] = {east_source, 2'(k), east_source, 2'(k)};
    assign eg_first[2*k+:2] = {1'b0, east_first};
    assign eg_last[2*k+:2] = east_last;
    assign eg_error[2*k+:2] = east_error;
  end

  // Chains of the top are stitched after synthesis
  assign scan_out[35:32] = 4'h0;

endmodule
