// Egress merge of one stream, ports k and k+4 at spine column k. Each port's transfers land in a
// receive FIFO that returns a credit to the port as each entry leaves, and the merge sends them east
// under credits from the stream's east FIFO, whole envelopes from one port at a time. At an envelope
// boundary it prefers a port whose head envelope is complete (its last transfer already received, or
// the port's completion flag high), and alternates when both or neither are.
module mcrs_egress_merge #(
  parameter int unsigned EAST_CREDITS = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Ports k (index 0) and k+4 (index 1)
  input  logic [1:0][1:0]     port_valid,
  input  logic [1:0][131:0]   port_block,
  input  logic [1:0][15:0]    port_llid,
  input  logic [1:0]          port_first,
  input  logic [1:0][1:0]     port_last,
  input  logic [1:0][1:0]     port_error,
  input  logic [1:0]          port_complete,
  output logic [1:0]          port_credit,

  // Toward the east strip: {source, llid, first, lane 1 valid, last, error, blocks}
  output logic                out_valid,
  output logic [154:0]        out_entry,
  input  logic                east_credit
);

  localparam int unsigned DEPTH = mcrs_pkg::EGRESS_CREDITS;
  localparam int unsigned COUNT_BITS = $clog2(DEPTH + 1);
  localparam int unsigned CREDIT_BITS = $clog2(EAST_CREDITS + 1);
  localparam int unsigned TRANSFER_BITS = 154;
  localparam int unsigned LAST_LSB = 134;
  localparam int unsigned LANE1 = 136;
  localparam int unsigned FIRST = 137;
  localparam logic [1:0] NEXT_WAIT = 2'd2;

  logic [1:0][DEPTH-1:0] write_pointer;
  logic [1:0][DEPTH-1:0] read_pointer;
  logic [1:0][COUNT_BITS-1:0] count;
  logic [1:0][COUNT_BITS-1:0] ends_count;
  logic [1:0] sending_complete;
  logic [1:0] push;
  logic [1:0] pop;
  logic [1:0] push_ends;
  logic [1:0] pop_ends;
  logic [1:0] head_valid;
  logic [1:0] head_complete;
  logic [1:0] head_first;
  logic [1:0] head_ends;
  logic [2*DEPTH-1:0][TRANSFER_BITS-1:0] offered;
  logic [TRANSFER_BITS-1:0] selected;
  logic [CREDIT_BITS-1:0] east_count;
  logic locked;
  logic current_source;
  logic [1:0] next_wait;
  logic hold_for_next;
  logic source;
  logic send;
  logic credit_ok;

  // Receive FIFOs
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

  for (genvar s = 0; s < 2; s++) begin : g_receive
    logic [DEPTH-1:0][TRANSFER_BITS-1:0] entries;
    logic [DEPTH-1:0][3:0] flags;
    logic [3:0] head_flags;

    assign push[s] = port_valid[s][0];
    assign push_ends[s] = push[s] && port_last[s] != '0;
    assign pop_ends[s] = pop[s] && head_ends[s];

    mcrs_fifo_storage #(
      .DEPTH(DEPTH),
      .WIDTH(TRANSFER_BITS)
    ) u_storage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write_select(write_pointer[s] & {DEPTH{push[s]}}),
      .write_data({port_llid[s], port_first[s], port_valid[s][1], port_last[s], port_error[s],
                   port_block[s]}),
      .entries(entries)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[s] <= DEPTH'(1);
        read_pointer[s] <= DEPTH'(1);
        count[s] <= '0;
        ends_count[s] <= '0;
        sending_complete[s] <= 1'b0;
      end else begin
        if (push[s]) begin
          write_pointer[s] <= {write_pointer[s][DEPTH-2:0], write_pointer[s][DEPTH-1]};
        end
        if (pop[s]) begin
          read_pointer[s] <= {read_pointer[s][DEPTH-2:0], read_pointer[s][DEPTH-1]};
        end
        count[s] <= count[s] + COUNT_BITS'(push[s]) - COUNT_BITS'(pop[s]);
        ends_count[s] <= ends_count[s] + COUNT_BITS'(push_ends[s]) - COUNT_BITS'(pop_ends[s]);
        sending_complete[s] <= port_complete[s];
      end
    end

    // Head flags {first, lane 1 valid, last}, and every entry offered to the output
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign flags[i] = {4{read_pointer[s][i]}}
                      & {entries[i][FIRST], entries[i][LANE1], entries[i][LAST_LSB+:2]};
      assign offered[s*DEPTH+i] = entries[i]
                                & {TRANSFER_BITS{read_pointer[s][i] && source == 1'(s)}};
    end

    always_comb begin
      head_flags = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_flags = head_flags | flags[i];
      end
    end

    // The first end in the FIFO is the head envelope's. Without one, the port is still sending
    // that envelope, and its latest completion flag, registered with the data, belongs to it.
    assign head_valid[s] = count[s] != '0;
    assign head_complete[s] = ends_count[s] != '0 || sending_complete[s];
    assign head_first[s] = head_flags[3];
    assign head_ends[s] = head_flags[0] | (head_flags[2] & head_flags[1]);

    // Checks
    always @(posedge clk) begin
      if (rst_n && reset_seen) begin
        receive_overflow: assert (!(push[s] && count[s] == COUNT_BITS'(DEPTH)));
        receive_underflow: assert (!(pop[s] && count[s] == '0));
        ends_within_count: assert (ends_count[s] <= count[s]);
      end
    end
  end

  // Source choice
  always_comb begin
    if (locked) begin
      source = current_source;
    end else if (head_valid == 2'b11) begin
      if (head_complete[0] != head_complete[1]) begin
        source = head_complete[1];
      end else begin
        source = !current_source;
      end
    end else begin
      source = head_valid[1];
    end
  end

  // A port's next envelope reaches its FIFO a cycle or two after the merge has taken the last
  // transfer of the one before, because egress takes a release only once that last transfer has
  // gone. For that long we do not start a still-arriving envelope of the other port, which would
  // hold the stream for its whole arrival time even if the next envelope here is complete.
  assign hold_for_next = !locked && next_wait != '0 && !head_valid[current_source]
                         && !head_complete[!current_source];

  assign credit_ok = east_count != '0 || east_credit;
  assign send = credit_ok && head_valid[source] && !hold_for_next;
  assign pop[0] = send && !source;
  assign pop[1] = send && source;

  // Envelope lock and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      current_source <= 1'b1;
      next_wait <= '0;
      east_count <= CREDIT_BITS'(EAST_CREDITS);
      port_credit <= 2'b00;
      out_valid <= 1'b0;
    end else begin
      if (send) begin
        locked <= !head_ends[source];
        current_source <= source;
      end
      if (send && head_ends[source]) begin
        next_wait <= NEXT_WAIT;
      end else if (next_wait != '0) begin
        next_wait <= next_wait - 1'b1;
      end
      east_count <= east_count - CREDIT_BITS'(send) + CREDIT_BITS'(east_credit);
      port_credit <= pop;
      out_valid <= send;
    end
  end

  // Output register, read straight from the chosen entry
  always_comb begin
    selected = '0;
    for (int i = 0; i < 2 * DEPTH; i++) begin
      selected = selected | offered[i];
    end
  end

  always_ff @(posedge clk) begin
    out_entry <= {source, selected};
  end

  // Checks
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      starts_on_first: assert (!(send && !locked && !head_first[source]));
      no_first_inside: assert (!(send && locked && head_first[source]));
      east_credit_limit: assert (!(east_credit && !send && east_count == CREDIT_BITS'(EAST_CREDITS)));
    end
  end

endmodule
