// Design constants shared by both levels
package mcrs_pkg;

  // Time base, in envelope quanta
  localparam int unsigned MIN_LEAD = 64;
  localparam int unsigned GUARD = 4;

  // Envelope header block
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;
  localparam logic [7:0] HEADER_TYPE = 8'hE1;

  // Storage sizes
  localparam int unsigned GRANT_QUEUE = 128;
  localparam int unsigned GRANT_PREFETCH = 4;
  localparam int unsigned GRANTS_MISSED_BITS = $clog2(GRANT_PREFETCH);
  localparam int unsigned HALF_BLOCKS = 512;

  // Egress credit loop between a port and its merge receive FIFO
  localparam int unsigned EGRESS_CREDITS = 6;

  // Identification register
  localparam logic [31:0] DESIGN_ID = 32'h4D43_5253;

endpackage
