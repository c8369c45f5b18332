// Egress of one port. It takes one released envelope at a time and streams it cut-through, up to two
// blocks a cycle, reading two consecutive entries of the channel's buffer half and sending fillers
// once the envelope is finished and every written block has gone. A transfer is issued only with a
// credit. Its SRAM read takes two cycles, and the data go straight into the partition output register.
module mcrs_egress #(
  parameter int unsigned TRACKER_DEPTH = 24,
  localparam int unsigned INDEX_BITS = $clog2(TRACKER_DEPTH)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    release_valid,
  input  logic                    release_channel,
  input  logic [INDEX_BITS-1:0]   release_index,
  input  logic [15:0]             release_llid,
  input  logic [15:0]             release_length,
  input  logic [9:0]              release_pending,
  input  logic                    release_follow,
  output logic                    ready,

  input  logic [1:0]              write_event,
  input  logic [1:0]              open_valid,
  input  logic [2*INDEX_BITS-1:0] open_index,
  input  logic [3:0]              write_claim,
  output logic                    free_valid,
  output logic [INDEX_BITS-1:0]   free_index,
  output logic [3:0]              read_count,

  output logic [3:0]              bank_read,
  output logic [31:0]             bank_address,
  input  logic [271:0]            bank_data,

  input  logic                    credit_return,
  output logic [1:0]              eg_valid,
  output logic [131:0]            eg_block,
  output logic [15:0]             eg_llid,
  output logic                    eg_first,
  output logic [1:0]              eg_last,
  output logic [1:0]              eg_error,
  output logic                    eg_complete
);

  localparam logic [2:0] CREDITS = 3'(mcrs_pkg::EGRESS_CREDITS);

  logic [1:0][INDEX_BITS-1:0] open_entry;
  logic [3:0][67:0]           entry;

  assign open_entry = open_index;
  assign entry = bank_data;

  // Active envelope
  logic                  active;
  logic                  channel;
  logic [INDEX_BITS-1:0] index;
  logic [15:0]           llid;
  logic [15:0]           remaining;
  logic [9:0]            pending;
  logic                  follow;
  logic                  first;
  logic [2:0]            credits;
  logic [1:0][8:0]       read_pointer;

  assign ready = !active;

  // Issue
  logic       arrived;
  logic       more;
  logic       have_one;
  logic       have_two;
  logic       two_left;
  logic [8:0] pointer;
  logic [1:0] near_bank;
  logic [1:0] far_bank;
  logic       can_send;
  logic       read0;
  logic       read1;
  logic       fill0;
  logic       fill1;
  logic       lane0;
  logic       lane1;
  logic       last0;
  logic       last1;
  logic [1:0] read_total;

  // Blocks written in this cycle count already, since their reads reach the bank a cycle later.
  assign arrived = follow && write_event[channel];
  assign more = follow && open_valid[channel];
  assign have_one = pending != '0 || arrived;
  assign have_two = pending[9:1] != '0 || (pending[0] && arrived);
  assign two_left = remaining[15:1] != '0;

  assign pointer = read_pointer[channel];
  assign near_bank = {channel, pointer[0]};
  assign far_bank = {channel, !pointer[0]};
  // A credit returned in this cycle can be spent at once. The receive FIFO then covers the whole
  // six-cycle credit loop, although a credit is taken when the SRAM read is issued.
  assign can_send = active && (credits != '0 || credit_return);

  assign read0 = can_send && have_one && !write_claim[near_bank];
  assign fill0 = can_send && !have_one && !more;
  assign lane0 = read0 || fill0;
  assign read1 = read0 && two_left && have_two && !write_claim[far_bank];
  assign fill1 = lane0 && two_left && !more && (fill0 || (read0 && !have_two));
  assign lane1 = read1 || fill1;
  assign last0 = lane0 && remaining == 16'd1;
  assign last1 = lane1 && remaining == 16'd2;
  assign read_total = 2'(read0) + 2'(read1);

  // Bank reads
  // Entry p of a half sits in bank p[0] at row p[8:1], so the even bank is one row ahead when a read
  // starts on an odd entry.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      bank_address[16*c +: 8] = read_pointer[c][8:1] + 8'(read_pointer[c][0]);
      bank_address[16*c+8 +: 8] = read_pointer[c][8:1];
    end
    bank_read = '0;
    bank_read[near_bank] = read0;
    bank_read[far_bank] = read1;
  end

  assign read_count = channel ? {read_total, 2'b00} : {2'b00, read_total};

  // Envelope state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      credits <= CREDITS;
      read_pointer <= '0;
      free_valid <= 1'b0;
    end else begin
      credits <= credits - 3'(lane0) + 3'(credit_return);
      read_pointer[channel] <= pointer + 9'(read_total);
      free_valid <= last0 || last1;
      if (release_valid) begin
        active <= 1'b1;
      end else if (last0 || last1) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      channel <= release_channel;
      index <= release_index;
      llid <= release_llid;
      remaining <= release_length;
      pending <= release_pending;
      follow <= release_follow;
      first <= 1'b1;
    end else begin
      remaining <= remaining - 16'(lane0) - 16'(lane1);
      pending <= pending + 10'(arrived) - 10'(read_total);
      follow <= more && open_entry[channel] == index;
      first <= first && !lane0;
    end
    free_index <= index;
  end

  // Read pipeline: bank access, then bank data
  logic [1:0]  access_valid;
  logic [1:0]  access_filler;
  logic [1:0]  access_last;
  logic        access_first;
  logic        access_complete;
  logic        access_channel;
  logic        access_odd;
  logic [15:0] access_llid;
  logic [1:0]  data_valid;
  logic [1:0]  data_filler;
  logic [1:0]  data_last;
  logic        data_first;
  logic        data_complete;
  logic        data_channel;
  logic        data_odd;
  logic [15:0] data_llid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= '0;
      data_valid <= '0;
    end else begin
      access_valid <= {lane1, lane0};
      data_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_filler <= {fill1, fill0};
    access_last <= {last1, last0};
    access_first <= first;
    access_complete <= active && !more;
    access_channel <= channel;
    access_odd <= pointer[0];
    access_llid <= llid;
    data_filler <= access_filler;
    data_last <= access_last;
    data_first <= access_first;
    data_complete <= access_complete;
    data_channel <= access_channel;
    data_odd <= access_odd;
    data_llid <= access_llid;
  end

  // Output register
  logic [1:0][67:0] lane_entry;
  logic [1:0][65:0] lane_block;

  always_comb begin
    lane_entry[0] = entry[{data_channel, data_odd}];
    lane_entry[1] = entry[{data_channel, !data_odd}];
    for (int l = 0; l < 2; l++) begin
      lane_block[l] = data_filler[l] ? '0 : lane_entry[l][65:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= '0;
      eg_first <= 1'b0;
      eg_last <= '0;
      eg_error <= '0;
      eg_complete <= 1'b0;
    end else begin
      eg_valid <= data_valid;
      eg_first <= data_valid[0] && data_first;
      eg_last <= data_valid & data_last;
      eg_error[0] <= data_valid[0] && (data_filler[0] || lane_entry[0][66]);
      eg_error[1] <= data_valid[1] && (data_filler[1] || lane_entry[1][66]);
      eg_complete <= data_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid[0]) begin
      eg_block[65:0] <= lane_block[0];
      eg_llid <= data_llid;
    end
    if (data_valid[1]) begin
      eg_block[131:66] <= lane_block[1];
    end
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
      assert (!release_valid || !active);
      assert (credits <= CREDITS);
      assert (credits + 3'(credit_return) <= CREDITS);
      assert (!lane0 || credits != '0 || credit_return);
      assert (!lane1 || lane0);
      assert (!active || remaining != '0);
      assert (10'(read_total) <= pending + 10'(arrived));
      assert (!(fill0 || fill1) || !more);
    end
  end

endmodule
