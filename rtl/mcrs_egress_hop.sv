// Egress pipeline register at one spine column, with the credit register of the return path
module mcrs_egress_hop #(
  parameter int unsigned WIDTH = 155
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_entry,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_entry,
  input  logic             credit_in,
  output logic             credit_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      credit_out <= 1'b0;
    end else begin
      out_valid <= in_valid;
      credit_out <= credit_in;
    end
  end

  always_ff @(posedge clk) begin
    out_entry <= in_entry;
  end

endmodule
