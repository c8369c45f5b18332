// Reorder buffer of one port: four banks of 256 x 68 bits, each two 256x34 SRAMs side by side.
// Channel c owns banks 2c and 2c+1, and entry p of its half sits in bank 2c + p[0] at row p[8:1].
// Every bank pin comes from a register, and a write takes its bank over any read in the same cycle.
module mcrs_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   write_valid,
  input  logic [17:0]  write_address,
  input  logic [131:0] write_block,
  input  logic [1:0]   write_error,

  input  logic [3:0]   read_valid,
  input  logic [31:0]  read_address,
  output logic [271:0] read_data
);

  logic [1:0][8:0]  write_entry;
  logic [1:0][65:0] block_in;
  logic [3:0][7:0]  read_row;

  assign write_entry = write_address;
  assign block_in = write_block;
  assign read_row = read_address;

  // Write data, shared by the two banks of a half. The spare bit of each entry is written as zero.
  logic [1:0][66:0] write_word;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (write_valid[c]) begin
        write_word[c] <= {write_error[c], block_in[c]};
      end
    end
  end

  // Bank arbitration
  logic [3:0]      bank_enable;
  logic [3:0]      bank_write;
  logic [3:0][7:0] bank_row;
  logic [3:0]      write_here;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_here[b] = write_valid[b / 2] && write_entry[b / 2][0] == 1'(b % 2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= write_here | read_valid;
      bank_write <= write_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (write_here[b]) begin
        bank_row[b] <= write_entry[b / 2][8:1];
      end else if (read_valid[b]) begin
        bank_row[b] <= read_row[b];
      end
    end
  end

  // Banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [67:0] word;

    mcrs_sram_256x34 u_low (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .address(bank_row[b]),
      .write_data(write_word[b / 2][33:0]),
      .read_data(word[33:0])
    );

    mcrs_sram_256x34 u_high (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .address(bank_row[b]),
      .write_data({1'b0, write_word[b / 2][66:34]}),
      .read_data(word[67:34])
    );

    assign read_data[68*b +: 68] = word;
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
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((write_here & read_valid) == '0);
    end
  end

endmodule
