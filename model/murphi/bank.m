-- ----------------------------------------------------------------------------
-- bank.m: bank schedule pipeline of one lane
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  WQ_DEPTH     : 8;
  WORDS        : 1024;
  BLOCKS       : 2;     -- one into each slot of the lane
  DONE_DELAY   : 2;
  STALL_BOUND  : 1;     -- decoder stall cycles per block

type
  lane_t   : 0..3;
  code_t   : 0..2;      -- element size code, size 2^code bytes
  phase_t  : 0..7;
  word_t   : 0..WORDS-1;
  sel_t    : 0..BLOCKS-1;
  bank_t   : 0..31;
  class_t  : 0..3;
  half_t   : 0..1;
  fill_t   : 0..WQ_DEPTH;
  total_t  : 0..WORDS;
  stall_t  : 0..STALL_BOUND+1;

  word_ref : record
    valid : boolean;
    sel   : sel_t;
    index : word_t;
  end;

  -- Ownership of one edge, as lzd_phase distributes it
  grant_t : record
    class : class_t;
    resv  : boolean;
    half  : half_t;
  end;

  read_ref : record
    valid : boolean;
    half  : half_t;
    own   : boolean;      -- a group of this lane's first slot
  end;

var
  lane      : lane_t;
  code      : code_t;
  steady    : boolean;
  streaming : boolean;
  edge_no   : phase_t;    -- e mod 8 of the edge that ends this cycle

  -- Phase distribution: port register and lane input register
  wr_port   : grant_t;
  wr_in     : grant_t;
  rd_port   : phase_t;
  rd_in     : phase_t;

  -- Decoder output and write window
  next_sel  : sel_t;
  next_word : word_t;
  finished  : boolean;
  held      : boolean;
  window    : array [0..WQ_DEPTH-1] of word_ref;
  fill      : fill_t;
  issued    : array [sel_t] of total_t;
  stalls    : stall_t;

  -- Write pipeline: wr_*, distribution, bank cluster
  write     : array [0..2] of word_ref;
  done      : array [0..DONE_DELAY] of word_ref;   -- slot_done, index unused
  full      : array [sel_t] of boolean;

  -- Read pipeline: rd_*, distribution, bank cluster
  read      : array [0..2] of read_ref;
  read_half : half_t;
  own_next  : boolean;

  landed    : array [sel_t] of total_t;

-- ============================================================================
-- Mapping and ownership tables
-- ============================================================================

function place(size_code : code_t; a : word_t) : bank_t;
var
  planes : 0..128;
  p      : 0..31;
  w      : 0..127;
  j      : 0..63;
  h      : half_t;
  k      : 0..15;
begin
  planes := 128 / (1 << size_code);
  p := a / planes;
  w := a % planes;
  switch size_code
  case 0:
    j := w / 2;
    h := j % 2;
    k := 4 * (p / 2) + (p % 2) + 2 * (w % 2);
  case 1:
    j := w;
    h := j % 2;
    k := p;
  case 2:
    h := ((p / 16) + ((w / 4) % 2)) % 2;
    j := 2 * w + h;
    k := p % 16;
  end;
  return 16 * h + (k + j / 2) % 16;
end;

function grant(l : lane_t; e : phase_t) : grant_t;
var
  g : grant_t;
begin
  g.class := (l + 4 - e % 4) % 4;
  g.resv := e % 4 = 0;
  g.half := e / 4;
  return g;
end;

function owns(l : lane_t; b : bank_t; e : phase_t) : boolean;
begin
  if e % 4 = 0 & b / 16 = e / 4 then
    return false;
  end;
  return (b + e) % 4 = l;
end;

function bank_of(entry : word_ref) : bank_t;
begin
  return place(code, entry.index);
end;

function in_flight(s : sel_t) : total_t;
var
  n : total_t;
begin
  n := 0;
  for i : 0..WQ_DEPTH-1 do
    if window[i].valid & window[i].sel = s then
      n := n + 1;
    end;
  end;
  for i : 0..2 do
    if write[i].valid & write[i].sel = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function arrived(s : sel_t) : total_t;
begin
  if finished | next_sel > s then
    return WORDS;
  elsif next_sel = s then
    return next_word;
  else
    return 0;
  end;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

procedure clear_word(var entry : word_ref);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_read(var entry : read_ref);
begin
  undefine entry;
  entry.valid := false;
end;

procedure edge(offer : boolean);
var
  b         : bank_t;
  pick      : 0..WQ_DEPTH;
  chosen    : word_ref;
  next_read : read_ref;
  rd_e      : phase_t;
  last_word : word_ref;
  was_full  : boolean;
