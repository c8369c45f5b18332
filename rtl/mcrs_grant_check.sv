// Grant tables and header checks of both channels of a port.
// Grant writes are checked in one cycle and written in the next into a channel's 128-entry circular queue.
// The four oldest grants sit in prefetch registers and the next one in a head register that mirrors the oldest
// table row, while the read port already shows the row behind it. A good header's LLID and window are checked
// in its stamp cycle, alongside the parser, against every word a prefetch register can hold next, and the
// following cycle takes the oldest grant that fits, retires it with every older one and starts the envelope.
// Blocks take the same two cycles.
module mcrs_grant_check
  import mcrs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   in_valid,
  input  logic [31:0]  in_llid,
  input  logic [31:0]  in_time_base,
  input  logic         in_grant_valid,
  input  logic         in_grant_channel,
  input  logic [15:0]  in_grant_llid,
  input  logic [31:0]  in_grant_start,
  input  logic [15:0]  in_grant_length,
  input  logic [1:0]   hdr_valid,
  input  logic [1:0]   tag_valid,
  input  logic [1:0]   tag_error,
  input  logic [1:0]   tag_last,
  input  logic [1:0]   tag_close,
  input  logic [131:0] tag_block,
  input  logic [15:0]  window,
  input  logic [31:0]  rx_delay,
  output logic [1:0]   env_valid,
  output logic [63:0]  env_position,
  output logic [31:0]  env_llid,
  output logic [31:0]  env_length,
  output logic [63:0]  env_deadline,
  output logic [1:0]   env_abort,
  output logic [1:0]   blk_valid,
  output logic [131:0] blk_data,
  output logic [1:0]   blk_error,
  output logic [1:0]   blk_last,
  output logic [1:0]   head_grant_valid,
  output logic [63:0]  head_grant_start,
  output logic [1:0]   cnt_no_grant,
  output logic [2*GRANTS_MISSED_BITS-1:0] cnt_grants_missed,
  output logic [1:0]   cnt_grants_dropped,
  output logic [15:0]  grant_level
);

  // Sources of a prefetch register's next word: the registers themselves, the table head and the write stage
  localparam int unsigned SLOTS = GRANT_PREFETCH;
  localparam int unsigned SOURCES = SLOTS + 2;
  localparam int unsigned FROM_HEAD = SLOTS;
  localparam int unsigned FROM_WRITE = SLOTS + 1;
  localparam int unsigned SOURCE_BITS = $clog2(SOURCES);
  localparam int unsigned RETIRE_BITS = $clog2(SLOTS + 1);

  // Sign of a + b + c + 1, with the three operands reduced by one carry-save row
  function automatic logic negative_sum(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum_bits;
    logic [31:0] carry_bits;
    logic [31:0] total;
    sum_bits = a ^ b ^ c;
    carry_bits = (a & b) | (a & c) | (b & c);
    total = sum_bits + {carry_bits[30:0], 1'b1};
    return total[31];
  endfunction

  // Written grants of both channels
  logic [1:0][7:0] level;
  logic            write_valid;
  logic            write_channel;
  logic [63:0]     write_word;

  // Grant write checks
  // The order and fill checks are made for both channels and the grant's channel picks the result. A grant
  // is kept when its lead on the time base, taken modulo 2^32, is at least MIN_LEAD and below 2^30.
  logic [1:0]        order_valid;
  logic [1:0][31:0]  order_start;
  logic [1:0]        behind_channel;
  logic [1:0]        full_channel;
  logic              channel;
  logic [31:0]       lead;
  logic              late;
  logic              beyond;
  logic              accept;

  assign channel = in_grant_channel;
  assign lead = in_grant_start - in_time_base;
  assign late = lead < 32'(MIN_LEAD);
  assign beyond = lead[31] || lead[30];
  assign accept = in_grant_valid && !late && !beyond && !behind_channel[channel] && !full_channel[channel];

  // Reset seen, for the checks
  // Simulation can start every register at a random or an unknown value, so the checks wait until rst_n has
  // been low for 16 cycles. A shift register and a sticky flag reach a known 1 from unknown values, where a
  // counter would stay unknown.
  logic [15:0] reset_history = '0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[14:0], !rst_n};
    reset_seen <= reset_seen || (&reset_history);
  end

  for (genvar c = 0; c < 2; c++) begin : g_check
    logic [31:0] order_margin;

    // Start less last start less one, whose sign also drops a start equal to the last one.
    assign order_margin = in_grant_start + ~order_start[c];
    assign behind_channel[c] = order_valid[c] && order_margin[31];
    assign full_channel[c] = (level[c] == 8'(GRANT_QUEUE))
                          || ((level[c] == 8'(GRANT_QUEUE - 1)) && write_valid && (write_channel == c));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      cnt_grants_dropped <= 2'b00;
    end else begin
      write_valid <= accept;
      cnt_grants_dropped <= (in_grant_valid && !accept) ? {channel, !channel} : 2'b00;
    end
  end

  logic write_clk;

  mcrs_clock_gate u_write_gate (
    .clk(clk),
    .enable(in_grant_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_channel <= in_grant_channel;
    write_word <= {in_grant_llid, in_grant_start, in_grant_length};
  end

  // Last accepted grant per channel
  // The last grant is loaded from the write stage one cycle after its check, which keeps the late accept off
  // the enables of its 32 flops. Meanwhile the next check takes the grant straight from the write stage.
  for (genvar c = 0; c < 2; c++) begin : g_last
    logic        recent;
    logic        last_valid;
    logic [31:0] last_start;
    logic [31:0] passed_margin;

    assign recent = write_valid && (write_channel == c);
    assign order_valid[c] = recent || last_valid;
    assign order_start[c] = recent ? write_word[47:16] : last_start;
    assign passed_margin = last_start - in_time_base;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_valid <= 1'b0;
      end else if (recent) begin
        last_valid <= 1'b1;
      end else if (passed_margin[31]) begin
        last_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (recent) begin
        last_start <= write_word[47:16];
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_channel

    // Window offsets
    // Registered from the configuration so that every window check below is a single carry-save compare.
    logic [15:0] delay;
    logic [16:0] plus_offset;
    logic [16:0] minus_offset;
    logic [17:0] late_offset;

    assign delay = rx_delay[16*c +: 16];

    always_ff @(posedge clk) begin
      plus_offset <= 17'(window) - 17'(delay);
      minus_offset <= 17'(window) + 17'(delay);
      late_offset <= 18'(window) + 18'(delay) + 18'(GUARD);
    end

    // Prefetch registers
    logic [SLOTS-1:0]       slot_valid;
    logic [SLOTS-1:0][15:0] slot_llid;
    logic [SLOTS-1:0][31:0] slot_start;
    logic [SLOTS-1:0][15:0] slot_length;
    logic [SLOTS-1:0][63:0] slot_word;

    for (genvar k = 0; k < SLOTS; k++) begin : g_word
      assign slot_word[k] = {slot_llid[k], slot_start[k], slot_length[k]};
    end

    // Queue behind the prefetch registers
    logic        write;
    logic [6:0]  write_pointer;
    logic [6:0]  read_pointer;
    logic [6:0]  read_address;
    logic [6:0]  table_count;
    logic [63:0] read_word;
    logic        bypass_valid;
    logic [63:0] bypass_word;
    logic [63:0] second_word;
    logic [63:0] head_word;
    logic        table_empty;
    logic        table_single;

    assign write = write_valid && (write_channel == c);
    assign second_word = bypass_valid ? bypass_word : read_word;
    assign table_empty = (table_count == 7'd0);
    assign table_single = (table_count == 7'd1);

    // Grant check in the stamp cycle
    // The header is stamped with the time base of its input cycle while the parser checks it. Its LLID and
    // window are checked here against every word that a prefetch register can hold after this edge, and the
    // decision in the next cycle only picks the result that belongs to the word each register took.
    logic [SOURCES-1:0][63:0] candidate;
    logic [SOURCES-1:0]       fits;
    logic [SOURCES-1:0]       fits_stamped;
    logic [31:0]              plus_extended;
    logic [31:0]              minus_extended;

    for (genvar k = 0; k < SLOTS; k++) begin : g_resident
      assign candidate[k] = slot_word[k];
    end
    assign candidate[FROM_HEAD] = head_word;
    assign candidate[FROM_WRITE] = write_word;
    assign plus_extended = {{15{plus_offset[16]}}, plus_offset};
    assign minus_extended = 32'(minus_offset);

    for (genvar j = 0; j < SOURCES; j++) begin : g_candidate
      logic [15:0] llid;
      logic [31:0] start;
      logic        low_negative;
      logic        high_negative;

      assign llid = candidate[j][63:48];
      assign start = candidate[j][47:16];
      assign low_negative = negative_sum(in_time_base, plus_extended, ~start);
      assign high_negative = negative_sum(start, ~in_time_base, minus_extended);
      assign fits[j] = !low_negative && !high_negative && (llid == in_llid[16*c +: 16]);
    end

    // Deadline terms
    // The grant length and the offsets are added here too, so the decision cycle has one add to the start.
    logic [SOURCES-1:0][18:0] extra;
    logic [SOURCES-1:0][18:0] extra_stamped;

    for (genvar j = 0; j < SOURCES; j++) begin : g_extra
      assign extra[j] = 19'(candidate[j][15:0]) + 19'(late_offset);
    end

    logic        stamp_clk;

    mcrs_clock_gate u_stamp_gate (
      .clk(clk),
      .enable(in_valid[c] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      fits_stamped <= fits;
      extra_stamped <= extra;
    end

    // Expiry of the oldest grant
    // Computed one cycle ahead and used only while the same grant is still the oldest. The grant has expired
    // once the present stamp, less window and GUARD, is beyond its start.
    logic expired;

    always_ff @(posedge clk) begin
      expired <= negative_sum(slot_start[0], ~in_time_base, 32'(late_offset));
    end

    // Header decision
    // The header takes the oldest register whose grant fits, and every older grant is retired as skipped.
    logic [SLOTS-1:0][SOURCE_BITS-1:0] source;
    logic [15:0]                       header_llid;
    logic [15:0]                       header_length;
    logic [SLOTS-1:0][31:0]            deadline;
    logic [SLOTS-1:0]                  matched;
    logic [SLOTS-1:0]                  first;
    logic [GRANTS_MISSED_BITS-1:0]     skipped;
    logic                              take;
    logic                              no_match;
    logic                              miss;

    assign header_llid = tag_block[66*c+40 +: 16];
    assign header_length = tag_block[66*c+24 +: 16];

    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      assign matched[k] = slot_valid[k] && fits_stamped[source[k]];
      assign deadline[k] = slot_start[k] + 32'(extra_stamped[source[k]]);
    end

    always_comb begin
      first = '0;
      skipped = '0;
      for (int k = SLOTS - 1; k >= 0; k--) begin
        if (matched[k]) begin
          first = SLOTS'(1) << k;
          skipped = GRANTS_MISSED_BITS'(k);
        end
      end
    end

    assign take = hdr_valid[c] && (|matched);
    assign no_match = hdr_valid[c] && !(|matched);

    // An expiry waits only behind a header that takes a grant, so at most one grant is counted missed by
    // expiry per cycle. A header that takes none does not hold it back.
    logic expiring;

    assign expiring = slot_valid[0] && expired && (source[0] == SOURCE_BITS'(0));
    assign miss = expiring && !take;

    // Refill and bypass
    // The next state is planned for each number of retired grants from early signals, and the decision only
    // picks one plan. The registers left move down, the first free one takes the table head (or the write when
    // the table is empty), and the one after it the write when the table holds a single row.
    logic [SLOTS:0][SLOTS-1:0]                  plan_valid;
    logic [SLOTS:0][SLOTS-1:0][SOURCE_BITS-1:0] plan_source;
    logic [SLOTS:0]                             plan_pop;
    logic [SLOTS:0]                             plan_push;

    for (genvar r = 0; r <= SLOTS; r++) begin : g_plan
      logic [SLOTS-1:0] kept;
      logic [SLOTS-1:0] fill;
      logic [SLOTS-1:0] fill_after;
      logic             first_from_write;
      logic             second_from_write;

      for (genvar k = 0; k < SLOTS; k++) begin : g_move
        if (k + r < SLOTS) begin : g_kept
          assign kept[k] = slot_valid[k + r];
        end else begin : g_free
          assign kept[k] = 1'b0;
        end
        if (k == 0) begin : g_head
          assign fill[k] = !kept[k];
          assign fill_after[k] = 1'b0;
        end else begin : g_tail
          assign fill[k] = !kept[k] && kept[k - 1];
          assign fill_after[k] = fill[k - 1];
        end

        assign plan_valid[r][k] = kept[k] || (fill[k] && (!table_empty || write))
                               || (fill_after[k] && write && table_single);
        assign plan_source[r][k] = kept[k] ? SOURCE_BITS'(k + r)
                                 : (fill[k] && !table_empty) ? SOURCE_BITS'(FROM_HEAD)
                                 : SOURCE_BITS'(FROM_WRITE);
      end

      assign first_from_write = write && (|fill) && table_empty;
      assign second_from_write = write && (|fill_after) && table_single;
      assign plan_pop[r] = (|fill) && !table_empty;
      assign plan_push[r] = write && !first_from_write && !second_from_write;
    end

    logic [SLOTS-1:0]                  slot_valid_next;
    logic [SLOTS-1:0][SOURCE_BITS-1:0] source_next;
    logic [RETIRE_BITS-1:0]            retired;
    logic                              pop;
    logic                              push;

    // A take from the oldest register and an expiry both retire one grant, so that branch does not wait for
    // the younger registers' matches.
    always_comb begin
      retired = '0;
      if (take && !first[0]) begin
        retired = RETIRE_BITS'(skipped) + RETIRE_BITS'(1);
      end else if ((hdr_valid[c] && matched[0]) || expiring) begin
        retired = RETIRE_BITS'(1);
      end
      slot_valid_next = plan_valid[retired];
      source_next = plan_source[retired];
      pop = plan_pop[retired];
      push = plan_push[retired];
    end

    // Both read addresses are formed ahead of the decision, which then only picks one.
    logic [6:0] behind_head;
    logic [6:0] behind_next;

    assign behind_head = read_pointer + 7'd1;
    assign behind_next = read_pointer + 7'd2;
    assign read_address = pop ? behind_next : behind_head;

    always_ff @(posedge clk) begin
      source <= source_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid <= '0;
      end else begin
        slot_valid <= slot_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < SLOTS; k++) begin
        {slot_llid[k], slot_start[k], slot_length[k]} <= candidate[source_next[k]];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 7'd0;
        read_pointer <= 7'd0;
        table_count <= 7'd0;
        bypass_valid <= 1'b0;
        level[c] <= 8'd0;
      end else begin
        write_pointer <= write_pointer + 7'(push);
        read_pointer <= pop ? behind_head : read_pointer;
        table_count <= table_count + 7'(push) - 7'(pop);
        bypass_valid <= push && (pop ? (write_pointer == behind_next) : (write_pointer == behind_head));
        level[c] <= level[c] + 8'(write) - 8'(retired);
      end
    end

    // Table head
    // The oldest table row is mirrored in a register, and the read port always shows the row behind it,
    // so no compare or add starts at the register file output.
    always_ff @(posedge clk) begin
      if (pop) begin
        head_word <= table_single ? write_word : second_word;
      end else if (table_empty) begin
        head_word <= write_word;
      end
    end

    // A row written at the edge that also reads it comes out old, so its word is kept for one cycle. The
    // word is loaded with every write of the channel, which keeps the late push decision off its enable.
    always_ff @(posedge clk) begin
      if (write) begin
        bypass_word <= write_word;
      end
    end

    mcrs_regfile_128x64 u_table (
      .clk(clk),
      .write(push),
      .write_address(write_pointer),
      .write_data(write_word),
      .read(1'b1),
      .read_address(read_address),
      .read_data(read_word)
    );

    assign head_grant_valid[c] = slot_valid[0];
    assign head_grant_start[32*c +: 32] = slot_start[0];
    assign grant_level[8*c +: 8] = level[c];

    // Envelope start
    logic                          start_valid;
    logic [31:0]                   start_position;
    logic [31:0]                   start_deadline;
    logic [15:0]                   start_llid;
    logic [15:0]                   start_length;
    logic                          no_grant;
    logic [GRANTS_MISSED_BITS-1:0] missed;
    logic [31:0]                   chosen_position;
    logic [31:0]                   chosen_deadline;
    logic                          envelope_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_valid <= 1'b0;
        no_grant <= 1'b0;
        missed <= '0;
      end else begin
        start_valid <= take;
        no_grant <= no_match;
        missed <= take ? skipped : GRANTS_MISSED_BITS'(miss);
      end
    end

    always_comb begin
      chosen_position = slot_start[SLOTS-1];
      chosen_deadline = deadline[SLOTS-1];
      for (int k = SLOTS - 2; k >= 0; k--) begin
        if (matched[k]) begin
          chosen_position = slot_start[k];
          chosen_deadline = deadline[k];
        end
      end
    end

    mcrs_clock_gate u_envelope_gate (
      .clk(clk),
      .enable(hdr_valid[c] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(envelope_clk)
    );

    always_ff @(posedge envelope_clk) begin
      start_position <= chosen_position;
      start_deadline <= chosen_deadline;
      start_llid <= header_llid;
      start_length <= header_length;
    end

    assign env_valid[c] = start_valid;
    assign env_position[32*c +: 32] = start_position;
    assign env_deadline[32*c +: 32] = start_deadline;
    assign env_llid[16*c +: 16] = start_llid;
    assign env_length[16*c +: 16] = start_length;
    assign cnt_no_grant[c] = no_grant;
    assign cnt_grants_missed[GRANTS_MISSED_BITS*c +: GRANTS_MISSED_BITS] = missed;

    // Block delay
    // Blocks pass only while the envelope they belong to was accepted.
    logic        pass;
    logic        block_valid;
    logic        abort;
    logic [65:0] block_data;
    logic        block_error;
    logic        block_last;
    logic        block_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass <= 1'b0;
        block_valid <= 1'b0;
        abort <= 1'b0;
      end else begin
        block_valid <= tag_valid[c] && pass;
        abort <= tag_close[c] && pass;
        if (hdr_valid[c]) begin
          pass <= take;
        end else if (tag_close[c] || (tag_valid[c] && tag_last[c])) begin
          pass <= 1'b0;
        end
      end
    end

    mcrs_clock_gate u_block_gate (
      .clk(clk),
      .enable(tag_valid[c] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(block_clk)
    );

    always_ff @(posedge block_clk) begin
      block_data <= tag_block[66*c +: 66];
      block_error <= tag_error[c];
      block_last <= tag_last[c];
    end

    assign blk_valid[c] = block_valid;
    assign env_abort[c] = abort;
    assign blk_data[66*c +: 66] = block_data;
    assign blk_error[c] = block_error;
    assign blk_last[c] = block_last;

    // Checks
    logic [6:0] pointer_distance;

    assign pointer_distance = write_pointer - read_pointer;

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(block_valid && (start_valid || abort)));
    for (genvar k = 1; k < SLOTS; k++) begin : g_packed
      assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !slot_valid[k] || slot_valid[k - 1]);
    end
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) table_empty || slot_valid[0]);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pointer_distance == table_count);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop && (table_count == 7'd127)));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) level[c] <= 8'(GRANT_QUEUE));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      32'(level[c]) == 32'($countones(slot_valid)) + 32'(table_count));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (first & (first - 1'b1)) == '0);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) 32'(retired) <= 32'($countones(slot_valid)));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(tag_valid[c] && (hdr_valid[c] || tag_close[c])));
  end

endmodule
