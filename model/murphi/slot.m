-- ----------------------------------------------------------------------------
-- slot.m: slot message protocol of the block buffer
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and latencies
-- ============================================================================

const
  LANES        : 2;
  SLOTS        : 4;     -- two per lane, slot 2l + sel
  QUEUE        : 2;     -- blocks the transposer holds
  WRITE_STAGES : 3;     -- wr_* register, distribution, bank cluster
  READ_STAGES  : 3;     -- rd_* register, distribution, bank cluster
  DONE_DELAY   : 2;     -- top registers on slot_done
  FREE_DELAY   : 2;     -- top registers on blk_done
  TAGS         : 4;     -- lane block numbers, modulo
  ORDER        : 8;     -- output block numbers, modulo

type
  lane_t   : 0..LANES-1;
  sel_t    : 0..1;
  slot_t   : 0..SLOTS-1;
  tag_t    : 0..TAGS-1;
  order_t  : 0..ORDER-1;
  count_t  : 0..QUEUE+1;   -- one over, so an overrun shows as an error
  choice_t : array [lane_t] of 0..2;

  slot_state_t : enum { SLOT_FREE, SLOT_FILLING, SLOT_FULL, SLOT_READING };
  lane_phase_t : enum { LANE_IDLE, LANE_WRITING, LANE_ENDING };
  bank_state_t : enum { BANK_STALE, BANK_PARTIAL, BANK_COMPLETE, BANK_READING };

  -- Pipeline entries carry fields only while valid
  write_t : record
    valid : boolean;
    sel   : sel_t;
    last  : boolean;
    tag   : tag_t;
  end;

  read_t : record
    valid : boolean;
    slot  : slot_t;
    last  : boolean;
  end;

  sel_msg_t : record
    valid : boolean;
    sel   : sel_t;
  end;

  slot_msg_t : record
    valid : boolean;
    slot  : slot_t;
  end;

  lane_state_t : record
    phase   : lane_phase_t;
    fill    : sel_t;
    busy    : array [sel_t] of boolean;
    block   : tag_t;
    write   : array [0..WRITE_STAGES-1] of write_t;
    done    : array [0..DONE_DELAY] of sel_msg_t;
    release : sel_msg_t;
  end;

