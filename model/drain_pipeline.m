-------------------------------------------------------------------------------
-- drain_pipeline.m
-- Cycle model of top_drain and the side output stage
-------------------------------------------------------------------------------

const
  LANES        : 2;
  FIFO_DEPTH   : 8;
  READ_AHEAD   : 4;
  SKID_DEPTH   : 2;
  MAX_ENTRIES  : 2;
  LONG_BEATS   : 10;
  EPOCH_MOD    : 3;
  MAX_EPOCHS   : 2;
  FREE_SLOTS   : 6;
  CHECK_SLOTS  : 24;
  MAX_COUNT    : 20;
  LATENCY      : 11;
  QUIET_LIMIT  : 12;

type
  lane_t   : 0..LANES-1;
  epoch_t  : 0..EPOCH_MOD-1;
  index_t  : 0..MAX_ENTRIES;
  beats_t  : 0..LONG_BEATS;
  count_t  : 0..MAX_COUNT;
  slot_t   : 0..FIFO_DEPTH-1;
  kind_t   : enum { DMA, INTR, CLOSING };
  shape_t  : enum { SHAPE_INTR, SHAPE_ONE, SHAPE_TWO, SHAPE_LONG };
  state_t  : enum { EMPTY, RESERVED, FULL };

  entry_t : record
    index : index_t;
    kind  : kind_t;
    lane  : lane_t;
    beats : beats_t;
  end;

  -- address identity is (epoch, index, k); data identity is what the lane read
  beat_t : record
    kind       : kind_t;
    epoch      : epoch_t;
    index      : index_t;
    k          : beats_t;
    lane       : lane_t;
    count      : count_t;
    data_lane  : lane_t;
    data_epoch : epoch_t;
    data_index : index_t;
    data_k     : beats_t;
  end;

  read_t : record
    valid : boolean;
    lane  : lane_t;
    epoch : epoch_t;
    index : index_t;
    k     : beats_t;
  end;

  free_t : record
    valid : boolean;
    lane  : lane_t;
    beats : beats_t;
  end;

  lane_port_t : record
    pin     : read_t;
    dout    : read_t;
    data    : read_t;
    free    : free_t;
    slack   : -LONG_BEATS..MAX_COUNT;
  end;

  fifo_slot_t : record
    state : state_t;
    beat  : beat_t;
  end;

  tag_t : record
    valid : boolean;
    dma   : boolean;
    lane  : lane_t;
    slot  : slot_t;
  end;

  out_t : record
    valid : boolean;
    beat  : beat_t;
  end;

  side_t : record
    ready_q  : boolean;
    ready_qq : boolean;
    output   : out_t;
    skid     : array [0..SKID_DEPTH-1] of beat_t;
    skid_n   : 0..SKID_DEPTH;
  end;

  check_t : record
    is_epoch : boolean;
    epoch    : epoch_t;
    entries  : index_t;
    entry    : entry_t;
  end;

  state_all : record
    -- boundary and epoch bank
    swap_q       : boolean;
    busy         : boolean;
    done_q       : boolean;
    epoch        : epoch_t;
    entries      : index_t;
    active       : boolean;
    released     : 0..MAX_EPOCHS;

    -- read ahead
    rd_next      : index_t;
    rd_en        : boolean;
    rd_index     : index_t;
    rd_data_v    : boolean;
    rd_data      : entry_t;
    buffer       : array [0..READ_AHEAD-1] of entry_t;
    buffer_n     : 0..READ_AHEAD;

    -- request stage
    req_k        : beats_t;
    req_entries  : index_t;
    beat_count   : count_t;
    closing_sent : boolean;
    req          : read_t;
    free         : free_t;
    tag          : array [0..3] of tag_t;

    -- lanes
    lane         : array [lane_t] of lane_port_t;

    -- drain fifo and beat register
    fifo         : array [slot_t] of fifo_slot_t;
    fifo_used    : 0..FIFO_DEPTH;
    en_centre    : boolean;
    skid_mirror  : 0..SKID_DEPTH;
    centre_prev  : boolean;
    centre       : out_t;

    -- side edges
    side         : array [0..1] of side_t;
  end;

  ghost_t : record
    queue      : array [0..CHECK_SLOTS-1] of check_t;
    queue_n    : 0..CHECK_SLOTS;
    in_epoch   : boolean;
    epoch      : epoch_t;
    entries    : index_t;
    done_n     : index_t;
    k          : beats_t;
    count      : count_t;
    frees      : array [lane_t] of array [0..FREE_SLOTS-1] of beats_t;
    frees_n    : array [lane_t] of 0..FREE_SLOTS;
    lat_armed  : boolean;
    latency    : 0..LATENCY+1;
    quiet      : 0..QUIET_LIMIT+1;
  end;

