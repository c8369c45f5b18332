// Grant, time-base and core-reset distribution to the eight ports.
// Every signal passes a west register at the edge and then a spine register at each column, which
// serves ports k and k+4. The partition input register follows, so the time base, a grant and the
// end of reset reach every port in the same cycle.
module mcrs_distributor (
  input  logic             clk,
  input  logic             core_rst_n,

  // MPCP engine
  input  logic [31:0]      mpcp_time,
  input  logic             mpcp_grant_valid,
  input  logic [2:0]       mpcp_grant_port,
  input  logic             mpcp_grant_channel,
  input  logic [15:0]      mpcp_grant_llid,
  input  logic [31:0]      mpcp_grant_start,
  input  logic [15:0]      mpcp_grant_length,

  // West strip reset
  output logic             west_rst_n,

  // Spine column k
  output logic [3:0]       column_rst_n,
  output logic [3:0][31:0] time_base,
  output logic [7:0]       grant_valid,
  output logic [3:0]       grant_channel,
  output logic [3:0][15:0] grant_llid,
  output logic [3:0][31:0] grant_start,
  output logic [3:0][15:0] grant_length
);

  logic [31:0] west_time;
  logic west_grant_valid;
  logic [2:0] west_grant_port;
  logic west_grant_channel;
  logic [15:0] west_grant_llid;
  logic [31:0] west_grant_start;
  logic [15:0] west_grant_length;

  // West register
  always_ff @(posedge clk) begin
    west_rst_n <= core_rst_n;
    if (!core_rst_n) begin
      west_grant_valid <= 1'b0;
    end else begin
      west_grant_valid <= mpcp_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_time <= mpcp_time;
    west_grant_port <= mpcp_grant_port;
    west_grant_channel <= mpcp_grant_channel;
    west_grant_llid <= mpcp_grant_llid;
    west_grant_start <= mpcp_grant_start;
    west_grant_length <= mpcp_grant_length;
  end

  // Spine registers. The four columns hold equal copies, which are kept apart on purpose: each copy
  // sits at its own column so that no net crosses the spine twice in one cycle.
  for (genvar k = 0; k < 4; k++) begin : g_column
    (* keep *)
    always_ff @(posedge clk) begin
      column_rst_n[k] <= west_rst_n;
      if (!west_rst_n) begin
        grant_valid[k] <= 1'b0;
        grant_valid[k+4] <= 1'b0;
      end else begin
        grant_valid[k] <= west_grant_valid && west_grant_port == 3'(k);
        grant_valid[k+4] <= west_grant_valid && west_grant_port == 3'(k + 4);
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      time_base[k] <= west_time;
      grant_channel[k] <= west_grant_channel;
      grant_llid[k] <= west_grant_llid;
      grant_start[k] <= west_grant_start;
      grant_length[k] <= west_grant_length;
    end
  end

endmodule
