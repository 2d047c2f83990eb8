-- ============================================================================
-- tracker.m : decoder equation tracker and peel protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Broken variants selected by FAULT
--   1  newer-group test ahead of the duplicate test, as first drafted
--   2  claim ignores arrival_busy
--   3  parity ignores the fill lock, as first drafted
--   4  second claim into a peel target, as first drafted
--   5  last beats clear flags of streams they do not own, as first drafted

const
  FAULT    : 0;
  GROUPS   : 2;
  N        : 2;     -- slots and paths of a group, 8 in the design
  JUNK     : GROUPS * N * N;
  DATA_TOP : (1 << (JUNK + 1)) - 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  group_t : 0..GROUPS-1;
  index_t : 0..N-1;
  bank_t  : 0..1;
  half_t  : 0..1;
  data_t  : 0..DATA_TOP;

  state_t : enum { EMPTY, OPEN, SOLVABLE, PEELING, DEAD };
  mode_t  : enum { MODE_NONE, MODE_XOR, MODE_WRITE };
  kind_t  : enum { NOTHING, DATA, ROW_PARITY, DIAG_PARITY };

  entry_t : record
    state        : state_t;
    tag          : group_t;
    members      : array [index_t] of boolean;
    parity_seen  : boolean;
    arrival_busy : boolean;
    peel_target  : boolean;
    lock         : boolean;
    claim        : index_t;
    peel_mode    : mode_t;
    data         : array [half_t] of data_t;
  end;

  arrival_t : record
    active  : boolean;
    mode    : array [bank_t] of mode_t;
    context : array [bank_t] of index_t;
    operand : data_t;
    damaged : boolean;
  end;

  peel_t : record
    active  : boolean;
    bank    : bank_t;
    context : index_t;
  end;

  held_t : record
    kind    : kind_t;
    group   : group_t;
    index   : index_t;
    path    : index_t;
    damaged : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  entries      : array [bank_t] of array [index_t] of entry_t;
  arrival      : arrival_t;
  peel         : peel_t;
  held         : held_t;
  channel_open : boolean;
  damage_left  : boolean;
  delivered    : array [group_t] of array [index_t] of array [index_t] of boolean;

-- ----------------------------------------------------------------------------
-- Code geometry
-- ----------------------------------------------------------------------------

function diagonal_of(s : index_t; p : index_t) : index_t;
begin
  return (s + N - p) % N;
end;

-- slot of the member on path p of context c in bank b
function member_slot(b : bank_t; c : index_t; p : index_t) : index_t;
begin
  if b = 0 then
    return c;
  else
    return (c + p) % N;
  end;
end;

-- context of packet (s, p) in bank b
function data_context(b : bank_t; s : index_t; p : index_t) : index_t;
begin
  if b = 0 then
    return s;
  else
    return diagonal_of(s, p);
  end;
end;

-- context in the other bank of the member on path p of context c
function other_context(b : bank_t; c : index_t; p : index_t) : index_t;
begin
  return data_context(1 - b, member_slot(b, c, p), p);
end;

function packet_bit(g : group_t; s : index_t; p : index_t) : data_t;
begin
  return 1 << (g * N * N + s * N + p);
end;

function parity_bits(g : group_t; b : bank_t; c : index_t) : data_t;
var value : data_t;
begin
  value := 0;
  for p : index_t do
    value := value ^ packet_bit(g, member_slot(b, c, p), p);
  end;
  return value;
end;

-- bits of a value that belong to no packet of group g
function foreign_bits(value : data_t; g : group_t) : data_t;
begin
  return value ^ ((value >> (g * N * N)) % (1 << (N * N))) << (g * N * N);
end;

-- ----------------------------------------------------------------------------
-- Entry predicates
-- ----------------------------------------------------------------------------

function holds(b : bank_t; c : index_t; g : group_t) : boolean;
begin
  return entries[b][c].state != EMPTY & entries[b][c].tag = g;
end;

function holds_newer(b : bank_t; c : index_t; g : group_t) : boolean;
begin
  return entries[b][c].state != EMPTY & entries[b][c].tag > g;
end;

function holds_older(b : bank_t; c : index_t; g : group_t) : boolean;
begin
  return entries[b][c].state != EMPTY & entries[b][c].tag < g;
end;

function protected(b : bank_t; c : index_t) : boolean;
begin
  return entries[b][c].state = SOLVABLE | entries[b][c].state = PEELING
       | entries[b][c].peel_target | entries[b][c].lock
       | entries[b][c].arrival_busy;
end;

