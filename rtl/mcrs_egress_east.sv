// East strip stage of one egress stream: a FIFO sized to the stream's credit round trip and the
// output register. Only the output register follows the raw eg_ready, which arrives late in the
// cycle, so the FIFO learns of a move one cycle later from a registered copy and reads one entry
// further ahead in that cycle. Every transfer is written to the FIFO, and the output register
// takes it straight from the input when nothing older is waiting.
// The output register loads through an enable multiplexer rather than a clock gate: a gate's
// enable would have to settle before the gate's own early clock, which the raw eg_ready, 612 ps
// into the cycle, cannot do. Each output bit's next value is formed twice ahead of eg_ready, once
// for eg_ready high and once for it low, and eg_ready only selects between the two at the
// register's input (mcrs_ready_select): its path is then its fanout and one gate, where a load
// enable built from it put two gates before the fanout and two after (232 ps at SS against 150
// to 190 ps of room).
module mcrs_egress_east #(
  parameter int unsigned DEPTH = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // From the merge: {source, llid, first, lane 1 valid, last, error, blocks}
  input  logic          in_valid,
  input  logic [154:0]  in_entry,
  output logic          credit,

  // Egress pins of the stream
  input  logic          eg_ready,
  output logic [1:0]    eg_valid,
  output logic [131:0]  eg_block,
  output logic [15:0]   eg_llid,
  output logic          eg_first,
  output logic [1:0]    eg_last,
  output logic [1:0]    eg_error,
  output logic          eg_source
);

  localparam int unsigned ENTRY_BITS = 155;
  localparam int unsigned COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] read_select;
  logic [COUNT_BITS-1:0] count;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entries;
  logic [ENTRY_BITS-1:0] candidate;
  logic candidate_valid;
  logic stored;
  logic consumed;
  logic ready_q;
  logic candidate_valid_q;
  logic output_empty_q;
  logic load_waiting;
  logic enable_ready;
  logic enable_waiting;
  logic [1:0] valid_next;
  logic [1:0] valid_ready;
  logic [1:0] valid_waiting;
  logic [5:0] control;
  logic [5:0] control_next;
  logic [5:0] control_ready;
  logic [5:0] control_waiting;
  logic [147:0] data;
  logic [147:0] data_next;
  logic [147:0] data_ready;
  logic [147:0] data_waiting;
  logic [155:0] output_next;

  // Move at the last edge, from registered copies
  assign consumed = candidate_valid_q && (ready_q || output_empty_q);

  // FIFO
  mcrs_fifo_storage #(
    .DEPTH(DEPTH),
    .WIDTH(ENTRY_BITS)
  ) u_storage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_select(write_pointer & {DEPTH{in_valid}}),
    .write_data(in_entry),
    .entries(entries)
  );

  assign read_select = consumed ? {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]} : read_pointer;

  assign stored = count > COUNT_BITS'(consumed);
  assign candidate_valid = stored || in_valid;

  // Oldest waiting entry, or the input when none waits
  always_comb begin
    candidate = in_entry & {ENTRY_BITS{!stored}};
    for (int i = 0; i < DEPTH; i++) begin
      candidate = candidate | (entries[i] & {ENTRY_BITS{stored && read_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
      credit <= 1'b0;
      candidate_valid_q <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      read_pointer <= read_select;
      count <= count + COUNT_BITS'(in_valid) - COUNT_BITS'(consumed);
      credit <= consumed;
      candidate_valid_q <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= eg_ready;
    output_empty_q <= !eg_valid[0];
  end

  // Output register, loaded on the raw eg_ready
  // It loads with eg_ready high or while it holds nothing (eg_valid[0] low): eg_valid takes the
  // candidate's valid bits, and the other outputs take a new entry only with a valid one. The
  // next values below are those with eg_ready high (*_ready) and low (*_waiting), from registers
  // and the FIFO only, and mcrs_ready_select picks one of them.
  assign load_waiting = !eg_valid[0];
  assign enable_ready = candidate_valid;
  assign enable_waiting = load_waiting && candidate_valid;

  assign valid_next = {candidate_valid && candidate[136], candidate_valid};
  assign valid_ready = rst_n ? valid_next : 2'b00;
  assign valid_waiting = !rst_n ? 2'b00 : load_waiting ? valid_next : eg_valid;

  assign control = {eg_source, eg_first, eg_last, eg_error};
  assign control_next = {candidate[154], candidate[137], candidate[135:134], candidate[133:132]};
  assign control_ready = !rst_n ? 6'd0 : enable_ready ? control_next : control;
  assign control_waiting = !rst_n ? 6'd0 : enable_waiting ? control_next : control;

  assign data = {eg_llid, eg_block};
  assign data_next = {candidate[153:138], candidate[131:0]};
  assign data_ready = enable_ready ? data_next : data;
  assign data_waiting = enable_waiting ? data_next : data;

  mcrs_ready_select #(
    .WIDTH(156)
  ) u_select (
    .ready(eg_ready),
    .when_ready({valid_ready, control_ready, data_ready}),
    .when_waiting({valid_waiting, control_waiting, data_waiting}),
    .selected(output_next)
  );

  always_ff @(posedge clk) begin
    {eg_valid, eg_source, eg_first, eg_last, eg_error, eg_llid, eg_block} <= output_next;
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
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      no_overflow: assert (!(in_valid && !consumed && count == COUNT_BITS'(DEPTH)));
      no_underflow: assert (!(consumed && count == '0));
      lane1_with_lane0: assert (!(eg_valid[1] && !eg_valid[0]));
    end
  end

endmodule
