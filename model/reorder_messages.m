-- Reorder protocol of one port, as messages between grant checker, tracker and egress

const
  -- Time base, scaled down: TIME_RANGE stands for 2^32
  TIME_RANGE: 10;
  HALF_RANGE: 5;
  MIN_LEAD: 2;
  GUARD: 1;
  WINDOW: 0;
  GRANT_LENGTH: 2;
  RX_DELAY_0: 0;
  RX_DELAY_1: 0;
  -- A grant starting HORIZON or more after the time base is dropped, as is one 2^30 EQ ahead
  HORIZON: 3;

  -- Sizes
  GRANT_SLOTS: 2;
  -- A header is compared with the oldest PREFETCH grants of its channel, the prefetch registers. The queue
  -- here is shorter, so every grant held is compared.
  PREFETCH: 4;
  DESCRIPTORS: 2;
  HALF_BLOCKS: 2;
  MAX_LENGTH: 2;
  -- Channel 1 carries one-block envelopes in a one-entry half, from ONUs that keep to their grants.
  -- Blocks, halves and closing work per channel, so channel 0 covers them, and channel 1 still meets
  -- channel 0 in the pool and in the release order.
  HALF_BLOCKS_1: 1;
  MAX_LENGTH_1: 1;
  GRANTED_LLIDS: 1;
  UNKNOWN_LLID: 2;

  -- Rules as specified. Each one set to false brings back an earlier rule and its counterexample.
  PENDING_ACCEPT_IS_HEAD: true;
  CHANNEL_0_FIRST_ON_TIE: true;
  LAST_GRANT_EXPIRES: true;
  HORIZON_CHECK: true;
  DEADLINE_FROM_GRANT: true;

  -- Every live position lies within BEHIND before and AHEAD after the time base
  AHEAD: HORIZON - 1;
  BEHIND: RX_DELAY_1 + WINDOW + GUARD + 1;
  DEADLINE_AHEAD: GRANT_LENGTH + 2 * WINDOW + GUARD + RX_DELAY_1;

type
  time_t: 0..TIME_RANGE - 1;
  channel_t: 0..1;
  llid_t: 1..UNKNOWN_LLID;
  length_t: 1..MAX_LENGTH;
  progress_t: 0..MAX_LENGTH;
  index_t: 0..DESCRIPTORS - 1;

  grant_t: record
    start: time_t;
    llid: llid_t;
  end;

  accept_t: record
    position: time_t;
    length: length_t;
    deadline: time_t;
  end;

  owner_t: enum { FREE, QUEUED, RELEASED };

  descriptor_t: record
    owner: owner_t;
    channel: channel_t;
    position: time_t;
    length: length_t;
    deadline: time_t;
    written: progress_t;
    sent: progress_t;
    closed: boolean;
  end;

  writer_t: enum { IDLE, WRITING, DISCARDING };

var
  time_base: time_t;

  -- Grant checker
  grants: array [channel_t] of array [0..GRANT_SLOTS - 1] of grant_t;
  grant_count: array [channel_t] of 0..GRANT_SLOTS;
  last_start: array [channel_t] of time_t;
  last_valid: array [channel_t] of boolean;

  -- Parser, with the time by which a well-behaved ONU has sent its last block
  parser_left: array [channel_t] of progress_t;
  parser_due: array [channel_t] of time_t;

  -- Accepted envelope on its way to the tracker
  link: array [channel_t] of accept_t;
  link_full: array [channel_t] of boolean;

  -- Tracker
  pool: array [index_t] of descriptor_t;
  queue: array [channel_t] of array [0..DESCRIPTORS - 1] of index_t;
  queue_count: array [channel_t] of 0..DESCRIPTORS;
  writer: array [channel_t] of writer_t;
  writing: array [channel_t] of index_t;

  -- Buffer halves, one tag per block entry
  half: array [channel_t] of array [0..HALF_BLOCKS - 1] of index_t;
  half_count: array [channel_t] of 0..HALF_BLOCKS;

  -- Egress, in release order
  released: array [0..DESCRIPTORS - 1] of index_t;
  released_count: 0..DESCRIPTORS;

-- Signed comparison of time values

function difference(a: time_t; b: time_t): time_t;
begin
  return (a + TIME_RANGE - b) % TIME_RANGE;
end;

function at_or_above(a: time_t; b: time_t): boolean;
begin
  return difference(a, b) < HALF_RANGE;
end;

