-------------------------------------------------------------------------------
-- epoch_messages.m
-- Markers, release, swap and beat delivery to both sides
-------------------------------------------------------------------------------

const
  MARKERS      : 3;
  MAX_DESC     : 2;
  MAX_BEATS    : 2;
  SKID_DEPTH   : 2;
  FIFO_DEPTH   : 1;
  IGNORE       : 2;
  MAX_EPOCHS   : 2;
  ID_MOD       : MAX_DESC * (MAX_EPOCHS + 1);
  QUEUE_SLOTS  : 3;

type
  side_t   : 0..1;
  marker_t : 0..MARKERS-1;
  id_t     : 0..ID_MOD-1;
  beats_t  : 1..MAX_BEATS;
  count_t  : 0..MAX_DESC*MAX_BEATS;
  index_t  : 0..MAX_DESC;
  kind_t   : enum { DMA, CLOSING };

  desc_t : record
    id    : id_t;
    beats : beats_t;
  end;

  bank_t : record
    desc  : array [0..MAX_DESC-1] of desc_t;
    count : index_t;
  end;

  beat_t : record
    kind    : kind_t;
    id      : id_t;
    k       : 0..MAX_BEATS-1;
    marker  : marker_t;
    count   : count_t;
    entries : index_t;
  end;

  out_t : record
    valid : boolean;
    beat  : beat_t;
  end;

  -- processor side, outside the block
  host_t : record
    valid  : boolean;
    marker : marker_t;
    last   : marker_t;
  end;

  edge_t : record
    ready_q      : boolean;
    ready_qq     : boolean;
    marker_v     : boolean;
    marker_q     : marker_t;
    marker_ready : boolean;
    output       : out_t;
    skid         : array [0..SKID_DEPTH-1] of beat_t;
    skid_n       : 0..SKID_DEPTH;
  end;

  epoch_t : record
    marker : marker_t;
    bank   : bank_t;
  end;

var
  host       : array [side_t] of host_t;
  edge       : array [side_t] of edge_t;

  -- boundary
  release_q  : boolean;
  ignore     : 0..IGNORE;
  mismatch   : boolean;
  busy       : boolean;
  done_q     : boolean;

  -- epoch banks
  bank       : array [0..1] of bank_t;
  filling    : 0..1;

  -- drain, abstracted to a token source
  active     : boolean;
  marker     : marker_t;
  entries    : index_t;
  drain_i    : index_t;
  drain_k    : 0..MAX_BEATS-1;
  drain_n    : count_t;
  fifo       : array [0..FIFO_DEPTH-1] of beat_t;
  fifo_n     : 0..FIFO_DEPTH;
  en_centre  : boolean;
  skid_copy  : 0..SKID_DEPTH;
  centre_was : boolean;
  centre     : out_t;

  -- checker
  filled     : bank_t;
  expect     : array [0..QUEUE_SLOTS-1] of epoch_t;
  expect_n   : 0..QUEUE_SLOTS;
  owed       : array [0..QUEUE_SLOTS-1] of marker_t;
  owed_n     : 0..QUEUE_SLOTS;
  got_i      : index_t;
  got_k      : 0..MAX_BEATS;
  got_n      : count_t;
  epochs     : 0..MAX_EPOCHS;

-------------------------------------------------------------------------------
-- Shared functions
-------------------------------------------------------------------------------

procedure clear_out(var o : out_t);
begin
  undefine o.beat;
  o.valid := false;
end;

procedure clear_bank(var b : bank_t);
begin
  undefine b.desc;
  b.count := 0;
end;

procedure push_desc(var b : bank_t; d : desc_t);
begin
  b.desc[b.count] := d;
  b.count := b.count + 1;
end;

procedure pop_expect();
begin
  for i : 0..QUEUE_SLOTS-2 do
    if i + 1 < expect_n then expect[i] := expect[i+1]; end;
  end;
  expect_n := expect_n - 1;
  undefine expect[expect_n];
  got_i := 0;
  got_k := 0;
  got_n := 0;
end;

procedure pop_owed();
begin
  for i : 0..QUEUE_SLOTS-2 do
    if i + 1 < owed_n then owed[i] := owed[i+1]; end;
  end;
  owed_n := owed_n - 1;
  undefine owed[owed_n];
end;

-------------------------------------------------------------------------------
-- Checker of what the sides receive
-------------------------------------------------------------------------------

procedure receive(b : beat_t);
var e : epoch_t;
begin
  assert expect_n > 0 "beat without a released epoch";
  e := expect[0];
  if got_i < e.bank.count then
    assert b.kind = DMA "closing beat before the last descriptor";
    assert b.id = e.bank.desc[got_i].id & b.k = got_k "descriptor beat out of order";
    got_k := got_k + 1;
    got_n := got_n + 1;
    if got_k = e.bank.desc[got_i].beats then
      got_k := 0;
      got_i := got_i + 1;
    end;
  else
    assert b.kind = CLOSING "extra descriptor beat";
    assert b.marker = e.marker "closing beat with the wrong marker";
    assert b.count = got_n & b.entries = e.bank.count "closing beat with the wrong count";
    pop_expect();
  end;