var
  s : state_all;
  g : ghost_t;

-------------------------------------------------------------------------------
-- Shared functions
-------------------------------------------------------------------------------

procedure clear_read(var r : read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_free(var f : free_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_tag(var t : tag_t);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_out(var o : out_t);
begin
  undefine o.beat;
  o.valid := false;
end;

function pipeline_empty(var x : state_all) : boolean;
begin
  if x.rd_en | x.rd_data_v | x.buffer_n > 0 | x.req.valid | x.fifo_used > 0 | x.centre.valid then
    return false;
  end;
  for i : 0..3 do
    if x.tag[i].valid then return false; end;
  end;
  for i : 0..1 do
    if x.side[i].skid_n > 0 | x.side[i].output.valid then return false; end;
  end;
  return true;
end;

-- bank contents, chosen when the drain reads the entry
function make_entry(index : index_t; shape : shape_t; lane : lane_t) : entry_t;
var e : entry_t;
begin
  e.index := index;
  e.lane := lane;
  switch shape
    case SHAPE_INTR: e.kind := INTR; e.beats := 1;
    case SHAPE_ONE:  e.kind := DMA;  e.beats := 1;
    case SHAPE_TWO:  e.kind := DMA;  e.beats := 2;
    case SHAPE_LONG: e.kind := DMA;  e.beats := LONG_BEATS;
  end;
  return e;
end;

procedure check_push(var q : ghost_t; c : check_t);
begin
  assert q.queue_n < CHECK_SLOTS "checker queue too small";
  q.queue[q.queue_n] := c;
  q.queue_n := q.queue_n + 1;
end;

procedure check_pop(var q : ghost_t);
begin
  for i : 0..CHECK_SLOTS-2 do
    if i + 1 < q.queue_n then
      q.queue[i] := q.queue[i+1];
    end;
  end;
  q.queue_n := q.queue_n - 1;
  undefine q.queue[q.queue_n];
end;

-------------------------------------------------------------------------------
-- Output checker
-------------------------------------------------------------------------------

-- called once per beat accepted by both sides
procedure check_beat(b : beat_t);
var e : entry_t;
begin
  if !g.in_epoch then
    assert g.queue_n > 0 & g.queue[0].is_epoch "beat without a released epoch";
    g.epoch := g.queue[0].epoch;
    g.entries := g.queue[0].entries;
    check_pop(g);
    g.in_epoch := true;
    g.done_n := 0;
    g.k := 0;
    g.count := 0;
  end;

  if g.done_n < g.entries then
    assert g.queue_n > 0 & !g.queue[0].is_epoch "beat of an entry that was never read";
    e := g.queue[0].entry;
    assert b.kind = e.kind "wrong kind";
    assert b.epoch = g.epoch & b.index = e.index "wrong entry or epoch";
    if e.kind = DMA then
      assert b.k = g.k "wrong beat address";
      assert b.lane = e.lane "wrong lane";
      assert b.data_lane = e.lane & b.data_epoch = g.epoch & b.data_index = e.index & b.data_k = g.k "wrong payload data";
    else
      assert b.lane = e.lane "wrong interrupt lane";
    end;
    g.k := g.k + 1;
    g.count := g.count + 1;
    if g.k = e.beats then
      check_pop(g);
      g.k := 0;
      g.done_n := g.done_n + 1;
    end;
  else
    assert b.kind = CLOSING "missing closing beat";
    assert b.index = g.entries "closing beat entry count";
    assert b.count = g.count "closing beat beat count";
    assert b.epoch = g.epoch "closing beat marker";
    undefine g.epoch;
    undefine g.entries;
    undefine g.done_n;
    undefine g.k;
    undefine g.count;
    g.in_epoch := false;
  end;
end;

-------------------------------------------------------------------------------
-- Clock edge
-------------------------------------------------------------------------------

procedure clock(ready : boolean; release : boolean;
                entries : index_t; shape : shape_t; entry_lane : lane_t;
                packer : boolean);
var
  n         : state_all;
  en        : boolean;
  pop       : boolean;
  issue     : boolean;
  head      : entry_t;
  b         : beat_t;
  l         : lane_t;
  t3        : tag_t;
  accepted  : boolean;
  was_empty : boolean;
  reserved  : boolean;
  c         : check_t;
  skid_now  : 0..SKID_DEPTH+1;
begin
  n := s;
  reserved := false;
  undefine b;
  en := s.side[0].ready_q & s.side[1].ready_q;
  was_empty := pipeline_empty(s);

  -- side accepts the beat on valid
  accepted := s.side[0].output.valid;
  for i : 0..1 do
    if s.side[i].output.valid then
      assert s.side[i].ready_qq "valid without ready two cycles earlier";
    end;
  end;
  if accepted then
    check_beat(s.side[0].output.beat);
  end;

  -- bubble inside an epoch
  if s.en_centre & g.in_epoch & !s.side[0].output.valid then
    error "bubble inside an epoch while both sides were ready";
  end;

  -- marker-to-first-beat latency
  if g.lat_armed then
    if accepted then
      assert g.latency <= LATENCY "first beat later than the latency limit";
      g.lat_armed := false;
      undefine g.latency;
    elsif !s.en_centre then
      g.lat_armed := false;
      undefine g.latency;
    else
      assert g.latency <= LATENCY "no first beat within the latency limit";
      g.latency := g.latency + 1;
    end;
  end;

  -- swap and boundary
  n.swap_q := release;
  n.done_q := false;
  if s.done_q then
    n.busy := false;
  end;
  if s.swap_q then
    assert s.buffer_n = 0 & !s.rd_en & !s.rd_data_v & !s.active "swap while the drain still works";
    n.busy := true;
    n.active := true;
    n.released := s.released + 1;
    n.entries := entries;
    n.epoch := (s.epoch + 1) % EPOCH_MOD;
    n.rd_next := 1;
    n.rd_en := true;
    n.rd_index := 0;
    n.req_entries := 0;
    n.req_k := 0;
    n.beat_count := 0;
    n.closing_sent := false;
    undefine c;
    c.is_epoch := true;
    c.epoch := n.epoch;
    c.entries := entries;
    check_push(g, c);
    if was_empty & en then
      g.lat_armed := true;
      g.latency := 2;
    end;
  end;

  -- epoch bank read, one cycle latency
  n.rd_data_v := s.rd_en;
  if s.rd_en then
    n.rd_data := make_entry(s.rd_index, shape, entry_lane);
    if s.rd_index < n.entries then
      undefine c;
      c.is_epoch := false;
      c.entry := n.rd_data;
      check_push(g, c);
      if n.rd_data.kind = DMA then
        l := n.rd_data.lane;
        assert g.frees_n[l] < FREE_SLOTS "free queue too small";
        g.frees[l][g.frees_n[l]] := n.rd_data.beats;
        g.frees_n[l] := g.frees_n[l] + 1;
      end;
    end;
  else
    undefine n.rd_data;
  end;

  -- next read address, the swap cycle reads entry 0 before the count is known
  if !s.swap_q then
    n.rd_en := false;
    undefine n.rd_index;
  end;
  if s.active & s.rd_next < s.entries then
    if (s.rd_en ? 1 : 0) + (s.rd_data_v ? 1 : 0) + s.buffer_n < READ_AHEAD then
      n.rd_en := true;
      n.rd_index := s.rd_next;
      n.rd_next := s.rd_next + 1;
    end;
  end;

  -- entry buffer capture, a speculative read past the end is dropped
  if s.rd_data_v & s.rd_data.index < s.entries then
    n.buffer[s.buffer_n] := s.rd_data;
    n.buffer_n := s.buffer_n + 1;
  end;

  -- request stage
  clear_read(n.req);
  clear_free(n.free);
  clear_tag(n.tag[0]);
  issue := s.fifo_used < FIFO_DEPTH;
  if issue & s.buffer_n > 0 then
    head := s.buffer[0];
    b.kind := head.kind;
    b.epoch := s.epoch;
    b.index := head.index;
    b.lane := head.lane;
    n.tag[0].valid := true;
    n.tag[0].dma := head.kind = DMA;
    n.tag[0].slot := s.fifo_used;
    if head.kind = DMA then
      b.k := s.req_k;
      n.req.valid := true;
      n.req.lane := head.lane;
      n.req.epoch := s.epoch;
      n.req.index := head.index;
      n.req.k := s.req_k;
      n.tag[0].lane := head.lane;
    end;
    n.fifo[s.fifo_used].state := RESERVED;
    n.fifo[s.fifo_used].beat := b;
    reserved := true;
    n.beat_count := s.beat_count + 1;
    if s.req_k + 1 = head.beats then
      for i : 0..READ_AHEAD-1 do
        if i + 1 < n.buffer_n then
          n.buffer[i] := n.buffer[i+1];
        end;
      end;
      n.buffer_n := n.buffer_n - 1;
      undefine n.buffer[n.buffer_n];
      n.req_k := 0;
      n.req_entries := s.req_entries + 1;
      if head.kind = DMA then
        n.free.valid := true;
        n.free.lane := head.lane;
        n.free.beats := head.beats;
      end;
    else
      n.req_k := s.req_k + 1;
    end;
  elsif issue & s.active & s.req_entries = s.entries & !s.closing_sent then
    b.kind := CLOSING;
    b.epoch := s.epoch;
    b.index := s.entries;
    b.count := s.beat_count;
    n.tag[0].valid := true;
    n.tag[0].dma := false;
    n.tag[0].slot := s.fifo_used;
    n.fifo[s.fifo_used].state := RESERVED;
    n.fifo[s.fifo_used].beat := b;
    reserved := true;
    n.closing_sent := true;
    undefine n.beat_count;
    n.active := false;
    n.done_q := true;
  end;

  -- payload ports of the two lanes
  for i : lane_t do
    -- pin register, the read owns the bank port in the following cycle
    clear_read(n.lane[i].pin);
    if s.req.valid & s.req.lane = i then
      n.lane[i].pin := s.req;
    end;
    n.lane[i].dout := s.lane[i].pin;
    n.lane[i].data := s.lane[i].dout;

    -- the packer waits while a read holds the port
    if s.lane[i].pin.valid then
      n.lane[i].slack := s.lane[i].slack + 1;
    elsif packer then
      assert s.lane[i].slack >= 0 "packer may overwrite a freed beat that was not read yet";
    end;

    -- pay_free takes effect at the edge after its pin register
    clear_free(n.lane[i].free);
    if s.free.valid & s.free.lane = i then
      n.lane[i].free := s.free;
    end;
    if s.lane[i].free.valid then
      assert g.frees_n[i] > 0 "pay_free without a DMA entry";
      assert g.frees[i][0] = s.lane[i].free.beats "pay_free with the wrong beat count";
      for j : 0..FREE_SLOTS-2 do
        if j + 1 < g.frees_n[i] then
          g.frees[i][j] := g.frees[i][j+1];
        end;
      end;
      g.frees_n[i] := g.frees_n[i] - 1;
      undefine g.frees[i][g.frees_n[i]];
      n.lane[i].slack := n.lane[i].slack - s.lane[i].free.beats;
    end;
  end;

  -- top tag pipeline, every token completes its slot at the return stage
  t3 := s.tag[3];
  n.tag[3] := s.tag[2];
  n.tag[2] := s.tag[1];
  n.tag[1] := s.tag[0];
  if t3.valid then
    assert n.fifo[t3.slot].state = RESERVED "return into a slot that was not reserved";
    n.fifo[t3.slot].state := FULL;
  end;
  if t3.valid & t3.dma then
    assert s.lane[t3.lane].data.valid "pay_rd_valid low for a returning request";
    n.fifo[t3.slot].beat.data_lane := t3.lane;
    n.fifo[t3.slot].beat.data_epoch := s.lane[t3.lane].data.epoch;
    n.fifo[t3.slot].beat.data_index := s.lane[t3.lane].data.index;
    n.fifo[t3.slot].beat.data_k := s.lane[t3.lane].data.k;
  end;
  for i : lane_t do
    if s.lane[i].data.valid & !(t3.valid & t3.dma & t3.lane = i) then
      error "pay_rd_valid without a request";
    end;
  end;

  -- beat register at the centre, enable seen one cycle late
  n.en_centre := en;
  skid_now := s.skid_mirror;
  if s.centre_prev then
    skid_now := skid_now + 1;
  end;
  if s.en_centre & skid_now > 0 then
    skid_now := skid_now - 1;
  end;
  assert skid_now = s.side[0].skid_n "centre copy of the skid count is wrong";
  n.skid_mirror := skid_now;
  n.centre_prev := s.centre.valid;
  pop := s.fifo[0].state = FULL & skid_now + (s.centre.valid ? 1 : 0) < SKID_DEPTH;
  clear_out(n.centre);
  if pop then
    n.centre.valid := true;
    n.centre.beat := n.fifo[0].beat;
  end;

  -- fifo occupancy and shift, slot numbers follow the shift
  n.fifo_used := s.fifo_used;
  if reserved then
    n.fifo_used := n.fifo_used + 1;
  end;
  if pop then
    for i : 0..FIFO_DEPTH-2 do
      if n.fifo[i+1].state = EMPTY then
        undefine n.fifo[i].beat;
        n.fifo[i].state := EMPTY;
      else
        n.fifo[i] := n.fifo[i+1];
      end;
    end;
    undefine n.fifo[FIFO_DEPTH-1].beat;
    n.fifo[FIFO_DEPTH-1].state := EMPTY;
    n.fifo_used := n.fifo_used - 1;
    for i : 0..3 do
      if n.tag[i].valid then n.tag[i].slot := n.tag[i].slot - 1; end;
    end;
  end;

  -- side edges: output register and skid
  for i : 0..1 do
    n.side[i].ready_qq := s.side[i].ready_q;
    if en then
      if s.side[i].skid_n > 0 then
        n.side[i].output.valid := true;
        n.side[i].output.beat := s.side[i].skid[0];
        for j : 0..SKID_DEPTH-1 do
          if j + 1 < s.side[i].skid_n then
            n.side[i].skid[j] := s.side[i].skid[j+1];
          end;
        end;
        n.side[i].skid_n := s.side[i].skid_n - 1;
        undefine n.side[i].skid[n.side[i].skid_n];
        if s.centre.valid then
          n.side[i].skid[n.side[i].skid_n] := s.centre.beat;
          n.side[i].skid_n := n.side[i].skid_n + 1;
        end;
      elsif s.centre.valid then
        n.side[i].output := s.centre;
      else
        clear_out(n.side[i].output);
      end;
    else
      clear_out(n.side[i].output);
      if s.centre.valid then
        assert s.side[i].skid_n < SKID_DEPTH "skid overflow";
        n.side[i].skid[s.side[i].skid_n] := s.centre.beat;
        n.side[i].skid_n := s.side[i].skid_n + 1;
      end;
    end;
  end;
  n.side[0].ready_q := ready;
  n.side[1].ready_q := ready;

  -- progress while both sides are ready
  if en & !accepted & (!was_empty | s.busy) then
    assert g.quiet < QUIET_LIMIT "no progress while both sides are ready";
    g.quiet := g.quiet + 1;
  else
    g.quiet := 0;
  end;

  s := n;
end;

-------------------------------------------------------------------------------
-- Start state
-------------------------------------------------------------------------------

startstate "reset"
begin
  undefine s;
  undefine g;
  s.swap_q := false;
  s.busy := false;
  s.done_q := false;
  s.epoch := 0;
  s.entries := 0;
  s.active := false;
  s.released := 0;
  s.rd_next := 0;
  s.rd_en := false;
  s.rd_data_v := false;
  s.buffer_n := 0;
  s.req_k := 0;
  s.req_entries := 0;
  undefine s.beat_count;
  s.closing_sent := true;
  clear_read(s.req);
  clear_free(s.free);
  for i : 0..3 do clear_tag(s.tag[i]); end;
  for i : lane_t do
    clear_read(s.lane[i].pin);
    clear_read(s.lane[i].dout);
    clear_read(s.lane[i].data);
    clear_free(s.lane[i].free);
    s.lane[i].slack := 0;
    g.frees_n[i] := 0;
  end;
  for i : slot_t do s.fifo[i].state := EMPTY; end;
  s.fifo_used := 0;
  s.en_centre := false;
  s.skid_mirror := 0;
  s.centre_prev := false;
  clear_out(s.centre);
  for i : 0..1 do
    s.side[i].ready_q := false;
    s.side[i].ready_qq := false;
    clear_out(s.side[i].output);
    s.side[i].skid_n := 0;
  end;

  g.queue_n := 0;
  g.in_epoch := false;
  g.lat_armed := false;
  g.quiet := 0;
end;

-------------------------------------------------------------------------------
-- One rule per clock edge and input choice
-------------------------------------------------------------------------------

ruleset ready : boolean; release : boolean;
        entries : index_t; shape : shape_t; entry_lane : lane_t;
        packer : boolean do
  rule "clock"
    (!release | (!s.busy & !s.swap_q & s.released < MAX_EPOCHS)) &
    (s.swap_q | entries = 0) &
    (s.rd_en | (shape = SHAPE_INTR & entry_lane = 0)) &
    (shape != SHAPE_INTR | entry_lane = 0)
  ==>
  begin
    clock(ready, release, entries, shape, entry_lane, packer);
  end;
end;

-------------------------------------------------------------------------------
-- Properties
-------------------------------------------------------------------------------

invariant "both sides show the same valid and beat"
  s.side[0].output.valid = s.side[1].output.valid &
  (s.side[0].output.valid -> s.side[0].output.beat = s.side[1].output.beat);

invariant "fifo occupancy matches its slots"
  forall i : slot_t do (i < s.fifo_used) = (s.fifo[i].state != EMPTY) end;

invariant "every free is accounted for when idle"
  (pipeline_empty(s) & !s.busy & !s.swap_q & !s.free.valid &
   forall i : lane_t do !s.lane[i].free.valid end) ->
  forall i : lane_t do g.frees_n[i] = 0 end;

cover "fifo full while tokens wait"
  s.fifo_used = FIFO_DEPTH & s.buffer_n > 0;

cover "skid full"
  s.side[0].skid_n = SKID_DEPTH;

cover "reads to two lanes in flight"
  s.tag[1].valid & s.tag[1].dma & s.tag[3].valid & s.tag[3].dma & s.tag[1].lane != s.tag[3].lane;

cover "read and pay_free of one lane in the same pin cycle"
  exists i : lane_t do s.lane[i].pin.valid & s.lane[i].free.valid end;

cover "first beat exactly at the latency limit"
  g.lat_armed & g.latency = LATENCY & s.side[0].output.valid;