begin
  -- Bank write
  if write[2].valid then
    b := bank_of(write[2]);
    assert owns(lane, b, edge_no) "write at an edge the lane does not own";
    assert !full[write[2].sel] "write after the slot is full";
    landed[write[2].sel] := landed[write[2].sel] + 1;
  end;

  -- Bank read
  if read[2].valid then
    assert edge_no % 4 = 0 & read[2].half = edge_no / 4 "read outside its reserved half";
    if write[2].valid then
      assert bank_of(write[2]) / 16 != read[2].half "write and read meet in one half";
    end;
    if read[2].own then
      assert full[0] & landed[0] = WORDS "read before every write of the slot landed";
    end;
  end;

  -- Slot full after the delayed slot_done
  if done[DONE_DELAY].valid then
    assert landed[done[DONE_DELAY].sel] = WORDS "slot full before its last write landed";
    full[done[DONE_DELAY].sel] := true;
  end;

  -- Window issue: oldest word whose bank the lane owns three edges on
  was_full := fill = WQ_DEPTH;
  pick := WQ_DEPTH;
  for i := WQ_DEPTH-1 to 0 by -1 do
    if window[i].valid then
      b := bank_of(window[i]);
      if b % 4 = wr_in.class & !(wr_in.resv & b / 16 = wr_in.half) then
        pick := i;
      end;
    end;
  end;
  clear_word(chosen);
  clear_word(last_word);
  if pick < WQ_DEPTH then
    chosen := window[pick];
    for i : 0..WQ_DEPTH-2 do
      if i >= pick then
        window[i] := window[i+1];
      end;
    end;
    clear_word(window[WQ_DEPTH-1]);
    fill := fill - 1;
    issued[chosen.sel] := issued[chosen.sel] + 1;
    if issued[chosen.sel] = WORDS then
      last_word.valid := true;
      last_word.sel := chosen.sel;
      last_word.index := 0;
    end;
  end;

  -- Decoder word into the window, held while the window is full
  -- A refused word stays offered, as on a valid/ready handshake
  if (offer | held) & !finished then
    if was_full then
      held := true;
      if steady then
        assert stalls < STALL_BOUND "decoder stall bound exceeded";
        stalls := stalls + 1;
      end;
    else
      held := false;
      streaming := true;
      window[fill].valid := true;
      window[fill].sel := next_sel;
      window[fill].index := next_word;
      fill := fill + 1;
      if next_word = WORDS-1 then
        next_word := 0;
        stalls := 0;
        streaming := false;
        if next_sel = BLOCKS-1 then
          finished := true;
        else
          next_sel := next_sel + 1;
        end;
      else
        next_word := next_word + 1;
      end;
    end;
  end;

  -- Transposer request for the edge three on
  rd_e := rd_in;
  clear_read(next_read);
  if rd_e % 4 = 0 & rd_e / 4 = read_half then
    next_read.valid := true;
    next_read.half := read_half;
    next_read.own := own_next;
    read_half := 1 - read_half;
  end;
  if full[0] then
    own_next := true;
  end;

  -- Pipeline shifts
  write[2] := write[1];
  write[1] := write[0];
  write[0] := chosen;
  for i := DONE_DELAY to 1 by -1 do
    done[i] := done[i-1];
  end;
  done[0] := last_word;
  read[2] := read[1];
  read[1] := read[0];
  read[0] := next_read;

  wr_in := wr_port;
  wr_port := grant(lane, (edge_no + 5) % 8);
  rd_in := rd_port;
  rd_port := (edge_no + 5) % 8;
  edge_no := (edge_no + 1) % 8;
end;

-- ============================================================================
-- Start and rules
-- ============================================================================

-- A steady decoder offers a word in every cycle of a block after its first,
-- and only then are stalls counted. Otherwise every offer pattern is taken.
ruleset l : lane_t; c : code_t; s : boolean do
  startstate "reset"
    lane := l;
    code := c;
    steady := s;
    streaming := false;
    edge_no := 0;
    wr_port := grant(l, 4);
    wr_in := grant(l, 3);
    rd_port := 4;
    rd_in := 3;
    next_sel := 0;
    next_word := 0;
    finished := false;
    held := false;
    for i : 0..WQ_DEPTH-1 do
      clear_word(window[i]);
    end;
    fill := 0;
    for s : sel_t do
      issued[s] := 0;
      full[s] := false;
      landed[s] := 0;
    end;
    stalls := 0;
    for i : 0..2 do
      clear_word(write[i]);
      clear_read(read[i]);
    end;
    for i : 0..DONE_DELAY do
      clear_word(done[i]);
    end;
    read_half := 0;
    own_next := false;
  end;
end;

ruleset offer : boolean do
  rule "clock"
    !(steady & streaming & !offer)
  ==>
  begin
    edge(offer);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every arrived word is in the window, in flight or landed once"
  forall s : sel_t do
    landed[s] + in_flight(s) = arrived(s)
  end;

invariant "window is compact"
  forall i : 0..WQ_DEPTH-1 do
    window[i].valid = (i < fill)
  end;

invariant "window is oldest first"
  forall i : 0..WQ_DEPTH-2 do
    window[i+1].valid ->
      (window[i].sel < window[i+1].sel |
       window[i].sel = window[i+1].sel & window[i].index < window[i+1].index)
  end;

liveness "every word lands"
  finished & landed[0] = WORDS & landed[1] = WORDS;