function above(a: time_t; b: time_t): boolean;
begin
  return at_or_above(a, b) & a != b;
end;

function plus(a: time_t; n: 0..TIME_RANGE): time_t;
begin
  return (a + n) % TIME_RANGE;
end;

function minus(a: time_t; n: 0..TIME_RANGE): time_t;
begin
  return (a + TIME_RANGE - n) % TIME_RANGE;
end;

function rx_delay(c: channel_t): time_t;
begin
  if c = 0 then
    return RX_DELAY_0;
  end;
  return RX_DELAY_1;
end;

-- Delay-corrected time of a channel
function stamp(c: channel_t): time_t;
begin
  return minus(time_base, rx_delay(c));
end;

-- Deadline clock of a channel
function deadline_time(c: channel_t): time_t;
begin
  if DEADLINE_FROM_GRANT then
    return stamp(c);
  end;
  return time_base;
end;

function in_window(t: time_t; g: grant_t): boolean;
begin
  return difference(t, minus(g.start, WINDOW)) <= 2 * WINDOW;
end;

-- Position a of the other channel has passed position p of channel c's head
function beyond(a: time_t; p: time_t; c: channel_t): boolean;
begin
  if c = 0 & CHANNEL_0_FIRST_ON_TIE then
    return at_or_above(a, p);
  end;
  return above(a, p);
end;

-- Release rule
function passed(c: channel_t): boolean;
var
  other: channel_t;
  p: time_t;
begin
  other := 1 - c;
  p := pool[queue[c][0]].position;
  if queue_count[other] > 0 then
    return beyond(pool[queue[other][0]].position, p, c);
  end;
  if PENDING_ACCEPT_IS_HEAD & link_full[other] then
    return beyond(link[other].position, p, c);
  end;
  if grant_count[other] > 0 then
    return beyond(grants[other][0].start, p, c);
  end;
  return above(plus(time_base, MIN_LEAD - GUARD), p);
end;

function can_release(c: channel_t): boolean;
begin
  if queue_count[c] = 0 then
    return false;
  end;
  return passed(c);
end;

-- Order: when channel c releases its head at p, nothing that either channel can still send may lie
-- before it. That covers the other channel's queue, its accept on the way, its grants, and every grant
-- still to be written, which starts at least MIN_LEAD after the time base.
procedure check_release(c: channel_t; p: time_t);
var
  other: channel_t;
begin
  other := 1 - c;
  for k: 0..DESCRIPTORS - 1 do
    if k < queue_count[other] then
      assert beyond(pool[queue[other][k]].position, p, c) "released ahead of a queued envelope";
    end;
    if k > 0 & k < queue_count[c] then
      assert at_or_above(pool[queue[c][k]].position, p) "channel queue out of order";
    end;
  end;
  if link_full[other] then
    assert beyond(link[other].position, p, c) "released ahead of an accepted envelope";
  end;
  if link_full[c] then
    assert at_or_above(link[c].position, p) "channel queue out of order";
  end;
  for k: 0..GRANT_SLOTS - 1 do
    if k < grant_count[other] then
      assert beyond(grants[other][k].start, p, c) "released ahead of a grant";
    end;
  end;
  assert beyond(plus(time_base, MIN_LEAD), p, c) "released ahead of a grant still to be written";
end;

-- Grant queue

procedure retire_oldest(c: channel_t);
begin
  for k: 0..GRANT_SLOTS - 2 do
    grants[c][k] := grants[c][k + 1];
  end;
  undefine grants[c][GRANT_SLOTS - 1];
  grant_count[c] := grant_count[c] - 1;
end;

-- Pool

procedure close(i: index_t);
var
  c: channel_t;
begin
  c := pool[i].channel;
  pool[i].closed := true;
  undefine pool[i].deadline;
  if writer[c] = WRITING then
    if writing[c] = i then
      writer[c] := DISCARDING;
      undefine writing[c];
    end;
  end;
end;

procedure free(i: index_t);
begin
  for c: channel_t do
    for k: 0..HALF_BLOCKS - 1 do
      if k < half_count[c] then
        assert half[c][k] != i "buffer entry left behind by a freed descriptor";
      end;
    end;
  end;
  undefine pool[i];
  pool[i].owner := FREE;
end;

