-- Grant checker to tracker pipeline of one port, cycle by cycle

const
  -- Time base, scaled down: TIME_RANGE stands for 2^32. It moves at most once every two cycles.
  TIME_RANGE: 14;
  HALF_RANGE: 7;
  MIN_LEAD: 2;
  GUARD: 1;
  WINDOW: 0;
  RX_DELAY_0: 0;
  RX_DELAY_1: 1;

  -- Sizes
  SLOTS: 3;
  ROWS: 2;
  QUEUE: SLOTS + ROWS;
  -- Channel 1 holds two grants, so its table stays empty and a header skips at most one. The table and
  -- the skips work per channel, so channel 0 covers them, and channel 1 still meets channel 0 in the
  -- release rule and the pool.
  QUEUE_1: 2;
  DESCRIPTORS: 2;

  -- Stalls and bypasses. Each one set to false brings back a simpler pipeline and its counterexample.
  PENDING_ACCEPT_IS_HEAD: true;
  REFILL_BLOCKS_RELEASE: true;
  READ_BYPASS: true;
  STRICT_GRANT_ORDER: true;
  EXPIRY_BESIDE_DROPPED_HEADER: true;
  -- A header is compared with every prefetch register, or with the oldest two only
  COMPARE_ALL_REGISTERS: true;

  -- Channel 0 can also be granted a second LLID whose ONU never sends, so that headers skip grants
  -- inside their window once WINDOW is 1 or more. make model leaves it off.
  OTHER_LLID_GRANTS: false;
  GRANT_INPUTS: OTHER_LLID_GRANTS ? 3 : 2;

  -- Release rule reading the head grants and the lead limit one cycle late instead of pending accepts
  REGISTERED_GRANT_VIEW: false;

  -- Every live position lies within BEHIND before and AHEAD after the time base
  AHEAD: MIN_LEAD;
  BEHIND: RX_DELAY_1 + WINDOW + GUARD + 2;

type
  time_t: 0..TIME_RANGE - 1;
  channel_t: 0..1;
  slot_t: 0..SLOTS - 1;
  taken_t: 0..SLOTS;
  row_t: 0..ROWS - 1;
  level_t: 0..QUEUE;
  pool_count_t: 0..DESCRIPTORS;

  grant_t: record
    start: time_t;
    llid: 1..2;
  end;

  -- Grant checker of one channel (mcrs_grant_check)
  checker_t: record
    last_valid: boolean;
    last_start: time_t;
    slot_valid: array [slot_t] of boolean;
    slot: array [slot_t] of grant_t;
    table: array [row_t] of grant_t;
    write_pointer: row_t;
    read_pointer: row_t;
    table_count: 0..ROWS;
    read_word: grant_t;
    bypass_valid: boolean;
    bypass_word: grant_t;
    level: level_t;
    header_valid: boolean;
    header_stamp: time_t;
    env_valid: boolean;
    env_position: time_t;
    grant_view_valid: boolean;
    grant_view_start: time_t;
  end;

  -- Tracker side of one channel (mcrs_tracker)
  heads_t: record
    head_valid: boolean;
    head_position: time_t;
    fetch_valid: boolean;
    fetch_position: time_t;
    list: array [0..DESCRIPTORS - 1] of time_t;
    list_count: pool_count_t;
  end;

var
  time_base: time_t;
  ticked: boolean;

  -- Grant write register, shared by the channels
  write_valid: boolean;
  write_channel: channel_t;
  write_word: grant_t;

  checker: array [channel_t] of checker_t;
  heads: array [channel_t] of heads_t;
  in_use: pool_count_t;

  -- The grants each channel holds, oldest first, kept apart from the prefetch registers and table
  queue: array [channel_t] of array [0..QUEUE - 1] of grant_t;
  queue_count: array [channel_t] of level_t;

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

function capacity(c: channel_t): level_t;
begin
  if c = 0 then
    return QUEUE;
  end;
  return QUEUE_1;
end;

-- Grant order check against the channel's last grant
function after_last(start: time_t; last: time_t): boolean;
begin
  if STRICT_GRANT_ORDER then
    return above(start, last);
  end;
  return at_or_above(start, last);
end;

-- Time base of the previous cycle
function previous_time(): time_t;
begin
  if ticked then
    return minus(time_base, 1);
  end;
  return time_base;
end;

