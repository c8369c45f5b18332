// Envelope parser of one channel.
// In the hunt state it checks every block for a good envelope header (type, CRC-8, length, no decoder
// error) and drops the rest. A good header opens an envelope, and the following blocks are tagged as its
// data until the length runs out. A burst-start closes an open envelope before its block is parsed.
module mcrs_parser
  import mcrs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [65:0] in_block,
  input  logic        in_burst_start,
  input  logic        in_uncorrectable,
  output logic        hdr_valid,
  output logic        hdr_error,
  output logic        tag_valid,
  output logic        tag_error,
  output logic        tag_last,
  output logic        tag_close,
  output logic [65:0] tag_block
);

  // CRC-8 columns
  // The CRC starts from zero, so it is linear in the data. Each CRC bit is the parity of the data bits
  // whose unit-vector CRC has that bit set, which gives a balanced XOR tree of at most 56 inputs.
  function automatic logic [7:0] crc_of_unit(input int unsigned position);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      feedback = crc[7] ^ (i == int'(position));
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [7:0][55:0] crc_columns();
    logic [7:0][55:0] columns;
    logic [7:0] crc;
    columns = '0;
    for (int unsigned i = 0; i < 56; i++) begin
      crc = crc_of_unit(i);
      for (int j = 0; j < 8; j++) begin
        columns[j][i] = crc[j];
      end
    end
    return columns;
  endfunction

  localparam logic [7:0][55:0] CRC_COLUMNS = crc_columns();

  logic [7:0] crc;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      crc[j] = ^(in_block[63:8] & CRC_COLUMNS[j]);
    end
  end

  // Header check
  logic header_type;
  logic header_good;

  assign header_type = (in_block[65:64] == SYNC_CONTROL) && (in_block[63:56] == HEADER_TYPE);
  assign header_good = header_type && (crc == in_block[7:0]) && (in_block[39:24] != 16'd0) && !in_uncorrectable;

  // Envelope state
  logic        open;
  logic [15:0] remaining;
  logic        hunt;
  logic        data_block;

  assign hunt = !open || in_burst_start;
  assign data_block = in_valid && !hunt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      remaining <= 16'd0;
    end else if (in_valid) begin
      if (hunt) begin
        open <= header_good;
        remaining <= in_block[39:24];
      end else begin
        open <= (remaining != 16'd1);
        remaining <= remaining - 16'd1;
      end
    end
  end

  // Tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      hdr_error <= 1'b0;
      tag_valid <= 1'b0;
      tag_last <= 1'b0;
      tag_close <= 1'b0;
    end else begin
      hdr_valid <= in_valid && hunt && header_good;
      hdr_error <= in_valid && hunt && header_type && !header_good;
      tag_valid <= data_block;
      tag_last <= data_block && (remaining == 16'd1);
      tag_close <= in_valid && open && in_burst_start;
    end
  end

  // Block register
  // Loaded for every valid block and qualified by the tags, so it needs no reset.
  logic block_clk;

  mcrs_clock_gate u_block_gate (
    .clk(clk),
    .enable(in_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    tag_block <= in_block;
    tag_error <= in_uncorrectable;
  end

  // Reset seen, for the checks
  // Simulation can start every register at a random value, so the checks
  // wait until a reset has been held for 16 cycles.
  logic [4:0] reset_cycles = 5'd0;
  logic reset_seen;

  always @(posedge clk) begin
    if (!reset_seen) begin
      reset_cycles <= rst_n ? 5'd0 : reset_cycles + 5'd1;
    end
  end

  assign reset_seen = reset_cycles[4];

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !open || (remaining != 16'd0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(tag_valid && (hdr_valid || hdr_error || tag_close)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(hdr_valid && hdr_error));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !tag_last || tag_valid);

endmodule
