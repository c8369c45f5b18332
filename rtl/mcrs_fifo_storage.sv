// Flop storage of a small FIFO, one clock gate per entry; the user reads it with its own select
module mcrs_fifo_storage #(
  parameter int unsigned DEPTH = 6,
  parameter int unsigned WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [DEPTH-1:0]            write_select,
  input  logic [WIDTH-1:0]            write_data,
  output logic [DEPTH-1:0][WIDTH-1:0] entries
);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry;

    mcrs_clock_gate u_gate (
      .clk(clk),
      .enable(write_select[i] | !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entries[i] = entry;
  end

endmodule