function in_window(t: time_t; start: time_t): boolean;
begin
  return difference(t, minus(start, WINDOW)) <= 2 * WINDOW;
end;

-- Every header carries LLID 1
function fits(t: time_t; g: grant_t): boolean;
begin
  return g.llid = 1 & in_window(t, g.start);
end;

-- Position a of the other channel has passed position p of channel c's head; channel 0 first on a tie
function beyond(a: time_t; p: time_t; c: channel_t): boolean;
begin
  if c = 0 then
    return at_or_above(a, p);
  end;
  return above(a, p);
end;

-- Release rule

function busy(c: channel_t): boolean;
begin
  return !heads[c].head_valid & (heads[c].fetch_valid | heads[c].list_count > 0);
end;

function passed(c: channel_t): boolean;
var
  other: channel_t;
  p: time_t;
begin
  other := 1 - c;
  p := heads[c].head_position;
  if heads[other].head_valid then
    return beyond(heads[other].head_position, p, c);
  end;
  if REFILL_BLOCKS_RELEASE & busy(other) then
    return false;
  end;
  if REGISTERED_GRANT_VIEW then
    if checker[other].grant_view_valid then
      return beyond(checker[other].grant_view_start, p, c);
    end;
    return above(plus(previous_time(), MIN_LEAD - GUARD), p);
  end;
  if PENDING_ACCEPT_IS_HEAD & checker[other].env_valid then
    return beyond(checker[other].env_position, p, c);
  end;
  if checker[other].slot_valid[0] then
    return beyond(checker[other].slot[0].start, p, c);
  end;
  return above(plus(time_base, MIN_LEAD - GUARD), p);
end;

-- Order: when channel c releases its head at p, nothing that either channel can still send may lie
-- before it. That covers envelopes in the tracker and on their way, grants in the prefetch registers,
-- the table and the write register, and every grant still to be written.
procedure check_release(c: channel_t; p: time_t);
var
  other: channel_t;
begin
  other := 1 - c;
  if heads[other].head_valid then
    assert beyond(heads[other].head_position, p, c) "released ahead of the other head";
  end;
  if heads[other].fetch_valid then
    assert beyond(heads[other].fetch_position, p, c) "released ahead of a head being fetched";
  end;
  for k: 0..DESCRIPTORS - 1 do
    if k < heads[other].list_count then
      assert beyond(heads[other].list[k], p, c) "released ahead of a queued envelope";
    end;
  end;
  if checker[other].env_valid then
    assert beyond(checker[other].env_position, p, c) "released ahead of an accepted envelope";
  end;
  for k: 0..QUEUE - 1 do
    if k < queue_count[other] then
      assert beyond(queue[other][k].start, p, c) "released ahead of a grant";
    end;
  end;
  if write_valid & write_channel = other then
    assert beyond(write_word.start, p, c) "released ahead of a grant being written";
  end;
  assert beyond(plus(time_base, MIN_LEAD), p, c) "released ahead of a grant still to be written";
end;

-- Every rule depends on differences of times only, so when the time base moves, every stored time
-- moves back one and the time base returns to zero. This folds the rotations of a state into one.
procedure move_back(var t: time_t);
begin
  if !isundefined(t) then
    t := minus(t, 1);
  end;
end;

procedure rebase();
begin
  move_back(write_word.start);
  for c: channel_t do
    move_back(checker[c].last_start);
    for k: slot_t do
      move_back(checker[c].slot[k].start);
    end;
    for r: row_t do
      move_back(checker[c].table[r].start);
    end;
    move_back(checker[c].read_word.start);
    move_back(checker[c].bypass_word.start);
    move_back(checker[c].header_stamp);
    move_back(checker[c].env_position);
    move_back(checker[c].grant_view_start);
    move_back(heads[c].head_position);
    move_back(heads[c].fetch_position);
    for k: 0..DESCRIPTORS - 1 do
      move_back(heads[c].list[k]);
    end;
    for k: 0..QUEUE - 1 do
      move_back(queue[c][k].start);
    end;
  end;
end;