-- context that a newcomer of group g abandons and retags
function replaceable(b : bank_t; c : index_t; g : group_t) : boolean;
begin
  return entries[b][c].state = EMPTY
       | (entries[b][c].state = DEAD & entries[b][c].tag != g)
       | (entries[b][c].state = OPEN & entries[b][c].tag < g);
end;

function missing_count(b : bank_t; c : index_t) : 0..N;
var count : 0..N;
begin
  count := 0;
  for p : index_t do
    if !entries[b][c].members[p] then
      count := count + 1;
    end;
  end;
  return count;
end;

function missing_path(b : bank_t; c : index_t) : index_t;
begin
  for p : index_t do
    if !entries[b][c].members[p] then
      return p;
    end;
  end;
  error "no missing member";
end;

function complete(b : bank_t; c : index_t) : boolean;
begin
  return entries[b][c].parity_seen & missing_count(b, c) = 0;
end;

-- ----------------------------------------------------------------------------
-- Entry and stream updates
-- ----------------------------------------------------------------------------

procedure retag(b : bank_t; c : index_t; g : group_t);
begin
  assert !protected(b, c) "retag of a protected context";
  alias e : entries[b][c] do
    cover "older open equation abandoned" e.state = OPEN;
    cover "dead context of another group retagged" e.state = DEAD;
    e.state       := OPEN;
    e.tag         := g;
    e.parity_seen := false;
    for p : index_t do
      e.members[p] := false;
    end;
    undefine e.claim;
    undefine e.peel_mode;
  end;
end;

procedure apply(b : bank_t; c : index_t; mode : mode_t; h : half_t; operand : data_t);
begin
  if mode = MODE_XOR then
    entries[b][c].data[h] := entries[b][c].data[h] ^ operand;
  elsif mode = MODE_WRITE then
    entries[b][c].data[h] := operand;
  end;
end;

procedure deliver(g : group_t; s : index_t; p : index_t);
begin
  assert !delivered[g][s][p] "packet delivered twice";
  delivered[g][s][p] := true;
end;

procedure start_stream(operand : data_t; damaged : boolean);
begin
  arrival.active  := true;
  arrival.operand := operand;
  arrival.damaged := damaged;
  for b : bank_t do
    if arrival.mode[b] != MODE_NONE then
      apply(b, arrival.context[b], arrival.mode[b], 0, operand);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Data arrival
-- ----------------------------------------------------------------------------

function data_duplicate(g : group_t; s : index_t; p : index_t) : boolean;
begin
  return exists b : bank_t do
    holds(b, data_context(b, s, p), g)
    & entries[b][data_context(b, s, p)].members[p]
  end;
end;

function data_stale(g : group_t; s : index_t; p : index_t) : boolean;
begin
  return exists b : bank_t do holds_newer(b, data_context(b, s, p), g) end;
end;

function context_blocks_data(b : bank_t; c : index_t; g : group_t) : boolean;
begin
  return entries[b][c].lock | (protected(b, c) & !holds(b, c, g));
end;

function data_waits(g : group_t; s : index_t; p : index_t) : boolean;
var c : index_t;
begin
  if data_duplicate(g, s, p) then
    return false;
  end;
  if data_stale(g, s, p) then
    return exists b : bank_t do
      !holds_newer(b, data_context(b, s, p), g) & protected(b, data_context(b, s, p))
    end;
  end;
  return exists b : bank_t do
    context_blocks_data(b, data_context(b, s, p), g)
  end;
end;

procedure forward_stale(g : group_t; s : index_t; p : index_t; damaged : boolean);
var c : index_t; newer : 0..2;
begin
  newer := 0;
  for b : bank_t do
    c := data_context(b, s, p);
    arrival.context[b] := c;
    arrival.mode[b]    := MODE_NONE;
    if holds_newer(b, c, g) then
      newer := newer + 1;
    else
      assert !protected(b, c) "stale over protected";
      if !holds(b, c, g) then
        retag(b, c, g);
      end;
      entries[b][c].state := DEAD;
      entries[b][c].members[p] := true;
    end;
  end;
  cover "data skips one newer context" newer = 1;
  cover "data forwarded past the window" newer = 2;
  if newer < 2 then
    deliver(g, s, p);
  end;
  start_stream(packet_bit(g, s, p), damaged);
end;

