// Envelope tracker of one port. Accepted envelopes take a descriptor from one pool shared by both
// channels, and each channel keeps its pool indices in arrival order: the oldest sits in a head
// register, the rest in an index FIFO. The release rule compares only registered heads, registered
// head grants and a registered time limit, so the decision is one 32-bit difference and a few gates.
// The channel's open envelope (the one still taking blocks) is tracked in registers of its own, which
// also decide every buffer write and close the envelope on abort, a full half or its deadline.
module mcrs_tracker #(
  parameter int unsigned TRACKER_DEPTH = 24,
  localparam int unsigned INDEX_BITS = $clog2(TRACKER_DEPTH)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [31:0]             time_base,

  input  logic [1:0]              env_valid,
  input  logic [63:0]             env_position,
  input  logic [31:0]             env_llid,
  input  logic [31:0]             env_length,
  input  logic [63:0]             env_deadline,
  input  logic [1:0]              env_abort,
  input  logic [1:0]              blk_valid,
  input  logic [1:0]              blk_last,
  input  logic [1:0]              head_grant_valid,
  input  logic [63:0]             head_grant_start,

  output logic [1:0]              write_valid,
  output logic [17:0]             write_address,
  output logic [3:0]              write_claim,

  input  logic                    egress_ready,
  output logic                    release_valid,
  output logic                    release_channel,
  output logic [INDEX_BITS-1:0]   release_index,
  output logic [15:0]             release_llid,
  output logic [15:0]             release_length,
  output logic [9:0]              release_pending,
  output logic                    release_follow,
  output logic [1:0]              write_event,
  output logic [1:0]              open_valid,
  output logic [2*INDEX_BITS-1:0] open_index,
  input  logic                    free_valid,
  input  logic [INDEX_BITS-1:0]   free_index,
  input  logic [3:0]              read_count,

  output logic [1:0]              cnt_no_entry,
  output logic [1:0]              cnt_closed,
  output logic [1:0]              cnt_accepted,
  output logic [4:0]              tracker_level
);

  localparam int unsigned COUNT_BITS = $clog2(TRACKER_DEPTH + 1);
  localparam logic [31:0] LEAD = 32'(mcrs_pkg::MIN_LEAD - mcrs_pkg::GUARD);
  localparam logic [9:0] HALF_FULL = 10'(mcrs_pkg::HALF_BLOCKS);

  // Channel views of the inputs
  logic [1:0][31:0] position_in;
  logic [1:0][15:0] llid_in;
  logic [1:0][15:0] length_in;
  logic [1:0][31:0] deadline_in;
  logic [1:0][31:0] grant_start_in;
  logic [1:0][1:0]  reads;

  assign position_in = env_position;
  assign llid_in = env_llid;
  assign length_in = env_length;
  assign deadline_in = env_deadline;
  assign grant_start_in = head_grant_start;
  assign reads = read_count;

  // Descriptor pool
  logic [TRACKER_DEPTH-1:0][31:0] pool_position;
  logic [TRACKER_DEPTH-1:0][15:0] pool_llid;
  logic [TRACKER_DEPTH-1:0][15:0] pool_length;
  logic [TRACKER_DEPTH-1:0][9:0]  pool_written;
  logic [TRACKER_DEPTH-1:0]       in_use;
  logic [COUNT_BITS-1:0]          level;

  // Head of each channel
  logic [1:0]                     head_valid;
  logic [1:0][INDEX_BITS-1:0]     head_index;
  logic [1:0][31:0]               head_position;
  logic [1:0][15:0]               head_llid;
  logic [1:0][15:0]               head_length;
  logic [1:0][9:0]                head_written;
  logic [1:0]                     head_open;

  // Index lists behind the heads
  logic [1:0][TRACKER_DEPTH-1:0][INDEX_BITS-1:0] list_entry;
  logic [1:0][INDEX_BITS-1:0]     list_write;
  logic [1:0][INDEX_BITS-1:0]     list_read;
  logic [1:0][COUNT_BITS-1:0]     list_count;
  logic [1:0]                     fetch_valid;
  logic [INDEX_BITS-1:0]          fetch_index;

  // Open envelope and buffer half of each channel
  logic [1:0][INDEX_BITS-1:0]     open_entry;
  logic [1:0][9:0]                open_written;
  logic [1:0][31:0]               open_deadline;
  logic [1:0]                     deadline_passed;
  logic [1:0][8:0]                write_pointer;
  logic [1:0][9:0]                used;

  // Release inputs
  logic [1:0]                     grant_valid_q;
  logic [1:0][31:0]               grant_start_q;
  logic [31:0]                    lead_limit;

  // Free search
  logic [TRACKER_DEPTH-1:0]       free_mask;
  logic [TRACKER_DEPTH-1:0]       low_free;
  logic [TRACKER_DEPTH-1:0]       high_free;
  logic [1:0][INDEX_BITS-1:0]     new_index;
  logic [1:0][TRACKER_DEPTH-1:0]  alloc_select;
  logic                           any_free;
  logic                           two_free;
  logic [1:0]                     alloc;

  assign free_mask = ~in_use;
  assign any_free = level < COUNT_BITS'(TRACKER_DEPTH);
  assign two_free = level < COUNT_BITS'(TRACKER_DEPTH - 1);

  // Channel 0 takes the lowest free entry and channel 1 the highest, so the two never collide
  // while at least two are free.
  always_comb begin
    low_free = '0;
    high_free = '0;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      low_free[i] = free_mask[i] && ((free_mask & ((TRACKER_DEPTH'(1) << i) - 1'b1)) == '0);
      high_free[i] = free_mask[i] && ((free_mask & ~((TRACKER_DEPTH'(2) << i) - 1'b1)) == '0);
    end
  end

  always_comb begin
    new_index = '0;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      if (low_free[i]) begin
        new_index[0] = new_index[0] | INDEX_BITS'(i);
      end
      if (high_free[i]) begin
        new_index[1] = new_index[1] | INDEX_BITS'(i);
      end
    end
  end

  assign alloc[0] = env_valid[0] && any_free;
  assign alloc[1] = env_valid[1] && any_free && (!env_valid[0] || two_free);
  assign alloc_select[0] = alloc[0] ? low_free : '0;
  assign alloc_select[1] = alloc[1] ? high_free : '0;

  // Open envelope: accept and finish
  logic [1:0] full;
  logic [1:0] accept;
  logic [1:0] finish;
  logic [1:0] complete;
  logic [1:0][9:0] written_final;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      full[c] = used[c] == HALF_FULL;
      accept[c] = open_valid[c] && blk_valid[c] && !full[c] && !deadline_passed[c];
      complete[c] = accept[c] && blk_last[c];
      finish[c] = open_valid[c] && (env_abort[c] || env_valid[c] || deadline_passed[c] || complete[c]
                                    || (blk_valid[c] && full[c]));
      written_final[c] = open_written[c] + 10'(accept[c]);
    end
  end

  // Deadline, one cycle behind the time base. A new envelope clears the flag for a cycle, so its
  // first compare is against its own deadline.
  logic [1:0][31:0] deadline_difference;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      deadline_difference[c] = time_base - open_deadline[c];
    end
  end

  assign write_valid = accept;
  assign write_address = {write_pointer[1], write_pointer[0]};

  // A block seen now is written to its bank in the next cycle, which egress must leave free.
  assign write_claim = {blk_valid[1] && write_pointer[1][0], blk_valid[1] && !write_pointer[1][0],
                        blk_valid[0] && write_pointer[0][0], blk_valid[0] && !write_pointer[0][0]};

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst_n) begin
        open_valid[c] <= 1'b0;
        write_event[c] <= 1'b0;
        deadline_passed[c] <= 1'b0;
        write_pointer[c] <= '0;
        used[c] <= '0;
      end else begin
        write_event[c] <= accept[c];
        write_pointer[c] <= write_pointer[c] + 9'(accept[c]);
        used[c] <= used[c] + 10'(accept[c]) - 10'(reads[c]);
        deadline_passed[c] <= !env_valid[c] && !deadline_difference[c][31] && deadline_difference[c] != '0;
        if (env_valid[c]) begin
          open_valid[c] <= alloc[c];
        end else if (finish[c]) begin
          open_valid[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (alloc[c]) begin
        open_entry[c] <= new_index[c];
        open_deadline[c] <= deadline_in[c];
        open_written[c] <= '0;
      end else begin
        open_written[c] <= written_final[c];
      end
    end
  end

  assign open_index = {open_entry[1], open_entry[0]};

  // Pool write, one cycle after allocation
  // The fields are written from registered copies, so the late allocation decision loads only these
  // registers and not every pool entry. No fetch reads an entry before the second cycle after its
  // allocation, and a head loaded directly takes the envelope from the inputs.
  logic [1:0]                 store_valid;
  logic [1:0][INDEX_BITS-1:0] store_index;
  logic [1:0][31:0]           store_position;
  logic [1:0][15:0]           store_llid;
  logic [1:0][15:0]           store_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= '0;
    end else begin
      store_valid <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (alloc[c]) begin
        store_index[c] <= new_index[c];
        store_position[c] <= position_in[c];
        store_llid[c] <= llid_in[c];
        store_length[c] <= length_in[c];
      end
    end
  end

  // Pool entries, each behind two clock gates: one for the fields set at allocation and one for the
  // count of blocks written, set when the envelope finishes.
  for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_pool
    logic descriptor_clk;
    logic count_clk;
    logic [1:0] store_hit;
    logic [1:0] finish_hit;

    assign store_hit[0] = store_valid[0] && store_index[0] == INDEX_BITS'(i);
    assign store_hit[1] = store_valid[1] && store_index[1] == INDEX_BITS'(i);
    assign finish_hit[0] = finish[0] && open_entry[0] == INDEX_BITS'(i);
    assign finish_hit[1] = finish[1] && open_entry[1] == INDEX_BITS'(i);

    mcrs_clock_gate u_descriptor_gate (
      .clk(clk),
      .enable(store_hit[0] || store_hit[1] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(descriptor_clk)
    );

    mcrs_clock_gate u_count_gate (
      .clk(clk),
      .enable(finish_hit[0] || finish_hit[1] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    logic [31:0] position;
    logic [15:0] llid;
    logic [15:0] length;
    logic [9:0]  written;

    always_ff @(posedge descriptor_clk) begin
      position <= store_hit[1] ? store_position[1] : store_position[0];
      llid <= store_hit[1] ? store_llid[1] : store_llid[0];
      length <= store_hit[1] ? store_length[1] : store_length[0];
    end

    always_ff @(posedge count_clk) begin
      written <= finish_hit[1] ? written_final[1] : written_final[0];
    end

    assign pool_position[i] = position;
    assign pool_llid[i] = llid;
    assign pool_length[i] = length;
    assign pool_written[i] = written;
  end

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
      level <= '0;
    end else begin
      in_use <= (in_use | alloc_select[0] | alloc_select[1])
                & ~(free_valid ? (TRACKER_DEPTH'(1) << free_index) : '0);
      level <= level + COUNT_BITS'(alloc[0]) + COUNT_BITS'(alloc[1]) - COUNT_BITS'(free_valid);
    end
  end

  assign tracker_level = 5'(level);

  // Release rule
  logic [1:0]  busy;
  logic [31:0] heads_difference;
  logic [31:0] grant1_difference;
  logic [31:0] grant0_difference;
  logic [31:0] lead0_difference;
  logic [31:0] lead1_difference;
  logic [1:0]  passed;
  logic [1:0]  release_now;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      busy[c] = !head_valid[c] && (fetch_valid[c] || list_count[c] != '0);
    end
  end

  assign heads_difference = head_position[1] - head_position[0];
  assign grant1_difference = grant_start_q[1] - head_position[0];
  assign grant0_difference = head_position[1] - grant_start_q[0];
  assign lead0_difference = head_position[0] - lead_limit;
  assign lead1_difference = head_position[1] - lead_limit;

  // Channel 1 must be at or above channel 0's head, channel 0 strictly above channel 1's, so channel
  // 0 goes first on a tie.
  always_comb begin
    if (head_valid[1]) begin
      passed[0] = !heads_difference[31];
    end else if (busy[1]) begin
      passed[0] = 1'b0;
    end else if (grant_valid_q[1]) begin
      passed[0] = !grant1_difference[31];
    end else begin
      passed[0] = lead0_difference[31];
    end

    if (head_valid[0]) begin
      passed[1] = heads_difference[31];
    end else if (busy[0]) begin
      passed[1] = 1'b0;
    end else if (grant_valid_q[0]) begin
      passed[1] = grant0_difference[31];
    end else begin
      passed[1] = lead1_difference[31];
    end
  end

  assign release_now[0] = egress_ready && head_valid[0] && passed[0];
  assign release_now[1] = egress_ready && head_valid[1] && passed[1];

  // The head grants are registered at the same edge that moves an accepted envelope into its head
  // register, so an envelope whose grant was just retired is never missing from both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= '0;
    end else begin
      grant_valid_q <= head_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_start_q <= grant_start_in;
    lead_limit <= time_base + LEAD;
  end

  // Release to egress
  logic [1:0][9:0] head_pending;
  logic [1:0]      head_follow;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      head_pending[c] = head_written[c] + 10'(head_open[c] && write_event[c]);
      head_follow[c] = head_open[c] && open_valid[c] && open_entry[c] == head_index[c];
    end
  end

  assign release_valid = release_now[0] || release_now[1];
  assign release_channel = release_now[1];
  assign release_index = release_now[1] ? head_index[1] : head_index[0];
  assign release_llid = release_now[1] ? head_llid[1] : head_llid[0];
  assign release_length = release_now[1] ? head_length[1] : head_length[0];
  assign release_pending = release_now[1] ? head_pending[1] : head_pending[0];
  assign release_follow = release_now[1] ? head_follow[1] : head_follow[0];

  // Head registers and index lists
  logic [1:0] direct;
  logic [1:0] push;
  logic [1:0] pop;
  logic [1:0] fetch_open;
  logic [31:0] fetched_position;
  logic [15:0] fetched_llid;
  logic [15:0] fetched_length;
  logic [9:0]  fetched_written;

  // One pool read port serves both heads, since a refresh is rare: one fetch is in flight at a time,
  // channel 0 first. A channel waiting for its turn counts as busy in the release rule.
  assign fetched_position = pool_position[fetch_index];
  assign fetched_llid = pool_llid[fetch_index];
  assign fetched_length = pool_length[fetch_index];
  assign fetched_written = pool_written[fetch_index];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      direct[c] = alloc[c] && !head_valid[c] && !fetch_valid[c] && list_count[c] == '0;
      push[c] = alloc[c] && !direct[c];
      fetch_open[c] = open_valid[c] && open_entry[c] == fetch_index;
    end
  end

  assign pop[0] = !head_valid[0] && fetch_valid == '0 && list_count[0] != '0;
  assign pop[1] = !head_valid[1] && fetch_valid == '0 && list_count[1] != '0 && !pop[0];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst_n) begin
        head_valid[c] <= 1'b0;
        fetch_valid[c] <= 1'b0;
        list_write[c] <= '0;
        list_read[c] <= '0;
        list_count[c] <= '0;
      end else begin
        if (release_now[c]) begin
          head_valid[c] <= 1'b0;
        end else if (fetch_valid[c] || direct[c]) begin
          head_valid[c] <= 1'b1;
        end
        fetch_valid[c] <= pop[c];
        if (push[c]) begin
          list_write[c] <= list_write[c] == INDEX_BITS'(TRACKER_DEPTH - 1) ? '0 : list_write[c] + 1'b1;
        end
        if (pop[c]) begin
          list_read[c] <= list_read[c] == INDEX_BITS'(TRACKER_DEPTH - 1) ? '0 : list_read[c] + 1'b1;
        end
        list_count[c] <= list_count[c] + COUNT_BITS'(push[c]) - COUNT_BITS'(pop[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop[1]) begin
      fetch_index <= list_entry[1][list_read[1]];
    end else if (pop[0]) begin
      fetch_index <= list_entry[0][list_read[0]];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (push[c]) begin
        list_entry[c][list_write[c]] <= new_index[c];
      end

      if (fetch_valid[c]) begin
        head_index[c] <= fetch_index;
        head_position[c] <= fetched_position;
        head_llid[c] <= fetched_llid;
        head_length[c] <= fetched_length;
        head_written[c] <= fetch_open[c] ? open_written[c] : fetched_written;
        head_open[c] <= fetch_open[c];
      end else if (direct[c]) begin
        head_index[c] <= new_index[c];
        head_position[c] <= position_in[c];
        head_llid[c] <= llid_in[c];
        head_length[c] <= length_in[c];
        head_written[c] <= '0;
        head_open[c] <= 1'b1;
      end else begin
        head_written[c] <= head_pending[c];
        head_open[c] <= head_follow[c];
      end
    end
  end

  // Counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_no_entry <= '0;
      cnt_closed <= '0;
      cnt_accepted <= '0;
    end else begin
      cnt_no_entry <= env_valid & ~alloc;
      cnt_closed <= finish & ~complete;
      cnt_accepted <= alloc;
    end
  end

  // Checks
  logic [1:0]       released_before;
  logic [1:0][31:0] released_position;
  logic [31:0]      order0_difference;
  logic [31:0]      order1_difference;
  logic [1:0][31:0] channel_difference;
  logic [1:0][31:0] released_age;
  logic [1:0]       released_stale;

  assign order0_difference = head_position[0] - released_position[1];
  assign order1_difference = head_position[1] - released_position[0];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      channel_difference[c] = head_position[c] - released_position[c];
      released_age[c] = time_base - released_position[c];
      released_stale[c] = released_age[c][31] != released_age[c][30];
    end
  end

  // A released position is forgotten once the time base is 2^30 to 3 x 2^30 EQ past it, where the
  // top two bits of the age differ. Every later position lies within a receive delay and a window of
  // the time base, so such a position orders nothing, and after a long idle gap the signed compare
  // would put it ahead of the new ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_before <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (release_now[c]) begin
          released_before[c] <= 1'b1;
          released_position[c] <= head_position[c];
        end else if (released_stale[c]) begin
          released_before[c] <= 1'b0;
        end
      end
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(release_now[0] && release_now[1]));
      assert (!(release_now[0] && released_before[1]) || (!order0_difference[31] && order0_difference != '0));
      assert (!(release_now[1] && released_before[0]) || !order1_difference[31]);
      for (int c = 0; c < 2; c++) begin
        assert (!(release_now[c] && released_before[c]) || !channel_difference[c][31]);
        assert (list_count[c] <= COUNT_BITS'(TRACKER_DEPTH));
        assert (int'(list_write[c]) < TRACKER_DEPTH && int'(list_read[c]) < TRACKER_DEPTH);
        assert (!fetch_valid[c] || (int'(fetch_index) < TRACKER_DEPTH && in_use[fetch_index]));
        assert (!head_valid[c] || in_use[head_index[c]]);
        assert (!open_valid[c] || in_use[open_entry[c]]);
        assert (used[c] <= HALF_FULL);
        assert (used[c] >= 10'(reads[c]));
        assert (!(env_valid[c] && open_valid[c]) || env_abort[c]);
        assert (!(fetch_valid[c] && head_valid[c]));
      end
      assert (fetch_valid != 2'b11);
      assert (fetch_valid == '0 || !(store_valid[0] && store_index[0] == fetch_index));
      assert (fetch_valid == '0 || !(store_valid[1] && store_index[1] == fetch_index));
      assert (!(store_valid[0] && store_valid[1] && store_index[0] == store_index[1]));
      assert (level <= COUNT_BITS'(TRACKER_DEPTH));
      assert (!free_valid || (int'(free_index) < TRACKER_DEPTH && in_use[free_index]));
      assert (any_free == (free_mask != '0));
    end
  end

endmodule