end;

-------------------------------------------------------------------------------
-- Core reset, taken at a core edge
-------------------------------------------------------------------------------

procedure core_reset();
begin
  for x : side_t do
    edge[x].ready_q := false;
    edge[x].ready_qq := false;
    edge[x].marker_v := false;
    undefine edge[x].marker_q;
    edge[x].marker_ready := false;
    clear_out(edge[x].output);
    undefine edge[x].skid;
    edge[x].skid_n := 0;
  end;
  release_q := false;
  ignore := 0;
  mismatch := false;
  busy := false;
  done_q := false;
  clear_bank(bank[0]);
  clear_bank(bank[1]);
  filling := 0;
  active := false;
  undefine marker;
  undefine entries;
  undefine drain_i;
  undefine drain_k;
  undefine drain_n;
  undefine fifo;
  fifo_n := 0;
  en_centre := false;
  skid_copy := 0;
  centre_was := false;
  clear_out(centre);

  -- everything released before the reset is abandoned
  clear_bank(filled);
  undefine expect;
  expect_n := 0;
  undefine owed;
  owed_n := 0;
  got_i := 0;
  got_k := 0;
  got_n := 0;
end;

-------------------------------------------------------------------------------
-- Clock edge
-------------------------------------------------------------------------------

procedure clock(ready_a : boolean; ready_b : boolean;
                host_a : 0..2; host_b : 0..2;
                merge : 0..MAX_BEATS; reset : boolean);
var
  en          : boolean;
  equal       : boolean;
  release     : boolean;
  accept      : array [side_t] of boolean;
  d           : desc_t;
  b           : beat_t;
  skid_now    : 0..SKID_DEPTH+1;
  pop         : boolean;
  next_bank   : array [0..1] of bank_t;
  next_fill   : 0..1;
  centre_next : out_t;
  old_edge    : array [side_t] of edge_t;
  old_centre  : out_t;
  ready_in    : array [side_t] of boolean;
  choice      : array [side_t] of 0..2;
