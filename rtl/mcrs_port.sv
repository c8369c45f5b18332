// Partition of one PON port: edge registers and the units of both channels
module mcrs_port #(
  parameter int unsigned TRACKER_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   dec_valid,
  input  logic [131:0] dec_block,
  input  logic [1:0]   dec_burst_start,
  input  logic [1:0]   dec_uncorrectable,

  input  logic [31:0]  time_base,
  input  logic         grant_valid,
  input  logic         grant_channel,
  input  logic [15:0]  grant_llid,
  input  logic [31:0]  grant_start,
  input  logic [15:0]  grant_length,

  output logic [1:0]   eg_valid,
  output logic [131:0] eg_block,
  output logic [15:0]  eg_llid,
  output logic         eg_first,
  output logic [1:0]   eg_last,
  output logic [1:0]   eg_error,
  output logic         eg_complete,
  input  logic         eg_credit,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic [3:0]   reg_strb,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int unsigned INDEX_BITS = $clog2(TRACKER_DEPTH);

  // Reset register
  logic port_rst_n;

  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  // Input registers
  logic [1:0]   in_valid;
  logic [131:0] in_block;
  logic [1:0]   in_burst_start;
  logic [1:0]   in_uncorrectable;
  logic [31:0]  in_time_base;
  logic         in_grant_valid;
  logic         in_grant_channel;
  logic [15:0]  in_grant_llid;
  logic [31:0]  in_grant_start;
  logic [15:0]  in_grant_length;
  logic         in_credit;
  logic         in_reg_valid;
  logic         in_reg_write;
  logic [5:0]   in_reg_addr;
  logic [31:0]  in_reg_wdata;
  logic [3:0]   in_reg_strb;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_valid <= '0;
      in_grant_valid <= 1'b0;
      in_credit <= 1'b0;
      in_reg_valid <= 1'b0;
    end else begin
      in_valid <= dec_valid;
      in_grant_valid <= grant_valid;
      in_credit <= eg_credit;
      in_reg_valid <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_block <= dec_block;
    in_burst_start <= dec_burst_start;
    in_uncorrectable <= dec_uncorrectable;
    in_time_base <= time_base;
    in_grant_channel <= grant_channel;
    in_grant_llid <= grant_llid;
    in_grant_start <= grant_start;
    in_grant_length <= grant_length;
    in_reg_write <= reg_write;
    in_reg_addr <= reg_addr;
    in_reg_wdata <= reg_wdata;
    in_reg_strb <= reg_strb;
  end

  // Parsers
  logic [1:0]   hdr_valid;
  logic [1:0]   hdr_error;
  logic [1:0]   tag_valid;
  logic [1:0]   tag_error;
  logic [1:0]   tag_last;
  logic [1:0]   tag_close;
  logic [131:0] tag_block;

  mcrs_parser u_parser0 (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid[0]),
    .in_block(in_block[65:0]),
    .in_burst_start(in_burst_start[0]),
    .in_uncorrectable(in_uncorrectable[0]),
    .hdr_valid(hdr_valid[0]),
    .hdr_error(hdr_error[0]),
    .tag_valid(tag_valid[0]),
    .tag_error(tag_error[0]),
    .tag_last(tag_last[0]),
    .tag_close(tag_close[0]),
    .tag_block(tag_block[65:0])
  );

  mcrs_parser u_parser1 (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid[1]),
    .in_block(in_block[131:66]),
    .in_burst_start(in_burst_start[1]),
    .in_uncorrectable(in_uncorrectable[1]),
    .hdr_valid(hdr_valid[1]),
    .hdr_error(hdr_error[1]),
    .tag_valid(tag_valid[1]),
    .tag_error(tag_error[1]),
    .tag_last(tag_last[1]),
    .tag_close(tag_close[1]),
    .tag_block(tag_block[131:66])
  );

  // Grant checker
  logic [15:0]  window;
  logic [31:0]  rx_delay;
  logic [1:0]   env_valid;
  logic [63:0]  env_position;
  logic [31:0]  env_llid;
  logic [31:0]  env_length;
  logic [63:0]  env_deadline;
  logic [1:0]   env_abort;
  logic [1:0]   blk_valid;
  logic [131:0] blk_data;
  logic [1:0]   blk_error;
  logic [1:0]   blk_last;
  logic [1:0]   head_grant_valid;
  logic [63:0]  head_grant_start;
  logic [1:0]   cnt_no_grant;
  logic [2*mcrs_pkg::GRANTS_MISSED_BITS-1:0] cnt_grants_missed;
  logic [1:0]   cnt_grants_dropped;
  logic [15:0]  grant_level;

  mcrs_grant_check u_grant_check (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_llid({in_block[121:106], in_block[55:40]}),
    .in_time_base(in_time_base),
    .in_grant_valid(in_grant_valid),
    .in_grant_channel(in_grant_channel),
    .in_grant_llid(in_grant_llid),
    .in_grant_start(in_grant_start),
    .in_grant_length(in_grant_length),
    .hdr_valid(hdr_valid),
    .tag_valid(tag_valid),
    .tag_error(tag_error),
    .tag_last(tag_last),
    .tag_close(tag_close),
    .tag_block(tag_block),
    .window(window),
    .rx_delay(rx_delay),
    .env_valid(env_valid),
    .env_position(env_position),
    .env_llid(env_llid),
    .env_length(env_length),
    .env_deadline(env_deadline),
    .env_abort(env_abort),
    .blk_valid(blk_valid),
    .blk_data(blk_data),
    .blk_error(blk_error),
    .blk_last(blk_last),
    .head_grant_valid(head_grant_valid),
    .head_grant_start(head_grant_start),
    .cnt_no_grant(cnt_no_grant),
    .cnt_grants_missed(cnt_grants_missed),
    .cnt_grants_dropped(cnt_grants_dropped),
    .grant_level(grant_level)
  );

  // Tracker
  logic [1:0]              write_valid;
  logic [17:0]             write_address;
  logic [3:0]              write_claim;
  logic                    egress_ready;
  logic                    release_valid;
  logic                    release_channel;
  logic [INDEX_BITS-1:0]   release_index;
  logic [15:0]             release_llid;
  logic [15:0]             release_length;
  logic [9:0]              release_pending;
  logic                    release_follow;
  logic [1:0]              write_event;
  logic [1:0]              open_valid;
  logic [2*INDEX_BITS-1:0] open_index;
  logic                    free_valid;
  logic [INDEX_BITS-1:0]   free_index;
  logic [3:0]              read_count;
  logic [1:0]              cnt_no_entry;
  logic [1:0]              cnt_closed;
  logic [1:0]              cnt_accepted;
  logic [4:0]              tracker_level;

  mcrs_tracker #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_tracker (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .time_base(in_time_base),
    .env_valid(env_valid),
    .env_position(env_position),
    .env_llid(env_llid),
    .env_length(env_length),
    .env_deadline(env_deadline),
    .env_abort(env_abort),
    .blk_valid(blk_valid),
    .blk_last(blk_last),
    .head_grant_valid(head_grant_valid),
    .head_grant_start(head_grant_start),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_claim(write_claim),
    .egress_ready(egress_ready),
    .release_valid(release_valid),
    .release_channel(release_channel),
    .release_index(release_index),
    .release_llid(release_llid),
    .release_length(release_length),
    .release_pending(release_pending),
    .release_follow(release_follow),
    .write_event(write_event),
    .open_valid(open_valid),
    .open_index(open_index),
    .free_valid(free_valid),
    .free_index(free_index),
    .read_count(read_count),
    .cnt_no_entry(cnt_no_entry),
    .cnt_closed(cnt_closed),
    .cnt_accepted(cnt_accepted),
    .tracker_level(tracker_level)
  );

  // Buffer
  logic [3:0]   bank_read;
  logic [31:0]  bank_address;
  logic [271:0] bank_data;

  mcrs_buffer u_buffer (
    .clk(clk),
    .rst_n(port_rst_n),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_block(blk_data),
    .write_error(blk_error),
    .read_valid(bank_read),
    .read_address(bank_address),
    .read_data(bank_data)
  );

  // Egress
  mcrs_egress #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_egress (
    .clk(clk),
    .rst_n(port_rst_n),
    .release_valid(release_valid),
    .release_channel(release_channel),
    .release_index(release_index),
    .release_llid(release_llid),
    .release_length(release_length),
    .release_pending(release_pending),
    .release_follow(release_follow),
    .ready(egress_ready),
    .write_event(write_event),
    .open_valid(open_valid),
    .open_index(open_index),
    .write_claim(write_claim),
    .free_valid(free_valid),
    .free_index(free_index),
    .read_count(read_count),
    .bank_read(bank_read),
    .bank_address(bank_address),
    .bank_data(bank_data),
    .credit_return(in_credit),
    .eg_valid(eg_valid),
    .eg_block(eg_block),
    .eg_llid(eg_llid),
    .eg_first(eg_first),
    .eg_last(eg_last),
    .eg_error(eg_error),
    .eg_complete(eg_complete)
  );

  // Port registers
  mcrs_port_regs u_port_regs (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .reg_valid(in_reg_valid),
    .reg_write(in_reg_write),
    .reg_addr(in_reg_addr),
    .reg_wdata(in_reg_wdata),
    .reg_strb(in_reg_strb),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .cnt_hdr_errors(hdr_error),
    .cnt_no_grant(cnt_no_grant),
    .cnt_no_entry(cnt_no_entry),
    .cnt_grants_missed(cnt_grants_missed),
    .cnt_grants_dropped(cnt_grants_dropped),
    .cnt_closed(cnt_closed),
    .cnt_accepted(cnt_accepted),
    .grant_level(grant_level),
    .tracker_level(tracker_level),
    .window(window),
    .rx_delay(rx_delay)
  );

  // Chains are stitched after synthesis.
  assign scan_out = 4'b0;

endmodule