-- Every rule depends on differences of times only, so after each step of the time base every stored
-- time moves back one and the time base returns to zero. This folds the TIME_RANGE rotations of a
-- state into one, and leaves every comparison as it was.
procedure rebase();
begin
  for c: channel_t do
    for k: 0..GRANT_SLOTS - 1 do
      if k < grant_count[c] then
        grants[c][k].start := minus(grants[c][k].start, 1);
      end;
    end;
    if last_valid[c] then
      last_start[c] := minus(last_start[c], 1);
    end;
    if !isundefined(parser_due[c]) then
      parser_due[c] := minus(parser_due[c], 1);
    end;
    if link_full[c] then
      link[c].position := minus(link[c].position, 1);
      link[c].deadline := minus(link[c].deadline, 1);
    end;
  end;
  for i: index_t do
    if !isundefined(pool[i].position) then
      pool[i].position := minus(pool[i].position, 1);
    end;
    if !isundefined(pool[i].deadline) then
      pool[i].deadline := minus(pool[i].deadline, 1);
    end;
  end;
  time_base := minus(time_base, 1);
end;

startstate
begin
  time_base := 0;
  undefine grants;
  undefine last_start;
  undefine parser_due;
  undefine link;
  undefine queue;
  undefine writing;
  undefine half;
  undefine released;
  for c: channel_t do
    grant_count[c] := 0;
    last_valid[c] := false;
    parser_left[c] := 0;
    link_full[c] := false;
    queue_count[c] := 0;
    writer[c] := IDLE;
    half_count[c] := 0;
  end;
  for i: index_t do
    undefine pool[i];
    pool[i].owner := FREE;
  end;
  released_count := 0;
end;

-- Time base

-- The tracker takes one message a cycle and decides a release every cycle, while the time base moves
-- every 2.72 cycles, so time passes only with the links empty and no release due.
rule "time base advances"
  !link_full[0] & !link_full[1] & !can_release(0) & !can_release(1)
  & forall c: channel_t do
      parser_left[c] = 0 | isundefined(parser_due[c]) | difference(parser_due[c], stamp(c)) > 0
    end
==>
begin
  time_base := plus(time_base, 1);

  for c: channel_t do
    if LAST_GRANT_EXPIRES & last_valid[c] then
      if above(time_base, last_start[c]) then
        last_valid[c] := false;
        undefine last_start[c];
      end;
    end;

    -- Missed grants
    while grant_count[c] > 0 & above(stamp(c), plus(grants[c][0].start, WINDOW + GUARD)) do
      retire_oldest(c);
    end;
  end;

  -- Deadline close
  for i: index_t do
    if pool[i].owner != FREE then
      if !pool[i].closed & pool[i].written < pool[i].length then
        if above(deadline_time(pool[i].channel), pool[i].deadline) then
          assert parser_left[pool[i].channel] = 0 | isundefined(parser_due[pool[i].channel])
            | writer[pool[i].channel] != WRITING | writing[pool[i].channel] != i
            "deadline closed an envelope whose blocks are still arriving in its grant";
          close(i);
        end;
      end;
    end;
  end;

  rebase();
end;

-- MPCP grant writes, checked against the queue, the lead time, the horizon and the last grant.
-- Starts run from one EQ short of the lead to one EQ beyond the horizon, so each check is met and missed
ruleset c: channel_t; l: 1..GRANTED_LLIDS; ahead: MIN_LEAD - 1..HORIZON do
  rule "grant write"
    true
  ==>
  var
    s: time_t;
  begin
    s := plus(time_base, ahead);
    if grant_count[c] < GRANT_SLOTS
       & difference(s, plus(time_base, MIN_LEAD)) < HALF_RANGE
       & (!HORIZON_CHECK | ahead < HORIZON)
       & (!last_valid[c] | above(s, last_start[c])) then
      grants[c][grant_count[c]].start := s;
      grants[c][grant_count[c]].llid := l;
      grant_count[c] := grant_count[c] + 1;
      last_start[c] := s;
      last_valid[c] := true;
    end;
  end;
end;

-- Header arrivals: accepted against the oldest prefetched grant they match, or dropped. The older grants
-- are retired as skipped.