startstate
begin
  time_base := 0;
  ticked := false;
  write_valid := false;
  undefine write_channel;
  undefine write_word;
  undefine checker;
  undefine heads;
  undefine queue;
  for c: channel_t do
    checker[c].last_valid := false;
    for k: slot_t do
      checker[c].slot_valid[k] := false;
    end;
    checker[c].write_pointer := 0;
    checker[c].read_pointer := 0;
    checker[c].table_count := 0;
    checker[c].bypass_valid := false;
    checker[c].level := 0;
    checker[c].header_valid := false;
    checker[c].env_valid := false;
    if REGISTERED_GRANT_VIEW then
      checker[c].grant_view_valid := false;
    end;
    heads[c].head_valid := false;
    heads[c].fetch_valid := false;
    heads[c].list_count := 0;
    queue_count[c] := 0;
  end;
  in_use := 0;
end;

-- One clock cycle. The inputs are the time step, a grant write at the input register (none, or its
-- channel) and a header at each channel's input register. Egress frees a descriptor as it is
-- released, so the pool runs short only on envelopes waiting for release.
-- Every decision reads this cycle's registers, and the registers are then updated in place, each
-- after its last read.

ruleset tick: boolean; grant: 0..GRANT_INPUTS; header_0: boolean; header_1: boolean do
  rule "cycle"
    !tick | !ticked
  ==>
  var
    header: array [channel_t] of boolean;
    release_now: array [channel_t] of boolean;
    alloc: array [channel_t] of boolean;
    direct: boolean;
    list_push: boolean;
    list_pop: boolean;
    in_channel: channel_t;
    in_start: time_t;
    in_llid: 1..2;
    accept_write: boolean;
    taken: taken_t;
    first_match: level_t;
    miss: boolean;
    retired: taken_t;
    held: taken_t;
    kept: taken_t;
    short_before: taken_t;
    short_after: taken_t;
    write: boolean;
    pop: boolean;
    from_write: boolean;
    push: boolean;
    read_address: row_t;
    head_word: grant_t;
  begin
    header[0] := header_0;
    header[1] := header_1;

    -- Tracker: release decision
    for c: channel_t do
      release_now[c] := false;
      if heads[c].head_valid then
        release_now[c] := passed(c);
      end;
    end;
    assert !(release_now[0] & release_now[1]) "both heads released in one cycle";
    for c: channel_t do
      if release_now[c] then
        check_release(c, heads[c].head_position);
      end;
    end;

    -- Tracker: descriptors for accepted envelopes, or a drop when the pool is empty
    alloc[0] := checker[0].env_valid & in_use < DESCRIPTORS;
    alloc[1] := checker[1].env_valid & in_use < DESCRIPTORS & (!checker[0].env_valid | in_use < DESCRIPTORS - 1);

    -- Tracker: head registers and index lists
    for c: channel_t do
      direct := alloc[c] & !heads[c].head_valid & !heads[c].fetch_valid & heads[c].list_count = 0;
      list_push := alloc[c] & !direct;
      list_pop := !heads[c].head_valid & !heads[c].fetch_valid & heads[c].list_count > 0;

      if release_now[c] then
        heads[c].head_valid := false;
        undefine heads[c].head_position;
      elsif heads[c].fetch_valid then
        heads[c].head_valid := true;
        heads[c].head_position := heads[c].fetch_position;
      elsif direct then
        heads[c].head_valid := true;
        heads[c].head_position := checker[c].env_position;
      end;

      heads[c].fetch_valid := list_pop;
      if list_pop then
        heads[c].fetch_position := heads[c].list[0];
        for k: 0..DESCRIPTORS - 1 do
          if k + 1 < heads[c].list_count then
            heads[c].list[k] := heads[c].list[k + 1];
          else
            undefine heads[c].list[k];
          end;
        end;
        heads[c].list_count := heads[c].list_count - 1;
      else
        undefine heads[c].fetch_position;
      end;
      if list_push then
        heads[c].list[heads[c].list_count] := checker[c].env_position;
        heads[c].list_count := heads[c].list_count + 1;
      end;
    end;

    in_use := in_use + (alloc[0] ? 1 : 0) + (alloc[1] ? 1 : 0) - (release_now[0] | release_now[1] ? 1 : 0);

    -- Grant write checks, on the input register
    accept_write := false;
    if grant > 0 then
      in_channel := grant = 2 ? 1 : 0;
      in_llid := grant = 3 ? 2 : 1;
      in_start := plus(time_base, MIN_LEAD);
      accept_write := at_or_above(in_start, plus(time_base, MIN_LEAD))
        & !(checker[in_channel].last_valid & !after_last(in_start, checker[in_channel].last_start))
        & !(checker[in_channel].level = capacity(in_channel)
            | (checker[in_channel].level = capacity(in_channel) - 1 & write_valid & write_channel = in_channel));
    end;

    for c: channel_t do
      -- Last accepted grant
      if accept_write & in_channel = c then
        checker[c].last_valid := true;
        checker[c].last_start := in_start;
      elsif checker[c].last_valid then
        if above(time_base, checker[c].last_start) then
          checker[c].last_valid := false;
          undefine checker[c].last_start;
        end;
      end;

      -- Header decision against the prefetch registers, oldest first
      taken := 0;
      if checker[c].header_valid then
        for k: slot_t do
          if taken = 0 & checker[c].slot_valid[k] & (COMPARE_ALL_REGISTERS | k < 2) then
            if fits(checker[c].header_stamp, checker[c].slot[k]) then
              taken := k + 1;
            end;
          end;
        end;

        -- The same header against the grants the channel holds. A grant in a register has at most
        -- SLOTS - 1 older grants ahead of it.
        first_match := queue_count[c];
        for k: 0..QUEUE - 1 do
          if first_match = queue_count[c] & k < queue_count[c] then
            if fits(checker[c].header_stamp, queue[c][k]) then
              first_match := k;
            end;
          end;
        end;
        if first_match < SLOTS then
          if checker[c].slot_valid[first_match] then
            assert taken = first_match + 1 "header dropped although its grant is in a register";
          end;
        end;
        if first_match < queue_count[c] then
          assert taken > 0 "header dropped although its grant is held";
        end;
        if taken > 0 then
          assert taken = first_match + 1 "header took a grant other than the oldest in its window";
        end;
        cover "header takes the grant in the last register" taken = SLOTS;
      end;

      -- A grant expires once the stamp of the previous cycle, less window and GUARD, is beyond its
      -- start. A header that takes a grant retires the oldest one anyway, so only then the expiry
      -- waits, and a grant is never counted missed twice.
      miss := false;
      if checker[c].slot_valid[0] & taken = 0
         & (EXPIRY_BESIDE_DROPPED_HEADER | !checker[c].header_valid) then
        miss := above(minus(previous_time(), rx_delay(c) + WINDOW + GUARD), checker[c].slot[0].start);
        if miss & header[c] then
          assert !fits(minus(time_base, rx_delay(c)), checker[c].slot[0])
            "grant expired under a header inside its window";
        end;
      end;

      -- A header retires the grant it takes and skips every older one
      if taken > 0 then
        retired := taken;
        checker[c].env_position := checker[c].slot[taken - 1].start;
      else
        retired := miss ? 1 : 0;
        undefine checker[c].env_position;
      end;
      checker[c].env_valid := taken > 0;

      -- Head grant as the tracker registers it
      if REGISTERED_GRANT_VIEW then
        checker[c].grant_view_valid := checker[c].slot_valid[0];
        if checker[c].slot_valid[0] then
          checker[c].grant_view_start := checker[c].slot[0].start;
        else
          undefine checker[c].grant_view_start;
        end;
      end;

      -- Prefetch registers: the kept grants move down, then one table row and the write bypass refill
      -- the first free registers
      write := write_valid & write_channel = c;
      held := 0;
      for k: slot_t do
        if checker[c].slot_valid[k] then
          held := held + 1;
        end;
      end;
      short_before := (queue_count[c] < SLOTS ? queue_count[c] : SLOTS) - held;
      kept := held - retired;
      pop := kept < SLOTS & checker[c].table_count > 0;
      from_write := write & kept + (pop ? 1 : 0) < SLOTS & checker[c].table_count = (pop ? 1 : 0);
      push := write & !from_write;
      cover "header skips grants in a cycle with a grant write" taken > 1 & write;
      cover "write bypassed into the last register" from_write & kept + (pop ? 1 : 0) = SLOTS - 1;
      read_address := (checker[c].read_pointer + (pop ? 1 : 0)) % ROWS;
      if READ_BYPASS & checker[c].bypass_valid then
        head_word := checker[c].bypass_word;
      else
        head_word := checker[c].read_word;
      end;

      for k: slot_t do
        if k < kept then
          checker[c].slot[k] := checker[c].slot[k + retired];
        elsif k = kept & pop then
          checker[c].slot_valid[k] := true;
          checker[c].slot[k] := head_word;
        elsif k = kept + (pop ? 1 : 0) & from_write then
          checker[c].slot_valid[k] := true;
          checker[c].slot[k] := write_word;
        else
          checker[c].slot_valid[k] := false;
          undefine checker[c].slot[k];
        end;
      end;

      -- Table: one write and one read a cycle, and a row read at the edge that writes it comes out old
      checker[c].read_word := checker[c].table[read_address];
      if pop then
        undefine checker[c].table[checker[c].read_pointer];
      end;
      checker[c].bypass_valid := push & checker[c].write_pointer = read_address;
      if push then
        checker[c].table[checker[c].write_pointer] := write_word;
        checker[c].write_pointer := (checker[c].write_pointer + 1) % ROWS;
      end;
      if checker[c].bypass_valid then
        checker[c].bypass_word := write_word;
      else
        undefine checker[c].bypass_word;
      end;
      checker[c].read_pointer := read_address;
      checker[c].table_count := checker[c].table_count + (push ? 1 : 0) - (pop ? 1 : 0);
      checker[c].level := checker[c].level + (write ? 1 : 0) - retired;

      -- The same grants, oldest first
      for r: 1..SLOTS do
        if r <= retired then
          for k: 0..QUEUE - 1 do
            if k + 1 < queue_count[c] then
              queue[c][k] := queue[c][k + 1];
            else
              undefine queue[c][k];
            end;
          end;
          queue_count[c] := queue_count[c] - 1;
        end;
      end;
      if write then
        queue[c][queue_count[c]] := write_word;
        queue_count[c] := queue_count[c] + 1;
      end;

      -- A cycle that retires r grants leaves the registers at most r - 1 further short of the oldest
      -- grants, and a cycle that retires none makes up one
      short_after := (queue_count[c] < SLOTS ? queue_count[c] : SLOTS)
                     - (kept + (pop ? 1 : 0) + (from_write ? 1 : 0));
      assert short_after = 0 | short_after + 1 <= short_before + retired "refill fell behind";

      -- Header stamp, taken in the input cycle
      checker[c].header_valid := header[c];
      if header[c] then
        checker[c].header_stamp := minus(time_base, rx_delay(c));
      else
        undefine checker[c].header_stamp;
      end;
    end;

    -- Grant write register
    write_valid := accept_write;
    if accept_write then
      write_channel := in_channel;
      write_word.start := in_start;
      write_word.llid := in_llid;
    else
      undefine write_channel;
      undefine write_word;
    end;

    ticked := tick;
    if tick then
      rebase();
    end;
  end;