begin
  en := edge[0].ready_q & edge[1].ready_q;
  old_edge := edge;
  old_centre := centre;
  ready_in[0] := ready_a;
  ready_in[1] := ready_b;
  choice[0] := host_a;
  choice[1] := host_b;

  -- what each side sees in this cycle
  for x : side_t do
    accept[x] := host[x].valid & edge[x].marker_ready;
    if edge[x].marker_ready & !host[x].valid then
      error "marker_ready while the side presents no marker";
    end;
    if edge[x].output.valid then
      assert edge[x].ready_qq "valid without ready two cycles earlier";
    end;
  end;
  assert accept[0] = accept[1] "marker accepted by one side only";
  if accept[0] then
    assert owed_n > 0 "marker accepted without a release";
    assert owed[0] = host[0].marker & owed[0] = host[1].marker "accepted marker differs from the released one";
    pop_owed();
  end;
  if edge[0].output.valid then
    receive(edge[0].output.beat);
  end;

  -- boundary compare at the centre
  equal := edge[0].marker_v & edge[1].marker_v & edge[0].marker_q = edge[1].marker_q;
  release := ignore = 0 & equal & !busy & epochs < MAX_EPOCHS;
  if ignore = 0 & edge[0].marker_v & edge[1].marker_v & !equal then
    mismatch := true;
  end;
  if ignore > 0 then
    ignore := ignore - 1;
  end;
  if release then
    ignore := IGNORE;
  end;

  -- epoch banks, a write in the swap cycle still goes to the closed bank
  next_bank := bank;
  next_fill := filling;
  if merge > 0 then
    assert bank[filling].count < MAX_DESC "merge wrote a full bank";
    d.id := epochs * MAX_DESC + filled.count;
    d.beats := merge;
    push_desc(next_bank[filling], d);
    push_desc(filled, d);
  end;
  if release_q then
    assert !active "swap while the drain still works";
    expect[expect_n].marker := edge[0].marker_q;
    expect[expect_n].bank := filled;
    expect_n := expect_n + 1;
    owed[owed_n] := edge[0].marker_q;
    owed_n := owed_n + 1;
    clear_bank(filled);
    epochs := epochs + 1;
    next_fill := 1 - filling;
    clear_bank(next_bank[1 - filling]);
    active := true;
    marker := edge[0].marker_q;
    entries := next_bank[filling].count;
    drain_i := 0;
    drain_k := 0;
    drain_n := 0;
  end;

  -- drain token source, gaps stand for read and payload latency
  undefine b;
  if active & !release_q & fifo_n < FIFO_DEPTH then
    if drain_i < entries then
      b.kind := DMA;
      b.id := bank[1 - filling].desc[drain_i].id;
      b.k := drain_k;
      fifo[fifo_n] := b;
      fifo_n := fifo_n + 1;
      drain_n := drain_n + 1;
      if drain_k + 1 = bank[1 - filling].desc[drain_i].beats then
        drain_k := 0;
        drain_i := drain_i + 1;
      else
        drain_k := drain_k + 1;
      end;
    else
      b.kind := CLOSING;
      b.marker := marker;
      b.count := drain_n;
      b.entries := entries;
      fifo[fifo_n] := b;
      fifo_n := fifo_n + 1;
      active := false;
      undefine marker;
      undefine entries;
      undefine drain_i;
      undefine drain_k;
      undefine drain_n;
      done_q := true;
    end;
  elsif done_q then
    done_q := false;
    busy := false;
  end;
  if release_q then
    busy := true;
  end;

  -- centre beat register, loaded against a copy of the skid count
  skid_now := skid_copy;
  if centre_was then skid_now := skid_now + 1; end;
  if en_centre & skid_now > 0 then skid_now := skid_now - 1; end;
  assert skid_now = edge[0].skid_n "centre copy of the skid count is wrong";
  pop := fifo_n > 0 & skid_now + (old_centre.valid ? 1 : 0) < SKID_DEPTH;
  clear_out(centre_next);
  if pop then
    centre_next.valid := true;
    centre_next.beat := fifo[0];
    for i : 0..FIFO_DEPTH-1 do
      if i + 1 < fifo_n then fifo[i] := fifo[i+1]; end;
    end;
    fifo_n := fifo_n - 1;
    undefine fifo[fifo_n];
  end;
  skid_copy := skid_now;
  centre_was := old_centre.valid;
  en_centre := en;
  centre := centre_next;

  -- side edges
  for x : side_t do
    if en then
      if old_edge[x].skid_n > 0 then
        edge[x].output.valid := true;
        edge[x].output.beat := old_edge[x].skid[0];
        for j : 0..SKID_DEPTH-1 do
          if j + 1 < old_edge[x].skid_n then edge[x].skid[j] := old_edge[x].skid[j+1]; end;
        end;
        edge[x].skid_n := old_edge[x].skid_n - 1;
        undefine edge[x].skid[edge[x].skid_n];
        if old_centre.valid then
          edge[x].skid[edge[x].skid_n] := old_centre.beat;
          edge[x].skid_n := edge[x].skid_n + 1;
        end;
      elsif old_centre.valid then
        edge[x].output := old_centre;
      else
        clear_out(edge[x].output);
      end;
    else
      clear_out(edge[x].output);
      if old_centre.valid then
        assert old_edge[x].skid_n < SKID_DEPTH "skid overflow";
        edge[x].skid[old_edge[x].skid_n] := old_centre.beat;
        edge[x].skid_n := old_edge[x].skid_n + 1;
      end;
    end;
    edge[x].ready_qq := old_edge[x].ready_q;
    edge[x].ready_q := ready_in[x];

    -- marker capture and marker_ready, one cycle after release_q
    edge[x].marker_v := host[x].valid;
    if host[x].valid then
      edge[x].marker_q := host[x].marker;
    else
      undefine edge[x].marker_q;
    end;
    edge[x].marker_ready := release_q;
  end;
  release_q := release;
  bank := next_bank;
  filling := next_fill;

  -- reset asserted at this edge
  if reset then
    core_reset();
  end;

  -- processor sides hold a marker until it is accepted, side B may present a wrong one
  for x : side_t do
    if accept[x] then
      host[x].last := host[x].marker;
    end;
    if !host[x].valid | accept[x] then
      if choice[x] = 0 then
        host[x].valid := false;
        undefine host[x].marker;
      else
        host[x].valid := true;
        host[x].marker := (host[x].last + choice[x]) % MARKERS;
      end;
    end;
  end;
end;

-------------------------------------------------------------------------------
-- Start state
-------------------------------------------------------------------------------

startstate "reset"
begin
  undefine host;
  undefine edge;
  undefine bank;
  undefine filled;
  for x : side_t do
    host[x].valid := false;
    host[x].last := MARKERS - 1;
  end;
  core_reset();
  epochs := 0;
end;

-------------------------------------------------------------------------------
-- One rule per clock edge and input choice
-------------------------------------------------------------------------------

ruleset ready_a : boolean; ready_b : boolean;
        host_a : 0..1; host_b : 0..2;
        merge : 0..MAX_BEATS; reset : boolean do
  rule "clock"
    (merge = 0 | bank[filling].count < MAX_DESC) &
    (!host[0].valid | edge[0].marker_ready | host_a = 0) &
    (!host[1].valid | edge[1].marker_ready | host_b = 0)
  ==>
  begin
    clock(ready_a, ready_b, host_a, host_b, merge, reset);
  end;
end;

-------------------------------------------------------------------------------
-- Properties
-------------------------------------------------------------------------------

invariant "both sides show the same valid and beat"
  edge[0].output.valid = edge[1].output.valid &
  (edge[0].output.valid -> edge[0].output.beat = edge[1].output.beat);

invariant "marker_ready on both sides together"
  edge[0].marker_ready = edge[1].marker_ready;

cover "merge write in the swap cycle"
  release_q & bank[filling].count = MAX_DESC;

cover "mismatch seen"
  mismatch;

cover "skid full"
  edge[0].skid_n = SKID_DEPTH;

cover "release waits for the draining bank"
  edge[0].marker_v & edge[1].marker_v & edge[0].marker_q = edge[1].marker_q & busy & ignore = 0;
