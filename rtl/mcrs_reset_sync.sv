// Reset synchronizer. Scan flops in this kit have no asynchronous reset, so the
// pin is sampled like any other asynchronous input and the output is a
// synchronous, active-low reset that the clock must be running to assert.
module mcrs_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  mcrs_sync u_sync (
    .clk(clk),
    .data_in(rst_async_n),
    .data_out(rst_sync_n)
  );

endmodule