procedure decide_data(g : group_t; s : index_t; p : index_t; damaged : boolean);
var c : index_t;
begin
  -- stale ahead of duplicate, as first drafted
  if FAULT = 1 & data_stale(g, s, p) then
    forward_stale(g, s, p, damaged);
    return;
  end;

  -- duplicate
  if data_duplicate(g, s, p) then
    return;
  end;

  -- newer group
  if data_stale(g, s, p) then
    assert !data_waits(g, s, p) "stale decided while waiting";
    forward_stale(g, s, p, damaged);
    return;
  end;

  assert !data_waits(g, s, p) "data decision taken while it must wait";

  -- stream per context
  for b : bank_t do
    c := data_context(b, s, p);
    arrival.context[b] := c;
    if holds(b, c, g) & entries[b][c].state = OPEN then
      cover "arrival joins a peel target" entries[b][c].peel_target;
      arrival.mode[b] := MODE_XOR;
      entries[b][c].members[p]   := true;
      entries[b][c].arrival_busy := true;
    elsif holds(b, c, g) & entries[b][c].state = DEAD then
      arrival.mode[b] := MODE_NONE;
      entries[b][c].members[p] := true;
    elsif replaceable(b, c, g) then
      retag(b, c, g);
      arrival.mode[b] := MODE_WRITE;
      entries[b][c].members[p]   := true;
      entries[b][c].lock         := true;
      entries[b][c].arrival_busy := true;
    else
      error "data arrival meets an unexpected context state";
    end;
  end;

  deliver(g, s, p);
  start_stream(packet_bit(g, s, p), damaged);
end;

-- ----------------------------------------------------------------------------
-- Parity arrival
-- ----------------------------------------------------------------------------

function parity_dropped(b : bank_t; c : index_t; g : group_t) : boolean;
begin
  return holds_newer(b, c, g)
       | (holds(b, c, g) & entries[b][c].parity_seen)
       | (holds(b, c, g) & entries[b][c].state = DEAD);
end;

function parity_waits(b : bank_t; c : index_t; g : group_t) : boolean;
begin
  if parity_dropped(b, c, g) then
    return false;
  end;
  if entries[b][c].lock & FAULT != 3 then
    return true;
  end;
  return protected(b, c) & holds_older(b, c, g);
end;

procedure decide_parity(b : bank_t; c : index_t; g : group_t; damaged : boolean);
begin
  if parity_dropped(b, c, g) then
    return;
  end;

  assert !parity_waits(b, c, g) "parity decision taken while it must wait";

  arrival.context[b]     := c;
  arrival.mode[1 - b]    := MODE_NONE;
  undefine arrival.context[1 - b];

  if holds(b, c, g) & entries[b][c].state = OPEN then
    arrival.mode[b] := MODE_XOR;
  elsif replaceable(b, c, g) then
    retag(b, c, g);
    arrival.mode[b] := MODE_WRITE;
    entries[b][c].lock := true;
  else
    error "parity arrival meets an unexpected context state";
  end;

  entries[b][c].parity_seen  := true;
  entries[b][c].arrival_busy := true;
  start_stream(parity_bits(g, b, c), damaged);
end;

-- ----------------------------------------------------------------------------
-- Claim of a solvable equation
-- ----------------------------------------------------------------------------

function claim_shape(b : bank_t; c : index_t) : boolean;
begin
  return entries[b][c].state = OPEN & entries[b][c].parity_seen
       & (!entries[b][c].arrival_busy | FAULT = 2)
       & !entries[b][c].lock & !entries[b][c].peel_target
       & missing_count(b, c) = 1;
end;

function claim_ready(b : bank_t; c : index_t) : boolean;
var g : group_t; co : index_t;
begin
  if !claim_shape(b, c) then
    return false;
  end;
  g  := entries[b][c].tag;
  co := other_context(b, c, missing_path(b, c));
  if holds(1 - b, co, g) then
    return !entries[1 - b][co].lock
         & (!entries[1 - b][co].peel_target | FAULT = 4);
  end;
  if holds_newer(1 - b, co, g) then
    return true;
  end;
  return !protected(1 - b, co);
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for b : bank_t do
    for c : index_t do
      alias e : entries[b][c] do
        e.state        := EMPTY;
        e.parity_seen  := false;
        e.arrival_busy := false;
        e.peel_target  := false;
        e.lock         := false;
        undefine e.tag;
        undefine e.claim;
        undefine e.peel_mode;
        for p : index_t do
          e.members[p] := false;
        end;
        for h : half_t do
          e.data[h] := 1 << JUNK;
        end;
      end;
    end;
  end;

  arrival.active := false;
  undefine arrival.mode;
  undefine arrival.context;
  undefine arrival.operand;
  undefine arrival.damaged;

  peel.active := false;
  undefine peel.bank;
  undefine peel.context;

  held.kind := NOTHING;
  undefine held.group;
  undefine held.index;
  undefine held.path;
  undefine held.damaged;

  channel_open := true;
  damage_left  := true;
  for g : group_t do
    for s : index_t do
      for p : index_t do
        delivered[g][s][p] := false;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Channel
