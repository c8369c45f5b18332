// Transaction-level reference model of the receive subsystem, with its egress scoreboard
package mcrs_ref_pkg;

  localparam int PORTS = 8;
  localparam int STREAMS = 4;
  localparam int MIN_LEAD = 64;
  localparam int GUARD = 4;
  localparam int GRANT_QUEUE = 128;
  localparam int GRANT_PREFETCH = 4;
  localparam int HALF_BLOCKS = 512;
  localparam int TRACKER_DEPTH = 16;
  // Transfers of one port that can have left its egress without reaching the pins: six credits, the merge
  // output register, three east registers, an east FIFO of eight and the output register on stream 0, and
  // eight more for the header's way from the pins to its tracker entry
  localparam int EGRESS_HELD = 27;
  // Exact grant search: the checker looks at every queued grant. The chosen grant is read from the table a
  // cycle after the decision, so one more transfer can be under way than EGRESS_HELD allows. A header is stamped
  // with the time base that was at the pins STAMP_DELAY cycles before the header reached its own pins, and the
  // model allows one cycle more. After grants are retired the tracker may still see the old oldest start for
  // GRANT_REREAD cycles, until the table's read port is free, which can only hold a release back.
  localparam int STAMP_DELAY = 5;
  localparam int STAMP_LAG = STAMP_DELAY + 1;
  localparam int GRANT_REREAD = 4;
  localparam int HORIZON = 32'h4000_0000;
  localparam bit [15:0] WINDOW_RESET = 16'h0010;

  // Counter index, in register order from offset 0x08
  localparam int HDR_ERRORS = 0;
  localparam int NO_GRANT = 1;
  localparam int NO_ENTRY = 2;
  localparam int GRANTS_MISSED = 3;
  localparam int GRANTS_DROPPED = 4;
  localparam int CLOSED = 5;
  localparam int ACCEPTED = 6;
  localparam int COUNTERS = 7;

  // Header kinds for the stimulus
  localparam int HEADER_GOOD = 0;
  localparam int HEADER_BAD_CRC = 1;
  localparam int HEADER_UNCORRECTABLE = 2;
  localparam int HEADER_ZERO_LENGTH = 3;

  // Errors of the bench, shared by model and testbench
  int errors = 0;
  int error_lines = 60;
  int cycle_now = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_lines) begin
      $display("ERROR cycle %0d: %s", cycle_now, text);
    end
  endfunction

  // An outcome the stimulus leaves to pipeline timing is a fault of the bench, not of the design
  function automatic void ambiguous(string text);
    fail({"stimulus without margin: ", text});
  endfunction

  // Own random source, so a run repeats whatever the simulator does with $urandom
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = seed ^ 32'h2545F491;
    if (random_state == 0) random_state = 32'h1;
    for (int i = 0; i < 8; i++) void'(random32());
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  // Block slots of one channel: slot n falls in cycle base + n * num / den
  class pacer;
    int base;
    int num;
    int den;
    int slot;

    function new(int first, int cycles_num, int cycles_den);
      base = first;
      num = cycles_num;
      den = cycles_den;
      slot = 0;
    endfunction

    function int peek();
      return base + (slot * num) / den;
    endfunction

    function int next();
      int at;
      at = peek();
      slot++;
      return at;
    endfunction

    function void skip_to(int at);
      while (peek() < at) slot++;
    endfunction
  endclass

  function automatic int signed diff(bit [31:0] a, bit [31:0] b);
    return int'(a - b);
  endfunction

  // CRC-8, polynomial 0x07, zero start, most significant bit first
  function automatic bit [7:0] crc8(bit [55:0] data);
    bit [7:0] crc;
    bit feedback;
    crc = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic bit [65:0] header_block(bit [15:0] llid, bit [15:0] length, bit [15:0] reserved);
    bit [55:0] body;
    body = {8'hE1, llid, length, reserved};
    return {2'b10, body, crc8(body)};
  endfunction

  function automatic bit is_header(bit [65:0] block);
    return block[65:64] == 2'b10 && block[63:56] == 8'hE1;
  endfunction

  function automatic bit header_good(bit [65:0] block, bit uncorrectable);
    return is_header(block) && crc8(block[63:8]) == block[7:0] && block[39:24] != 16'h0 && !uncorrectable;
  endfunction

  typedef struct {
    bit [15:0] llid;
    bit [31:0] start;
    bit [15:0] length;
    int written;
    int serial;
  } grant_t;

  class envelope;
    int id;
    int port;
    int channel;
    bit [15:0] llid;
    bit [31:0] position;
    bit [31:0] deadline;
    int length;
    bit [65:0] data[$];
    bit error[$];
    bit complete;
    bit closed;
    bit closed_by_deadline;
    // A close for space leaves between real_low and real_high real blocks; -1 when no close is expected
    int real_low = -1;
    int real_high = -1;
    int cut = -1;
    bit workload;
    int header_cycle;
    int first_block_cycle = -1;
    int last_block_cycle = -1;
    int first_out_cycle = -1;
    int last_out_cycle = -1;
    int complete_cycle = -1;
    int releasable_cycle = -1;
    int delivered_real;
    int delivered;
  endclass

  class channel_state;
    bit open;
    int remaining;
    envelope current;
    bit current_dropped;
    grant_t grants[$];
    grant_t retired[$];
    bit last_valid;
    bit [31:0] last_start;
    bit [15:0] rx_delay;
    // Last header that took a grant, and how many grants it retired, for the refill of the prefetch registers
    int taken_cycle;
    int taken_count;
    // Oldest start the tracker may still see after a retirement in the exact search, and up to which cycle
    bit [31:0] reread_start;
    int reread_until;
    int count[COUNTERS];
    int closed_unsure;
    envelope pending[$];
    envelope open_envelopes[$];
  endclass

  class port_model;
    int port;
    bit [15:0] window;
    channel_state channel[2];
    int last_event;
    bit [31:0] last_position;
    int last_channel;
    bit released_any;
    int last_end_cycle;

    function new(int number);
      port = number;
      channel[0] = new;
      channel[1] = new;
      reset();
    endfunction

    function void reset();
      window = WINDOW_RESET;
      for (int c = 0; c < 2; c++) begin
        channel[c].open = 0;
        channel[c].remaining = 0;
        channel[c].current = null;
        channel[c].current_dropped = 0;
        channel[c].grants.delete();
        channel[c].retired.delete();
        channel[c].last_valid = 0;
        channel[c].last_start = 0;
        channel[c].rx_delay = 0;
        channel[c].taken_cycle = -1000;
        channel[c].taken_count = 0;
        channel[c].reread_start = 0;
        channel[c].reread_until = -1000;
        for (int i = 0; i < COUNTERS; i++) begin
          channel[c].count[i] = 0;
        end
        channel[c].closed_unsure = 0;
        channel[c].pending.delete();
        channel[c].open_envelopes.delete();
      end
      last_event = -1000;
      released_any = 0;
      last_end_cycle = -1000;
    endfunction

    function void bump(int c, int which);
      channel[c].count[which]++;
      last_event = cycle_now;
    endfunction

    // The oldest grant of channel c is about to be retired
    function void note_retire(int c);
      channel_state s;
      s = channel[c];
      if (cycle_now > s.reread_until) s.reread_start = s.grants[0].start;
      s.reread_until = cycle_now + GRANT_REREAD;
    endfunction
  endclass

  class ref_model;
    port_model ports[PORTS];
    int next_id;
    int next_serial;
    envelope accepted_list[$];
    int space_low[int];
    int space_high[int];

    // Egress scoreboard state per stream
    envelope stream_envelope[STREAMS];
    int stream_index[STREAMS];

    // Figures
    int window_start = -1;
    int window_end = -1;
    int window_blocks[PORTS][2];
    int delivered_real_total;
    int delivered_filler_total;
    int delivered_envelopes;
    int max_latency = -1;
    int started_arriving[PORTS];
    int stream_last_port[STREAMS];
    int preference_misses;
    int started_total[PORTS];
    int hold_cycles[PORTS];
    // Headers accepted while the pool was full by one bound of the descriptors held and not by the other
    int pool_unsure[PORTS];
    bit [31:0] time_base;
    // Time base at the pins in this cycle and the STAMP_LAG cycles before
    bit [31:0] time_history[STAMP_LAG + 1];
    // Headers are decided against every queued grant, not the prefetch registers alone
    bit exact;
    bit measure_latency;
    bit trace;
    // Whether a burst-start inside an envelope dropped for want of a grant counts in CLOSED is left open. Where a
    // case needs such closes, they are counted apart and the register may show either figure.
    bit dropped_close_unsure;

    function new();
      for (int p = 0; p < PORTS; p++) begin
        ports[p] = new(p);
        pool_unsure[p] = 0;
      end
      for (int k = 0; k < STREAMS; k++) begin
        stream_envelope[k] = null;
        stream_index[k] = 0;
        stream_last_port[k] = -1;
      end
      next_id = 0;
      next_serial = 0;
    endfunction

    // Core reset: every port and every stream starts empty
    function void core_reset();
      for (int p = 0; p < PORTS; p++) begin
        ports[p].reset();
      end
      for (int k = 0; k < STREAMS; k++) begin
        stream_envelope[k] = null;
        stream_index[k] = 0;
        stream_last_port[k] = -1;
      end
    endfunction

    function bit [31:0] corrected(int p, int c, bit [31:0] now);
      return now - {16'h0, ports[p].channel[c].rx_delay};
    endfunction

    function int egress_held();
      return exact ? EGRESS_HELD + 1 : EGRESS_HELD;
    endfunction

    // Whether channel `other` has passed position P by the release rule. The model's head of a channel may
    // already be released in the design, whose head is then later, so a pass here is a pass there too. With
    // `late`, a start retired in the last GRANT_REREAD cycles must pass P as well.
    function bit passed(int p, int other, bit [31:0] position, bit at_or_above, bit late = 0);
      channel_state o;
      int signed d;
      o = ports[p].channel[other];
      if (o.pending.size() > 0) begin
        d = diff(o.pending[0].position, position);
        return at_or_above ? d >= 0 : d > 0;
      end
      if (late && cycle_now <= o.reread_until) begin
        d = diff(o.reread_start, position);
        if (at_or_above ? d < 0 : d <= 0) return 0;
      end
      if (o.grants.size() > 0) begin
        d = diff(o.grants[0].start, position);
        return at_or_above ? d >= 0 : d > 0;
      end
      return diff(position, time_base + MIN_LEAD - GUARD) < 0;
    endfunction

    // Time-driven events: missed grants, expiry of the last-grant flag, deadlines. A grant expires by time alone,
    // since only a header that takes a grant may hold its expiry back, and that header retires it anyway.
    function void tick(bit [31:0] now);
      time_base = now;
      for (int k = STAMP_LAG; k > 0; k--) begin
        time_history[k] = time_history[k - 1];
      end
      time_history[0] = now;
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < 2; c++) begin
          if (ports[p].channel[c].pending.size() > 0) begin
            envelope h;
            h = ports[p].channel[c].pending[0];
            if (h.complete_cycle < 0 && (h.complete || h.closed)) h.complete_cycle = cycle_now;
            if (h.releasable_cycle < 0 && passed(p, 1 - c, h.position, c == 0, exact)) h.releasable_cycle = cycle_now;
          end
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < 2; c++) begin
          channel_state s;
          bit [31:0] t;
          s = ports[p].channel[c];
          t = corrected(p, c, now);
          while (s.grants.size() > 0 && diff(t, s.grants[0].start + 32'(ports[p].window) + GUARD) > 0) begin
            ports[p].note_retire(c);
            s.retired.push_back(s.grants[0]);
            void'(s.grants.pop_front());
            ports[p].bump(c, GRANTS_MISSED);
          end
          while (s.retired.size() > 0 && diff(t, s.retired[0].start + 32'(ports[p].window) + GUARD) > 8) begin
            void'(s.retired.pop_front());
          end
          if (s.last_valid && diff(now, s.last_start) > 0) begin
            s.last_valid = 0;
          end
          for (int i = s.open_envelopes.size() - 1; i >= 0; i--) begin
            envelope e;
            e = s.open_envelopes[i];
            if (diff(t, e.deadline) > 0) begin
              e.closed = 1;
              e.closed_by_deadline = 1;
              ports[p].bump(c, CLOSED);
              s.open_envelopes.delete(i);
            end
          end
        end
      end
    endfunction

    // A grant write as it reaches the port, in step with the time base
    function void grant_write(bit [31:0] now, int p, int c, bit [15:0] llid, bit [31:0] start, bit [15:0] length);
      channel_state s;
      int signed lead;
      bit full;
      bit full_late;
      bit out_of_order;
      grant_t g;
      s = ports[p].channel[c];
      lead = diff(start, now);
      if (lead >= MIN_LEAD - 2 && lead <= MIN_LEAD + 3) begin
        ambiguous($sformatf("port %0d channel %0d grant lead %0d EQ", p, c, lead));
      end
      if (lead >= HORIZON - 3 && lead <= HORIZON + 2) begin
        ambiguous($sformatf("port %0d channel %0d grant lead %0d EQ at the horizon", p, c, lead));
      end
      full = s.grants.size() >= GRANT_QUEUE;
      full_late = full;
      if (full && diff(corrected(p, c, now) + 3, s.grants[0].start + 32'(ports[p].window) + GUARD) > 0) begin
        ambiguous($sformatf("port %0d channel %0d grant on a full queue beside a missed retirement", p, c));
      end
      if (!full && s.retired.size() > 0 && s.grants.size() + 1 >= GRANT_QUEUE) begin
        if (diff(corrected(p, c, now) - 3, s.retired[s.retired.size() - 1].start + 32'(ports[p].window) + GUARD) <= 0) begin
          ambiguous($sformatf("port %0d channel %0d grant on a full queue beside a missed retirement", p, c));
        end
      end
      // A start equal to the last valid grant's is dropped like one below it
      out_of_order = s.last_valid && diff(start, s.last_start) <= 0;
      if (diff(start, s.last_start) <= 0 && diff(now, s.last_start) >= -2 && diff(now, s.last_start) <= 2) begin
        ambiguous($sformatf("port %0d channel %0d out-of-order grant as the last grant expires", p, c));
      end
      if (lead < MIN_LEAD || lead >= HORIZON || full || out_of_order) begin
        ports[p].bump(c, GRANTS_DROPPED);
        if (trace) $display("model cycle %0d: port %0d ch %0d grant %h dropped (lead %0d full %0d order %0d)", cycle_now, p, c, start, lead, full, out_of_order);
        return;
      end
      g.llid = llid;
      g.start = start;
      g.length = length;
      g.written = cycle_now;
      g.serial = next_serial++;
      // A grant written into an empty queue is seen at once
      if (s.grants.size() == 0) s.reread_until = -1000;
      s.grants.push_back(g);
      s.last_valid = 1;
      s.last_start = start;
      ports[p].last_event = cycle_now;
    endfunction

    // The first grant a header matches among the oldest `depth`, or among all with a negative depth, oldest first
    function automatic int match(grant_t table_rows[$], bit [31:0] t, bit [15:0] llid, int window,
                                 int depth = GRANT_PREFETCH);
      for (int i = 0; (depth < 0 || i < depth) && i < table_rows.size(); i++) begin
        int signed d;
        d = diff(t, table_rows[i].start);
        if (table_rows[i].llid == llid && d >= -window && d <= window) begin
          return table_rows[i].serial;
        end
      end
      return -1;
    endfunction

    // Header decision, with the stamp and the grant table taken at the edges of their uncertainty. The exact
    // search sees every queued grant, and its stamp lies between the delay-corrected time base of STAMP_LAG
    // cycles ago and that of this cycle.
    function automatic int decide(int p, int c, bit [31:0] t, bit [15:0] llid, grant_t upcoming[$]);
      channel_state s;
      grant_t base[$];
      grant_t list[$];
      bit [31:0] stamps[2];
      int outcome;
      int window;
      int search;
      int visible;
      s = ports[p].channel[c];
      window = int'(ports[p].window);
      search = exact ? -1 : GRANT_PREFETCH;
      outcome = match(s.grants, t, llid, window, search);
      stamps[0] = exact ? corrected(p, c, time_history[STAMP_LAG]) : t - 3;
      stamps[1] = t;

      // The prefetch registers refill one grant a cycle, so shortly after a header that retired three or four
      // grants they hold fewer than the four oldest. The exact search has no such gap.
      visible = exact ? GRANT_PREFETCH : GRANT_PREFETCH - s.taken_count + (cycle_now - s.taken_cycle);
      for (int depth = (visible < 0) ? 0 : visible; depth < GRANT_PREFETCH; depth++) begin
        if (match(s.grants, t, llid, window, depth) != outcome) begin
          ambiguous($sformatf("port %0d channel %0d header llid %h %0d cycles after a header that retired %0d grants",
                              p, c, llid, cycle_now - s.taken_cycle, s.taken_count));
          return outcome;
        end
      end

      for (int v = 0; v < 6; v++) begin
        base.delete();
        // Grants not yet missed at the earliest stamp, or already missed a little later
        if (v < 3) begin
          foreach (s.retired[i]) begin
            if (diff(t - 3, s.retired[i].start + window + GUARD) <= 0) begin
              base.push_back(s.retired[i]);
            end
          end
          foreach (s.grants[i]) begin
            base.push_back(s.grants[i]);
          end
        end else begin
          foreach (s.grants[i]) begin
            if (diff(t + 2, s.grants[i].start + window + GUARD) <= 0) begin
              base.push_back(s.grants[i]);
            end
          end
        end
        // Grants written in the last eight cycles left out, or those of the next four cycles added
        list.delete();
        foreach (base[i]) begin
          if (v % 3 != 1 || base[i].written <= cycle_now - 8) begin
            list.push_back(base[i]);
          end
        end
        if (v % 3 == 2) begin
          foreach (upcoming[i]) begin
            list.push_back(upcoming[i]);
          end
        end
        foreach (stamps[k]) begin
          int other;
          other = match(list, stamps[k], llid, window, search);
          if (other != outcome) begin
            ambiguous($sformatf("port %0d channel %0d header llid %h at T %h to %h decides %0d or %0d", p, c, llid,
                                stamps[0], t, outcome, other));
            return outcome;
          end
        end
      end
      return outcome;
    endfunction

    // Descriptors of port p held in the design, at most: every envelope accepted and not yet gone from the pins
    function int held_most(int p);
      int n;
      n = ports[p].channel[0].pending.size() + ports[p].channel[1].pending.size();
      if (stream_envelope[p % STREAMS] != null) begin
        if (stream_envelope[p % STREAMS].port == p) n++;
      end
      return n;
    endfunction

    // At least: less the envelopes next in release order whose transfers all fit in egress_held(), since egress
    // frees a descriptor when it sends the last transfer. A transfer carries at most two blocks.
    function int held_least(int p);
      int n;
      int transfers;
      int index[2];
      envelope e;
      n = held_most(p);
      transfers = 0;
      e = stream_envelope[p % STREAMS];
      if (e != null) begin
        if (e.port == p) begin
          transfers = (e.length - stream_index[p % STREAMS] + 1) / 2;
          if (transfers > egress_held()) return n;
          n--;
        end
      end
      index = '{0, 0};
      forever begin
        bit take_second;
        if (index[0] < ports[p].channel[0].pending.size()) begin
          take_second = 0;
          if (index[1] < ports[p].channel[1].pending.size()) begin
            take_second = diff(ports[p].channel[1].pending[index[1]].position, ports[p].channel[0].pending[index[0]].position) < 0;
          end
        end else if (index[1] < ports[p].channel[1].pending.size()) begin
          take_second = 1;
        end else begin
          return n;
        end
        if (take_second) begin
          e = ports[p].channel[1].pending[index[1]];
          index[1]++;
        end else begin
          e = ports[p].channel[0].pending[index[0]];
          index[0]++;
        end
        transfers += (e.length + 1) / 2;
        if (transfers > egress_held()) return n;
        n--;
      end
    endfunction

    // A decoder block at the pins of channel c of port p
    function void block_in(bit [31:0] now, int p, int c, bit [65:0] block, bit burst, bit uncorrectable, grant_t upcoming[$]);
      channel_state s;
      bit [31:0] t;
      s = ports[p].channel[c];
      t = corrected(p, c, now);
      if (burst && s.open) begin
        if (s.current_dropped && dropped_close_unsure) begin
          s.closed_unsure++;
        end else if (s.current_dropped) begin
          ambiguous($sformatf("port %0d channel %0d burst-start inside a dropped envelope", p, c));
        end
        if (s.current != null) begin
          close_early(p, c, s.current, "burst-start");
        end
        s.open = 0;
        s.current = null;
      end
      if (!s.open) begin
        if (!is_header(block)) begin
          return;
        end
        if (!header_good(block, uncorrectable)) begin
          ports[p].bump(c, HDR_ERRORS);
          if (trace) $display("model cycle %0d: port %0d ch %0d header error", cycle_now, p, c);
          return;
        end
        s.open = 1;
        s.remaining = int'(block[39:24]);
        begin
          int serial;
          int index;
          serial = decide(p, c, t, block[55:40], upcoming);
          index = -1;
          foreach (s.grants[i]) begin
            if (s.grants[i].serial == serial && index < 0) begin
              index = i;
            end
          end
          if (serial < 0 || index < 0) begin
            s.current = null;
            s.current_dropped = 1;
            ports[p].bump(c, NO_GRANT);
            if (trace) $display("model cycle %0d: port %0d ch %0d header llid %h T %h no grant", cycle_now, p, c, block[55:40], t);
          end else if (held_least(p) >= TRACKER_DEPTH) begin
            // The header takes its grant, then finds every descriptor in use
            for (int i = 0; i < index; i++) begin
              ports[p].bump(c, GRANTS_MISSED);
            end
            ports[p].note_retire(c);
            for (int i = 0; i <= index; i++) begin
              void'(s.grants.pop_front());
            end
            s.taken_cycle = cycle_now;
            s.taken_count = index + 1;
            s.current = null;
            s.current_dropped = 1;
            ports[p].bump(c, NO_ENTRY);
            if (trace) $display("model cycle %0d: port %0d ch %0d header llid %h: no descriptor", cycle_now, p, c, block[55:40]);
          end else begin
            envelope e;
            grant_t g;
            g = s.grants[index];
            for (int i = 0; i < index; i++) begin
              ports[p].bump(c, GRANTS_MISSED);
            end
            ports[p].note_retire(c);
            for (int i = 0; i <= index; i++) begin
              void'(s.grants.pop_front());
            end
            s.taken_cycle = cycle_now;
            s.taken_count = index + 1;
            if (held_most(p) >= TRACKER_DEPTH) begin
              pool_unsure[p]++;
              if (trace) $display("model cycle %0d: port %0d ch %0d header llid %h kept beside a pool that may be full", cycle_now, p, c, block[55:40]);
            end
            e = new;
            e.id = next_id++;
            e.port = p;
            e.channel = c;
            e.llid = block[55:40];
            e.position = g.start;
            e.deadline = g.start + {16'h0, g.length} + {16'h0, ports[p].window} + GUARD;
            e.length = int'(block[39:24]);
            e.header_cycle = cycle_now;
            s.current = e;
            s.current_dropped = 0;
            s.pending.push_back(e);
            if (space_low.exists(p * 65536 + int'(e.llid))) begin
              e.real_low = space_low[p * 65536 + int'(e.llid)];
              e.real_high = space_high[p * 65536 + int'(e.llid)];
            end
            s.open_envelopes.push_back(e);
            accepted_list.push_back(e);
            ports[p].bump(c, ACCEPTED);
            if (trace) $display("model cycle %0d: port %0d ch %0d accepted llid %h P %h len %0d", cycle_now, p, c, e.llid, e.position, e.length);
          end
        end
        return;
      end
      // Data block of the open envelope
      if (s.current != null) begin
        envelope e;
        e = s.current;
        if (!e.closed) begin
          if (diff(t, e.deadline) >= -3) begin
            ambiguous($sformatf("port %0d channel %0d block within 3 EQ of its deadline", p, c));
          end
          if (e.data.size() == 0) begin
            e.first_block_cycle = cycle_now;
          end
          e.data.push_back(block);
          e.error.push_back(uncorrectable);
          e.last_block_cycle = cycle_now;
          if (e.data.size() == e.length) begin
            e.complete = 1;
            remove_open(p, c, e);
          end
        end else if (e.closed_by_deadline && diff(t, e.deadline) <= 4) begin
          ambiguous($sformatf("port %0d channel %0d block within 4 EQ after its deadline", p, c));
        end
      end
      s.remaining--;
      if (s.remaining == 0) begin
        s.open = 0;
        s.current = null;
        s.current_dropped = 0;
      end
    endfunction

    function void remove_open(int p, int c, envelope e);
      channel_state s;
      s = ports[p].channel[c];
      foreach (s.open_envelopes[i]) begin
        if (s.open_envelopes[i] == e) begin
          s.open_envelopes.delete(i);
          return;
        end
      end
    endfunction

    function void close_early(int p, int c, envelope e, string why);
      if (e.complete || e.closed) begin
        return;
      end
      e.closed = 1;
      ports[p].bump(c, CLOSED);
      remove_open(p, c, e);
      if (trace) $display("model cycle %0d: port %0d ch %0d envelope %0d closed by %s after %0d blocks", cycle_now, p, c, e.id, why, e.data.size());
    endfunction

    // Next envelope of a port in release order: lower position first, channel 0 first on a tie
    function envelope next_of(int p);
      envelope a;
      envelope b;
      a = ports[p].channel[0].pending.size() > 0 ? ports[p].channel[0].pending[0] : null;
      b = ports[p].channel[1].pending.size() > 0 ? ports[p].channel[1].pending[0] : null;
      if (a == null) return b;
      if (b == null) return a;
      return (diff(b.position, a.position) < 0) ? b : a;
    endfunction

    function void take(envelope e);
      channel_state s;
      s = ports[e.port].channel[e.channel];
      foreach (s.pending[i]) begin
        if (s.pending[i] == e) begin
          s.pending.delete(i);
          return;
        end
      end
    endfunction

    function bit first_matches(envelope e, bit [15:0] llid, bit [65:0] block, bit error);
      if (e == null) return 0;
      if (e.llid != llid) return 0;
      if (e.data.size() > 0) return e.data[0] == block && e.error[0] == error;
      return block == 66'h0 && error;
    endfunction

    // A still-arriving envelope starts only when the partner port has no complete envelope waiting. Judged
    // only when the stream's previous envelope came from the same port, so the partner's envelope did not
    // just queue behind one of its own. It counts as waiting once it was complete before its first transfer
    // could leave its port (release, or 40 cycles before that port's previous envelope ended) and 40 cycles
    // have passed since.
    function void check_preference(int cycle, int stream, envelope started);
      int partner;
      int ready_at;
      envelope f;
      partner = (started.port + STREAMS) % PORTS;
      if (stream_last_port[stream] != started.port) return;
      f = next_of(partner);
      if (f == null) return;
      if (f.complete_cycle < 0 || f.releasable_cycle < 0) return;
      ready_at = f.releasable_cycle;
      if (ports[partner].last_end_cycle - 40 > ready_at) ready_at = ports[partner].last_end_cycle - 40;
      if (f.complete_cycle <= ready_at && cycle - ready_at >= 40) begin
        preference_misses++;
        fail($sformatf("stream %0d: port %0d envelope %0d started while still arriving, with port %0d envelope %0d complete and waiting since cycle %0d",
                       stream, started.port, started.id, partner, f.id, ready_at));
      end
    endfunction

    // One lane that moved at the egress pins in cycle `cycle`
    function void lane(int cycle, int stream, int index, bit [65:0] block, bit [15:0] llid, bit [2:0] port,
                       bit first, bit last, bit error, int valid_since);
      envelope e;
      bit filler;
      bit expect_filler;
      int signed age;
      string where;
      where = $sformatf("stream %0d lane %0d port %0d", stream, index, port);
      if (first) begin
        envelope expected;
        envelope other;
        if (index != 0) begin
          fail({where, ": first flag on lane 1"});
        end
        if (stream_envelope[stream] != null) begin
          fail($sformatf("%s: first block inside envelope %0d at block %0d", where, stream_envelope[stream].id, stream_index[stream]));
        end
        if (int'(port) % STREAMS != stream) begin
          fail($sformatf("%s: port does not belong to this stream", where));
          stream_envelope[stream] = null;
          return;
        end
        expected = next_of(int'(port));
        if (expected == null) begin
          fail($sformatf("%s: envelope llid %h that the model does not expect", where, llid));
          stream_envelope[stream] = null;
          return;
        end
        if (!first_matches(expected, llid, block, error)) begin
          other = ports[port].channel[1 - expected.channel].pending.size() > 0 ? ports[port].channel[1 - expected.channel].pending[0] : null;
          if (first_matches(other, llid, block, error)) begin
            fail($sformatf("%s: release order, got channel %0d position %h before channel %0d position %h",
                           where, other.channel, other.position, expected.channel, expected.position));
            expected = other;
          end else begin
            string note;
            note = "";
            if (pool_unsure[port] > 0) note = " (the model kept envelopes of this port beside a pool that may have been full)";
            fail($sformatf("%s: envelope llid %h block %h, expected channel %0d llid %h position %h%s",
                           where, llid, block, expected.channel, expected.llid, expected.position, note));
          end
        end
        take(expected);
        if (!expected.complete && !expected.closed) check_preference(cycle, stream, expected);
        if (cycle >= window_start && cycle < window_end) begin
          started_total[expected.port]++;
          if (!expected.complete && !expected.closed) started_arriving[expected.port]++;
        end
        stream_envelope[stream] = expected;
        stream_index[stream] = 0;
        expected.first_out_cycle = valid_since;
        if (measure_latency && expected.first_block_cycle >= 0) begin
          int latency;
          latency = valid_since - expected.first_block_cycle;
          if (latency > max_latency) max_latency = latency;
          if (trace) $display("latency port %0d channel %0d envelope %0d: %0d cycles", expected.port, expected.channel, expected.id, latency);
        end
      end
      e = stream_envelope[stream];
      if (e == null) begin
        fail($sformatf("%s: block outside an envelope", where));
        return;
      end
      if (int'(port) != e.port) begin
        fail($sformatf("%s: port changed inside envelope %0d of port %0d", where, e.id, e.port));
      end
      if (llid != e.llid) begin
        fail($sformatf("%s: llid %h inside envelope %0d of llid %h", where, llid, e.id, e.llid));
      end
      filler = (block == 66'h0) && error;
      if (e.real_low >= 0) begin
        // The envelope may be closed for space anywhere in its allowed range
        if (e.cut < 0 && filler && stream_index[stream] < e.data.size()) begin
          if (stream_index[stream] < e.real_low || stream_index[stream] > e.real_high) begin
            fail($sformatf("%s: envelope %0d closed for space after %0d blocks, allowed %0d to %0d",
                           where, e.id, stream_index[stream], e.real_low, e.real_high));
          end
          e.cut = stream_index[stream];
          e.closed = 1;
          remove_open(e.port, e.channel, e);
          ports[e.port].bump(e.channel, CLOSED);
        end
        expect_filler = (e.cut >= 0) || stream_index[stream] >= e.data.size();
      end else begin
        expect_filler = stream_index[stream] >= e.data.size();
      end
      if (expect_filler && stream_index[stream] >= e.data.size() && !e.closed) begin
        fail($sformatf("%s: envelope %0d block %0d sent before it arrived or before its envelope closed", where, e.id, stream_index[stream]));
      end
      if (expect_filler) begin
        if (!filler) begin
          fail($sformatf("%s: envelope %0d block %0d is %h error %0d, expected a filler", where, e.id, stream_index[stream], block, error));
        end
        delivered_filler_total++;
      end else begin
        if (block != e.data[stream_index[stream]] || error != e.error[stream_index[stream]]) begin
          fail($sformatf("%s: envelope %0d (channel %0d) block %0d is %h error %0d, expected %h error %0d", where, e.id, e.channel,
                         stream_index[stream], block, error, e.data[stream_index[stream]], e.error[stream_index[stream]]));
        end else begin
          e.delivered_real++;
          delivered_real_total++;
          if (cycle >= window_start && cycle < window_end) begin
            window_blocks[e.port][e.channel]++;
          end
        end
      end
      if (first != (stream_index[stream] == 0)) begin
        fail($sformatf("%s: envelope %0d block %0d first flag %0d", where, e.id, stream_index[stream], first));
      end
      if (last != (stream_index[stream] == e.length - 1)) begin
        fail($sformatf("%s: envelope %0d block %0d of %0d last flag %0d", where, e.id, stream_index[stream], e.length, last));
      end
      e.delivered++;
      stream_index[stream]++;
      if (stream_index[stream] >= e.length || last) begin
        e.last_out_cycle = cycle;
        ports[e.port].last_end_cycle = cycle;
        stream_last_port[stream] = e.port;
        if (e.first_out_cycle >= window_start && e.first_out_cycle < window_end) hold_cycles[e.port] += cycle - e.first_out_cycle + 1;
        stream_envelope[stream] = null;
        delivered_envelopes++;
        // A position left behind more than 2^30 EQ ago is no longer live, so it orders nothing
        age = diff(time_base, ports[e.port].last_position);
        if (ports[e.port].released_any && age < 32'sh4000_0000 && age > -32'sh4000_0000) begin
          int signed d;
          d = diff(e.position, ports[e.port].last_position);
          if (d < 0 || (d == 0 && e.channel == 0 && ports[e.port].last_channel == 1)) begin
            fail($sformatf("port %0d: envelope at %h channel %0d left after %h channel %0d", e.port, e.position, e.channel,
                           ports[e.port].last_position, ports[e.port].last_channel));
          end
        end
        ports[e.port].released_any = 1;
        ports[e.port].last_position = e.position;
        ports[e.port].last_channel = e.channel;
      end
    endfunction

    // An envelope that may find its half full somewhere between two block counts
    function void expect_space_close(int p, bit [15:0] llid, int low, int high);
      space_low[p * 65536 + int'(llid)] = low;
      space_high[p * 65536 + int'(llid)] = high;
    endfunction

    function envelope find(int p, bit [15:0] llid);
      envelope found;
      found = null;
      for (int i = accepted_list.size() - 1; i >= 0; i--) begin
        if (accepted_list[i].port == p && accepted_list[i].llid == llid) found = accepted_list[i];
      end
      return found;
    endfunction

    // Blocks of a channel that have arrived and not yet left: an upper bound on its buffer use
    function int backlog(int p, int c);
      int n;
      n = 0;
      foreach (accepted_list[i]) begin
        if (accepted_list[i].port == p && accepted_list[i].channel == c && accepted_list[i].delivered < accepted_list[i].data.size()) begin
          n += accepted_list[i].data.size() - accepted_list[i].delivered;
        end
      end
      return n;
    endfunction

    function bit port_pending(int p);
      if (ports[p].channel[0].pending.size() > 0 || ports[p].channel[1].pending.size() > 0) return 1;
      if (stream_envelope[p % STREAMS] != null) begin
        if (stream_envelope[p % STREAMS].port == p) return 1;
      end
      return 0;
    endfunction

    // Envelopes still expected at egress
    function int outstanding();
      int n;
      n = 0;
      for (int p = 0; p < PORTS; p++) begin
        n += ports[p].channel[0].pending.size() + ports[p].channel[1].pending.size();
      end
      for (int k = 0; k < STREAMS; k++) begin
        if (stream_envelope[k] != null) n++;
      end
      return n;
    endfunction

    function void report_outstanding();
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < 2; c++) begin
          foreach (ports[p].channel[c].pending[i]) begin
            envelope e;
            e = ports[p].channel[c].pending[i];
            fail($sformatf("port %0d channel %0d: envelope %0d llid %h position %h (%0d of %0d blocks arrived, closed %0d) never left",
                           p, c, e.id, e.llid, e.position, e.data.size(), e.length, e.closed));
          end
        end
      end
      for (int k = 0; k < STREAMS; k++) begin
        if (stream_envelope[k] != null) begin
          fail($sformatf("stream %0d: envelope %0d stopped after %0d of %0d blocks", k, stream_envelope[k].id,
                         stream_index[k], stream_envelope[k].length));
        end
      end
    endfunction

    // Expected value of a port register; a read clears the counters
    function bit [31:0] read_port(int p, int offset, output bit known);
      bit [31:0] value;
      known = 1;
      if (offset == 'h00) return {16'h0, ports[p].window};
      if (offset == 'h04) return {ports[p].channel[1].rx_delay, ports[p].channel[0].rx_delay};
      if (offset >= 'h08 && offset <= 'h20) begin
        int which;
        which = (offset - 'h08) / 4;
        value[15:0] = ports[p].channel[0].count[which] > 'hFFFF ? 16'hFFFF : 16'(ports[p].channel[0].count[which]);
        value[31:16] = ports[p].channel[1].count[which] > 'hFFFF ? 16'hFFFF : 16'(ports[p].channel[1].count[which]);
        ports[p].channel[0].count[which] = 0;
        ports[p].channel[1].count[which] = 0;
        if (which == CLOSED) begin
          ports[p].channel[0].closed_unsure = 0;
          ports[p].channel[1].closed_unsure = 0;
        end
        return value;
      end
      if (offset == 'h24) begin
        value = 0;
        value[7:0] = 8'(ports[p].channel[0].grants.size());
        value[15:8] = 8'(ports[p].channel[1].grants.size());
        return value;
      end
      known = 0;
      return 0;
    endfunction

    function void write_port(int p, int offset, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] old;
      bit [31:0] value;
      bit known;
      if (offset != 'h00 && offset != 'h04) return;
      old = (offset == 'h00) ? {16'h0, ports[p].window} : {ports[p].channel[1].rx_delay, ports[p].channel[0].rx_delay};
      for (int b = 0; b < 4; b++) begin
        value[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : old[8 * b +: 8];
      end
      if (offset == 'h00) begin
        ports[p].window = value[15:0];
      end else begin
        ports[p].channel[0].rx_delay = value[15:0];
        ports[p].channel[1].rx_delay = value[31:16];
      end
    endfunction
  endclass

endpackage