end;

-- Prefetch registers hold the oldest grants, and the level counts every grant held

invariant "prefetch registers hold the oldest grants"
  forall c: channel_t do
    checker[c].level = queue_count[c]
    & (checker[c].slot_valid[0] = (queue_count[c] >= 1))
    & forall k: slot_t do
        !checker[c].slot_valid[k]
        | (checker[c].slot[k] = queue[c][k] & (k = 0 | checker[c].slot_valid[k - 1]))
      end
  end;

-- Pool: descriptors in use are heads, fetched heads and listed envelopes

invariant "pool count"
  in_use = (heads[0].head_valid ? 1 : 0) + (heads[0].fetch_valid ? 1 : 0) + heads[0].list_count
           + (heads[1].head_valid ? 1 : 0) + (heads[1].fetch_valid ? 1 : 0) + heads[1].list_count;

-- Range: every value compared by sign lies close enough to the time base

function near(a: time_t): boolean;
begin
  return (a + TIME_RANGE + BEHIND - time_base) % TIME_RANGE <= BEHIND + AHEAD;
end;

function times_in_range(): boolean;
begin
  for c: channel_t do
    for k: 0..QUEUE - 1 do
      if k < queue_count[c] then
        if !near(queue[c][k].start) then
          return false;
        end;
      end;
    end;
    if heads[c].head_valid then
      if !near(heads[c].head_position) then
        return false;
      end;
    end;
    if heads[c].fetch_valid then
      if !near(heads[c].fetch_position) then
        return false;
      end;
    end;
    for k: 0..DESCRIPTORS - 1 do
      if k < heads[c].list_count then
        if !near(heads[c].list[k]) then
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
  AHEAD + BEHIND < HALF_RANGE & MIN_LEAD > GUARD;