-- ----------------------------------------------------------------------------

-- Any packet may come at any time and any number of times, and at most one
-- copy in a run has a framing error.
function input_free(damaged : boolean) : boolean;
begin
  return channel_open & held.kind = NOTHING & !arrival.active
       & (!damaged | damage_left);
end;

procedure take(kind : kind_t; g : group_t; i : index_t; p : index_t; damaged : boolean; waits : boolean);
begin
  if damaged then
    damage_left := false;
  end;
  if waits then
    held.kind    := kind;
    held.group   := g;
    held.index   := i;
    held.path    := p;
    held.damaged := damaged;
  elsif kind = DATA then
    decide_data(g, i, p, damaged);
  elsif kind = ROW_PARITY then
    decide_parity(0, i, g, damaged);
  else
    decide_parity(1, i, g, damaged);
  end;
end;

ruleset g : group_t; s : index_t; p : index_t; damaged : boolean do
  rule "data arrives"
    input_free(damaged)
  ==>
  begin
    take(DATA, g, s, p, damaged, data_waits(g, s, p));
  end;
endruleset;

ruleset g : group_t; c : index_t; damaged : boolean do
  rule "row parity arrives"
    input_free(damaged)
  ==>
  begin
    take(ROW_PARITY, g, c, 0, damaged, parity_waits(0, c, g));
  end;

  rule "diagonal parity arrives"
    input_free(damaged)
  ==>
  begin
    take(DIAG_PARITY, g, c, 0, damaged, parity_waits(1, c, g));
  end;
endruleset;

rule "channel closes"
  channel_open
==>
begin
  channel_open := false;
end;

-- ----------------------------------------------------------------------------
-- Held packet retry
-- ----------------------------------------------------------------------------

function held_ready() : boolean;
begin
  if held.kind = NOTHING | arrival.active then
    return false;
  elsif held.kind = DATA then
    return !data_waits(held.group, held.index, held.path);
  elsif held.kind = ROW_PARITY then
    return !parity_waits(0, held.index, held.group);
  else
    return !parity_waits(1, held.index, held.group);
  end;
end;

rule "held packet decided"
  held_ready()
==>
begin
  cover "data packet waited" held.kind = DATA;
  cover "parity packet waited" held.kind != DATA;
  if held.kind = DATA then
    decide_data(held.group, held.index, held.path, held.damaged);
  elsif held.kind = ROW_PARITY then
    decide_parity(0, held.index, held.group, held.damaged);
  else
    decide_parity(1, held.index, held.group, held.damaged);
  end;
  held.kind := NOTHING;
  undefine held.group;
  undefine held.index;
  undefine held.path;
  undefine held.damaged;
end;

-- ----------------------------------------------------------------------------
-- Arrival last beat
-- ----------------------------------------------------------------------------

-- A framing error is known only at the last beat, after the stream has been
-- accumulated, so every context it reached is poisoned.
rule "arrival last beat"
  arrival.active
==>
begin
  for b : bank_t do
    if FAULT = 5 & arrival.mode[b] = MODE_NONE
       & !isundefined(arrival.context[b]) then
      entries[b][arrival.context[b]].arrival_busy := false;
      entries[b][arrival.context[b]].lock         := false;
    end;
    if arrival.mode[b] != MODE_NONE then
      apply(b, arrival.context[b], arrival.mode[b], 1, arrival.operand);
      alias e : entries[b][arrival.context[b]] do
        e.arrival_busy := false;
        if arrival.mode[b] = MODE_WRITE | FAULT = 3 then
          e.lock := false;
        end;
        if arrival.damaged then
          e.state := DEAD;
        end;
      end;
    end;
  end;
  cover "damaged copy poisons its contexts" arrival.damaged;
  arrival.active := false;
  undefine arrival.mode;
  undefine arrival.context;
  undefine arrival.operand;
  undefine arrival.damaged;
end;

-- ----------------------------------------------------------------------------
-- Claim
-- ----------------------------------------------------------------------------

