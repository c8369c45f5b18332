// A top netlist that places only seven partitions: u_port7 is missing
module mcrs_top (clk);
  input clk;

  mcrs_port u_port0 (.clk(clk));
  mcrs_port u_port1 (.clk(clk));
  mcrs_port u_port2 (.clk(clk));
  mcrs_port u_port3 (.clk(clk));
  mcrs_port u_port4 (.clk(clk));
  mcrs_port u_port5 (.clk(clk));
  mcrs_port u_port6 (.clk(clk));
endmodule