var
  resets_on : boolean;
  lane      : array [lane_t] of lane_state_t;

  -- Slot controller
  state       : array [slot_t] of slot_state_t;
  outstanding : count_t;
  turn        : lane_t;
  read_sel    : array [lane_t] of sel_t;
  start_msg   : slot_msg_t;
  done_msg    : array [0..FREE_DELAY] of slot_msg_t;

  -- Transposer
  queue   : array [0..QUEUE-1] of slot_t;
  queued  : count_t;
  started : boolean;
  read    : array [0..READ_STAGES-1] of read_t;

  -- Bank contents and output checks
  bank     : array [slot_t] of bank_state_t;
  bank_tag : array [slot_t] of tag_t;
  out_next : order_t;
  progress : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_write(var entry : write_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_read(var entry : read_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_sel(var entry : sel_msg_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_slot(var entry : slot_msg_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure send_done(l : lane_t; var message : sel_msg_t);
begin
  message.valid := true;
  message.sel := lane[l].fill;
  lane[l].busy[lane[l].fill] := true;
  lane[l].fill := 1 - lane[l].fill;
  lane[l].block := (lane[l].block + 1) % TAGS;
  lane[l].phase := LANE_IDLE;
end;

function expected_slot(n : order_t) : slot_t;
begin
  return 2 * (n % LANES) + ((n / LANES) % 2);
end;

procedure reset_all();
begin
  for l : lane_t do
    lane[l].phase := LANE_IDLE;
    lane[l].fill := 0;
    for b : sel_t do
      lane[l].busy[b] := false;
    end;
    lane[l].block := 0;
    for i : 0..WRITE_STAGES-1 do
      clear_write(lane[l].write[i]);
    end;
    for i : 0..DONE_DELAY do
      clear_sel(lane[l].done[i]);
    end;
    clear_sel(lane[l].release);
  end;

  for s : slot_t do
    state[s] := SLOT_FREE;
    bank[s] := BANK_STALE;
    undefine bank_tag[s];
  end;
  outstanding := 0;
  turn := 0;
  for l : lane_t do
    read_sel[l] := 0;
  end;
  clear_slot(start_msg);
  for i : 0..FREE_DELAY do
    clear_slot(done_msg[i]);
  end;

  undefine queue;
  queued := 0;
  started := false;
  for i : 0..READ_STAGES-1 do
    clear_read(read[i]);
  end;

  out_next := 0;
  progress := false;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

-- Every register takes its next value from the values before the edge, so
-- the bank and controller checks come first and all shifts come last.
procedure edge(lane_choice : choice_t; read_choice : 0..2);
var
  s          : slot_t;
  entry      : write_t;
  rd         : read_t;
  count      : count_t;
  next_write : array [lane_t] of write_t;
  next_done  : array [lane_t] of sel_msg_t;
  next_read  : read_t;
  next_start : slot_msg_t;
  next_blk   : slot_msg_t;
  next_rel   : array [lane_t] of sel_msg_t;
  before     : array [slot_t] of slot_state_t;
begin
  progress := false;
  before := state;

  -- Bank writes
  for l : lane_t do
    entry := lane[l].write[WRITE_STAGES-1];
    if entry.valid then
      s := 2 * l + entry.sel;
      assert state[s] = SLOT_FILLING "write lands in a slot that is not filling";
      assert bank[s] = BANK_STALE | bank[s] = BANK_PARTIAL "write over an unread block";
      if entry.last then
        bank[s] := BANK_COMPLETE;
        bank_tag[s] := entry.tag;
      else
        bank[s] := BANK_PARTIAL;
      end;
    end;
  end;

  -- Bank reads
  rd := read[READ_STAGES-1];
  if rd.valid then
    s := rd.slot;
    assert state[s] = SLOT_READING "read of a slot that is not reading";
    if rd.last then
      assert bank[s] = BANK_READING "last read without a first";
      bank[s] := BANK_STALE;
      undefine bank_tag[s];
      progress := true;
    else
      assert bank[s] = BANK_COMPLETE "first read of an incomplete block";
      assert s = expected_slot(out_next) "block out of order";
      assert bank_tag[s] = (out_next / LANES) % TAGS "block read from a stale or skipped fill";
      bank[s] := BANK_READING;
      out_next := (out_next + 1) % ORDER;
    end;
  end;

  -- Controller: first word of a fill seen on wr_*
  for l : lane_t do
    entry := lane[l].write[0];
    if entry.valid then
      s := 2 * l + entry.sel;
      assert state[s] = SLOT_FREE | state[s] = SLOT_FILLING "write into a full or reading slot";
      state[s] := SLOT_FILLING;
    end;
  end;

  -- Controller: delayed slot_done, slot full
  for l : lane_t do
    if lane[l].done[DONE_DELAY].valid then
      s := 2 * l + lane[l].done[DONE_DELAY].sel;
      assert state[s] = SLOT_FILLING "slot_done for a slot that is not filling";
      state[s] := SLOT_FULL;
    end;
  end;

  -- Controller: delayed blk_done, slot free and released
  for l : lane_t do
    clear_sel(next_rel[l]);
  end;
  if done_msg[FREE_DELAY].valid then
    s := done_msg[FREE_DELAY].slot;
    assert state[s] = SLOT_READING "blk_done for a slot that is not reading";
    state[s] := SLOT_FREE;
    next_rel[s / 2].valid := true;
    next_rel[s / 2].sel := s % 2;
  end;

  -- Controller: start the next block in output order
  count := outstanding;
  if done_msg[0].valid then
    assert count > 0 "blk_done with no block started";
    count := count - 1;
  end;
  clear_slot(next_start);
  s := 2 * turn + read_sel[turn];
  if before[s] = SLOT_FULL & count < QUEUE then
    state[s] := SLOT_READING;
    next_start.valid := true;
    next_start.slot := s;
    count := count + 1;
    read_sel[turn] := 1 - read_sel[turn];
    turn := (turn + 1) % LANES;
  end;
  outstanding := count;

  -- Transposer: requests of the oldest started block
  clear_read(next_read);
  clear_slot(next_blk);
  if queued > 0 then
    if read_choice = 1 & !started then
      next_read.valid := true;
      next_read.slot := queue[0];
      next_read.last := false;
      started := true;
    elsif read_choice = 2 & started then
      next_read.valid := true;
      next_read.slot := queue[0];
      next_read.last := true;
      next_blk.valid := true;
      next_blk.slot := queue[0];
      started := false;
      for i : 0..QUEUE-2 do
        if i + 1 < queued then
          queue[i] := queue[i+1];
        end;
      end;
      undefine queue[queued-1];
      queued := queued - 1;
    end;
  end;
  if start_msg.valid then
    assert queued < QUEUE "blk_start with two blocks held";
    queue[queued] := start_msg.slot;
    queued := queued + 1;
  end;

  -- Lanes: release, fill and slot_done
  for l : lane_t do
    if lane[l].release.valid then
      assert lane[l].busy[lane[l].release.sel] "slot_release for a slot that is not busy";
      lane[l].busy[lane[l].release.sel] := false;
    end;

    clear_write(next_write[l]);
    clear_sel(next_done[l]);
    switch lane[l].phase
    case LANE_IDLE:
      if lane_choice[l] > 0 & !lane[l].busy[lane[l].fill] then
        next_write[l].valid := true;
        next_write[l].sel := lane[l].fill;
        next_write[l].last := false;
        lane[l].phase := LANE_WRITING;
      end;
    case LANE_WRITING:
      if lane_choice[l] > 0 then
        next_write[l].valid := true;
        next_write[l].sel := lane[l].fill;
        next_write[l].last := true;
        next_write[l].tag := lane[l].block;
        lane[l].phase := LANE_ENDING;
      end;
      if lane_choice[l] = 2 then
        send_done(l, next_done[l]);
      end;
    case LANE_ENDING:
      if lane_choice[l] > 0 then
        send_done(l, next_done[l]);
      end;
    end;
  end;

  -- Pipeline shifts
  for l : lane_t do
    for i := WRITE_STAGES-1 to 1 by -1 do
      lane[l].write[i] := lane[l].write[i-1];
    end;
    lane[l].write[0] := next_write[l];
    for i := DONE_DELAY to 1 by -1 do
      lane[l].done[i] := lane[l].done[i-1];
    end;
    lane[l].done[0] := next_done[l];
    lane[l].release := next_rel[l];
  end;
  for i := READ_STAGES-1 to 1 by -1 do
    read[i] := read[i-1];
  end;
  read[0] := next_read;
  for i := FREE_DELAY to 1 by -1 do
    done_msg[i] := done_msg[i-1];
  end;
  done_msg[0] := next_blk;
  start_msg := next_start;
end;

-- ============================================================================
-- Start and rules
-- ============================================================================

ruleset with_resets : boolean do
  startstate "reset"
    resets_on := with_resets;
    reset_all();
  end;
end;

-- Lane choice 0 idles, 1 sends the next word (first or last) or a late
-- slot_done, 2 also sends slot_done with the last word. Read choice 1
-- issues the first request of the oldest block, 2 its last.
ruleset c0 : 0..2; c1 : 0..2; r : 0..2 do
  rule "clock"
    true
  ==>
  var
    choice : choice_t;
  begin
    choice[0] := c0;
    choice[1] := c1;
    edge(choice, r);
  end;
end;

rule "core reset"
  resets_on
==>
begin
  reset_all();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "free slot has no write or read in flight"
  forall s : slot_t do
    state[s] = SLOT_FREE ->
      (forall i : 1..WRITE_STAGES-1 do
         !(lane[s / 2].write[i].valid & lane[s / 2].write[i].sel = s % 2)
       end) &
      (forall i : 0..READ_STAGES-1 do
         !(read[i].valid & read[i].slot = s)
       end)
  end;

invariant "full or reading slot has no write in flight"
  forall s : slot_t do
    (state[s] = SLOT_FULL | state[s] = SLOT_READING) ->
      forall i : 0..WRITE_STAGES-1 do
        !(lane[s / 2].write[i].valid & lane[s / 2].write[i].sel = s % 2)
      end
  end;

invariant "full slot holds a complete block"
  forall s : slot_t do
    state[s] = SLOT_FULL -> bank[s] = BANK_COMPLETE
  end;

invariant "started blocks within the limit"
  outstanding <= QUEUE & queued <= outstanding;

liveness "a block leaves"
  progress;