ruleset b : bank_t; c : index_t do
  rule "equation becomes solvable"
    claim_ready(b, c)
  ==>
  var g : group_t; m : index_t; co : index_t; o : bank_t;
  begin
    g  := entries[b][c].tag;
    m  := missing_path(b, c);
    o  := 1 - b;
    co := other_context(b, c, m);

    entries[b][c].state      := SOLVABLE;
    entries[b][c].claim      := m;
    entries[b][c].members[m] := true;

    alias other : entries[o][co] do
      if holds(o, co, g) & other.state = OPEN then
        assert !other.members[m] "claimed packet already present in its other equation";
        other.members[m]  := true;
        other.peel_target := true;
        entries[b][c].peel_mode := MODE_XOR;
      elsif holds(o, co, g) & other.state = DEAD then
        other.members[m] := true;
        entries[b][c].peel_mode := MODE_NONE;
        cover "peel into a dead equation" true;
      elsif holds_newer(o, co, g) then
        entries[b][c].peel_mode := MODE_NONE;
        cover "peel past a newer group" true;
      elsif replaceable(o, co, g) then
        retag(o, co, g);
        other.members[m]  := true;
        other.lock        := true;
        other.peel_target := true;
        entries[b][c].peel_mode := MODE_WRITE;
      else
        error "claim meets an unexpected state in the other equation";
      end;
    end;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Peel, one at a time
-- ----------------------------------------------------------------------------

procedure peel_half(h : half_t);
var b : bank_t; c : index_t; m : index_t; value : data_t;
begin
  b := peel.bank;
  c := peel.context;
  m := entries[b][c].claim;
  value := entries[b][c].data[h];
  assert value = packet_bit(entries[b][c].tag, member_slot(b, c, m), m)
    "recovered packet differs from the original";
  apply(1 - b, other_context(b, c, m), entries[b][c].peel_mode, h, value);
end;

ruleset b : bank_t; c : index_t do
  rule "peel first beat"
    !peel.active & entries[b][c].state = SOLVABLE
  ==>
  begin
    cover "peel xor stream" entries[b][c].peel_mode = MODE_XOR;
    cover "peel write stream" entries[b][c].peel_mode = MODE_WRITE;
    peel.active  := true;
    peel.bank    := b;
    peel.context := c;
    entries[b][c].state := PEELING;
    peel_half(0);
  end;
endruleset;

rule "peel last beat"
  peel.active
==>
var b : bank_t; c : index_t; m : index_t; co : index_t;
begin
  b  := peel.bank;
  c  := peel.context;
  m  := entries[b][c].claim;
  co := other_context(b, c, m);
  peel_half(1);
  deliver(entries[b][c].tag, member_slot(b, c, m), m);

  if entries[b][c].peel_mode != MODE_NONE | FAULT = 5 then
    entries[1 - b][co].peel_target := false;
    entries[1 - b][co].lock        := false;
    cover "peel cascades" claim_shape(1 - b, co);
  end;

  entries[b][c].state := OPEN;
  undefine entries[b][c].claim;
  undefine entries[b][c].peel_mode;

  peel.active := false;
  undefine peel.bank;
  undefine peel.context;
end;

-- ----------------------------------------------------------------------------
-- Quiescence
-- ----------------------------------------------------------------------------

-- Enabled only when no work is left, so that a state with no enabled rule is
-- a deadlock.
rule "quiet"
  held.kind = NOTHING & !arrival.active & !peel.active
  & forall b : bank_t do forall c : index_t do
      entries[b][c].state != SOLVABLE & entries[b][c].state != PEELING
      & !entries[b][c].lock & !entries[b][c].peel_target
      & !entries[b][c].arrival_busy & !claim_shape(b, c)
    end end
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "accumulator holds one group"
  forall b : bank_t do forall c : index_t do forall h : half_t do
    entries[b][c].state = EMPTY | entries[b][c].lock | entries[b][c].state = DEAD
    | foreign_bits(entries[b][c].data[h], entries[b][c].tag) = 0
  end end end;

function expected_data(b : bank_t; c : index_t) : data_t;
var value : data_t; g : group_t;
begin
  g := entries[b][c].tag;
  if entries[b][c].state = SOLVABLE | entries[b][c].state = PEELING then
    return packet_bit(g, member_slot(b, c, entries[b][c].claim), entries[b][c].claim);
  end;
  value := 0;
  if entries[b][c].parity_seen then
    value := parity_bits(g, b, c);
  end;
  for p : index_t do
    if entries[b][c].members[p] then
      value := value ^ packet_bit(g, member_slot(b, c, p), p);
    end;
  end;
  return value;
end;

-- A complete equation keeps the packet it recovered, and nothing reads it.
invariant "accumulator matches its member map"
  forall b : bank_t do forall c : index_t do forall h : half_t do
    entries[b][c].state = EMPTY | entries[b][c].state = DEAD
    | entries[b][c].lock | entries[b][c].arrival_busy
    | entries[b][c].peel_target
    | (entries[b][c].state = OPEN & complete(b, c))
    | entries[b][c].data[h] = expected_data(b, c)
  end end end;