ruleset c: channel_t; l: llid_t; n: length_t do
  rule "header arrives"
    parser_left[c] = 0 & !link_full[c] & (c = 0 | n <= MAX_LENGTH_1)
  ==>
  var
    t: time_t;
    taken: 0..GRANT_SLOTS;
    g: grant_t;
  begin
    t := stamp(c);
    taken := 0;
    for k: 0..GRANT_SLOTS - 1 do
      if taken = 0 & k < grant_count[c] & k < PREFETCH then
        if grants[c][k].llid = l & in_window(t, grants[c][k]) then
          taken := k + 1;
        end;
      end;
    end;

    if taken > 0 then
      g := grants[c][taken - 1];
      for k: 1..GRANT_SLOTS do
        if k <= taken then
          retire_oldest(c);
        end;
      end;
      assert g.llid = l & in_window(t, g) "accepted against a grant it does not match";

      link[c].position := g.start;
      link[c].length := n;
      if DEADLINE_FROM_GRANT then
        link[c].deadline := plus(g.start, GRANT_LENGTH + WINDOW + GUARD);
      else
        link[c].deadline := plus(g.start, n + WINDOW);
      end;
      link_full[c] := true;
      parser_left[c] := n;
      parser_due[c] := plus(t, GRANT_LENGTH);
    end;
  end;
end;

-- Tracker: an accepted envelope takes a descriptor, or is dropped whole

ruleset c: channel_t do
  rule "tracker takes an accept"
    link_full[c]
  ==>
  var
    i: index_t;
    found: boolean;
  begin
    assert writer[c] != WRITING "accept while an envelope takes blocks";
    found := false;
    for j: index_t do
      if !found & pool[j].owner = FREE then
        i := j;
        found := true;
      end;
    end;
    if found then
      pool[i].owner := QUEUED;
      pool[i].channel := c;
      pool[i].position := link[c].position;
      pool[i].length := link[c].length;
      pool[i].deadline := link[c].deadline;
      pool[i].written := 0;
      pool[i].sent := 0;
      pool[i].closed := false;
      queue[c][queue_count[c]] := i;
      queue_count[c] := queue_count[c] + 1;
      writer[c] := WRITING;
      writing[c] := i;
    else
      writer[c] := DISCARDING;
    end;
    undefine link[c];
    link_full[c] := false;
  end;
end;

-- Blocks and burst-start closes reach the tracker behind their envelope's accept

procedure take_block(c: channel_t);
var
  i: index_t;
begin
  assert writer[c] != IDLE "block with no envelope";
  if writer[c] = WRITING then
    i := writing[c];
    if half_count[c] = HALF_BLOCKS | (c = 1 & half_count[c] = HALF_BLOCKS_1) then
      close(i);
    else
      half[c][half_count[c]] := i;
      half_count[c] := half_count[c] + 1;
      pool[i].written := pool[i].written + 1;
      if pool[i].written = pool[i].length then
        undefine pool[i].deadline;
        writer[c] := IDLE;
        undefine writing[c];
      end;
    end;
  end;
end;

procedure take_abort(c: channel_t);
begin
  assert writer[c] != IDLE "burst-start close with no envelope";
  if writer[c] = WRITING then
    close(writing[c]);
  end;
  writer[c] := IDLE;
end;

-- Parser: blocks, burst-start, and an ONU that leaves its grant

ruleset c: channel_t do
  rule "data block"
    parser_left[c] > 0 & !link_full[c]
  ==>
  begin
    take_block(c);
    parser_left[c] := parser_left[c] - 1;
    if parser_left[c] = 0 then
      undefine parser_due[c];
    end;
  end;

  rule "burst-start closes the envelope"
    c = 0 & parser_left[c] > 0 & !link_full[c]
  ==>
  begin
    take_abort(c);
    parser_left[c] := 0;
    undefine parser_due[c];
  end;

  -- Its blocks may still come late, or never, and the parser stays open until a burst-start
  rule "ONU overruns its grant"
    c = 0 & parser_left[c] > 0 & !isundefined(parser_due[c])
  ==>
  begin
    undefine parser_due[c];
  end;
end;

-- Release of a head

ruleset c: channel_t do
  rule "release"
    can_release(c)
  ==>
  var
    i: index_t;
  begin
    i := queue[c][0];
    check_release(c, pool[i].position);

    for k: 0..DESCRIPTORS - 1 do
      if k + 1 < queue_count[c] then
        queue[c][k] := queue[c][k + 1];
      else
        undefine queue[c][k];
      end;
    end;
    queue_count[c] := queue_count[c] - 1;

    pool[i].owner := RELEASED;
    undefine pool[i].position;
    released[released_count] := i;
    released_count := released_count + 1;
  end;
end;

-- Egress sends what the oldest released envelope has: its written blocks, then fillers once it is closed

rule "egress"
  released_count > 0
  & (pool[released[0]].sent < pool[released[0]].written | pool[released[0]].closed)
