// Self-checking top-level testbench of mcrs_top
// AXI tasks run inside the main initial block and drive with nonblocking assignments on purpose
/* verilator lint_off INITIALDLY */
module mcrs_tb;
  import mcrs_ref_pkg::*;

  localparam int CHANNELS = 16;
  localparam int LANES = 8;
  // A reset counts as in force from this many clk cycles after its pin falls (half the shorter minimum length)
  localparam int RESET_SETTLE = 16;
  // Decoder and grant inputs this close to the end of a core reset may or may not be taken
  localparam int RESET_UNSURE_BEFORE = 8;
  localparam int AXI_TIMEOUT = 3000;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 32;
  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  int cycle = 0;
  real period_ns = 0.94118;

  // Decoder, MPCP and egress pins
  logic [15:0] dec_valid = '0;
  logic [1055:0] dec_block = '0;
  logic [15:0] dec_burst_start = '0;
  logic [15:0] dec_uncorrectable = '0;
  logic [31:0] mpcp_time = '0;
  logic mpcp_grant_valid = 1'b0;
  logic [2:0] mpcp_grant_port = '0;
  logic mpcp_grant_channel = 1'b0;
  logic [15:0] mpcp_grant_llid = '0;
  logic [31:0] mpcp_grant_start = '0;
  logic [15:0] mpcp_grant_length = '0;
  wire [7:0] eg_valid;
  wire [527:0] eg_block;
  wire [127:0] eg_llid;
  wire [23:0] eg_port;
  wire [7:0] eg_first;
  wire [7:0] eg_last;
  wire [7:0] eg_error;
  logic [3:0] eg_ready = '0;

  // AXI4-Lite master
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  // Scan pins: scan_en stays low and scan_in changes every cycle
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  mcrs_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .dec_valid(dec_valid),
    .dec_block(dec_block),
    .dec_burst_start(dec_burst_start),
    .dec_uncorrectable(dec_uncorrectable),
    .mpcp_time(mpcp_time),
    .mpcp_grant_valid(mpcp_grant_valid),
    .mpcp_grant_port(mpcp_grant_port),
    .mpcp_grant_channel(mpcp_grant_channel),
    .mpcp_grant_llid(mpcp_grant_llid),
    .mpcp_grant_start(mpcp_grant_start),
    .mpcp_grant_length(mpcp_grant_length),
    .eg_valid(eg_valid),
    .eg_block(eg_block),
    .eg_llid(eg_llid),
    .eg_port(eg_port),
    .eg_first(eg_first),
    .eg_last(eg_last),
    .eg_error(eg_error),
    .eg_ready(eg_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ref_model model;
  string test_name;
  int unsigned seed;
  int watchdog_cycles = 60000;

  // Both clocks from one process: axi_clk rises on every odd clk rising edge
  initial begin : clocks
    real edge_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    edge_ns = 0.0;
    /* verilator lint_off ZERODLY */
    forever begin
      cycle++;
      cycle_now = cycle;
      axi_clk = ~axi_clk;
      clk = 1'b1;
      edge_ns += period_ns / 2.0;
      #((edge_ns - $realtime / 1.0ns) * 1.0ns);
      clk = 1'b0;
      edge_ns += period_ns / 2.0;
      #((edge_ns - $realtime / 1.0ns) * 1.0ns);
    end
    /* verilator lint_on ZERODLY */
  end

  // ---------------------------------------------------------------------------------------------
  // Stimulus queues

  typedef struct {
    int cycle;
    bit [65:0] block;
    bit burst;
    bit uncorrectable;
    bit unsure;
  } dec_item_t;

  typedef struct {
    int cycle;
    int port;
    int channel;
    bit [15:0] llid;
    bit [31:0] start;
    bit [15:0] length;
    bit unsure;
    bit exact;
  } grant_item_t;

  typedef struct {
    bit [31:0] now;
    grant_item_t grant;
  } unsure_grant_t;

  dec_item_t dec_queue[CHANNELS][$];

  // Blocks and grants inside [drop_from, drop_until) are not queued, so traffic stops short of a reset
  int drop_from = -1;
  int drop_until = -1;
  grant_item_t grant_queue[$];
  unsure_grant_t unsure_grants[$];
  int unsure_blocks[PORTS];

  // Time base: one EQ every 2.72 cycles, or every cycle with a step of 272, or a jump
  bit [31:0] time_now = 32'h0;
  int time_step = 100;
  int time_fraction = 0;
  int time_cycle = 0;
  int jump_cycle = -1;
  bit [31:0] jump_value;
  // Time base set cycle by cycle, for steady rises and holds
  bit [31:0] time_forced[int];

  // Reset windows: the pin is low in [from, until). Both pins start high for a few cycles, as at power-up.
  int core_from = 8;
  int core_until = 48;
  int axi_from = 8;
  int axi_until = 48;

  // Egress ready per stream: 0 high, 1 random, 2 stalls with pulses
  int ready_mode[STREAMS];
  int ready_percent[STREAMS];
  int stall_until[STREAMS];
  int stall_from[STREAMS];
  int pattern_kind[STREAMS];
  int pattern_left[STREAMS];
  int pulse_left[STREAMS];
  bit garbage = 0;
  bit combinational_check = 0;

  // Receive delays as programmed, for the stimulus
  bit [15:0] rx_programmed[PORTS][2];

  // Figures
  int offered_blocks = 0;
  int offered_workload = 0;

  function automatic bit [31:0] time_at(int at);
    int steps;
    if (at < time_cycle) begin
      fail($sformatf("time asked for past cycle %0d", at));
    end
    if (time_forced.num() > 0) begin
      fail($sformatf("time asked for cycle %0d while the time base is set cycle by cycle", at));
    end
    steps = (time_fraction + time_step * (at - time_cycle)) / 272;
    return time_now + steps;
  endfunction

  // First cycle whose time base is at or above t
  function automatic int cycle_of_time(bit [31:0] t);
    int signed d;
    d = diff(t, time_now);
    if (d <= 0) return time_cycle;
    return time_cycle + (272 * d - time_fraction + time_step - 1) / time_step;
  endfunction

  function automatic bit [31:0] stamp_at(int p, int c, int at);
    return time_at(at) - {16'h0, rx_programmed[p][c]};
  endfunction

  function automatic void put_block(int p, int c, int at, bit [65:0] block, bit burst, bit uncorrectable, bit unsure = 0);
    int i;
    int index;
    dec_item_t item;
    i = 2 * p + c;
    item.cycle = at;
    item.block = block;
    item.burst = burst;
    item.uncorrectable = uncorrectable;
    item.unsure = unsure;
    if (!unsure && drop_from >= 0 && at >= drop_from && at < drop_until) return;
    if (at <= cycle) begin
      fail($sformatf("port %0d channel %0d block scheduled in past cycle %0d", p, c, at));
      return;
    end
    if (dec_queue[i].size() == 0 || dec_queue[i][dec_queue[i].size() - 1].cycle < at) begin
      dec_queue[i].push_back(item);
      return;
    end
    index = 0;
    while (index < dec_queue[i].size() && dec_queue[i][index].cycle < at) index++;
    if (dec_queue[i][index].cycle == at) begin
      fail($sformatf("port %0d channel %0d two blocks scheduled in cycle %0d", p, c, at));
      return;
    end
    dec_queue[i].insert(index, item);
  endfunction

  function automatic void put_grant(int at, int p, int c, bit [15:0] llid, bit [31:0] start, bit [15:0] length, bit unsure = 0,
                                    bit exact = 0);
    grant_item_t g;
    int index;
    g.cycle = at;
    g.exact = exact;
    g.port = p;
    g.channel = c;
    g.llid = llid;
    g.start = start;
    g.length = length;
    g.unsure = unsure;
    if (!unsure && drop_from >= 0 && at >= drop_from && at < drop_until) return;
    if (at <= cycle) begin
      fail($sformatf("grant scheduled in past cycle %0d", at));
      return;
    end
    index = grant_queue.size();
    while (index > 0 && grant_queue[index - 1].cycle > at) index--;
    grant_queue.insert(index, g);
  endfunction

  function automatic bit [65:0] data_block();
    return {2'b01, random32(), random32()};
  endfunction

  // One envelope on channel c of port p: header in the next slot, then `sent` of its `length` blocks
  function automatic int send_envelope(int p, int c, pacer pace, bit [15:0] llid, int length, int sent = -1,
                                       int kind = HEADER_GOOD, bit burst = 0, int error_permille = 0, bit tricky = 0,
                                       bit workload = 0);
    int header_at;
    bit [65:0] header;
    bit [15:0] reserved;
    reserved = tricky ? 16'(random32()) : 16'h0;
    header = header_block(llid, (kind == HEADER_ZERO_LENGTH) ? 16'h0 : 16'(length), reserved);
    if (kind == HEADER_BAD_CRC) header[0] = ~header[0];
    header_at = pace.next();
    put_block(p, c, header_at, header, burst, kind == HEADER_UNCORRECTABLE);
    if (sent < 0) sent = length;
    for (int k = 0; k < sent; k++) begin
      bit [65:0] block;
      bit bad;
      block = data_block();
      if (tricky && k % 7 == 3) block = header_block(16'(random32()), 16'(random_range(1, 9)), 16'h0);
      if (tricky && k % 11 == 5) block = {2'b10, 8'h1E, 56'h0};
      bad = error_permille > 0 && random_range(0, 999) < error_permille;
      put_block(p, c, pace.next(), block, 1'b0, bad);
    end
    if (kind == HEADER_GOOD) begin
      offered_blocks += sent;
      if (workload) offered_workload += sent;
    end
    return header_at;
  endfunction

  // Line time in EQ of a header and `length` blocks at the pacer's rate, with two EQ spare
  // A constructor argument that calls a function is miscompiled by Verilator 5.046, so pacers are made here
  function automatic pacer make_pacer(int first, int num, int den);
    pacer made;
    made = new(first, num, den);
    return made;
  endfunction

  function automatic int line_time(pacer pace, int length);
    return ((length + 1) * pace.num * time_step + pace.den * 272 - 1) / (pace.den * 272) + 2;
  endfunction

  // Envelope with its grant. The header's nominal stamp is the grant start plus `offset` EQ, and the
  // grant is written `lead` EQ before its start.
  function automatic int envelope_with_grant(int p, int c, pacer pace, bit [15:0] llid, int length, int offset = 0,
                                             int lead = 100, int sent = -1, bit burst = 0, int error_permille = 0,
                                             bit tricky = 0, int grant_length = -1, bit workload = 0,
                                             int header_cycle = -1);
    int at;
    int write;
    bit [31:0] start;
    if (header_cycle >= 0) pace.skip_to(header_cycle);
    at = pace.peek();
    start = stamp_at(p, c, at) - offset;
    if (grant_length < 0) grant_length = line_time(pace, length);
    write = cycle_of_time(start - lead);
    if (write <= cycle) begin
      fail($sformatf("port %0d channel %0d grant for cycle %0d cannot be written in time", p, c, at));
      write = cycle + 1;
    end
    put_grant(write, p, c, llid, start, 16'(grant_length));
    return send_envelope(p, c, pace, llid, length, sent, HEADER_GOOD, burst, error_permille, tricky, workload);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Cycle engine: judge the outputs of the cycle that ended, then drive the inputs of the next

  bit [7:0] last_valid_lanes = '0;
  bit [7:0] last_moved = '0;
  bit [65:0] last_block[LANES];
  bit [15:0] last_llid[LANES];
  bit [2:0] last_port[LANES];
  bit [2:0] last_flags[LANES];
  int valid_since[STREAMS];
  int moved_blocks = 0;

  function automatic bit core_reset_at(int at);
    return at >= core_from && at < core_until;
  endfunction

  function automatic bit core_reset_forced(int at);
    return at >= core_from + RESET_SETTLE && at < core_until;
  endfunction

  function automatic bit axi_reset_forced(int at);
    return at >= axi_from + RESET_SETTLE && at < axi_until;
  endfunction

  function automatic bit unsure_at(int at);
    return at >= core_until - RESET_UNSURE_BEFORE && at < core_until + RESET_SETTLE;
  endfunction

  // AXI bookkeeping for the response monitor
  int axi_writes_open = 0;
  int axi_reads_open = 0;
  int axi_write_closed = -10;
  int axi_read_closed = -10;

  // Scan inputs come from a generator of their own, so the functional stimulus is the same as with them held
  int unsigned scan_random_state = 32'h5C0F_17A3;
  bit scan_check_armed = 0;

  function automatic int unsigned scan_random();
    scan_random_state = scan_random_state ^ (scan_random_state << 13);
    scan_random_state = scan_random_state ^ (scan_random_state >> 17);
    scan_random_state = scan_random_state ^ (scan_random_state << 5);
    return scan_random_state;
  endfunction

  function automatic void observe(int m);
    // Partition scan outputs are gated while scan_en is low, in and out of reset
    if (core_reset_forced(m)) scan_check_armed = 1;
    if (scan_check_armed && !scan_en && scan_out[31:0] != '0) begin
      fail($sformatf("scan_out_gated: scan_out[31:0] is %h while scan_en is low", scan_out[31:0]));
    end

    // Ports behind a reset accept nothing
    if (core_reset_forced(m)) begin
      if (eg_valid != 0) fail("eg_valid high during core reset");
      if (axi_clk && (s_axi_awready || s_axi_wready || s_axi_arready)) fail("AXI ready high during core reset");
    end
    if (axi_reset_forced(m) && axi_clk) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready) fail("AXI ready high during AXI reset");
      if (s_axi_bvalid || s_axi_rvalid) fail("AXI response valid during AXI reset");
    end
    if (axi_clk && m >= 40 && !(m >= axi_from && m < axi_until + 4)) begin
      if (s_axi_bvalid && axi_writes_open == 0 && axi_write_closed != cycle) fail("write response with no write outstanding");
      if (s_axi_rvalid && axi_reads_open == 0 && axi_read_closed != cycle) fail("read response with no read outstanding");
    end
    if (core_reset_at(m) || m < 40) begin
      last_valid_lanes = '0;
      last_moved = '0;
      return;
    end
    for (int k = 0; k < STREAMS; k++) begin
      bit ready;
      bit lane_end;
      ready = eg_ready[k];
      if (eg_valid[2 * k + 1] && !eg_valid[2 * k]) fail($sformatf("stream %0d lane 1 valid without lane 0", k));
      for (int l = 0; l < 2; l++) begin
        int j;
        j = 2 * k + l;
        if (last_valid_lanes[j] && !last_moved[j]) begin
          if (!eg_valid[j] || eg_block[66 * j +: 66] != last_block[j] || eg_llid[16 * j +: 16] != last_llid[j] ||
              eg_port[3 * j +: 3] != last_port[j] || {eg_first[j], eg_last[j], eg_error[j]} != last_flags[j]) begin
            fail($sformatf("stream %0d lane %0d changed while not ready", k, l));
          end
        end
      end
      if (eg_valid[2 * k] && !(last_valid_lanes[2 * k] && !last_moved[2 * k])) valid_since[k] = m;
      for (int l = 0; l < 2; l++) begin
        int j;
        j = 2 * k + l;
        last_valid_lanes[j] = eg_valid[j];
        last_moved[j] = eg_valid[j] && ready;
        last_block[j] = eg_block[66 * j +: 66];
        last_llid[j] = eg_llid[16 * j +: 16];
        last_port[j] = eg_port[3 * j +: 3];
        last_flags[j] = {eg_first[j], eg_last[j], eg_error[j]};
      end
      if (ready && eg_valid[2 * k]) begin
        for (int l = 0; l < 2; l++) begin
          int j;
          j = 2 * k + l;
          if (eg_valid[j]) begin
            if (l == 1) begin
              if (model.stream_envelope[k] == null) fail($sformatf("stream %0d lane 1 holds a block after the last block of lane 0", k));
            end
            model.lane(m, k, l, eg_block[66 * j +: 66], eg_llid[16 * j +: 16], eg_port[3 * j +: 3], eg_first[j],
                       eg_last[j], eg_error[j], valid_since[k]);
            moved_blocks++;
          end
        end
      end
    end
  endfunction

  function automatic bit next_ready(int k, int at);
    if (at < stall_until[k] && at >= stall_from[k]) return 1'b0;
    case (ready_mode[k])
      1: return random_range(0, 99) < ready_percent[k];
      2: begin
        // About 0.57 transfers per cycle on average, stalls of up to 400 cycles included
        if (pattern_left[k] <= 0) begin
          pattern_kind[k] = random_range(0, 5);
          if (pattern_kind[k] == 5) pattern_kind[k] = 2;
          case (pattern_kind[k])
            0: pattern_left[k] = random_range(100, 400);
            1: pattern_left[k] = random_range(60, 300);
            2: pattern_left[k] = random_range(100, 300);
            3: pattern_left[k] = random_range(20, 80);
            default: pattern_left[k] = random_range(5, 40);
          endcase
          pulse_left[k] = random_range(5, 40);
        end
        pattern_left[k]--;
        case (pattern_kind[k])
          // Long stall with single-cycle pulses
          0: begin
            pulse_left[k]--;
            if (pulse_left[k] <= 0) begin
              pulse_left[k] = random_range(8, 60);
              return 1'b1;
            end
            return 1'b0;
          end
          1: return random_range(0, 1) == 1;
          2: return 1'b1;
          3: return (at % 2) == 1;
          default: return 1'b0;
        endcase
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic void upcoming_grants(int p, int c, int end_cycle, output grant_t list[$]);
    list.delete();
    foreach (grant_queue[i]) begin
      if (grant_queue[i].cycle > end_cycle) break;
      if (grant_queue[i].port == p && grant_queue[i].channel == c) begin
        grant_t g;
        g.llid = grant_queue[i].llid;
        g.start = grant_queue[i].start;
        g.length = grant_queue[i].length;
        g.written = grant_queue[i].cycle;
        g.serial = -2;
        list.push_back(g);
      end
    end
  endfunction

  function automatic void drive(int n);
    bit in_reset;
    bit [15:0] valid;
    bit [1055:0] blocks;
    bit [15:0] bursts;
    bit [15:0] errors_in;
    bit [3:0] ready;

    // Resets
    in_reset = core_reset_at(n);
    rst_n <= !in_reset;
    axi_rst_n <= !(n >= axi_from && n < axi_until);
    if (n == core_from) begin
      model.core_reset();
      last_valid_lanes = '0;
      for (int p = 0; p < PORTS; p++) begin
        rx_programmed[p][0] = 0;
        rx_programmed[p][1] = 0;
      end
    end

    // Time base
    if (time_forced.exists(n)) begin
      time_now = time_forced[n];
      time_fraction = 0;
      time_forced.delete(n);
    end else if (n == jump_cycle) begin
      time_now = jump_value;
      time_fraction = 0;
    end else if (n > time_cycle) begin
      time_fraction += time_step;
      if (time_fraction >= 272) begin
        time_fraction -= 272;
        time_now++;
      end
    end
    time_cycle = n;
    mpcp_time <= time_now;
    if (!in_reset) model.tick(time_now);

    // Grant writes, one a cycle
    if (grant_queue.size() > 0 && grant_queue[0].cycle <= n) begin
      grant_item_t g;
      g = grant_queue.pop_front();
      if (g.exact && g.cycle != n) ambiguous($sformatf("port %0d grant for cycle %0d written in cycle %0d", g.port, g.cycle, n));
      mpcp_grant_valid <= 1'b1;
      mpcp_grant_port <= 3'(g.port);
      mpcp_grant_channel <= g.channel[0];
      mpcp_grant_llid <= g.llid;
      mpcp_grant_start <= g.start;
      mpcp_grant_length <= g.length;
      if (unsure_at(n) || g.unsure) begin
        unsure_grant_t u;
        if (!g.unsure) ambiguous($sformatf("grant in cycle %0d at the end of a core reset", n));
        u.now = time_now;
        u.grant = g;
        unsure_grants.push_back(u);
      end else if (!in_reset) begin
        model.grant_write(time_now, g.port, g.channel, g.llid, g.start, g.length);
      end
    end else begin
      mpcp_grant_valid <= 1'b0;
      if (garbage) begin
        mpcp_grant_port <= 3'(random32());
        mpcp_grant_channel <= random32() % 2 == 1;
        mpcp_grant_llid <= 16'(random32());
        mpcp_grant_start <= random32();
        mpcp_grant_length <= 16'(random32());
      end
    end

    // Decoder blocks
    valid = '0;
    blocks = dec_block;
    bursts = '0;
    errors_in = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      if (dec_queue[i].size() > 0 && dec_queue[i][0].cycle < n) begin
        fail($sformatf("channel %0d block for cycle %0d missed", i, dec_queue[i][0].cycle));
        void'(dec_queue[i].pop_front());
      end
      if (dec_queue[i].size() > 0 && dec_queue[i][0].cycle == n) begin
        dec_item_t item;
        item = dec_queue[i].pop_front();
        valid[i] = 1'b1;
        blocks[66 * i +: 66] = item.block;
        bursts[i] = item.burst;
        errors_in[i] = item.uncorrectable;
        if (unsure_at(n) || item.unsure) begin
          if (!item.unsure) ambiguous($sformatf("channel %0d block in cycle %0d at the end of a core reset", i, n));
          unsure_blocks[i / 2]++;
        end else if (!in_reset) begin
          grant_t upcoming[$];
          if (is_header(item.block)) upcoming_grants(i / 2, i % 2, n + 4, upcoming);
          model.block_in(time_now, i / 2, i % 2, item.block, item.burst, item.uncorrectable, upcoming);
        end
      end else if (garbage) begin
        blocks[66 * i +: 66] = {2'(random32()), random32(), random32()};
        bursts[i] = random32() % 2 == 1;
        errors_in[i] = random32() % 2 == 1;
      end
    end
    dec_valid <= valid;
    dec_block <= blocks;
    dec_burst_start <= bursts;
    dec_uncorrectable <= errors_in;

    for (int k = 0; k < STREAMS; k++) begin
      ready[k] = next_ready(k, n);
    end
    eg_ready <= ready;

    scan_in <= {4'(scan_random()), scan_random()};
  endfunction

  always @(posedge clk) begin
    if (model == null) model = new;
    if (model.trace && cycle % 250 == 0) begin
      string line;
      line = "";
      for (int p = 0; p < PORTS; p++) begin
        line = {line, $sformatf(" %0d/%0d", model.backlog(p, 0), model.backlog(p, 1))};
      end
      $display("backlog cycle %0d:%s", cycle, line);
    end
    observe(cycle - 1);
    drive(cycle);
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // A registered eg_valid does not move when eg_ready changes inside the cycle
  always @(negedge clk) begin
    if (combinational_check && !core_reset_at(cycle)) begin
      bit [7:0] valid_before;
      bit [527:0] blocks_before;
      valid_before = eg_valid;
      blocks_before = eg_block;
      eg_ready = ~eg_ready;
      #(0.05ns);
      if (eg_valid != valid_before || eg_block != blocks_before) fail("eg_valid or eg_block follows eg_ready within the cycle");
      eg_ready = ~eg_ready;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite master

  int last_aw_cycle;
  int last_w_cycle;
  int last_ar_cycle;
  bit axi_ready_random = 0;

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response, output bit completed);
    bit address_done;
    bit data_done;
    int start;
    int delay;
    completed = 0;
    response = 2'b01;
    @(posedge axi_clk);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    delay = axi_ready_random ? random_range(0, 3) : 0;
    s_axi_bready <= 1'b0;
    axi_writes_open++;
    start = cycle;
    address_done = 0;
    data_done = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_bready <= 1'b0;
        axi_writes_open--;
        axi_write_closed = cycle;
        return;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        completed = 1;
        s_axi_bready <= 1'b0;
        axi_writes_open--;
        axi_write_closed = cycle;
        return;
      end
      if (s_axi_bvalid && !(address_done && data_done)) fail("write response before its address and data were taken");
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1;
        s_axi_awvalid <= 1'b0;
        last_aw_cycle = cycle;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1;
        s_axi_wvalid <= 1'b0;
        last_w_cycle = cycle;
      end
      if (address_done && data_done) begin
        if (delay == 0) s_axi_bready <= 1'b1;
        else delay--;
      end
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h not answered", address));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_bready <= 1'b0;
        axi_writes_open--;
        return;
      end
    end
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit completed);
    bit address_done;
    int start;
    int delay;
    completed = 0;
    response = 2'b01;
    data = 0;
    @(posedge axi_clk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    delay = axi_ready_random ? random_range(0, 3) : 0;
    s_axi_rready <= 1'b0;
    axi_reads_open++;
    start = cycle;
    address_done = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        s_axi_arvalid <= 1'b0;
        s_axi_rready <= 1'b0;
        axi_reads_open--;
        axi_read_closed = cycle;
        return;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        completed = 1;
        s_axi_rready <= 1'b0;
        axi_reads_open--;
        axi_read_closed = cycle;
        return;
      end
      if (s_axi_rvalid && !address_done) fail("read response before its address was taken");
      if (s_axi_arvalid && s_axi_arready) begin
        address_done = 1;
        s_axi_arvalid <= 1'b0;
        last_ar_cycle = cycle;
      end
      if (address_done) begin
        if (delay == 0) s_axi_rready <= 1'b1;
        else delay--;
      end
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h not answered", address));
        s_axi_arvalid <= 1'b0;
        s_axi_rready <= 1'b0;
        axi_reads_open--;
        return;
      end
    end
  endtask

  function automatic bit [15:0] port_address(int p, int offset);
    return 16'h1000 + 16'(p * 'h100) + 16'(offset);
  endfunction

  task automatic write_expect(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                              input bit [1:0] expected);
    bit [1:0] response;
    bit completed;
    axi_write(address, data, strobe, response, completed);
    if (!completed) fail($sformatf("write to %h did not complete", address));
    else if (response != expected) fail($sformatf("write to %h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic read_expect(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask,
                             input bit [1:0] expected_response);
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (!completed) fail($sformatf("read of %h did not complete", address));
    else if (response != expected_response) fail($sformatf("read of %h answered %0d, expected %0d", address, response, expected_response));
    else if ((data & mask) != (expected & mask)) fail($sformatf("read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic read_value(input bit [15:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (!completed || response != OKAY) fail($sformatf("read of %h failed (response %0d)", address, response));
  endtask

  // Port configuration, applied to the model once the write has been answered
  task automatic write_port(int p, int offset, bit [31:0] data);
    write_expect(port_address(p, offset), data, 4'hF, OKAY);
    model.write_port(p, offset, data, 4'hF);
    if (offset == 'h04) begin
      rx_programmed[p][0] = data[15:0];
      rx_programmed[p][1] = data[31:16];
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Quiet points and register checks

  function automatic bit port_quiet(int p, int margin_cycles);
    if (model.ports[p].last_event > cycle - 40) return 0;
    for (int c = 0; c < 2; c++) begin
      channel_state s;
      bit [31:0] t;
      if (dec_queue[2 * p + c].size() > 0 && dec_queue[2 * p + c][0].cycle < cycle + margin_cycles) return 0;
      s = model.ports[p].channel[c];
      t = time_now - {16'h0, s.rx_delay};
      if (s.grants.size() > 0 && diff(s.grants[0].start + 32'(model.ports[p].window) + GUARD, t) < margin_cycles * time_step / 200) return 0;
      foreach (s.open_envelopes[i]) begin
        if (diff(s.open_envelopes[i].deadline, t) < margin_cycles * time_step / 200) return 0;
      end
    end
    foreach (grant_queue[i]) begin
      if (grant_queue[i].port == p && grant_queue[i].cycle < cycle + margin_cycles) return 0;
    end
    return 1;
  endfunction

  // Every port register against the model; counters are cleared by the reads
  task automatic check_port_registers(int p);
    int start;
    bit [31:0] data;
    bit [31:0] expected;
    bit known;
    if (!port_quiet(p, 200)) begin
      ambiguous($sformatf("port %0d registers read while the port is busy", p));
    end
    start = cycle;
    for (int offset = 0; offset <= 'h24; offset += 4) begin
      bit pending;
      bit [31:0] unsure;
      unsure = {16'(model.ports[p].channel[1].closed_unsure), 16'(model.ports[p].channel[0].closed_unsure)};
      read_value(port_address(p, offset), data);
      expected = model.read_port(p, offset, known);
      pending = model.port_pending(p);
      if (offset == 'h00) begin
        if (data[15:0] != expected[15:0]) fail($sformatf("port %0d WINDOW %h, expected %h", p, data, expected));
      end else if (offset == 'h24) begin
        if (data[15:0] != expected[15:0]) fail($sformatf("port %0d LEVEL grants %h, expected %h", p, data[15:0], expected[15:0]));
        if (!pending && data[20:16] != 0) fail($sformatf("port %0d LEVEL shows %0d descriptors with nothing pending", p, data[20:16]));
      end else if (offset == 'h1C && unsure != 0) begin
        for (int c = 0; c < 2; c++) begin
          if (data[16 * c +: 16] != expected[16 * c +: 16] && 17'(data[16 * c +: 16]) != 17'(expected[16 * c +: 16]) + 17'(unsure[16 * c +: 16])) begin
            fail($sformatf("port %0d channel %0d CLOSED %0d, expected %0d or %0d", p, c, data[16 * c +: 16],
                           expected[16 * c +: 16], 17'(expected[16 * c +: 16]) + 17'(unsure[16 * c +: 16])));
          end
        end
      end else if (data != expected) begin
        fail($sformatf("port %0d register %h is %h, expected %h", p, offset, data, expected));
      end
    end
    if (model.ports[p].last_event >= start) ambiguous($sformatf("port %0d changed while its registers were read", p));
  endtask

  task automatic check_all_ports();
    for (int p = 0; p < PORTS; p++) begin
      check_port_registers(p);
    end
  endtask

  function automatic bit stimulus_left();
    if (grant_queue.size() > 0) return 1;
    for (int i = 0; i < CHANNELS; i++) begin
      if (dec_queue[i].size() > 0) return 1;
    end
    return 0;
  endfunction

  // Wait until every queued block has been sent, then until every expected envelope has been seen
  task automatic drain(int limit);
    int start;
    while (stimulus_left()) begin
      @(posedge clk);
    end
    start = cycle;
    while (model.outstanding() > 0 && cycle - start < limit) begin
      @(posedge clk);
    end
    repeat (60) @(posedge clk);
    if (model.outstanding() > 0 || stimulus_left()) begin
      fail($sformatf("traffic not drained after %0d cycles", limit));
      model.report_outstanding();
    end
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_until(int at);
    while (cycle < at) @(posedge clk);
  endtask

  // From two cycles on, the time base rises one EQ a cycle to `target` and then stays there for `hold` cycles in
  // all. Returns the first cycle at `target`. The time base runs freely again after the hold.
  function automatic int time_ramp(bit [31:0] target, int hold);
    int at;
    bit [31:0] value;
    at = cycle + 1;
    value = time_at(at);
    if (diff(target, value) <= 0) begin
      fail($sformatf("time base ramp to %h starts at %h", target, value));
      return at;
    end
    while (value != target) begin
      at++;
      value++;
      time_forced[at] = value;
    end
    for (int k = 1; k < hold; k++) begin
      time_forced[at + k] = target;
    end
    return at;
  endfunction

  task automatic finish_run();
    model.report_outstanding();
    $display("run %s: %0d cycles, %0d blocks moved at egress, %0d envelopes", test_name, cycle, moved_blocks,
             model.delivered_envelopes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic start_up(bit [31:0] first_time);
    time_now = first_time;
    wait_until(60);
    read_expect(16'h0000, 32'h4D435253, 32'hFFFFFFFF, OKAY);
    read_expect(16'h0008, 32'h00000001, 32'h00000001, OKAY);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Scenario building blocks


  function automatic int cycle_of_stamp(int p, int c, bit [31:0] stamp);
    return cycle_of_time(stamp + {16'h0, rx_programmed[p][c]});
  endfunction

  // Envelope for a grant of the given start; the grant is written `lead` EQ ahead of its start
  function automatic void envelope_for_grant(int p, int c, int header_at, bit [15:0] llid, int length, bit [31:0] start,
                                             int grant_length = -1, int lead = 100, int sent = -1, bit burst = 0,
                                             int num = 16, int den = 5, int error_permille = 0);
    pacer pace;
    int write;
    pace = make_pacer(header_at, num, den);
    if (grant_length < 0) grant_length = line_time(pace, length);
    write = cycle_of_time(start - lead);
    if (write <= cycle) begin
      fail($sformatf("port %0d channel %0d grant for %0d cannot be written in time", p, c, header_at));
      write = cycle + 1;
    end
    put_grant(write, p, c, llid, start, 16'(grant_length));
    void'(send_envelope(p, c, pace, llid, length, sent, HEADER_GOOD, burst, error_permille));
  endfunction

  // Random envelopes with their grants on one channel from `from` to `end_cycle`
  function automatic int traffic(int p, int c, int from, int end_cycle, int shortest, int longest, int num, int den,
                                 int gap_low, int gap_high, bit [15:0] llid_base, int same_llid = -1,
                                 int error_permille = 0);
    int at;
    int count;
    pacer pace;
    at = from;
    count = 0;
    while (at < end_cycle) begin
      int length;
      bit [15:0] llid;
      length = random_range(shortest, longest);
      llid = (same_llid >= 0) ? 16'(same_llid) : llid_base + 16'(count);
      pace = make_pacer(at, num, den);
      void'(envelope_with_grant(p, c, pace, llid, length, 0, 100, -1, 0, error_permille));
      at = pace.peek() + random_range(gap_low, gap_high);
      count++;
    end
    return count;
  endfunction

  // A handle compared inside a logical expression with a one-bit operand is miscompiled by Verilator 5.046,
  // so handle tests are taken into their own variables first
  function automatic void expect_envelope(int p, bit [15:0] llid, bit accepted);
    envelope e;
    bit found;
    e = model.find(p, llid);
    found = (e != null);
    if (accepted != found) begin
      fail($sformatf("port %0d llid %h: the model %s the envelope", p, llid, found ? "accepted" : "did not accept"));
    end
  endfunction

  function automatic bit both_found(envelope first, envelope second);
    bit first_found;
    bit second_found;
    first_found = (first != null);
    second_found = (second != null);
    return first_found & second_found;
  endfunction

  function automatic envelope must_find(int p, bit [15:0] llid);
    envelope e;
    e = model.find(p, llid);
    if (e == null) fail($sformatf("port %0d llid %h: envelope not found", p, llid));
    return e;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Latency: one channel at a time on ports 0 and 4, no contention

  task automatic run_latency();
    int at;
    int index;
    model.measure_latency = 1;
    start_up(32'h1000_0000 + seed * 32'h10_0000);
    at = cycle + 400;
    index = 0;
    for (int p = 0; p <= 4; p += 4) begin
      for (int c = 0; c < 2; c++) begin
        for (int n = 0; n < 3; n++) begin
          pacer pace;
          pace = make_pacer(at + (n % 2), 16, 5);
          void'(envelope_with_grant(p, c, pace, 16'h0100 + 16'(index), (n == 2) ? 1 : 32));
          at += 200;
          index++;
        end
      end
    end
    drain(5000);
    check_port_registers(0);
    check_port_registers(4);
    if (model.max_latency < 0) fail("no latency measured");
    $display("FIGURE latency_cycles %0d", model.max_latency);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Workload: every channel at 0.3125 data blocks per cycle, 32-block envelopes, channel 1 skewed by 100 EQ

  task automatic run_workload();
    localparam int SKEW_EQ = 100;
    localparam int PERIOD = 8704;
    pacer pace[PORTS][2];
    int start;
    int stop;
    int count;
    real rate;
    real lowest;
    real highest;
    start_up(32'h4000_0000 + seed * 32'h10_0000);
    for (int p = 0; p < PORTS; p++) begin
      write_port(p, 'h04, SKEW_EQ << 16);
    end
    start = cycle + 400;
    model.window_start = start + 2000;
    model.window_end = model.window_start + PERIOD;
    stop = model.window_end + 300;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        pace[p][c] = make_pacer(start + 53 * p + c * (272 + 51), 512, 165);
      end
    end
    // 165 block slots every 512 cycles: 5 envelopes of a header and 32 data blocks
    count = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        int n;
        n = 0;
        while (pace[p][c].peek() < stop) begin
          void'(envelope_with_grant(p, c, pace[p][c], {3'(p), 1'(c), 12'(n)}, 32, 0, 100, -1, 0, 1, 0, -1, 1));
          n++;
          count++;
        end
      end
    end
    drain(4000);
    lowest = 1.0;
    highest = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        rate = real'(model.window_blocks[p][c]) / real'(PERIOD);
        if (rate < lowest) lowest = rate;
        if (rate > highest) highest = rate;
      end
    end
    check_all_ports();
    $display("workload: %0d envelopes, %0d data blocks offered, channel rates %0.4f to %0.4f over cycles %0d to %0d",
             count, offered_workload, lowest, highest, model.window_start, model.window_end);
    $display("FIGURE channel_rate %0.4f", lowest);
    $display("FIGURE lost_blocks %0d", offered_workload - model.delivered_real_total);
    if (lowest < 0.31) fail($sformatf("lowest channel rate %0.4f below 0.31", lowest));
  endtask

  // Every port and channel after a jump to a time base with bits 31, 24 and 18 set: window edges on grants
  // read back from the table, an out-of-order grant, and every descriptor held behind a stalled stream
  task automatic release_on_every_port();
    int b;
    int at;
    int spacing;
    int window;
    bit [31:0] s;
    pacer pace;
    wait_cycles(60);
    jump_value = 32'h8104_3000;
    jump_cycle = cycle + 10;
    wait_cycles(30);
    b = cycle + 700;

    // Window edges: inside late and early, just outside late and early. Two grants below the first are
    // written one and six cycles after it, so the order check sees the last start both from the write stage
    // and from its register.
    for (int p = 0; p < PORTS; p++) begin
      window = int'(model.ports[p].window);
      spacing = (2 * window + 40) * 272 / 100;
      for (int c = 0; c < 2; c++) begin
        at = b + 11 * p + 5 * c;
        s = stamp_at(p, c, at) - 32'(window - 4);
        envelope_for_grant(p, c, at, {4'(p), 4'(c), 8'hE0}, 4, s);
        put_grant(cycle_of_time(s - 100) + 1, p, c, {4'(p), 4'(c), 8'hE7}, s - 5, 16'd20);
        put_grant(cycle_of_time(s - 100) + 6, p, c, {4'(p), 4'(c), 8'hE8}, s - 3, 16'd20);
        at += spacing;
        envelope_for_grant(p, c, at, {4'(p), 4'(c), 8'hE1}, 4, stamp_at(p, c, at) - 32'(window + 6));
        at += spacing;
        envelope_for_grant(p, c, at, {4'(p), 4'(c), 8'hE3}, 4, stamp_at(p, c, at) + 32'(window + 6), -1, 110 + window);
        at += spacing;
        envelope_for_grant(p, c, at, {4'(p), 4'(c), 8'hE2}, 4, stamp_at(p, c, at) + 32'(window - 4));
      end
    end
    drain(4000);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        expect_envelope(p, {4'(p), 4'(c), 8'hE0}, 1);
        expect_envelope(p, {4'(p), 4'(c), 8'hE1}, 0);
        expect_envelope(p, {4'(p), 4'(c), 8'hE3}, 0);
        expect_envelope(p, {4'(p), 4'(c), 8'hE2}, 1);
      end
    end
    check_all_ports();

    // Nine short envelopes a channel wait behind stalled streams, so each port can hold all 16 descriptors
    // once egress has taken its first ones
    b = cycle + 350;
    for (int k = 0; k < STREAMS; k++) begin
      stall_from[k] = b;
      stall_until[k] = b + 900;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        pace = make_pacer(b + 20 + 7 * p + 3 * c, 16, 5);
        for (int n = 0; n < 9; n++) begin
          void'(envelope_with_grant(p, c, pace, {4'(p), 4'(c), 8'hC0 + 8'(n)}, 3));
          pace.slot += 4;
        end
      end
    end
    drain(4000);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        for (int n = 0; n < 9; n++) begin
          expect_envelope(p, {4'(p), 4'(c), 8'hC0 + 8'(n)}, 1);
        end
      end
    end
    check_all_ports();
  endtask

  // Channel 1's grant queue on every port, five grants deep: a header that skips the oldest grant and then
  // one that takes the oldest are each decided while another grant is written. The write steps through
  // eight cycles around its header, one port per cycle, and each port takes every step in one of eight
  // rounds. The grant written beside the skip has bit 2 of its start set, and its header comes late in
  // the window, so a start read from the wrong copy of the row leaves the header outside.
  task automatic queue_on_every_port();
    bit [31:0] x;
    bit [31:0] late_start;
    int skip_at;
    int take_at;
    int step;
    bit [15:0] llid;
    pacer pace;
    for (int p = 0; p < PORTS; p++) begin
      write_port(p, 'h00, 32'd16);
    end
    for (int round = 0; round < 8; round++) begin
      x = time_at(cycle + 40);
      late_start = x + 190;
      if (!late_start[2]) late_start += 4;
      for (int p = 0; p < PORTS; p++) begin
        llid = 16'hA000 | 16'(p << 9) | 16'(round << 5);
        step = (p + round) % 8 - 4;
        put_grant(cycle_of_time(x), p, 1, llid, x + 100, 16'd20);
        skip_at = cycle_of_stamp(p, 1, x + 101);
        envelope_for_grant(p, 1, skip_at, llid + 1, 2, x + 101);
        take_at = cycle_of_stamp(p, 1, x + 130);
        envelope_for_grant(p, 1, take_at, llid + 2, 2, x + 130);
        envelope_for_grant(p, 1, cycle_of_stamp(p, 1, x + 160), llid + 3, 2, x + 160);
        put_grant(skip_at + step, p, 1, llid + 4, late_start, 16'd20, 0, 1);
        pace = make_pacer(cycle_of_stamp(p, 1, late_start + 14), 16, 5);
        void'(send_envelope(p, 1, pace, llid + 4, 2));
        put_grant(take_at + step, p, 1, llid + 5, x + 226, 16'd20, 0, 1);
        pace = make_pacer(cycle_of_stamp(p, 1, x + 226), 16, 5);
        void'(send_envelope(p, 1, pace, llid + 5, 2));
      end
      wait_until(cycle_of_time(x + 160));
    end
    drain(4000);
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        llid = 16'hA000 | 16'(p << 9) | 16'(round << 5);
        expect_envelope(p, llid, 0);
        for (int k = 1; k <= 5; k++) begin
          expect_envelope(p, llid + 16'(k), 1);
        end
      end
    end
    check_all_ports();
  endtask

  // Every port and channel: a grant whose header never comes holds the other channel only until it
  // expires, and a burst-start that brings no header closes the open envelope at once, long before its
  // deadline.
  task automatic expiry_and_close_on_every_port();
    bit [31:0] x;
    int burst_at[PORTS][2];
    pacer pace;
    envelope e;
    x = time_at(cycle + 40);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        put_grant(cycle_of_time(x + 32'(60 * c)) + 2 * p, p, c, {4'(p), 4'(c), 8'hF0}, x + 100 + 32'(60 * c), 16'd20);
        envelope_for_grant(p, 1 - c, cycle_of_stamp(p, 1 - c, x + 130 + 32'(60 * c)), {4'(p), 4'(1 - c), 8'hF1}, 4,
                           x + 130 + 32'(60 * c));
      end
    end
    drain(3000);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        expect_prompt(must_find(p, {4'(p), 4'(c), 8'hF1}), 30, $sformatf("expiry port %0d channel %0d", p, 1 - c));
      end
    end
    check_all_ports();

    x = time_at(cycle + 40);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        pace = make_pacer(cycle_of_stamp(p, c, x + 100) + 3 * p, 16, 5);
        void'(envelope_with_grant(p, c, pace, {4'(p), 4'(c), 8'hF2}, 10, 0, 100, 3, 0, 0, 0, 200));
        burst_at[p][c] = pace.next();
        put_block(p, c, burst_at[p][c], data_block(), 1'b1, 1'b0);
      end
    end
    drain(3000);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        e = must_find(p, {4'(p), 4'(c), 8'hF2});
        if (e != null) begin
          if (!e.closed || e.data.size() != 3) begin
            fail($sformatf("port %0d channel %0d: envelope not closed after 3 blocks by a burst-start", p, c));
          end else if (e.last_out_cycle < 0 || e.last_out_cycle - burst_at[p][c] > 30) begin
            fail($sformatf("port %0d channel %0d: envelope closed by a burst-start in cycle %0d left in cycle %0d", p, c,
                           burst_at[p][c], e.last_out_cycle));
          end
        end
      end
    end
    check_all_ports();
  endtask

  // Every port and channel in turn, each at the same phase of the time base: a grant whose header never comes
  // holds an envelope of the other channel that starts 8 EQ later. The envelope must leave after the grant
  // expires, and the same number of cycles after it on every port once the stream's columns are allowed for.
  task automatic expiry_timing_on_every_port();
    // 25 EQ are exactly 68 cycles
    localparam int SLOT_EQ = 25;
    bit [31:0] x;
    bit [31:0] start;
    int expiry[2][PORTS];
    int delay[2][PORTS];
    envelope e;
    x = time_at(cycle + 40) + 120;
    for (int c = 0; c < 2; c++) begin
      for (int p = 0; p < PORTS; p++) begin
        start = x + 32'(SLOT_EQ * (PORTS * c + p));
        put_grant(cycle_of_time(start - 100), p, c, {4'(p), 4'(c), 8'hF8}, start, 16'd20);
        envelope_for_grant(p, 1 - c, cycle_of_stamp(p, 1 - c, start + 8), {4'(p), 4'(1 - c), 8'hF9}, 4, start + 8);
        expiry[c][p] = cycle_of_stamp(p, c, start + 32'(model.ports[p].window) + GUARD + 1);
      end
    end
    drain(3000);
    for (int c = 0; c < 2; c++) begin
      for (int p = 0; p < PORTS; p++) begin
        e = must_find(p, {4'(p), 4'(1 - c), 8'hF9});
        delay[c][p] = 0;
        if (e != null) begin
          delay[c][p] = e.first_out_cycle - expiry[c][p] - (STREAMS - 1 - p % STREAMS);
          if (e.first_out_cycle < expiry[c][p]) begin
            fail($sformatf("port %0d channel %0d: envelope left in cycle %0d, before the grant of channel %0d expired in cycle %0d",
                           p, 1 - c, e.first_out_cycle, c, expiry[c][p]));
          end else if (delay[c][p] != delay[c][0]) begin
            fail($sformatf("port %0d channel %0d: envelope left %0d cycles after the grant of channel %0d expired, port 0 %0d",
                           p, 1 - c, delay[c][p], c, delay[c][0]));
          end
        end
      end
      $display("expiry of a channel %0d grant to the release of channel %0d, per port: %0d %0d %0d %0d %0d %0d %0d %0d cycles",
               c, 1 - c, delay[c][0], delay[c][1], delay[c][2], delay[c][3], delay[c][4], delay[c][5], delay[c][6], delay[c][7]);
    end
    check_all_ports();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Grant checks and release order: window edges, R2, R12, R13, R15, R16 and the parser

  task automatic run_release();
    int b;
    int at;
    bit [31:0] s;
    bit [31:0] older;
    pacer pace;
    envelope first;
    envelope second;
    garbage = 1;
    start_up(32'h0800_0000 + seed * 32'h10_0000);
    write_port(1, 'h00, 40);
    write_port(5, 'h00, 100);

    // Port 4 channel 0: fill the grant table, then a 129th grant (R15)
    b = cycle + 20;
    s = time_at(b) + 120;
    for (int k = 0; k < GRANT_QUEUE; k++) begin
      put_grant(b + k, 4, 0, 16'h4000 + 16'(k), s + 2 * k, 16'd20);
    end
    put_grant(b + GRANT_QUEUE, 4, 0, 16'h4080, s + 300, 16'd20);
    wait_until(b + GRANT_QUEUE + 30);
    begin
      bit [31:0] level;
      read_value(port_address(4, 'h24), level);
      if (level[7:0] != 8'd128) fail($sformatf("port 4 LEVEL %h after filling the table, expected 128 grants", level));
    end
    pace = make_pacer(cycle_of_stamp(4, 0, s) + 1, 16, 5);
    void'(send_envelope(4, 0, pace, 16'h4000, 8));
    put_grant(cycle_of_stamp(4, 0, s + 8), 4, 0, 16'h40FF, s + 320, 16'd20);
    pace = make_pacer(cycle_of_stamp(4, 0, s + 320) + 1, 16, 5);
    void'(send_envelope(4, 0, pace, 16'h40FF, 6));

    b = cycle + 400;

    // Port 0: window edges at the default window of 16 EQ
    at = b;
    envelope_for_grant(0, 0, at, 16'h0001, 12, stamp_at(0, 0, at) - 16);
    at += 150;
    envelope_for_grant(0, 0, at, 16'h0002, 12, stamp_at(0, 0, at) + 13);
    at += 150;
    envelope_for_grant(0, 0, at, 16'h0003, 12, stamp_at(0, 0, at) - 22);
    at += 150;
    s = stamp_at(0, 0, at);
    put_grant(cycle_of_time(s - 100), 0, 0, 16'h0004, s, 16'd20);
    pace = make_pacer(at, 16, 5);
    void'(send_envelope(0, 0, pace, 16'h0005, 6));
    at += 150;
    pace = make_pacer(at, 16, 5);
    void'(send_envelope(0, 0, pace, 16'h0006, 6));

    // Port 1, window 40: equal starts on both channels (R12)
    at = b;
    s = stamp_at(1, 0, at) + 10;
    envelope_for_grant(1, 0, at, 16'h1001, 16, s, 80);
    envelope_for_grant(1, 1, cycle_of_stamp(1, 1, s + 30), 16'h1101, 16, s, 80);
    at += 400;
    s = stamp_at(1, 1, at) + 10;
    envelope_for_grant(1, 1, at, 16'h1102, 16, s, 80);
    envelope_for_grant(1, 0, cycle_of_stamp(1, 0, s + 30), 16'h1002, 16, s, 80);

    // Port 2: a lagging channel accepts while the other waits on its grant (R2), up to the end of its window
    for (int i = 0; i < 4; i++) begin
      at = b + 400 * i;
      s = stamp_at(2, 0, at) + 2;
      envelope_for_grant(2, 0, at, 16'h2000 + 16'(i), 16, s + 10);
      envelope_for_grant(2, 1, cycle_of_stamp(2, 1, s + 13 + i), 16'h2100 + 16'(i), 16, s);
      envelope_for_grant(2, 1, cycle_of_stamp(2, 1, s + 60), 16'h2200 + 16'(i), 16, s + 60);
    end

    // Port 3: lost headers followed by the next envelope inside the old window (R13)
    at = b;
    s = stamp_at(3, 0, at);
    put_grant(cycle_of_time(s - 100), 3, 0, 16'h3001, s, 16'd20);
    put_grant(cycle_of_time(s - 100) + 1, 3, 0, 16'h3002, s + 10, 16'd30);
    pace = make_pacer(at, 16, 5);
    void'(send_envelope(3, 0, pace, 16'h3001, 6, -1, HEADER_BAD_CRC));
    pace = make_pacer(cycle_of_stamp(3, 0, s + 12), 16, 5);
    void'(send_envelope(3, 0, pace, 16'h3002, 8));
    at += 400;
    s = stamp_at(3, 0, at);
    older = s;
    put_grant(cycle_of_time(s - 100), 3, 0, 16'h3003, s, 16'd40);
    put_grant(cycle_of_time(s - 100) + 1, 3, 0, 16'h3003, s + 10, 16'd20);
    pace = make_pacer(cycle_of_stamp(3, 0, s + 12), 16, 5);
    void'(send_envelope(3, 0, pace, 16'h3003, 10));
    at = b + 100;
    s = stamp_at(3, 1, at);
    put_grant(cycle_of_time(s - 100), 3, 1, 16'h3104, s, 16'd20);
    put_grant(cycle_of_time(s - 100) + 1, 3, 1, 16'h3105, s + 10, 16'd30);
    pace = make_pacer(at, 16, 5);
    void'(send_envelope(3, 1, pace, 16'h3104, 6, -1, HEADER_UNCORRECTABLE));
    pace = make_pacer(cycle_of_stamp(3, 1, s + 12), 16, 5);
    void'(send_envelope(3, 1, pace, 16'h3105, 8));

    // Port 5, window 100: a grant written just before its header (R15)
    for (int i = 0; i < 3; i++) begin
      int write;
      int delay;
      delay = (i == 0) ? 9 : (i == 1) ? 12 : 20;
      write = b + 300 * i;
      s = time_at(write) + 70;
      put_grant(write, 5, 0, 16'h5001 + 16'(i), s, 16'd20);
      pace = make_pacer(write + delay, 16, 5);
      void'(send_envelope(5, 0, pace, 16'h5001 + 16'(i), 6));
    end
    begin
      int write;
      write = b + 150;
      s = time_at(write) + 70;
      put_grant(write - 40, 5, 1, 16'h5100, s - 5, 16'd20);
      put_grant(write, 5, 1, 16'h5101, s, 16'd20);
      pace = make_pacer(write + 9, 16, 5);
      void'(send_envelope(5, 1, pace, 16'h5101, 6));
    end

    // Port 6: grant drops and grants in consecutive cycles (R16)
    at = b;
    s = stamp_at(6, 0, at);
    put_grant(cycle_of_time(s - 60), 6, 0, 16'h6001, s + 50, 16'd20);
    put_grant(cycle_of_time(s - 60) + 5, 6, 0, 16'h6002, s + 20, 16'd20);
    pace = make_pacer(cycle_of_stamp(6, 0, s + 20), 16, 5);
    void'(send_envelope(6, 0, pace, 16'h6002, 4));
    pace = make_pacer(cycle_of_stamp(6, 0, s + 50), 16, 5);
    void'(send_envelope(6, 0, pace, 16'h6001, 8));
    at = b + 300;
    s = stamp_at(6, 0, at);
    put_grant(cycle_of_time(s - 40), 6, 0, 16'h6003, s, 16'd20);
    pace = make_pacer(at, 16, 5);
    void'(send_envelope(6, 0, pace, 16'h6003, 4));
    at = b + 500;
    s = stamp_at(6, 0, at);
    put_grant(cycle_of_time(s - 100), 6, 0, 16'h6004, s, 16'd20);
    put_grant(cycle_of_time(s - 100) + 1, 6, 0, 16'h6005, s + 40, 16'd20);
    pace = make_pacer(at, 16, 5);
    void'(send_envelope(6, 0, pace, 16'h6004, 8));
    pace = make_pacer(cycle_of_stamp(6, 0, s + 40), 16, 5);
    void'(send_envelope(6, 0, pace, 16'h6005, 8));
    // An equal start is dropped while the first grant is valid, so the second header finds no grant
    at = b + 800;
    s = stamp_at(6, 0, at) + 8;
    put_grant(cycle_of_time(s - 100), 6, 0, 16'h6006, s, 16'd30);
    put_grant(cycle_of_time(s - 100) + 3, 6, 0, 16'h6007, s, 16'd30);
    pace = make_pacer(at, 16, 5);
    void'(send_envelope(6, 0, pace, 16'h6006, 8));
    pace = make_pacer(cycle_of_stamp(6, 0, s + 8), 16, 5);
    void'(send_envelope(6, 0, pace, 16'h6007, 8));
    at = b + 200;
    s = stamp_at(6, 1, at);
    put_grant(at - 200, 6, 1, 16'h6101, time_at(at - 200) - 10, 16'd20);
    pace = make_pacer(at - 150, 16, 5);
    void'(send_envelope(6, 1, pace, 16'h6101, 4));
    pace = make_pacer(at + 100, 16, 5);
    void'(envelope_with_grant(6, 1, pace, 16'h6102, 12));

    // Port 7: the parser
    pace = make_pacer(b, 16, 5);
    put_block(7, 0, pace.next(), data_block(), 1'b0, 1'b0);
    put_block(7, 0, pace.next(), {2'b10, 8'h1E, 56'h0}, 1'b0, 1'b0);
    put_block(7, 0, pace.next(), data_block(), 1'b0, 1'b1);
    put_block(7, 0, pace.next(), {2'b10, 8'h78, 56'h0}, 1'b0, 1'b0);
    void'(send_envelope(7, 0, pace, 16'h7001, 4, -1, HEADER_BAD_CRC));
    void'(send_envelope(7, 0, pace, 16'h7002, 4, -1, HEADER_UNCORRECTABLE));
    void'(send_envelope(7, 0, pace, 16'h7003, 4, 0, HEADER_ZERO_LENGTH));
    void'(envelope_with_grant(7, 0, pace, 16'h7004, 40, 0, 100, -1, 0, 200, 1));
    void'(envelope_with_grant(7, 0, pace, 16'h7005, 1));
    void'(envelope_with_grant(7, 0, pace, 16'h7006, 5));
    void'(envelope_with_grant(7, 0, pace, 16'h7007, 9));
    void'(envelope_with_grant(7, 0, pace, 16'h7008, 3));
    pace.slot += 5;
    void'(envelope_with_grant(7, 0, pace, 16'h7009, 7, 0, 100, -1, 1));
    pace = make_pacer(b + 50, 1, 1);
    void'(envelope_with_grant(7, 1, pace, 16'h7101, 20));
    pace.slot += 3;
    void'(envelope_with_grant(7, 1, pace, 16'h7102, 20, 0, 100, -1, 0, 100, 1));

    drain(6000);

    // Outcomes the stimulus was built for
    expect_envelope(0, 16'h0001, 1);
    expect_envelope(0, 16'h0002, 1);
    expect_envelope(0, 16'h0003, 0);
    expect_envelope(0, 16'h0005, 0);
    expect_envelope(0, 16'h0006, 0);
    expect_envelope(3, 16'h3002, 1);
    expect_envelope(3, 16'h3003, 1);
    expect_envelope(3, 16'h3105, 1);
    expect_envelope(4, 16'h4000, 1);
    expect_envelope(4, 16'h40FF, 1);
    expect_envelope(5, 16'h5001, 1);
    expect_envelope(5, 16'h5002, 1);
    expect_envelope(5, 16'h5003, 1);
    expect_envelope(5, 16'h5101, 1);
    expect_envelope(6, 16'h6001, 1);
    expect_envelope(6, 16'h6002, 0);
    expect_envelope(6, 16'h6003, 0);
    expect_envelope(6, 16'h6004, 1);
    expect_envelope(6, 16'h6005, 1);
    expect_envelope(6, 16'h6006, 1);
    expect_envelope(6, 16'h6007, 0);
    expect_envelope(6, 16'h6101, 0);
    expect_envelope(6, 16'h6102, 1);
    expect_envelope(7, 16'h7001, 0);
    expect_envelope(7, 16'h7002, 0);
    expect_envelope(7, 16'h7004, 1);
    expect_envelope(7, 16'h7009, 1);
    expect_envelope(7, 16'h7102, 1);
    first = must_find(3, 16'h3003);
    if (both_found(first, first) && first.position != older) fail("port 3: envelope 3003 did not take the older of its two grants");

    // R12: channel 0 does not wait for a channel 1 grant at the same start, and channel 1 does wait
    first = must_find(1, 16'h1001);
    second = must_find(1, 16'h1101);
    if (both_found(first, second) && first.first_out_cycle >= second.header_cycle) begin
      fail($sformatf("port 1: channel 0 at an equal start waited for channel 1 (out %0d, channel 1 header %0d)",
                     first.first_out_cycle, second.header_cycle));
    end
    first = must_find(1, 16'h1002);
    second = must_find(1, 16'h1102);
    if (both_found(first, second) && second.first_out_cycle <= first.header_cycle) begin
      fail("port 1: channel 1 left before channel 0's envelope at the same start arrived");
    end

    // R2: channel 0 waits for the late channel 1 header below its position
    for (int i = 0; i < 4; i++) begin
      first = must_find(2, 16'h2100 + 16'(i));
      second = must_find(2, 16'h2000 + 16'(i));
      if (both_found(first, second) && second.first_out_cycle <= first.header_cycle) begin
        fail($sformatf("port 2: channel 0 envelope %0d left before the lower channel 1 header arrived", i));
      end
    end

    release_on_every_port();
    queue_on_every_port();
    expiry_and_close_on_every_port();
    expiry_timing_on_every_port();

    // Port 0 channel 1: grant starts just inside and just past the horizon of 2^30 EQ
    at = cycle + 10;
    put_grant(at, 0, 1, 16'h0F01, time_at(at) + 32'(HORIZON) - 32'd100, 16'd20);
    put_grant(at + 1, 0, 1, 16'h0F02, time_at(at + 1) + 32'(HORIZON) + 32'd100, 16'd20);
    wait_until(at + 60);
    if (model.ports[0].channel[1].grants.size() != 1 || model.ports[0].channel[1].count[GRANTS_DROPPED] != 1) begin
      fail("port 0 channel 1: the model did not keep the grant inside the horizon and drop the one past it");
    end
    check_all_ports();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Time-base wrap with one channel idle and with both busy (R3), then an idle gap of more than 2^31 EQ

  task automatic run_wrap();
    int b;
    int at;
    bit [31:0] s;
    pacer pace;
    pacer both[2];
    envelope first;
    envelope second;
    start_up(32'hFFFF_FFFF - 32'd700);
    write_port(2, 'h04, 32'd60);
    b = cycle + 300;

    // Port 0 channel 0 alone across the wrap: every head is released at once
    for (int n = 0; n < 10; n++) begin
      pace = make_pacer(b + 250 * n, 16, 5);
      void'(envelope_with_grant(0, 0, pace, 16'h0A00 + 16'(n), 24));
    end

    // Port 1, both channels busy across the wrap
    both[0] = make_pacer(b, 512, 165);
    both[1] = make_pacer(b + 51, 512, 165);
    for (int c = 0; c < 2; c++) begin
      for (int n = 0; both[c].peek() < b + 2600; n++) begin
        void'(envelope_with_grant(1, c, both[c], {4'h1, 3'(c), 9'(n)}, 32));
      end
    end

    // Port 2: a head at 0x10 on channel 1 waits for one at 0xFFFFFFF0 on channel 0
    envelope_for_grant(2, 0, cycle_of_stamp(2, 0, 32'hFFFF_FFF0), 16'h2A00, 12, 32'hFFFF_FFF0);
    envelope_for_grant(2, 1, cycle_of_stamp(2, 1, 32'h0000_0010), 16'h2A01, 12, 32'h0000_0010);

    // Port 3: lead checks across the wrap
    at = cycle_of_time(32'hFFFF_FFFF - 32'd29);
    put_grant(at, 3, 0, 16'h3A00, 32'd40, 16'd20);
    put_grant(at + 1, 3, 1, 16'h3A01, 32'd15, 16'd20);
    pace = make_pacer(cycle_of_stamp(3, 0, 32'd40), 16, 5);
    void'(send_envelope(3, 0, pace, 16'h3A00, 8));
    pace = make_pacer(cycle_of_stamp(3, 1, 32'd15), 16, 5);
    void'(send_envelope(3, 1, pace, 16'h3A01, 8));

    drain(6000);
    for (int n = 0; n < 10; n++) begin
      first = must_find(0, 16'h0A00 + 16'(n));
      if (both_found(first, first) && first.first_out_cycle - first.first_block_cycle > 40) begin
        fail($sformatf("port 0: envelope at %h waited %0d cycles with the other channel idle", first.position,
                       first.first_out_cycle - first.first_block_cycle));
      end
    end
    first = must_find(2, 16'h2A00);
    second = must_find(2, 16'h2A01);
    if (both_found(first, second) && second.first_out_cycle <= first.header_cycle) begin
      fail("port 2: position 0x10 left before the envelope at 0xFFFFFFF0 arrived");
    end
    expect_envelope(3, 16'h3A00, 1);
    expect_envelope(3, 16'h3A01, 0);
    for (int p = 0; p < 4; p++) begin
      check_port_registers(p);
    end

    // Idle for more than 2^31 EQ
    wait_cycles(400);
    jump_value = time_at(cycle + 10) + 32'h8000_0000 + 32'd1000;
    jump_cycle = cycle + 10;
    wait_cycles(20);
    b = cycle + 350;
    pace = make_pacer(b, 16, 5);
    void'(envelope_with_grant(0, 1, pace, 16'h0B01, 16));
    pace = make_pacer(b + 100, 16, 5);
    void'(envelope_with_grant(1, 0, pace, 16'h1B00, 16));
    pace = make_pacer(b + 20, 16, 5);
    void'(envelope_with_grant(2, 1, pace, 16'h2B01, 16));
    drain(3000);
    expect_envelope(0, 16'h0B01, 1);
    expect_envelope(1, 16'h1B00, 1);
    expect_envelope(2, 16'h2B01, 1);
    for (int p = 0; p < 4; p++) begin
      check_port_registers(p);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // R1: burst-start mid-envelope, a silent ONU on a bonded port under a long stall, a half that fills

  task automatic run_stall();
    int b;
    int at;
    bit [31:0] s;
    int length;
    pacer pace;
    envelope e;
    envelope first;
    envelope second;
    start_up(32'h3000_0000 + seed * 32'h10_0000);
    b = cycle + 400;

    // Stream 0 stalls for 1200 cycles
    stall_from[0] = b + 300;
    stall_until[0] = b + 1500;

    // Port 0: channel 0 goes silent after 20 of 64 blocks; channel 1 keeps sending
    pace = make_pacer(b + 320, 16, 5);
    s = stamp_at(0, 0, pace.peek());
    length = line_time(pace, 64);
    void'(envelope_with_grant(0, 0, pace, 16'h0A01, 64, 0, 100, 20));
    pace = make_pacer(cycle_of_stamp(0, 0, s + length + 16 + GUARD + 30), 16, 5);
    void'(envelope_with_grant(0, 0, pace, 16'h0A02, 32, 0, 100, -1, 1));
    pace.slot += 4;
    void'(envelope_with_grant(0, 0, pace, 16'h0A03, 32));
    void'(traffic(0, 1, b + 200, b + 1700, 24, 24, 5, 1, 0, 10, 16'h0C00));

    // Port 4: a burst-start after 20 of 64 blocks opens the next envelope at once
    pace = make_pacer(b + 330, 16, 5);
    void'(envelope_with_grant(4, 0, pace, 16'h4A01, 64, 0, 100, 20));
    void'(envelope_with_grant(4, 0, pace, 16'h4A02, 32, 0, 100, -1, 1));
    pace.slot += 4;
    void'(envelope_with_grant(4, 0, pace, 16'h4A03, 32));
    void'(traffic(4, 1, b + 200, b + 1700, 24, 24, 5, 1, 0, 10, 16'h4C00));

    // Port 1: a 700-block envelope while stream 1 is stalled; the half holds 512 blocks
    stall_from[1] = b;
    stall_until[1] = b + 2600;
    model.expect_space_close(1, 16'h1A01, HALF_BLOCKS, HALF_BLOCKS + 160);
    pace = make_pacer(b + 100, 16, 5);
    void'(envelope_with_grant(1, 0, pace, 16'h1A01, 700));
    pace = make_pacer(b + 2700, 16, 5);
    void'(envelope_with_grant(1, 0, pace, 16'h1A02, 32));

    // Ports 2 and 6: closed before any data, by a burst-start and by the deadline
    for (int p = 2; p < PORTS; p += 4) begin
      pace = make_pacer(b + 100 + 5 * p, 16, 5);
      void'(envelope_with_grant(p, 0, pace, 16'h2A01, 10, 0, 100, 0));
      void'(envelope_with_grant(p, 0, pace, 16'h2A02, 12, 0, 100, -1, 1));
      pace.slot += 10;
      s = stamp_at(p, 0, pace.peek());
      length = line_time(pace, 12);
      void'(envelope_with_grant(p, 0, pace, 16'h2A03, 12, 0, 100, 0));
      pace = make_pacer(cycle_of_stamp(p, 0, s + length + 16 + GUARD + 30), 16, 5);
      void'(envelope_with_grant(p, 0, pace, 16'h2A04, 12, 0, 100, -1, 1));
    end

    // Stream 3 keeps moving on both ports
    for (int p = 3; p < PORTS; p += 4) begin
      for (int c = 0; c < 2; c++) begin
        void'(traffic(p, c, b + 50 * c, b + 2500, 8, 64, 4, 1, 0, 30, {4'(p), 4'(c), 8'h00}));
      end
    end

    drain(6000);
    foreach (model.accepted_list[i]) begin
      e = model.accepted_list[i];
      if ((e.port == 0 && e.llid == 16'h0A01) || (e.port == 4 && e.llid == 16'h4A01)) begin
        if (!e.closed || e.data.size() != 20) fail($sformatf("port %0d: envelope %h not closed after 20 blocks", e.port, e.llid));
      end
      if (e.port % 4 == 2 && (e.llid == 16'h2A01 || e.llid == 16'h2A03)) begin
        if (!e.closed || e.data.size() != 0) fail($sformatf("port %0d: envelope %h not closed before its data", e.port, e.llid));
      end
      if (e.port == 1 && e.llid == 16'h1A01 && e.cut < 0) fail("port 1: 700-block envelope not closed for space");
    end
    // The deadline alone closes 2A03, so its fillers leave before the next header arrives
    for (int p = 2; p < PORTS; p += 4) begin
      first = must_find(p, 16'h2A03);
      second = must_find(p, 16'h2A04);
      if (both_found(first, second) && (first.last_out_cycle < 0 || first.last_out_cycle >= second.header_cycle)) begin
        fail($sformatf("port %0d: envelope closed at its deadline left in cycle %0d, the next header came in cycle %0d", p,
                       first.last_out_cycle, second.header_cycle));
      end
    end
    check_all_ports();
    descriptors_behind_stall();
    pool_overfill();
    pool_low_entry_reuse();
  endtask

  // Every port queues ten envelopes behind stalled streams, channel 1's in the top pool entries and
  // channel 0's in the bottom ones, with positions that interleave the channels. The first envelope is
  // longer than the egress credits, so channel 1's first stays in its head register while the rest queue.
  // Channel 1's queued descriptors are finished long before they are fetched while channel 0 still writes
  // blocks, and a 40-block envelope of channel 0 leaves between channel 1's first and second while
  // channel 1 takes new descriptors for envelopes that arrive as the streams move again.
  task automatic descriptors_behind_stall();
    localparam int STALL = 320;
    int b;
    int at;
    int lengths[5] = '{24, 40, 2, 2, 2};
    int starts[5] = '{0, 85, 220, 235, 250};
    int others[5] = '{10, 90, 110, 130, 150};
    b = cycle + 300;
    for (int k = 0; k < STREAMS; k++) begin
      stall_from[k] = b - 10;
      stall_until[k] = b + STALL;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 5; n++) begin
        at = b + 3 * p + starts[n];
        envelope_for_grant(p, 0, at, {4'(p), 4'h0, 8'hD0 + 8'(n)}, lengths[n], stamp_at(p, 0, at));
        at = b + 3 * p + others[n];
        envelope_for_grant(p, 1, at, {4'(p), 4'h1, 8'hD0 + 8'(n)}, 3, stamp_at(p, 1, at));
      end
      for (int n = 0; n < 6; n++) begin
        at = b + 3 * p + STALL + 8 * n;
        envelope_for_grant(p, 1, at, {4'(p), 4'h1, 8'hD8 + 8'(n)}, 1, stamp_at(p, 1, at));
      end
    end
    drain(4000);
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 16; n++) begin
        bit [15:0] llid;
        envelope e;
        llid = (n < 5) ? {4'(p), 4'h0, 8'hD0 + 8'(n)} : (n < 10) ? {4'(p), 4'h1, 8'hD0 + 8'(n - 5)}
                                                                  : {4'(p), 4'h1, 8'hD8 + 8'(n - 10)};
        e = must_find(p, llid);
        if (e != null) begin
          if (e.closed || e.delivered_real != e.length) begin
            fail($sformatf("port %0d llid %h: %0d of %0d blocks delivered", p, llid, e.delivered_real, e.length));
          end
        end
      end
    end
    check_all_ports();
  endtask

  // Every port fills its descriptor pool behind stalled streams and drops what comes after (NO_ENTRY). Each
  // queue starts with a 60-block envelope, longer than everything egress can send while stalled, so no
  // descriptor is freed before the stall ends. First channel 1 takes entries 15 down to 12 and drains, which
  // leaves entry 12 as its last open entry. Channel 0 then takes entries 0 to 14, its 13th envelope in entry 12
  // with another length than channel 1 left there, and a header of each channel arrives in one cycle for the
  // last free entry, which channel 0 must get. A later header of channel 0 finds the pool full too.
  task automatic pool_overfill();
    localparam int LONG = 60;
    int b;
    int at;
    pacer pace[PORTS];
    pacer other;
    b = cycle + 300;
    for (int k = 0; k < STREAMS; k++) begin
      stall_from[k] = b;
      stall_until[k] = b + 450;
    end
    for (int p = 0; p < PORTS; p++) begin
      pace[p] = make_pacer(b + 20 + 3 * p, 16, 5);
      for (int n = 0; n < 4; n++) begin
        void'(envelope_with_grant(p, 1, pace[p], {4'(p), 4'h1, 8'h90 + 8'(n)}, (n == 0) ? LONG : (n == 3) ? 2 : 3));
      end
    end
    drain(3000);

    b = cycle + 300;
    for (int k = 0; k < STREAMS; k++) begin
      stall_from[k] = b;
      stall_until[k] = b + 700;
    end
    for (int p = 0; p < PORTS; p++) begin
      pace[p] = make_pacer(b + 20 + 3 * p, 16, 5);
      for (int n = 0; n < 15; n++) begin
        void'(envelope_with_grant(p, 0, pace[p], {4'(p), 4'h0, 8'h90 + 8'(n)}, (n == 0) ? LONG : 3));
      end
      at = pace[p].peek() + 10;
      pace[p] = make_pacer(at, 16, 5);
      other = make_pacer(at, 16, 5);
      void'(envelope_with_grant(p, 0, pace[p], {4'(p), 4'h0, 8'hA0}, 3));
      void'(envelope_with_grant(p, 1, other, {4'(p), 4'h1, 8'hA0}, 3));
      pace[p].slot += 4;
      void'(envelope_with_grant(p, 0, pace[p], {4'(p), 4'h0, 8'hA1}, 3));
    end
    drain(4000);
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 15; n++) begin
        expect_envelope(p, {4'(p), 4'h0, 8'h90 + 8'(n)}, 1);
      end
      expect_envelope(p, {4'(p), 4'h0, 8'hA0}, 1);
      expect_envelope(p, {4'(p), 4'h1, 8'hA0}, 0);
      expect_envelope(p, {4'(p), 4'h0, 8'hA1}, 0);
      if (model.ports[p].channel[0].count[NO_ENTRY] != 1 || model.ports[p].channel[1].count[NO_ENTRY] != 1) begin
        fail($sformatf("port %0d: the model counts %0d and %0d envelopes without a descriptor, expected one a channel", p,
                       model.ports[p].channel[0].count[NO_ENTRY], model.ports[p].channel[1].count[NO_ENTRY]));
      end
    end
    check_all_ports();
  endtask

  // The same for channel 0's last entry. Channel 0 takes entries 0 to 5 behind stalled streams and drains,
  // which leaves entry 5 as its last. With channel 0 idle, channel 1 then takes entries 15 down to 5, its 11th
  // envelope in entry 5 with another length than channel 0 left there.
  task automatic pool_low_entry_reuse();
    localparam int LONG = 60;
    int b;
    pacer pace[PORTS];
    envelope e;
    b = cycle + 300;
    for (int k = 0; k < STREAMS; k++) begin
      stall_from[k] = b;
      stall_until[k] = b + 450;
    end
    for (int p = 0; p < PORTS; p++) begin
      pace[p] = make_pacer(b + 20 + 3 * p, 16, 5);
      for (int n = 0; n < 6; n++) begin
        void'(envelope_with_grant(p, 0, pace[p], {4'(p), 4'h0, 8'hB0 + 8'(n)}, (n == 0) ? LONG : (n == 5) ? 2 : 3));
      end
    end
    drain(3000);

    b = cycle + 300;
    for (int k = 0; k < STREAMS; k++) begin
      stall_from[k] = b;
      stall_until[k] = b + 700;
    end
    for (int p = 0; p < PORTS; p++) begin
      pace[p] = make_pacer(b + 20 + 3 * p, 16, 5);
      for (int n = 0; n < 11; n++) begin
        void'(envelope_with_grant(p, 1, pace[p], {4'(p), 4'h1, 8'hB0 + 8'(n)}, (n == 0) ? LONG : 3));
      end
    end
    drain(4000);
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 17; n++) begin
        bit [15:0] llid;
        llid = (n < 6) ? {4'(p), 4'h0, 8'hB0 + 8'(n)} : {4'(p), 4'h1, 8'hB0 + 8'(n - 6)};
        e = must_find(p, llid);
        if (e != null) begin
          if (e.closed || e.delivered_real != e.length) begin
            fail($sformatf("port %0d llid %h: %0d of %0d blocks delivered", p, llid, e.delivered_real, e.length));
          end
        end
      end
    end
    check_all_ports();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Merge: unequal envelope lengths on one stream at full rate (R4), one LLID on both ports (R5)

  task automatic run_merge();
    int b;
    int stop;
    pacer pace;
    start_up(32'h5000_0000 + seed * 32'h10_0000);
    b = cycle + 400;
    stop = b + 5000;

    model.window_start = b + 1000;
    model.window_end = b + 4000;

    // Stream 0: 32-block envelopes on port 0, 64-block ones on port 4, all four channels at 0.3125
    for (int c = 0; c < 2; c++) begin
      pace = make_pacer(b + 51 * c, 512, 165);
      for (int n = 0; pace.peek() < stop; n++) begin
        void'(envelope_with_grant(0, c, pace, {4'h0, 4'(c), 8'(n)}, 32));
      end
      pace = make_pacer(b + 37 + 102 * c, 1024, 325);
      for (int n = 0; pace.peek() < stop; n++) begin
        void'(envelope_with_grant(4, c, pace, {4'h4, 4'(c), 8'(n)}, 64));
      end
    end

    // Stream 1: every envelope of ports 1 and 5 carries one LLID
    for (int p = 1; p < PORTS; p += 4) begin
      for (int c = 0; c < 2; c++) begin
        void'(traffic(p, c, b + 20 * c + 7 * p, stop, 32, 48, 5, 1, 0, 8, 16'h0, 32'h7FFF));
      end
    end

    // Stream 2: long envelopes on port 2 beside short ones on port 6
    pace = make_pacer(b, 16, 5);
    for (int n = 0; pace.peek() < stop; n++) begin
      void'(envelope_with_grant(2, 0, pace, 16'h2000 + 16'(n), 200));
    end
    for (int c = 0; c < 2; c++) begin
      void'(traffic(6, c, b + 30 * c, stop, 8, 8, 6, 1, 50, 70, {4'h6, 4'(c), 8'h00}));
    end

    // Stream 3: random lengths
    for (int p = 3; p < PORTS; p += 4) begin
      for (int c = 0; c < 2; c++) begin
        void'(traffic(p, c, b + 40 * c, stop, 1, 100, 6, 1, 20, 60, {4'(p), 4'(c), 8'h00}));
      end
    end

    drain(6000);
    for (int p = 0; p < PORTS; p++) begin
      $display("merge: port %0d delivered %0.3f and %0.3f blocks per cycle, %0d of %0d envelopes started while arriving, %0d cycles on the stream",
               p, real'(model.window_blocks[p][0]) / 3000.0, real'(model.window_blocks[p][1]) / 3000.0,
               model.started_arriving[p], model.started_total[p], model.hold_cycles[p]);
    end
    check_all_ports();
    next_envelope_wait();
  endtask

  // Stream 0 after an envelope of port 0 (A), with a still-arriving 150-block envelope of port 4 (C) in its
  // receive FIFO. Port 0's next envelope (B) is a complete one of channel 1 at a higher position. In the first
  // round B is released as soon as A has left, so the merge waits for it and B goes ahead of C. In the second
  // round a grant of channel 0 between A and B has no header, so B is released only when that grant expires,
  // tens of cycles after A. The merge then waits its two cycles, starts C, and B follows C.
  task automatic next_envelope_wait();
    int b;
    int released;
    bit [31:0] start;
    envelope a;
    envelope next;
    envelope other;
    for (int round = 0; round < 2; round++) begin
      b = cycle + 400;
      start = stamp_at(0, 0, b);
      envelope_for_grant(0, 0, b, 16'h0A0 + 16'(round), 24, start, -1, 100, -1, 0, 1, 1);
      if (round == 1) put_grant(cycle_of_time(start - 86), 0, 0, 16'h0AF, start + 14, 16'd20);
      envelope_for_grant(0, 1, b + 10, 16'h0B0 + 16'(round), 8, start + 15, -1, 100, -1, 0, 1, 1);
      envelope_for_grant(4, 0, b + 10, 16'h0C0 + 16'(round), 150, stamp_at(4, 0, b + 10));
      drain(3000);
      a = must_find(0, 16'h0A0 + 16'(round));
      next = must_find(0, 16'h0B0 + 16'(round));
      other = must_find(4, 16'h0C0 + 16'(round));
      expect_prompt(a, 30, "next envelope wait, A");
      expect_prompt(other, 30, "next envelope wait, C");
      if (next != null) begin
        if (next.closed || next.delivered_real != next.length) fail("next envelope wait: B not delivered whole");
      end
      if (!both_found(a, next) || !both_found(other, other)) continue;
      $display("next envelope wait, round %0d: A ended in cycle %0d, B released in cycle %0d and started in %0d, C started in %0d",
               round, a.last_out_cycle, next.releasable_cycle, next.first_out_cycle, other.first_out_cycle);
      if (round == 0) begin
        expect_before(next, other, "next envelope released at once");
        if (next.first_out_cycle - a.last_out_cycle > 3) begin
          fail($sformatf("next envelope released at once: B left %0d cycles after A", next.first_out_cycle - a.last_out_cycle));
        end
      end else begin
        released = next.releasable_cycle;
        if (released < 0 || released - a.last_out_cycle < 20) ambiguous("next envelope wait: B released too soon after A");
        expect_before(other, next, "next envelope released late");
        if (other.first_out_cycle - a.last_out_cycle > 3) begin
          fail($sformatf("next envelope released late: C started %0d cycles after A, more than a two-cycle wait",
                         other.first_out_cycle - a.last_out_cycle));
        end
      end
    end
    expect_count(0, 0, GRANTS_MISSED, 1, "next envelope wait");
    check_port_registers(0);
    check_port_registers(4);
  endtask

  // ---------------------------------------------------------------------------------------------
  // R7: random eg_ready with single-cycle pulses and long stalls

  task automatic run_ready();
    int b;
    start_up(32'h6000_0000 + seed * 32'h10_0000);
    b = cycle + 400;
    for (int k = 0; k < STREAMS; k++) begin
      ready_mode[k] = 2;
    end
    combinational_check = 1;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        void'(traffic(p, c, b + 13 * p + 29 * c, b + 5500, 4, 64, 16, 5, 100, 400, {4'(p), 4'(c), 8'h00}, -1, 5));
      end
    end
    drain(10000);
    combinational_check = 0;
    check_all_ports();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Long envelopes: 300 blocks on a covering grant, aligned 300-block pairs, 480 blocks beside 32-block ones

  task automatic run_long();
    int b;
    bit [31:0] s;
    pacer pace;
    pacer aligned[2];
    int from;
    envelope e;
    start_up(32'h7000_0000 + seed * 32'h10_0000);
    b = cycle + 400;

    // Ports 4 to 7 follow once the first group has passed, since both groups share the streams
    for (int q = 0; q < PORTS; q += 4) begin
      from = b + 600 * q;
      // Ports 0 and 4: back-to-back aligned 300-block envelopes on both channels
      aligned[0] = make_pacer(from, 16, 5);
      aligned[1] = make_pacer(from, 16, 5);
      for (int n = 0; n < 3; n++) begin
        for (int c = 0; c < 2; c++) begin
          void'(envelope_with_grant(0 + q, c, aligned[c], {4'h0, 4'(c), 8'(n)}, 300));
        end
      end

      // Ports 1 and 5: 480 blocks on channel 0, 32-block envelopes back to back on channel 1
      pace = make_pacer(from + 50, 16, 5);
      void'(envelope_with_grant(1 + q, 0, pace, 16'h1000, 480));
      pace = make_pacer(from + 60, 16, 5);
      for (int n = 0; n < 17; n++) begin
        void'(envelope_with_grant(1 + q, 1, pace, 16'h1100 + 16'(n), 32));
      end

      // Ports 2, 3, 6 and 7: a grant length of exactly the line time, the header late and early in its window
      pace = make_pacer(from + 30, 16, 5);
      void'(envelope_with_grant(2 + q, 0, pace, 16'h2000, 300, 8, 100, -1, 0, 0, 0, line_time(pace, 300) - 2));
      pace = make_pacer(from + 40, 16, 5);
      void'(envelope_with_grant(3 + q, 0, pace, 16'h3000, 300, -8, 100, -1, 0, 20, 0, line_time(pace, 300) - 2));
      pace = make_pacer(from + 45, 16, 5);
      void'(envelope_with_grant(3 + q, 1, pace, 16'h3100, 300, 12, 100, -1, 0, 0, 0, line_time(pace, 300) - 2));
    end

    drain(6000);
    foreach (model.accepted_list[i]) begin
      e = model.accepted_list[i];
      if (e.closed || e.delivered_real != e.length) begin
        fail($sformatf("port %0d llid %h: %0d of %0d blocks delivered (closed %0d)", e.port, e.llid, e.delivered_real,
                       e.length, e.closed));
      end
    end
    if (model.accepted_list.size() != 2 * (6 + 1 + 17 + 3)) fail($sformatf("%0d envelopes accepted, expected 54", model.accepted_list.size()));
    check_all_ports();

    longest_envelope(495, 40, 8'h1E);
    longest_envelope(480, 32, 8'h1F);
    skew_bound();
  endtask

  // Every block of the envelope came through, none replaced by a filler
  function automatic void expect_whole(int p, bit [15:0] llid, string what);
    envelope e;
    e = must_find(p, llid);
    if (e == null) return;
    if (e.closed || e.delivered_real != e.length || e.delivered != e.length) begin
      fail($sformatf("%s: port %0d llid %h %0d of %0d blocks delivered (closed %0d)", what, p, llid, e.delivered_real,
                     e.length, e.closed));
    end
  endfunction

  // Highest backlog of one channel while the flag is up, sampled every cycle
  bit backlog_watch = 0;
  int backlog_peak[2];

  task automatic watch_backlog(int p);
    backlog_peak = '{0, 0};
    backlog_watch = 1;
    fork
      while (backlog_watch) begin
        @(posedge clk);
        for (int c = 0; c < 2; c++) begin
          if (model.backlog(p, c) > backlog_peak[c]) backlog_peak[c] = model.backlog(p, c);
        end
      end
    join_none
  endtask

  // Longest envelope at full rate: port 1 channel 0 brings `longest` blocks with its header one EQ inside the
  // late edge of its window, while channel 1 sends envelopes of `waiting` blocks at full rate from just before
  // that header. Channel 1's first position is above channel 0's, so its half fills and its descriptors are
  // taken for the whole line time of the long envelope.
  task automatic longest_envelope(int longest, int waiting, bit [7:0] llid_base);
    int b;
    int count;
    int window;
    pacer pace;
    window = int'(model.ports[1].window);
    b = cycle + 400;
    watch_backlog(1);
    pace = make_pacer(b, 16, 5);
    void'(envelope_with_grant(1, 0, pace, {llid_base, 8'hFF}, longest, window - 1));
    pace = make_pacer(b - 27, 16, 5);
    count = 0;
    while (pace.peek() < b + longest * 16 / 5 + 200) begin
      void'(envelope_with_grant(1, 1, pace, {llid_base, 8'(count)}, waiting));
      count++;
    end
    drain(6000);
    backlog_watch = 0;
    expect_whole(1, {llid_base, 8'hFF}, "longest envelope");
    for (int n = 0; n < count; n++) begin
      expect_whole(1, {llid_base, 8'(n)}, "behind the longest envelope");
    end
    expect_count(1, 1, NO_ENTRY, 0, "longest envelope");
    $display("longest envelope: %0d blocks ahead of %0d-block envelopes, channel 1 held up to %0d blocks of its half",
             longest, waiting, backlog_peak[1]);
    if (backlog_peak[1] < longest * waiting / (waiting + 1)) ambiguous("longest envelope: channel 1 held less than the line time brings");
    check_port_registers(1);
  endtask

  // Channel skew at full rate: port 2 channel 1's receive delay is 520 EQ above channel 0's, and both channels
  // send 32-block envelopes at full rate. Channel 1's headers come one EQ inside the late edge of their
  // windows, at positions 2 EQ below channel 0's. Each envelope of channel 0 then waits for the skew, the late
  // header and the line time of channel 1's envelope just below it. Channel 1's grants are written 100 EQ ahead
  // of a start 535 EQ before its header.
  task automatic skew_bound();
    localparam int SKEW_EQ = 520;
    localparam int SKEW_CYCLES = SKEW_EQ * 272 / 100;
    localparam int ARRIVALS = 3000;
    int b;
    int count[2];
    int window;
    pacer pace;
    window = int'(model.ports[2].window);
    write_port(2, 'h04, SKEW_EQ << 16);
    b = cycle + 400;
    watch_backlog(2);
    for (int c = 0; c < 2; c++) begin
      pace = make_pacer(b + c * (SKEW_CYCLES + (window - 3) * 272 / 100), 16, 5);
      count[c] = 0;
      while (pace.peek() < b + ARRIVALS + c * SKEW_CYCLES) begin
        void'(envelope_with_grant(2, c, pace, {4'h2, 4'(c), 8'(count[c])}, 32, (c == 1) ? window - 1 : 0));
        count[c]++;
      end
    end
    drain(6000);
    backlog_watch = 0;
    for (int c = 0; c < 2; c++) begin
      for (int n = 0; n < count[c]; n++) begin
        expect_whole(2, {4'h2, 4'(c), 8'(n)}, "channel skew");
      end
      expect_count(2, c, NO_ENTRY, 0, "channel skew");
    end
    $display("channel skew: %0d EQ, %0d and %0d envelopes, channel 0 held up to %0d blocks of its half", SKEW_EQ,
             count[0], count[1], backlog_peak[0]);
    // Data blocks that arrive within the skew alone, at 32 of every 33 slots
    if (backlog_peak[0] < SKEW_CYCLES * 5 / 16 * 32 / 33) ambiguous("channel skew: channel 0 held less than the skew brings");
    check_port_registers(2);
    write_port(2, 'h04, 32'h0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Cases of the reorder protocol models: M1 to M5 and C1 to C4

  function automatic void expect_before(envelope first, envelope second, string what);
    if (!both_found(first, second)) return;
    if (first.first_out_cycle < 0 || second.first_out_cycle < 0 || first.first_out_cycle >= second.first_out_cycle) begin
      fail($sformatf("%s: envelope at %h channel %0d left in cycle %0d, envelope at %h channel %0d in cycle %0d", what,
                     first.position, first.channel, first.first_out_cycle, second.position, second.channel,
                     second.first_out_cycle));
    end
  endfunction

  // Every block of the envelope arrived, none was replaced, and the last one left within `limit` cycles
  function automatic void expect_prompt(envelope e, int limit, string what);
    if (e == null) return;
    if (e.closed || e.delivered_real != e.length || e.last_block_cycle < 0 || e.last_out_cycle < 0) begin
      fail($sformatf("%s: %0d of %0d blocks delivered (closed %0d)", what, e.delivered_real, e.length, e.closed));
    end else if (e.last_out_cycle - e.last_block_cycle > limit) begin
      fail($sformatf("%s: last block left %0d cycles after it arrived, allowed %0d", what,
                     e.last_out_cycle - e.last_block_cycle, limit));
    end
  endfunction

  function automatic void expect_position(envelope e, bit [31:0] position, string what);
    if (e == null) return;
    if (e.position != position) fail($sformatf("%s: position %h, expected %h", what, e.position, position));
  endfunction

  function automatic void expect_count(int p, int c, int which, int value, string what);
    if (model.ports[p].channel[c].count[which] != value) begin
      fail($sformatf("%s: port %0d channel %0d counter %0d is %0d in the model, expected %0d", what, p, c, which,
                     model.ports[p].channel[c].count[which], value));
    end
  endfunction

  function automatic bit port_busy(int p);
    if (dec_queue[2 * p].size() > 0 || dec_queue[2 * p + 1].size() > 0) return 1;
    foreach (grant_queue[i]) begin
      if (grant_queue[i].port == p) return 1;
    end
    return model.port_pending(p);
  endfunction

  task automatic run_protocol();
    bit [31:0] base;
    bit [31:0] x;
    bit [31:0] c2_base;
    int h;
    int w;
    int read_at;
    int c4_end;
    int start;
    bit busy;
    bit known;
    bit [31:0] data;
    bit [31:0] expected;
    pacer pace;
    envelope first;
    envelope second;
    envelope third;
    start_up(32'h9000_0000 + seed * 32'h10_0000);
    write_port(1, 'h04, 32'h0001_0000);
    for (int p = 4; p <= 6; p++) begin
      write_port(p, 'h04, 32'h0001_0000);
    end
    write_port(7, 'h04, 32'd1000);
    model.dropped_close_unsure = 1;
    base = time_at(cycle + 60);

    // M1 and M2, port 0: equal starts, both headers in one cycle
    x = base + 100;
    h = cycle_of_time(x + 100);
    envelope_for_grant(0, 0, h, 16'h0101, 8, x + 100);
    envelope_for_grant(0, 1, h, 16'h0201, 8, x + 100);

    // M1 second run, port 1: channel 1 one EQ lower through its receive delay, its header a cycle later
    if (time_at(h + 1) != x + 100) ambiguous("M1: the later header falls in another EQ");
    envelope_for_grant(1, 0, h, 16'h0111, 8, x + 100);
    envelope_for_grant(1, 1, h + 1, 16'h0211, 8, x + 99);

    // M4, port 2: a grant 2^31 + 63 EQ ahead, and one just past the horizon
    x = base + 150;
    h = cycle_of_time(x);
    envelope_for_grant(2, 0, h + 6, 16'h0121, 8, x);
    put_grant(h, 2, 1, 16'h0221, x + 32'h8000_0000 + 32'd63, 16'd20, 0, 1);
    put_grant(h + 20, 2, 1, 16'h0222, time_at(h + 20) + 32'(HORIZON) + 32'd10, 16'd20);

    // C4, port 3: a header that takes no grant in every cycle, beside an expiring grant
    x = base + 100;
    put_grant(cycle_of_time(x), 3, 0, 16'h0131, x + 100, 16'd20);
    c4_end = cycle_of_time(x + 400);
    for (int n = cycle_of_time(x + 110); n < c4_end; n++) begin
      put_block(3, 0, n, header_block(16'h01FF, 16'd1, 16'h0), 1'b1, 1'b0);
    end
    put_block(3, 0, c4_end, data_block(), 1'b0, 1'b0);
    envelope_for_grant(3, 1, cycle_of_time(x + 150), 16'h0231, 8, x + 150);
    read_at = cycle_of_time(x + 125);

    // C1, ports 4 to 6: channel 0's header one to three cycles after channel 1's burst-start
    // Channel 0 sends an earlier envelope up to the cycle before its next header, which keeps egress busy
    // until channel 1's second header has queued behind its first. The first then leaves with both its
    // fillers in one cycle, so egress is ready again while the second is still being fetched from the
    // list, and channel 0 must not go in that cycle.
    x = base + 250;
    h = cycle_of_time(x + 99);
    for (int k = 1; k <= 3; k++) begin
      envelope_for_grant(3 + k, 0, h - 21, 16'h01C0, 21 + k, stamp_at(3 + k, 0, h - 21), -1, 100, -1, 0, 1, 1);
      envelope_for_grant(3 + k, 1, h, 16'h02C1, 2, x + 98, -1, 100, 0);
      envelope_for_grant(3 + k, 1, h + 1, 16'h02C2, 8, x + 99, -1, 100, -1, 1);
      envelope_for_grant(3 + k, 0, h + 1 + k, 16'h01C1, 8, x + 100);
    end

    // M5, port 7: 300 blocks 16 EQ late on a grant of 354 EQ, 1000 EQ of receive delay
    x = base + 100;
    envelope_for_grant(7, 0, cycle_of_stamp(7, 0, x + 116), 16'h0171, 300, x + 100, 354);

    // C4 outcome: the grant is missed by X+125
    wait_until(read_at);
    read_value(port_address(3, 'h14), data);
    expected = model.read_port(3, 'h14, known);
    if (data != 32'h1 || expected != 32'h1) begin
      fail($sformatf("C4: GRANTS_MISSED of port 3 is %h at X+125, the model has %h, expected 00000001", data, expected));
    end

    // Ports 0 to 6 settle while port 7 still waits for its envelope
    start = cycle;
    do begin
      @(posedge clk);
      busy = 0;
      for (int p = 0; p < 7; p++) begin
        if (port_busy(p)) busy = 1;
      end
    end while (busy && cycle - start < 4000);
    wait_cycles(60);

    first = must_find(0, 16'h0101);
    second = must_find(0, 16'h0201);
    expect_before(first, second, "M1");
    expect_prompt(first, 30, "M2 channel 0");
    expect_prompt(second, 30, "M2 channel 1");
    expect_before(must_find(1, 16'h0211), must_find(1, 16'h0111), "M1 second run");
    expect_count(2, 1, GRANTS_DROPPED, 2, "M4");
    expect_prompt(must_find(2, 16'h0121), 30, "M4");
    first = must_find(3, 16'h0231);
    expect_prompt(first, 30, "C4");
    if (first != null) begin
      if (first.last_out_cycle >= c4_end) fail("C4: channel 1 envelope left after the headers stopped");
    end
    expect_envelope(3, 16'h01FF, 0);
    for (int p = 4; p <= 6; p++) begin
      first = must_find(p, 16'h02C1);
      second = must_find(p, 16'h02C2);
      third = must_find(p, 16'h01C1);
      if (first != null) begin
        if (!first.closed || first.data.size() != 0) fail($sformatf("C1 port %0d: first envelope not closed empty", p));
      end
      expect_before(must_find(p, 16'h01C0), first, "C1");
      expect_before(first, second, "C1");
      expect_before(second, third, "C1");
      expect_count(p, 1, CLOSED, 1, "C1");
    end
    for (int p = 0; p < 7; p++) begin
      check_port_registers(p);
    end

    // C2, ports 0 to 6: the third grant reaches the port from three cycles before to three after the header
    x = time_at(cycle + 60);
    c2_base = x;
    h = cycle_of_time(x + 100) + 1;
    for (int p = 0; p < 7; p++) begin
      envelope_for_grant(p, 0, h, 16'h01D1, 2, x + 100);
      envelope_for_grant(p, 0, cycle_of_time(x + 110) + 1, 16'h01D2, 2, x + 110, -1, 110);
      // A grant takes three more registers than a header to reach the port
      put_grant(h - 3 + (p - 3), p, 0, 16'h01D3, x + 500, 16'd20, 0, 1);
      pace = make_pacer(cycle_of_time(x + 500) + 1, 16, 5);
      void'(send_envelope(p, 0, pace, 16'h01D3, 2));
    end

    // C3, ports 0 to 6: grants at X+100, X+101 twice and X+118, B's header in the last cycle of X+117
    x = x + 550;
    w = cycle_of_time(x);
    h = cycle_of_time(x + 118) - 1;
    if (time_at(h) != x + 117) ambiguous("C3: header B outside time base X+117");
    for (int p = 0; p < 7; p++) begin
      put_grant(w + 4 * p, p, 0, 16'h01E0, x + 100, 16'd20);
      put_grant(w + 4 * p + 1, p, 0, 16'h01E1, x + 101, 16'd20);
      put_grant(w + 4 * p + 2, p, 0, 16'h01E2, x + 101, 16'd20);
      put_grant(w + 4 * p + 3, p, 0, 16'h01E3, x + 118, 16'd20);
      pace = make_pacer(h, 1, 1);
      void'(send_envelope(p, 0, pace, 16'h01E1, 4, 0));
      pace = make_pacer(h + 1, 16, 5);
      void'(send_envelope(p, 0, pace, 16'h01E3, 4, -1, HEADER_GOOD, 1));
    end

    drain(6000);
    for (int p = 0; p < 7; p++) begin
      expect_position(must_find(p, 16'h01D2), c2_base + 110, "C2");
      expect_position(must_find(p, 16'h01D3), c2_base + 500, "C2");
      expect_count(p, 0, NO_GRANT, 0, "C2");
    end
    for (int p = 0; p < 7; p++) begin
      expect_position(must_find(p, 16'h01E1), c2_base + 651, "C3");
      expect_position(must_find(p, 16'h01E3), c2_base + 668, "C3");
      expect_count(p, 0, GRANTS_DROPPED, 1, "C3");
      expect_count(p, 0, GRANTS_MISSED, 1, "C3");
    end
    first = must_find(7, 16'h0171);
    expect_prompt(first, 1000, "M5");
    expect_count(7, 0, CLOSED, 0, "M5");
    check_all_ports();

    // M3, port 0: the last grant expires, then the time base jumps by more than 2^31 EQ
    x = time_at(cycle + 20);
    pace = make_pacer(cycle_of_time(x + 100) + 1, 16, 5);
    envelope_for_grant(0, 0, pace.peek(), 16'h01F0, 1, x + 100);
    jump_cycle = cycle_of_time(x + 110);
    jump_value = x + 110 + 32'h8000_0000 + 32'd1000;
    wait_until(jump_cycle - 1);
    if (model.outstanding() > 0 || stimulus_left()) ambiguous("M3: the time base jumps while envelopes are live");
    wait_cycles(20);
    pace = make_pacer(cycle + 300, 16, 5);
    void'(envelope_with_grant(0, 0, pace, 16'h01F1, 8));
    drain(3000);
    expect_envelope(0, 16'h01F0, 1);
    expect_envelope(0, 16'h01F1, 1);
    expect_count(0, 0, GRANTS_DROPPED, 0, "M3");
    check_port_registers(0);

    // Grants queued behind older ones, on idle ports with no receive delay
    drain(4000);
    for (int p = 0; p < PORTS; p++) begin
      write_port(p, 'h04, 32'h0);
    end
    check_all_ports();
    grant_cases();
    header_behind_skip();
    bypassed_grant();
  endtask

  // ---------------------------------------------------------------------------------------------
  // A grant queued behind older unexpired grants of its channel, on time and early, and at the depth of the
  // prefetch registers

  // A counter register against its count on channel c and none on the other, in the design and in the model
  task automatic expect_counter(int p, int c, int offset, int value, string name, string what);
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] wanted;
    bit known;
    wanted = 32'(value) << (16 * c);
    read_value(port_address(p, offset), data);
    expected = model.read_port(p, offset, known);
    if (data != wanted) fail($sformatf("%s: %s reads %h, expected %h", what, name, data, wanted));
    if (expected != wanted) fail($sformatf("%s: %s is %h in the model, expected %h", what, name, expected, wanted));
  endtask

  // Grants with starts X + `older[k]` and then C (LLID 0A00, start X+120) are written in consecutive cycles, X
  // being the time base of the first write. The time base then rises one EQ a cycle to X + `held` and holds
  // there for ten cycles. C's header is at the pins in the third cycle of the hold, with its five blocks one a
  // cycle behind it, while the older grants' ONUs send nothing. Each grant lasts 10 EQ, so none of the older
  // ones has expired when the header is stamped.
  task automatic queued_grant(int p, int c, int older[$], int held);
    bit [31:0] x;
    bit [31:0] data;
    bit [31:0] expected;
    bit known;
    bit found;
    int ahead;
    int write;
    int first;
    int start;
    int accepted_before;
    string what;
    pacer pace;
    envelope e;
    ahead = older.size();
    found = model.exact || ahead < GRANT_PREFETCH;
    what = $sformatf("port %0d channel %0d, %0d grants ahead, time base held at X+%0d", p, c, ahead, held);
    accepted_before = model.accepted_list.size();

    // Grant writes in consecutive cycles
    write = cycle + 4;
    x = time_at(write);
    foreach (older[k]) begin
      put_grant(write + k, p, c, 16'h0900 + 16'(k), x + 32'(older[k]), 16'd10, 0, 1);
    end
    put_grant(write + ahead, p, c, 16'h0A00, x + 120, 16'd10, 0, 1);

    // Every grant kept
    wait_until(write + ahead + 8);
    read_value(port_address(p, 'h24), data);
    expected = model.read_port(p, 'h24, known);
    if (data[8 * c +: 8] != 8'(ahead + 1) || data[8 * (1 - c) +: 8] != 8'h0) begin
      fail($sformatf("%s: LEVEL reads %h, expected %0d grants on channel %0d", what, data, ahead + 1, c));
    end
    if (expected[15:0] != data[15:0]) fail($sformatf("%s: LEVEL is %h in the model, %h in the design", what, expected, data));

    // Time base up to the header's stamp and held, then the header
    first = time_ramp(x + 32'(held), 10);
    pace = make_pacer(first + 2, 1, 1);
    void'(send_envelope(p, c, pace, 16'h0A00, 5, -1, HEADER_GOOD, 1));

    // Every grant retired and the envelope gone
    wait_until(first + 10);
    start = cycle;
    while ((stimulus_left() || model.port_pending(p) || model.ports[p].channel[c].grants.size() > 0) && cycle - start < 1000) begin
      @(posedge clk);
    end
    wait_cycles(60);

    if (found) begin
      if (model.accepted_list.size() != accepted_before + 1) begin
        fail($sformatf("%s: the model accepted %0d envelopes, expected C's alone", what, model.accepted_list.size() - accepted_before));
      end else begin
        e = model.accepted_list[accepted_before];
        if (e.port != p || e.channel != c || e.llid != 16'h0A00) fail($sformatf("%s: the model accepted llid %h", what, e.llid));
        expect_position(e, x + 120, what);
        if (e.closed || e.delivered_real != 5 || e.delivered != 5) begin
          fail($sformatf("%s: C left with %0d of 5 blocks (%0d real, closed %0d)", what, e.delivered, e.delivered_real, e.closed));
        end
        if (model.port_pending(p)) begin
          fail($sformatf("%s: C never left", what));
          model.take(e);
        end
      end
    end else if (model.accepted_list.size() != accepted_before) begin
      fail($sformatf("%s: the model accepted C", what));
    end

    // Skipped grants are counted missed, and with four ahead every grant expires unless the search is exact
    expect_counter(p, c, 'h14, found ? ahead : ahead + 1, "GRANTS_MISSED", what);
    expect_counter(p, c, 'h0C, found ? 0 : 1, "NO_GRANT", what);
    expect_counter(p, c, 'h20, found ? 1 : 0, "ACCEPTED", what);
    check_port_registers(p);
  endtask

  task automatic grant_cases();
    int held[5] = '{120, 116, 115, 114, 113};
    int two[$];
    int three[$];
    int four[$];
    int number;
    two.push_back(100);
    two.push_back(110);
    three.push_back(105);
    three.push_back(110);
    three.push_back(115);
    four.push_back(104);
    four.push_back(108);
    four.push_back(112);
    four.push_back(116);
    number = 0;
    for (int c = 0; c < 2; c++) begin
      // Two grants ahead, the header on time and 4 to 7 EQ early
      foreach (held[i]) begin
        queued_grant(number % PORTS, c, two, held[i]);
        number++;
      end

      // Three grants ahead still fit the prefetch registers, and four need the exact search
      queued_grant(number % PORTS, c, three, 120);
      number++;
      queued_grant(number % PORTS, c, four, 120);
      number++;
    end
  endtask

  // A counter register of port p against the same count on both channels, in the design and in the model
  task automatic expect_counters(int p, int offset, int value, string name, string what);
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] wanted;
    bit known;
    wanted = {16'(value), 16'(value)};
    read_value(port_address(p, offset), data);
    expected = model.read_port(p, offset, known);
    if (data != wanted) fail($sformatf("%s: port %0d %s reads %h, expected %h", what, p, name, data, wanted));
    if (expected != wanted) fail($sformatf("%s: port %0d %s is %h in the model, expected %h", what, p, name, expected, wanted));
  endtask

  // Every channel gets grants of six LLIDs at S - 8, S - 5, S - 3, S - 2, S - 1 and S, written in consecutive
  // cycles. The time base rises to S + 10 and holds there, where a header takes the second grant and skips
  // the first, and the next header, two cycles later, takes the last. In that header's stamp cycle the last
  // grant is still the table head and moves into the register freed by the skip, so its window is checked on
  // the head word. The stamp lies 6 EQ inside the upper edge of that window, and S ends in four set bits so
  // that the low start bits of the head word are ones.
  task automatic header_behind_skip();
    int offsets[6] = '{-8, -5, -3, -2, -1, 0};
    bit [31:0] x;
    bit [31:0] s;
    bit [31:0] data;
    bit [31:0] expected;
    bit known;
    int write;
    int first;
    string what;
    pacer pace;
    envelope e;
    what = "header two cycles behind a skip, its grant from the table head";
    for (int p = 0; p < PORTS; p++) begin
      if (model.ports[p].window != 16'd16 || rx_programmed[p][0] != 0 || rx_programmed[p][1] != 0) begin
        fail($sformatf("%s: port %0d needs the reset window and no receive delay", what, p));
      end
    end

    // Grant writes, one channel after another for each grant
    write = cycle + 4;
    x = time_at(write);
    s = (x + 32'd200) | 32'hF;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 2 * PORTS; i++) begin
        put_grant(write + 2 * PORTS * k + i, i / 2, i % 2, 16'hB000 + 16'((i % 2) * 'h100 + k), s + 32'(offsets[k]),
                  16'd10, 0, 1);
      end
    end

    // Every grant kept
    wait_until(write + 12 * PORTS + 8);
    for (int p = 0; p < PORTS; p++) begin
      read_value(port_address(p, 'h24), data);
      expected = model.read_port(p, 'h24, known);
      if (data[15:0] != 16'h0606 || expected[15:0] != 16'h0606) begin
        fail($sformatf("%s: port %0d LEVEL reads %h, the model has %h, expected six grants a channel", what, p, data, expected));
      end
    end

    // Both headers inside the hold
    first = time_ramp(s + 32'd10, 10);
    for (int i = 0; i < 2 * PORTS; i++) begin
      pace = make_pacer(first + 2, 1, 1);
      void'(send_envelope(i / 2, i % 2, pace, 16'hB001 + 16'((i % 2) * 'h100), 1, -1, HEADER_GOOD, 1));
      void'(send_envelope(i / 2, i % 2, pace, 16'hB005 + 16'((i % 2) * 'h100), 5, -1, HEADER_GOOD, 1));
    end
    wait_until(first + 10);
    drain(2000);

    for (int i = 0; i < 2 * PORTS; i++) begin
      e = must_find(i / 2, 16'hB005 + 16'((i % 2) * 'h100));
      if (e != null) begin
        expect_position(e, s, $sformatf("%s, port %0d channel %0d", what, i / 2, i % 2));
        if (e.closed || e.delivered_real != 5) begin
          fail($sformatf("%s: port %0d channel %0d envelope left with %0d of 5 blocks (closed %0d)", what, i / 2, i % 2,
                         e.delivered_real, e.closed));
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      expect_counters(p, 'h14, 4, "GRANTS_MISSED", what);
      expect_counters(p, 'h0C, 0, "NO_GRANT", what);
      expect_counters(p, 'h20, 2, "ACCEPTED", what);
      check_port_registers(p);
    end
  endtask

  // The time base first jumps, with every port idle, so that the starts below have bit 18 set, which no other
  // start of this run has. Every channel gets grants of five LLIDs 2 EQ apart, of which a header takes the
  // first, and a sixth grant 150 EQ later. The sixth is at the pins three cycles before that header, so it is
  // written into the table row behind the head in the header's stamp cycle, at the edge that also reads that
  // row, and the header's decision in the next cycle moves it into the head register from the copy kept of the
  // write. The other four grants expire, and a later header takes the sixth.
  task automatic bypassed_grant();
    bit [31:0] x;
    bit [31:0] late_start;
    int write;
    int header_at;
    string what;
    pacer pace;
    envelope e;
    what = "grant written as the table row behind the head is read";

    // Jump
    for (int p = 0; p < PORTS; p++) begin
      if (port_busy(p)) ambiguous($sformatf("%s: the time base jumps while port %0d is busy", what, p));
    end
    jump_cycle = cycle + 10;
    jump_value = time_at(jump_cycle) | 32'h0004_0000;
    wait_until(jump_cycle + 10);

    // Five grants a channel, then the sixth three cycles ahead of each first header
    write = cycle + 4;
    x = time_at(write);
    late_start = x + 32'd300;
    if (!x[18] || !late_start[18]) fail($sformatf("%s: starts %h to %h do not all have bit 18 set", what, x, late_start));
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 2 * PORTS; i++) begin
        put_grant(write + 2 * PORTS * k + i, i / 2, i % 2, 16'hC000 + 16'((i % 2) * 'h100 + k), x + 32'(150 + 2 * k),
                  16'd10, 0, 1);
      end
    end
    header_at = cycle_of_time(x + 150) - 8;
    for (int i = 0; i < 2 * PORTS; i++) begin
      put_grant(header_at + i - 3, i / 2, i % 2, 16'hC005 + 16'((i % 2) * 'h100), late_start, 16'd10, 0, 1);
      pace = make_pacer(header_at + i, 16, 5);
      void'(send_envelope(i / 2, i % 2, pace, 16'hC000 + 16'((i % 2) * 'h100), 2, -1, HEADER_GOOD, 1));
    end

    // The sixth grant's header
    header_at = cycle_of_time(late_start) - 8;
    for (int i = 0; i < 2 * PORTS; i++) begin
      pace = make_pacer(header_at + i, 16, 5);
      void'(send_envelope(i / 2, i % 2, pace, 16'hC005 + 16'((i % 2) * 'h100), 4, -1, HEADER_GOOD, 1));
    end
    drain(3000);

    for (int i = 0; i < 2 * PORTS; i++) begin
      e = must_find(i / 2, 16'hC005 + 16'((i % 2) * 'h100));
      if (e != null) begin
        expect_position(e, late_start, $sformatf("%s, port %0d channel %0d", what, i / 2, i % 2));
        if (e.closed || e.delivered_real != 4) begin
          fail($sformatf("%s: port %0d channel %0d envelope left with %0d of 4 blocks (closed %0d)", what, i / 2, i % 2,
                         e.delivered_real, e.closed));
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      expect_counters(p, 'h14, 4, "GRANTS_MISSED", what);
      expect_counters(p, 'h0C, 0, "NO_GRANT", what);
      expect_counters(p, 'h20, 2, "ACCEPTED", what);
      check_port_registers(p);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Exact grant search: a header finds its grant among every grant queued on its channel

  // The envelope of channel c of port p with the given LLID that the model accepted from entry `from` of its list
  function automatic envelope accepted_since(int p, int c, bit [15:0] llid, int from);
    for (int i = from; i < model.accepted_list.size(); i++) begin
      if (model.accepted_list[i].port == p && model.accepted_list[i].channel == c && model.accepted_list[i].llid == llid) begin
        return model.accepted_list[i];
      end
    end
    return null;
  endfunction

  // Grants of channel c of port p written in consecutive cycles from `write`, grant k with LLID llids[k], start
  // X + starts[k] and length lengths[k] EQ. Only the ONU of grant sent[n] sends, a header of header_length[n]
  // blocks at the pins in cycle header_at[n] with its blocks one a cycle behind it.
  function automatic void grant_case(int p, int c, int write, bit [31:0] x, bit [15:0] llids[$], int starts[$],
                                     int lengths[$], int sent[$], int header_at[$], int header_length[$]);
    pacer pace;
    foreach (llids[k]) begin
      put_grant(write + k, p, c, llids[k], x + 32'(starts[k]), 16'(lengths[k]), 0, 1);
    end
    foreach (sent[n]) begin
      pace = make_pacer(header_at[n], 1, 1);
      void'(send_envelope(p, c, pace, llids[sent[n]], header_length[n]));
    end
  endfunction

  // Every sent envelope accepted at its grant's start and gone whole from egress, every other grant counted in
  // GRANTS_MISSED and no header in NO_GRANT
  task automatic grant_case_outcome(int p, int c, bit [31:0] x, bit [15:0] llids[$], int starts[$], int sent[$], int from,
                                    string what);
    envelope e;
    bit found;
    foreach (sent[n]) begin
      e = accepted_since(p, c, llids[sent[n]], from);
      found = (e != null);
      if (!found) begin
        fail($sformatf("%s: the model did not accept llid %h", what, llids[sent[n]]));
      end else begin
        expect_position(e, x + 32'(starts[sent[n]]), what);
        if (e.closed || e.delivered_real != e.length || e.delivered != e.length) begin
          fail($sformatf("%s: llid %h left with %0d of %0d blocks (%0d real, closed %0d)", what, e.llid, e.delivered, e.length,
                         e.delivered_real, e.closed));
        end
        // An envelope that never left would stand in front of every later one of its port
        if (e.first_out_cycle < 0) model.take(e);
      end
    end
    expect_counter(p, c, 'h0C, 0, "NO_GRANT", what);
    expect_counter(p, c, 'h14, llids.size() - sent.size(), "GRANTS_MISSED", what);
    expect_counter(p, c, 'h20, sent.size(), "ACCEPTED", what);
    check_port_registers(p);
  endtask

  // Case `number` with header `variant`, in EQ after X. A header is at the pins in the first cycle in which the
  // port's time base reads the value given, STAMP_DELAY cycles after the mpcp_time pins first show it.
  // 1. A to D at 100, 105, 110 and 115, E at 120, each 5 EQ. E's header of 5 blocks at 120, 117, 118 or 119, with
  //    four older grants unexpired ahead of it.
  // 2. A to D at 100, 108, 116 and 124 (8 EQ), E at 132 (5 EQ). E's header at 117 to 120, 12 to 15 EQ early.
  // 3. Six grants of 1 EQ at 100 to 105 and G at 106, all inside G's window. G's header at 106.
  // 4. A to G at 100 to 124, 4 EQ apart and long. D's header of one block at 112, and G's header of 5 blocks two
  //    cycles later, while the grants after D are still being looked up.
  function automatic void ahead_case(int number, int variant, bit [31:0] x, output bit [15:0] llids[$], output int starts[$],
                                     output int lengths[$], output int sent[$], output int header_at[$],
                                     output int header_length[$], output string what);
    int stamp;
    llids.delete();
    starts.delete();
    lengths.delete();
    sent.delete();
    header_at.delete();
    header_length.delete();
    case (number)
      1: begin
        for (int k = 0; k < 5; k++) begin
          llids.push_back((k < 4) ? 16'h0B00 + 16'(k) : 16'h0C00);
          starts.push_back(100 + 5 * k);
          lengths.push_back(5);
        end
        stamp = (variant == 0) ? 120 : 116 + variant;
        sent.push_back(4);
        header_at.push_back(cycle_of_time(x + 32'(stamp)) + STAMP_DELAY);
        header_length.push_back(5);
      end
      2: begin
        for (int k = 0; k < 5; k++) begin
          llids.push_back((k < 4) ? 16'h0B00 + 16'(k) : 16'h0C00);
          starts.push_back(100 + 8 * k);
          lengths.push_back((k < 4) ? 8 : 5);
        end
        stamp = 117 + variant;
        sent.push_back(4);
        header_at.push_back(cycle_of_time(x + 32'(stamp)) + STAMP_DELAY);
        header_length.push_back(5);
      end
      3: begin
        for (int k = 0; k < 7; k++) begin
          llids.push_back((k < 6) ? 16'h0E40 + 16'(k) : 16'h0E00);
          starts.push_back(100 + k);
          lengths.push_back(1);
        end
        stamp = 106;
        sent.push_back(6);
        header_at.push_back(cycle_of_time(x + 32'(stamp)) + STAMP_DELAY);
        header_length.push_back(5);
      end
      default: begin
        for (int k = 0; k < 7; k++) begin
          llids.push_back(16'h0D00 + 16'(k));
          starts.push_back(100 + 4 * k);
          lengths.push_back(4);
        end
        stamp = 112;
        sent.push_back(3);
        sent.push_back(6);
        header_at.push_back(cycle_of_time(x + 32'(stamp)) + STAMP_DELAY);
        header_at.push_back(header_at[0] + 2);
        header_length.push_back(1);
        header_length.push_back(5);
      end
    endcase
    what = $sformatf("grants ahead case %0d, header at X+%0d", number, stamp);
  endfunction

  // Cases 1 and 2 on ports 0 to 3 for channel 0 and ports 4 to 7 for channel 1, one header variant a port, then
  // cases 3 and 4 on both channels of four ports each. The ports of a round write their grants in turn.
  task automatic grants_ahead_cases();
    bit [31:0] x;
    bit [15:0] llids[$];
    int starts[$];
    int lengths[$];
    int sent[$];
    int header_at[$];
    int header_length[$];
    int number[PORTS];
    int channel[PORTS];
    int variant[PORTS];
    int write;
    int from;
    string what;
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (round < 2) begin
          number[p] = round + 1;
          channel[p] = p / 4;
          variant[p] = p % 4;
        end else begin
          number[p] = 3 + (p % 4) / 2;
          channel[p] = (p % 2) ^ (p / 4);
          variant[p] = 0;
        end
      end
      write = cycle + 10;
      x = time_at(write);
      from = model.accepted_list.size();
      for (int p = 0; p < PORTS; p++) begin
        ahead_case(number[p], variant[p], x, llids, starts, lengths, sent, header_at, header_length, what);
        grant_case(p, channel[p], write + 8 * p, x, llids, starts, lengths, sent, header_at, header_length);
      end
      drain(3000);
      for (int p = 0; p < PORTS; p++) begin
        ahead_case(number[p], variant[p], x, llids, starts, lengths, sent, header_at, header_length, what);
        grant_case_outcome(p, channel[p], x, llids, starts, sent, from,
                           $sformatf("%s, port %0d channel %0d", what, p, channel[p]));
      end
    end
  endtask

  // Grants taken in a dense run, and the time base at which their headers reach the pins, in EQ after the first start
  function automatic void dense_headers(int pattern, int count, output int taken[$], output int stamps[$]);
    taken.delete();
    stamps.delete();
    if (pattern == 0) begin
      for (int k = 1; k < count; k += 2) begin
        taken.push_back(k);
        stamps.push_back(k);
      end
    end else begin
      for (int m = 0; m < 8; m++) begin
        taken.push_back(count - 15 + 2 * m);
        stamps.push_back(61 + 2 * m);
      end
    end
  endfunction

  // Grants 1 EQ apart: `count` on channel channels[i] of port ports[i], written in turn one a cycle from `lead` EQ
  // ahead of the first start S, while the time base steps every cycle. With pattern 0 a header takes every
  // second grant from S + 1, at the pins at its start. With pattern 1 (128 grants, WINDOW 59) a header at the
  // pins at S + 61 takes grant 113, 52 EQ early, past the 113 before it, and seven more, two cycles apart, take
  // every second grant after it. Every header brings one block. With `jump`, the time base jumps as soon as every
  // port is idle again, and the grants of the next call come after it.
  task automatic dense_grants(int ports[$], int channels[$], int patterns[$], int count, int lead, bit [3:0] tag, bit jump);
    bit [31:0] x;
    bit [31:0] s;
    bit [31:0] data;
    bit [31:0] expected;
    bit [15:0] llids[$];
    int starts[$];
    int taken[$];
    int stamps[$];
    int ramp_from;
    int write;
    int from;
    int idle_from;
    bit known;
    string what;
    pacer pace;
    what = $sformatf("%0d dense grants %0d EQ ahead", count, lead);
    if (lead < (count + 30) * ports.size() + 8) ambiguous($sformatf("%s: the headers start before the grants are read back", what));
    foreach (ports[i]) begin
      if (patterns[i] == 1 && (count != GRANT_QUEUE || model.ports[ports[i]].window != 16'(MIN_LEAD - GUARD - 1))) begin
        ambiguous($sformatf("%s: port %0d needs 128 grants and WINDOW 59", what, ports[i]));
      end
    end
    from = model.accepted_list.size();

    // Time base one EQ a cycle from the next cycle, up to 20 EQ past the last start
    ramp_from = cycle + 1;
    x = time_at(ramp_from);
    write = cycle + 10;
    s = x + 32'(write - ramp_from + lead);
    void'(time_ramp(s + 32'(count + 20), 2));

    // Grants, then their headers
    for (int k = 0; k < count; k++) begin
      foreach (ports[i]) begin
        put_grant(write + ports.size() * k + i, ports[i], channels[i], {tag, 4'(i), 8'(k)}, s + 32'(k), 16'd4, 0, 1);
      end
    end
    foreach (ports[i]) begin
      dense_headers(patterns[i], count, taken, stamps);
      foreach (taken[n]) begin
        pace = make_pacer(ramp_from + int'(s - x) + stamps[n], 1, 1);
        void'(send_envelope(ports[i], channels[i], pace, {tag, 4'(i), 8'(taken[n])}, 1));
      end
    end

    // Every grant kept
    wait_until(write + ports.size() * count + 8);
    foreach (ports[i]) begin
      read_value(port_address(ports[i], 'h24), data);
      expected = model.read_port(ports[i], 'h24, known);
      if (data[8 * channels[i] +: 8] != 8'(count) || expected[15:0] != data[15:0]) begin
        fail($sformatf("%s: port %0d LEVEL reads %h, the model has %h, expected %0d grants on channel %0d", what, ports[i],
                       data, expected, count, channels[i]));
      end
    end

    // Jump once every port is idle and every last grant has expired
    if (jump) begin
      idle_from = cycle;
      while ((stimulus_left() || model.outstanding() > 0 || time_forced.num() > 0) && cycle - idle_from < 3000) begin
        @(posedge clk);
      end
      if (stimulus_left() || model.outstanding() > 0) begin
        fail($sformatf("%s: ports not idle after 3000 cycles, so the time base does not jump", what));
        model.report_outstanding();
      end else begin
        for (int p = 0; p < PORTS; p++) begin
          for (int c = 0; c < 2; c++) begin
            if (model.ports[p].channel[c].grants.size() > 0 || model.ports[p].channel[c].last_valid) begin
              ambiguous($sformatf("%s: the time base jumps while port %0d channel %0d holds a grant", what, p, c));
            end
          end
        end
        jump_cycle = cycle + 2;
        jump_value = time_at(jump_cycle) + 32'h0123_4567;
        wait_until(jump_cycle + 2);
      end
    end
    drain(3000);

    foreach (ports[i]) begin
      dense_headers(patterns[i], count, taken, stamps);
      llids.delete();
      starts.delete();
      for (int k = 0; k < count; k++) begin
        llids.push_back({tag, 4'(i), 8'(k)});
        starts.push_back(k);
      end
      grant_case_outcome(ports[i], channels[i], s, llids, starts, taken, from,
                         $sformatf("%s, pattern %0d, port %0d channel %0d", what, patterns[i], ports[i], channels[i]));
    end
  endtask

  // Dense grants on four ports: 500 to 900 EQ ahead, then a jump of the time base and more grants, then about
  // 5,000 EQ ahead on the other four ports
  task automatic dense_grant_cases();
    for (int p = 0; p < PORTS; p++) begin
      if (p % 4 >= 2) write_port(p, 'h00, 32'(MIN_LEAD - GUARD - 1));
    end
    dense_grants('{0, 1, 2, 3}, '{0, 1, 0, 1}, '{0, 0, 1, 1}, GRANT_QUEUE, 900, 4'h5, 1);
    dense_grants('{0, 1, 2, 3}, '{1, 0, 1, 0}, '{0, 0, 0, 0}, 16, 400, 4'h6, 0);
    dense_grants('{4, 5, 6, 7}, '{0, 1, 1, 0}, '{0, 0, 1, 1}, GRANT_QUEUE, 5000, 4'h7, 0);
    for (int p = 0; p < PORTS; p++) begin
      if (p % 4 >= 2) write_port(p, 'h00, 32'(WINDOW_RESET));
    end
  endtask


  // Grants of one channel from `from` to `end_cycle`, written 200 EQ ahead, each 9 to 31 EQ after the one before
  // or, half the time, after that one's envelope. About a third of the ONUs send nothing, and about one header in
  // eight is bad. The others send 4 to 40 blocks at the full decoded rate, their header anywhere in the window
  // but for the stamp's uncertainty at its edges, unless the channel is still busy with the envelope before.
  function automatic void window_traffic(int p, int c, int from, int end_cycle, bit [15:0] llid_base);
    int window;
    int free_at;
    int header_at;
    int offset;
    int length;
    int grant_length;
    int kind;
    int n;
    bit [31:0] start;
    pacer pace;
    window = int'(model.ports[p].window);
    start = stamp_at(p, c, from) + 32'(window);
    free_at = from;
    n = 0;
    while (cycle_of_stamp(p, c, start) < end_cycle) begin
      length = random_range(4, 40);
      offset = random_range(STAMP_LAG + 1 - window, window - 2);
      kind = random_range(0, 99);
      header_at = cycle_of_stamp(p, c, start + 32'(offset));
      pace = make_pacer(header_at, 16, 5);
      grant_length = line_time(pace, length);
      put_grant(cycle_of_time(start - 200), p, c, llid_base + 16'(n), start, 16'(grant_length));
      if (kind >= 35 && header_at > free_at) begin
        void'(send_envelope(p, c, pace, llid_base + 16'(n), length, -1,
                            (kind < 40) ? HEADER_BAD_CRC : (kind < 42) ? HEADER_UNCORRECTABLE : (kind < 43) ? HEADER_ZERO_LENGTH
                                                                                                        : HEADER_GOOD,
                            0, 5));
        free_at = pace.peek();
        if (kind % 2 == 0) start += 32'(grant_length);
      end
      start += 32'(random_range(9, 31));
      n++;
    end
  endfunction

  // The widest window (59 EQ) on every port with the time base stepping every cycle, and egress ready at random
  task automatic wide_window_traffic();
    int b;
    for (int p = 0; p < PORTS; p++) begin
      write_port(p, 'h00, 32'(MIN_LEAD - GUARD - 1));
    end
    for (int k = 0; k < STREAMS; k++) begin
      ready_mode[k] = 1;
      ready_percent[k] = 80;
    end
    time_step = 272;
    b = cycle + 300;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        window_traffic(p, c, b + 7 * p + 3 * c, b + 4000, {4'(p), 4'(8 + c), 8'h00});
      end
    end
    drain(6000);
    check_all_ports();
    time_step = 100;
    for (int p = 0; p < PORTS; p++) begin
      write_port(p, 'h00, 32'(WINDOW_RESET));
    end
  endtask

  // The queued-grant cases of the protocol run, with the model deciding every header exactly, then the cases
  // that need the whole queue
  task automatic run_grant_search();
    model.exact = 1;
    start_up(32'h5000_0000 + seed * 32'h10_0000);
    grant_cases();
    header_behind_skip();
    bypassed_grant();
    grants_ahead_cases();
    dense_grant_cases();
    wide_window_traffic();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets

  task automatic schedule_core_reset(int from, int length);
    if (from <= cycle) fail("core reset scheduled in the past");
    core_from = from;
    core_until = from + length;
  endtask

  task automatic schedule_axi_reset(int from, int length);
    if (from <= cycle) fail("AXI reset scheduled in the past");
    axi_from = from;
    axi_until = from + length;
  endtask

  // First AXI edge at or after cycle `at`: axi_clk rises on odd cycles
  function automatic int axi_edge_from(int at);
    return (at % 2 == 1) ? at : at + 1;
  endfunction

  // Return in the clk cycle before AXI edge `edge_cycle`, so the next AXI access starts on that edge
  task automatic wait_before_axi_edge(int edge_cycle);
    wait_until(edge_cycle - 1);
  endtask

  string outcome_line;
  int slverr_seen;

  // A reset of one domain alone in clk cycle `offset` of a read or a write of a port register (R6)
  task automatic reset_in_transfer(bit core, bit write, int offset);
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] data;
    bit [31:0] value;
    bit [1:0] response;
    bit completed;
    int first_edge;
    int end_cycle;
    old_value = 32'h100 + offset;
    new_value = 32'h200 + offset;
    write_port(5, 'h00, old_value);
    @(posedge clk);
    first_edge = (cycle % 2 == 1) ? cycle + 2 : cycle + 1;
    if (core) schedule_core_reset(first_edge + offset, CORE_RESET_CYCLES);
    else schedule_axi_reset(first_edge + offset, AXI_RESET_CYCLES);
    end_cycle = first_edge + offset + (core ? CORE_RESET_CYCLES : AXI_RESET_CYCLES);
    if (write) axi_write(port_address(5, 'h00), new_value, 4'hF, response, completed);
    else axi_read(port_address(5, 'h00), data, response, completed);

    outcome_line = {outcome_line, !completed ? " -" : (response == OKAY) ? " O" : (response == SLVERR) ? " S" : " ?"};
    if (completed && response == SLVERR) slverr_seen++;
    if (core) begin
      if (!completed) fail($sformatf("core reset at offset %0d: transfer never answered", offset));
      else if (response != OKAY && response != SLVERR) fail($sformatf("core reset at offset %0d: response %0d", offset, response));
      else if (!write && response == OKAY && data != old_value && data != {16'h0, WINDOW_RESET}) begin
        fail($sformatf("core reset at offset %0d: read gave %h", offset, data));
      end
    end else if (completed) begin
      if (response != OKAY) fail($sformatf("AXI reset at offset %0d: completed transfer answered %0d", offset, response));
      if (!write && data != old_value) fail($sformatf("AXI reset at offset %0d: read gave %h, expected %h", offset, data, old_value));
    end

    // An access in the first AXI cycle after the reset ends
    if (cycle < axi_edge_from(end_cycle) - 1) begin
      wait_before_axi_edge(axi_edge_from(end_cycle));
      read_expect(port_address(3, 'h00), core ? {16'h0, WINDOW_RESET} : 32'h33, 32'h0000FFFF, OKAY);
    end else begin
      wait_until(end_cycle + 2);
    end

    // The register now holds the old value, the reset value or the written one
    read_value(port_address(5, 'h00), value);
    value[31:16] = 0;
    if (core) begin
      if (!(value == 32'(WINDOW_RESET) || (write && completed && response == OKAY && value == new_value))) begin
        fail($sformatf("core reset at offset %0d: WINDOW %h after the reset", offset, value));
      end
      read_expect(16'h0008, 32'h1, 32'h1, OKAY);
      write_port(3, 'h00, 32'h33);
    end else begin
      if (!(value == old_value || (write && value == new_value))) fail($sformatf("AXI reset at offset %0d: WINDOW %h", offset, value));
      if (write && completed && value != new_value) fail($sformatf("AXI reset at offset %0d: answered write lost", offset));
    end
    model.write_port(5, 'h00, value, 4'hF);
  endtask

  task automatic run_reset_bridge();
    string domain;
    string access;
    int start;
    int read_cycles;
    int write_cycles;
    bit [31:0] data;
    start_up(32'h2000_0000 + seed * 32'h10_0000);
    write_port(3, 'h00, 32'h33);
    start = cycle;
    read_value(port_address(5, 'h00), data);
    read_cycles = cycle - start;
    start = cycle;
    write_port(5, 'h00, 32'h20);
    write_cycles = cycle - start;
    $display("port register read %0d cycles, write %0d cycles", read_cycles, write_cycles);
    for (int core = 1; core >= 0; core--) begin
      for (int write = 0; write < 2; write++) begin
        outcome_line = "";
        slverr_seen = 0;
        for (int offset = 0; offset < ((write == 1) ? write_cycles : read_cycles) + 4; offset++) begin
          reset_in_transfer(core == 1, write == 1, offset);
        end
        domain = "AXI";
        access = "read";
        if (core == 1) domain = "core";
        if (write == 1) access = "write";
        $display("%s reset in a %s, outcome by offset (O okay, S slverr, - abandoned):%s", domain, access, outcome_line);
        if (core == 1 && slverr_seen == 0) fail($sformatf("no core reset ended an outstanding %s with SLVERR", access));
      end
    end
    status_around_core_reset();
    check_all_ports();
  endtask

  // STATUS read with a core reset whose pin falls from 12 cycles before to 12 after the read's first AXI edge.
  // Every OKAY answer reads 0x00000001, a read caught by the start of the reset ends with SLVERR and reads
  // zero, and a read offered during the reset waits and is answered after it.
  task automatic status_around_core_reset();
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    int edge_cycle;
    int answered;
    int slverr_count;
    int held_count;
    slverr_count = 0;
    held_count = 0;
    outcome_line = "";
    for (int offset = -12; offset <= 12; offset++) begin
      edge_cycle = axi_edge_from(cycle + 20);
      schedule_core_reset(edge_cycle + offset, CORE_RESET_CYCLES);
      wait_before_axi_edge(edge_cycle);
      axi_read(16'h0008, data, response, completed);
      answered = cycle;
      outcome_line = {outcome_line, !completed ? " -" : (response == OKAY) ? " O" : (response == SLVERR) ? " S" : " ?"};
      if (!completed) begin
        fail($sformatf("STATUS read with a core reset at offset %0d never answered", offset));
      end else if (response == OKAY && data != 32'h1) begin
        fail($sformatf("STATUS read with a core reset at offset %0d answered OKAY with %h", offset, data));
      end else if (response == SLVERR && data != 32'h0) begin
        fail($sformatf("STATUS read with a core reset at offset %0d answered SLVERR with %h", offset, data));
      end else if (response != OKAY && response != SLVERR) begin
        fail($sformatf("STATUS read with a core reset at offset %0d answered %0d", offset, response));
      end
      if (completed && response == SLVERR) slverr_count++;
      if (completed && response == OKAY && answered >= core_until) held_count++;
      wait_until(core_until + RESET_SETTLE);
      read_expect(16'h0008, 32'h1, 32'hFFFFFFFF, OKAY);
    end
    $display("STATUS read around a core reset, outcome by offset -12 to 12 (O okay, S slverr):%s", outcome_line);
    if (slverr_count == 0) fail("no STATUS read was caught by the start of a core reset");
    if (held_count == 0) fail("no STATUS read waited through a core reset");
  endtask

  // Accesses in the first cycle after a core reset: a grant, a header and an AXI read
  task automatic first_accesses_after_core_reset(int end_cycle, bit [15:0] llid, bit axi_access);
    bit [31:0] level;
    bit [31:0] count;
    bit [31:0] start;
    pacer pace;
    put_grant(end_cycle, 1, 0, llid, time_at(end_cycle) + 150, 16'd20, 1);
    put_block(2, 1, end_cycle, header_block(llid, 16'd1, 16'h0), 1'b0, 1'b0, 1);
    put_block(2, 1, end_cycle + 2, {2'b10, 8'h1E, 56'h0}, 1'b0, 1'b0, 1);
    start = time_at(end_cycle) + 150;
    if (axi_access) begin
      wait_before_axi_edge(axi_edge_from(end_cycle));
      read_expect(port_address(0, 'h00), {16'h0, WINDOW_RESET}, 32'h0000FFFF, OKAY);
    end
    wait_until(end_cycle + RESET_SETTLE + 10);

    // The grant was either taken or ignored; the model follows what LEVEL shows
    read_value(port_address(1, 'h24), level);
    if (level[7:0] > 1 || level[15:8] != 0) fail($sformatf("port 1 LEVEL %h after a grant in the first cycle", level));
    if (unsure_grants.size() != 1) fail("first-cycle grant not recorded");
    else if (level[7:0] == 1) model.grant_write(unsure_grants[0].now, 1, 0, llid, start, 16'd20);
    unsure_grants.delete();
    pace = make_pacer(cycle_of_stamp(1, 0, start), 16, 5);
    void'(send_envelope(1, 0, pace, llid, 6));

    // The header was either dropped for want of a grant or ignored
    read_value(port_address(2, 'h0C), count);
    if (count != 0 && count != 32'h0001_0000) fail($sformatf("port 2 NO_GRANT %h after a header in the first cycle", count));
    if (unsure_blocks[2] != 2) fail($sformatf("%0d of 2 blocks driven at the end of the core reset", unsure_blocks[2]));
    unsure_blocks[2] = 0;
  endtask

  // Traffic on every port that stops short of a reset window
  task automatic background(int from, int end_cycle);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        void'(traffic(p, c, from + 11 * p + 23 * c, end_cycle, 8, 48, 5, 1, 0, 30, {4'(p), 4'(c), 8'(random32())}));
      end
    end
  endtask

  task automatic run_reset_traffic();
    int r;
    bit [31:0] ignored_start;
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    start_up(32'h2800_0000 + seed * 32'h10_0000);
    write_port(6, 'h04, 32'h0005_0005);

    // Core reset alone in mid-traffic, with inputs during the reset that must be ignored
    r = cycle + 700 + random_range(0, 300);
    drop_from = r;
    drop_until = r + CORE_RESET_CYCLES + RESET_SETTLE + 1;
    background(cycle + 320, r + 20);
    wait_until(r - 40);
    ignored_start = time_at(r) + 120;
    schedule_core_reset(r, CORE_RESET_CYCLES);
    wait_until(r + RESET_SETTLE + 1);
    drop_from = -1;
    put_grant(r + RESET_SETTLE + 2, 2, 0, 16'h2EEE, ignored_start, 16'd20);
    put_block(3, 0, r + RESET_SETTLE + 3, header_block(16'h3EEE, 16'd4, 16'h0), 1'b0, 1'b0);
    for (int k = 0; k < 4; k++) put_block(3, 0, r + RESET_SETTLE + 4 + k, data_block(), 1'b0, 1'b0);
    drop_from = r;

    // An AXI read held off by the core reset, beside first-cycle grant and header
    fork
      read_expect(port_address(6, 'h04), 32'h0, 32'hFFFFFFFF, OKAY);
      first_accesses_after_core_reset(r + CORE_RESET_CYCLES, 16'h1EE1, 0);
    join
    drop_from = -1;
    begin
      pacer pace;
      pace = make_pacer(cycle_of_time(ignored_start), 16, 5);
      void'(send_envelope(2, 0, pace, 16'h2EEE, 6));
    end
    background(r + CORE_RESET_CYCLES + 480, r + CORE_RESET_CYCLES + 1100);
    drain(4000);
    expect_envelope(2, 16'h2EEE, 0);
    check_all_ports();

    // AXI reset alone in mid-traffic: the core side carries on
    r = cycle + 400 + random_range(0, 300);
    background(cycle + 300, r + 500);
    wait_until(r - 8);
    schedule_axi_reset(r, AXI_RESET_CYCLES);
    axi_read(16'h0004, data, response, completed);
    if (completed && response != OKAY) fail("read answered around an AXI reset with an error");
    wait_before_axi_edge(axi_edge_from(r + AXI_RESET_CYCLES));
    read_expect(16'h0000, 32'h4D435253, 32'hFFFFFFFF, OKAY);
    drain(4000);
    check_all_ports();

    // Both resets together, then overlapping with the AXI reset first
    for (int round = 0; round < 2; round++) begin
      int skew;
      int core_start;
      skew = (round == 0) ? 0 : 7;
      r = cycle + 600 + random_range(0, 300);
      core_start = r + skew;
      drop_from = r;
      drop_until = core_start + CORE_RESET_CYCLES + RESET_SETTLE + 1;
      background(cycle + 320, r + 20);
      wait_until(r - 40);
      schedule_axi_reset(r, AXI_RESET_CYCLES);
      schedule_core_reset(core_start, CORE_RESET_CYCLES);
      wait_until(core_start + RESET_SETTLE + 1);
      if (s_axi_arready || s_axi_awready || s_axi_wready) fail("AXI ready high during both resets");
      first_accesses_after_core_reset(core_start + CORE_RESET_CYCLES, 16'h1EE2 + 16'(round), 1);
      drop_from = -1;
      read_expect(16'h0008, 32'h1, 32'h1, OKAY);
      background(core_start + CORE_RESET_CYCLES + 480, core_start + CORE_RESET_CYCLES + 1100);
      drain(4000);
      check_all_ports();
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Registers: reset values, access outcomes, strobes, DECERR, same-cycle write and read, clear on read

  task automatic same_cycle_write_read(bit [15:0] address, bit [31:0] old, bit [31:0] value, bit [31:0] mask);
    bit [1:0] write_response;
    bit [1:0] read_response;
    bit write_done;
    bit read_done;
    bit [31:0] data;
    int write_arrival;
    fork
      axi_write(address, value, 4'hF, write_response, write_done);
      axi_read(address, data, read_response, read_done);
    join
    write_arrival = (last_aw_cycle > last_w_cycle) ? last_aw_cycle : last_w_cycle;
    if (!write_done || !read_done || write_response != OKAY || read_response != OKAY) begin
      fail($sformatf("write and read of %h together did not both complete", address));
    end else if (last_ar_cycle >= write_arrival && (data & mask) != (value & mask)) begin
      fail($sformatf("read of %h taken with or after the write gave %h, expected %h", address, data, value));
    end else if ((data & mask) != (value & mask) && (data & mask) != (old & mask)) begin
      fail($sformatf("read of %h beside a write gave %h", address, data));
    end
    if (last_ar_cycle != write_arrival) begin
      $display("note: write to %h taken in cycle %0d, read in cycle %0d", address, write_arrival, last_ar_cycle);
    end
  endtask

  task automatic run_registers();
    bit [15:0] unmapped[11] = '{16'h000C, 16'h00FC, 16'h0100, 16'h0800, 16'h0FFC, 16'h1028, 16'h10FC, 16'h1728, 16'h1800,
                                16'h2000, 16'hFFFC};
    bit [31:0] data;
    bit [31:0] first;
    bit [31:0] second;
    pacer pace;
    axi_ready_random = 1;
    start_up(32'h0100_0000 + seed * 32'h10_0000);

    // Top registers
    read_expect(16'h0000, 32'h4D435253, 32'hFFFFFFFF, OKAY);
    read_expect(16'h0004, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(16'h0008, 32'h1, 32'hFFFFFFFF, OKAY);
    write_expect(16'h0000, 32'h0, 4'hF, OKAY);
    write_expect(16'h0008, 32'h0, 4'hF, OKAY);
    read_expect(16'h0000, 32'h4D435253, 32'hFFFFFFFF, OKAY);
    read_expect(16'h0008, 32'h1, 32'hFFFFFFFF, OKAY);
    write_expect(16'h0004, 32'hA5A5_5A5A, 4'hF, OKAY);
    read_expect(16'h0004, 32'hA5A5_5A5A, 32'hFFFFFFFF, OKAY);
    write_expect(16'h0004, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(16'h0004, 32'h1234_5678, 4'b0101, OKAY);
    read_expect(16'h0004, 32'hFF34_FF78, 32'hFFFFFFFF, OKAY);
    write_expect(16'h0004, 32'h0000_0000, 4'b0000, OKAY);
    read_expect(16'h0004, 32'hFF34_FF78, 32'hFFFFFFFF, OKAY);
    write_expect(16'h0004, 32'h0000_0000, 4'b1010, OKAY);
    read_expect(16'h0004, 32'h0034_0078, 32'hFFFFFFFF, OKAY);

    // Addresses that decode to nothing
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, 32'hFFFFFFFF, DECERR);
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, DECERR);
    end

    // Port registers: reset values, then own values per port with strobes
    check_all_ports();
    for (int p = 0; p < PORTS; p++) begin
      write_expect(port_address(p, 'h00), 32'h0000_ABC0 + p, 4'hF, OKAY);
      write_expect(port_address(p, 'h00), 32'h0000_5500, 4'b0010, OKAY);
      model.write_port(p, 'h00, 32'h0000_55C0 + p, 4'hF);
      write_expect(port_address(p, 'h04), 32'h1111_2222 * (p + 1), 4'hF, OKAY);
      write_expect(port_address(p, 'h04), 32'h0000_0000, 4'b0110, OKAY);
      model.write_port(p, 'h04, (32'h1111_2222 * (p + 1)) & 32'hFF00_00FF, 4'hF);
      for (int offset = 'h08; offset <= 'h24; offset += 4) begin
        write_expect(port_address(p, offset), 32'hFFFF_FFFF, 4'hF, OKAY);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      check_port_registers(p);
      write_port(p, 'h00, 32'h10);
      write_port(p, 'h04, 32'h0);
    end

    // A write and a read of one register in the same AXI cycle: the write is done first
    same_cycle_write_read(16'h0004, 32'h0034_0078, 32'hCAFE_0001, 32'hFFFFFFFF);
    same_cycle_write_read(port_address(3, 'h04), 32'h0, 32'h0007_0003, 32'hFFFFFFFF);
    model.write_port(3, 'h04, 32'h0007_0003, 4'hF);
    rx_programmed[3][0] = 3;
    rx_programmed[3][1] = 7;
    same_cycle_write_read(port_address(3, 'h04), 32'h0007_0003, 32'h0, 32'hFFFFFFFF);
    model.write_port(3, 'h04, 32'h0, 4'hF);
    rx_programmed[3][0] = 0;
    rx_programmed[3][1] = 0;

    // Counters read while they count: no count lost and none doubled, in both AXI phases (R14)
    for (int j = 0; j < 32; j++) begin
      int header_at;
      bit known;
      header_at = cycle + 60;
      put_block(7, 0, header_at, header_block(16'h7777, 16'd3, 16'h0) ^ 66'h1, 1'b0, 1'b0);
      put_block(7, 1, header_at + 1, header_block(16'h7778, 16'd3, 16'h0) ^ 66'h1, 1'b0, 1'b0);
      wait_until(header_at - 16 + j);
      read_value(port_address(7, 'h08), first);
      wait_cycles(60);
      read_value(port_address(7, 'h08), second);
      if (first[15:0] + second[15:0] != 1 || first[31:16] + second[31:16] != 1) begin
        fail($sformatf("HDR_ERRORS read at offset %0d gave %h then %h", j - 16, first, second));
      end
      void'(model.read_port(7, 'h08, known));
    end

    // Port registers as traffic moves them
    pace = make_pacer(cycle + 400, 16, 5);
    for (int n = 0; n < 4; n++) begin
      void'(envelope_with_grant(4, n % 2, pace, 16'h4400 + 16'(n), 16));
    end
    drain(3000);
    write_expect(port_address(4, 'h20), 32'h0, 4'hF, OKAY);
    check_all_ports();
    prefetch_cases();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Prefetch registers: refill after a take with the table empty, the table read bypass, and a match in
  // register 2 beside a younger grant in register 3

  // A register with one field a channel against v0 and v1, in the design and in the model
  task automatic expect_channels(int p, int offset, int v0, int v1, string name, string what);
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] wanted;
    bit known;
    wanted = {16'(v1), 16'(v0)};
    read_value(port_address(p, offset), data);
    expected = model.read_port(p, offset, known);
    if (data != wanted) fail($sformatf("%s: port %0d %s reads %h, expected %h", what, p, name, data, wanted));
    if (expected != wanted) fail($sformatf("%s: port %0d %s is %h in the model, expected %h", what, p, name, expected, wanted));
  endtask

  // Channel 0 of port p gets ahead[p] grants, every one in a prefetch register, and a header that takes grant
  // taken[p] of them (counted from 1). The registers after the take must hold only the grants left, since
  // nothing is written to the channel in the decision cycle. Channel 1 gets grants 1 EQ apart as well. With
  // `bypass`, a header takes the first of five and a sixth grant is written three cycles before that header
  // reaches the pins, so it enters the table row behind the head in the header's stamp cycle and reaches the
  // head register from the copy of the write. Its start has bit 2 set, and its own header is stamped 15 or 16
  // EQ after it, outside the window of a start 4 EQ lower. Without `bypass`, a header takes the third of four
  // grants, with the fourth, of another LLID, in register 3. Every grant not taken expires.
  task automatic prefetch_round(int ahead[PORTS], int taken[PORTS], bit bypass);
    bit [31:0] s;
    bit [31:0] late_start;
    int write;
    int header_at;
    string what;
    pacer pace;
    what = bypass ? "prefetch refill and table bypass" : "prefetch refill and a match in register 2";

    // Grants, port after port
    write = cycle + 10;
    s = time_at(write) + 32'd150;
    late_start = (s + 32'd150) | 32'h4;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < ahead[p]; i++) begin
        put_grant(write, p, 0, 16'hD000 + 16'(p * 'h10 + i), s + 32'(i), 16'd10, 0, 1);
        write++;
      end
      for (int i = 0; i < (bypass ? 5 : 4); i++) begin
        put_grant(write, p, 1, 16'hD100 + 16'(p * 'h10 + i), s + 32'(i), 16'd10, 0, 1);
        write++;
      end
    end

    // Headers 2 to 5 EQ after the first start, a cycle apart by port
    header_at = cycle_of_time(s + 2);
    for (int p = 0; p < PORTS; p++) begin
      if (ahead[p] > 0) begin
        pace = make_pacer(header_at + p, 16, 5);
        void'(send_envelope(p, 0, pace, 16'hD000 + 16'(p * 'h10 + taken[p] - 1), 2));
      end
      pace = make_pacer(header_at + p, 16, 5);
      void'(send_envelope(p, 1, pace, 16'hD100 + 16'(p * 'h10 + (bypass ? 0 : 2)), 2));
      if (bypass) put_grant(header_at + p - 3, p, 1, 16'hD105 + 16'(p * 'h10), late_start, 16'd10, 0, 1);
    end

    // The sixth grant's header
    if (bypass) begin
      header_at = cycle_of_time(late_start + 16);
      if (time_at(header_at) != late_start + 16) ambiguous($sformatf("%s: header not at the window's upper edge", what));
      for (int p = 0; p < PORTS; p++) begin
        pace = make_pacer(header_at, 16, 5);
        void'(send_envelope(p, 1, pace, 16'hD105 + 16'(p * 'h10), 3));
      end
    end

    // Every grant retired
    drain(2000);
    wait_until(cycle_of_time((bypass ? late_start : s + 3) + 32'd30));
    for (int p = 0; p < PORTS; p++) begin
      if (bypass) void'(must_find(p, 16'hD105 + 16'(p * 'h10)));
      expect_channels(p, 'h20, (ahead[p] > 0) ? 1 : 0, bypass ? 2 : 1, "ACCEPTED", what);
      expect_channels(p, 'h0C, 0, 0, "NO_GRANT", what);
      expect_channels(p, 'h14, (ahead[p] > 0) ? ahead[p] - 1 : 0, bypass ? 4 : 3, "GRANTS_MISSED", what);
      check_port_registers(p);
    end
  endtask

  task automatic prefetch_cases();
    int ahead[PORTS] = '{2, 3, 3, 3, 4, 4, 4, 4};
    int taken[PORTS] = '{2, 1, 2, 3, 1, 2, 3, 4};
    int ahead_rest[PORTS] = '{1, 2, 0, 0, 0, 0, 0, 0};
    int taken_rest[PORTS] = '{1, 1, 0, 0, 0, 0, 0, 0};
    prefetch_round(ahead, taken, 1);
    prefetch_round(ahead_rest, taken_rest, 0);
  endtask

  task automatic run_test(string name);
    case (name)
      "latency": run_latency();
      "workload": run_workload();
      "release": run_release();
      "wrap": run_wrap();
      "stall": run_stall();
      "merge": run_merge();
      "ready": run_ready();
      "long": run_long();
      "reset_bridge": run_reset_bridge();
      "reset_traffic": run_reset_traffic();
      "registers": run_registers();
      "protocol": run_protocol();
      "grant_search": run_grant_search();
      default: fail($sformatf("unknown test %s", name));
    endcase
    drain(4000);
  endtask

  initial begin : main
    if (model == null) model = new;
    for (int k = 0; k < STREAMS; k++) begin
      ready_mode[k] = 0;
      ready_percent[k] = 100;
      stall_until[k] = 0;
      stall_from[k] = 0;
      pattern_left[k] = 0;
      valid_since[k] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      unsure_blocks[p] = 0;
      rx_programmed[p][0] = 0;
      rx_programmed[p][1] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($test$plusargs("trace")) model.trace = 1;
    void'($value$plusargs("error_lines=%d", error_lines));
    seed_random(seed);
    run_test(test_name);
    finish_run();
  end

endmodule