==>
var
  i: index_t;
  c: channel_t;
begin
  i := released[0];
  c := pool[i].channel;
  while pool[i].sent < pool[i].written do
    assert half_count[c] > 0 & half[c][0] = i "egress read a block of another envelope";
    for k: 0..HALF_BLOCKS - 1 do
      if k + 1 < half_count[c] then
        half[c][k] := half[c][k + 1];
      else
        undefine half[c][k];
      end;
    end;
    half_count[c] := half_count[c] - 1;
    pool[i].sent := pool[i].sent + 1;
  end;
  if pool[i].closed then
    pool[i].sent := pool[i].length;
  end;

  if pool[i].sent = pool[i].length then
    for k: 0..DESCRIPTORS - 1 do
      if k + 1 < released_count then
        released[k] := released[k + 1];
      else
        undefine released[k];
      end;
    end;
    released_count := released_count - 1;
    free(i);
  end;
end;

-- Ownership: a descriptor is free, in exactly one channel queue, or in the release order

function owners_consistent(): boolean;
var
  placed: array [index_t] of 0..3 * DESCRIPTORS;
  busy: 0..DESCRIPTORS;
  i: index_t;
begin
  for j: index_t do
    placed[j] := 0;
  end;
  for c: channel_t do
    for k: 0..DESCRIPTORS - 1 do
      if k < queue_count[c] then
        i := queue[c][k];
        if pool[i].owner != QUEUED | pool[i].channel != c then
          return false;
        end;
        placed[i] := placed[i] + 1;
      end;
    end;
  end;
  for k: 0..DESCRIPTORS - 1 do
    if k < released_count then
      i := released[k];
      if pool[i].owner != RELEASED then
        return false;
      end;
      placed[i] := placed[i] + 1;
    end;
  end;
  for j: index_t do
    if placed[j] != (pool[j].owner = FREE ? 0 : 1) then
      return false;
    end;
  end;
  return true;
end;

invariant "ownership"
  owners_consistent();

-- Data: each buffer entry belongs to a live envelope of its own channel, and the entries of an
-- envelope are exactly the blocks written for it and not yet sent

function entries_consistent(): boolean;
var
  held: array [index_t] of 0..HALF_BLOCKS;
  i: index_t;
begin
  for j: index_t do
    held[j] := 0;
  end;
  for c: channel_t do
    for k: 0..HALF_BLOCKS - 1 do
      if k < half_count[c] then
        i := half[c][k];
        if pool[i].owner = FREE | pool[i].channel != c then
          return false;
        end;
        held[i] := held[i] + 1;
      end;
    end;
  end;
  for j: index_t do
    if pool[j].owner = FREE then
      if held[j] != 0 then
        return false;
      end;
    elsif pool[j].sent >= pool[j].written then
      if held[j] != 0 then
        return false;
      end;
    elsif held[j] != pool[j].written - pool[j].sent then
      return false;
    end;
  end;
  return true;
end;

invariant "buffer entries"
  entries_consistent();

-- Range: every value compared by sign lies close enough to the time base

function near(a: time_t): boolean;
begin
  return (a + TIME_RANGE + BEHIND - time_base) % TIME_RANGE <= BEHIND + AHEAD;
end;

function times_in_range(): boolean;
begin
  for c: channel_t do
    for k: 0..GRANT_SLOTS - 1 do
      if k < grant_count[c] then
        if !near(grants[c][k].start) then
          return false;
        end;
      end;
    end;
    if last_valid[c] then
      if !near(last_start[c]) then
        return false;
      end;
    end;
    if link_full[c] then
      if !near(link[c].position) then
        return false;
      end;
    end;
  end;
  for i: index_t do
    if pool[i].owner = QUEUED then
      if !near(pool[i].position) then
        return false;
      end;
    end;
    if pool[i].owner != FREE then
      if !pool[i].closed & pool[i].written < pool[i].length then
        if difference(pool[i].deadline, deadline_time(pool[i].channel)) > DEADLINE_AHEAD then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "live positions within range"
  times_in_range();

invariant "sizes"
  AHEAD + BEHIND < HALF_RANGE & MIN_LEAD > GUARD & HORIZON > MIN_LEAD;

-- Deadlock: from every state the port can drain, once the ONUs and the MPCP stop

liveness "drains"
  !link_full[0] & !link_full[1] & queue_count[0] = 0 & queue_count[1] = 0 & released_count = 0;
