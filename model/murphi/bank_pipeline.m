-- ============================================================================
-- bank_pipeline.m : bank read-XOR-write pipeline and hazard bypass
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Broken variants selected by FAULT
--   1  bypass entry 1 never compared
--   2  one operand register for all stages, as first drafted
--   3  partner WRITE leaves its command slot free, as first drafted
--   4  XOR issued without its write slot

const
  FAULT       : 0;
  WORDS       : 2;
  OPERATIONS  : 4;     -- requests in one run
  BYPASS      : 6;
  TABLE       : 8;     -- reservation table depth in cycles
  PARTNER     : 4;     -- partner op issues this many cycles after the peel beat
  WAIT_LIMIT  : 12;    -- above the longest wait reached, 8 cycles
  DATA_TOP    : (1 << (OPERATIONS + WORDS)) - 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  word_t    : 0..WORDS-1;
  id_t      : 0..OPERATIONS-1;
  data_t    : 0..DATA_TOP;
  slot_t    : 0..TABLE-1;
  entry_t   : 1..BYPASS-1;          -- entry 0 is the B3 result register
  booking_t : 0..PARTNER-1;

  op_t      : enum { READ, XOR, WRITE };
  request_t : enum { IDLE, WANT_READ, WANT_XOR, WANT_WRITE,
                     BOOK_XOR, BOOK_WRITE };

  stage_t : record
    valid    : boolean;
    op       : op_t;
    word     : word_t;
    operand  : data_t;
    expected : data_t;
    result   : data_t;
  end;

  bypass_t : record
    valid : boolean;
    word  : word_t;
    data  : data_t;
  end;

  pending_t : record
    kind : request_t;
    word : word_t;
    id   : id_t;
    wait : 0..WAIT_LIMIT;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- command path and bank stages
  slice_in    : stage_t;
  b0          : stage_t;
  b1          : stage_t;
  b2          : stage_t;
  b3          : stage_t;
  operand_reg : data_t;

  -- macro and bypass
  memory      : array [word_t] of data_t;
  read_out    : data_t;
  read_data   : data_t;
  bypass      : array [entry_t] of bypass_t;

  -- arbiter
  reserved    : array [slot_t] of boolean;
  booked      : array [booking_t] of pending_t;
  arrival_req : pending_t;
  peel_req    : pending_t;

  -- run bookkeeping
  golden      : array [word_t] of data_t;
  requested   : 0..OPERATIONS;
  stopped     : boolean;

-- ----------------------------------------------------------------------------
-- Stage and table functions
-- ----------------------------------------------------------------------------

function reads(s : stage_t) : boolean;
begin
  return s.valid & s.op != WRITE;
end;

function writes(s : stage_t) : boolean;
begin
  return s.valid & s.op != READ;
end;

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.op;
  undefine s.word;
  undefine s.operand;
  undefine s.expected;
  undefine s.result;
end;

procedure clear_pending(var p : pending_t);
begin
  p.kind := IDLE;
  undefine p.word;
  undefine p.id;
  undefine p.wait;
end;

function drained() : boolean;
begin
  return !slice_in.valid & !b0.valid & !b1.valid & !b2.valid & !b3.valid
       & arrival_req.kind = IDLE & peel_req.kind = IDLE
       & forall k : booking_t do booked[k].kind = IDLE end;
end;

function direct_op(kind : request_t) : op_t;
begin
  if kind = WANT_READ then
    return READ;
  elsif kind = WANT_XOR | kind = BOOK_XOR then
    return XOR;
  else
    return WRITE;
  end;
end;

-- SRAM slots of an op issued now: read at slot 0, write at slot 3
function direct_free(op : op_t) : boolean;
begin
  if op = READ then
    return !reserved[0];
  elsif op = XOR then
    return !reserved[0] & (!reserved[3] | FAULT = 4);
  else
    return !reserved[3];
  end;
end;

procedure reserve_direct(op : op_t);
begin
  if op != WRITE then
    reserved[0] := true;
  end;
  if op != READ then
    reserved[3] := true;
  end;
end;

-- A partner op holds the bank's command slot in its issue cycle, so it
-- reserves slot 4 even as a WRITE that never reads.
function booking_free(op : op_t) : boolean;
begin
  if op = WRITE & FAULT = 3 then
    return !reserved[PARTNER + 3];
  end;
  return !reserved[PARTNER] & !reserved[PARTNER + 3];
end;

procedure reserve_booking(op : op_t);
begin
  if op = XOR | FAULT != 3 then
    reserved[PARTNER] := true;
  end;
  reserved[PARTNER + 3] := true;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  clear_stage(slice_in);
  clear_stage(b0);
  clear_stage(b1);
  clear_stage(b2);
  clear_stage(b3);
  undefine operand_reg;

  for w : word_t do
    memory[w] := 1 << (OPERATIONS + w);
    golden[w] := memory[w];
  end;
  undefine read_out;
  undefine read_data;
  for e : entry_t do
    bypass[e].valid := false;
    undefine bypass[e].word;
    undefine bypass[e].data;
  end;

  for s : slot_t do
    reserved[s] := false;
  end;
  for k : booking_t do
    clear_pending(booked[k]);
  end;
  clear_pending(arrival_req);
  clear_pending(peel_req);

  requested   := 0;
  stopped     := false;
end;

-- ----------------------------------------------------------------------------
-- Requests
-- ----------------------------------------------------------------------------

-- Arrivals XOR or WRITE. A peel beat READs in its solved bank or books the
-- partner op in the other bank.
function offer_valid(kind : request_t; w : word_t; arrival : boolean) : boolean;
begin
  if kind = IDLE then
    return w = 0;
  elsif arrival then
    return kind = WANT_XOR | kind = WANT_WRITE;
  else
    return kind = WANT_READ | kind = BOOK_XOR | kind = BOOK_WRITE;
  end;
end;

function offers_fit(arrival_kind : request_t; peel_kind : request_t) : boolean;
var count : 0..2;
begin
  count := 0;
  if arrival_kind != IDLE then
    if arrival_req.kind != IDLE then
      return false;
    end;
    count := count + 1;
  end;
  if peel_kind != IDLE then
    if peel_req.kind != IDLE then
      return false;
    end;
    count := count + 1;
  end;
  return count = 0 | (!stopped & requested + count <= OPERATIONS);
end;

procedure accept(var p : pending_t; kind : request_t; w : word_t);
begin
  if kind != IDLE then
    p.kind := kind;
    p.word := w;
    p.id   := requested;
    p.wait := 0;
    requested := requested + 1;
  end;
end;

rule "requests stop"
  !stopped
==>
begin
  stopped := true;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure issue(var s : stage_t; op : op_t; w : word_t; id : id_t);
begin
  s.valid := true;
  s.op    := op;
  s.word  := w;
  undefine s.result;
  if op = READ then
    undefine s.operand;
  else
    s.operand := 1 << id;
  end;
  if op = XOR then
    golden[w] := golden[w] ^ s.operand;
  elsif op = WRITE then
    golden[w] := s.operand;
  end;
  s.expected := golden[w];
end;

ruleset arrival_kind : request_t; arrival_word : word_t;
        peel_kind : request_t; peel_word : word_t do
rule "cycle"
  !(stopped & drained())
  & offer_valid(arrival_kind, arrival_word, true)
  & offer_valid(peel_kind, peel_word, false)
  & offers_fit(arrival_kind, peel_kind)
==>
var
  command    : stage_t;
  selected   : data_t;
  found      : boolean;
  booking    : pending_t;
  next_entry : bypass_t;
  next_b3    : stage_t;
  write_now  : boolean;
  taken      : boolean;
begin
  -- new requests
  accept(peel_req, peel_kind, peel_word);
  accept(arrival_req, arrival_kind, arrival_word);

  -- arbitration, peels ahead of arrivals
  clear_stage(command);
  clear_pending(booking);
  taken := false;
  if booked[0].kind != IDLE then
    issue(command, direct_op(booked[0].kind), booked[0].word, booked[0].id);
    cover "partner op issues" true;
  end;
  if peel_req.kind = WANT_READ & direct_free(READ) then
    assert !command.valid "two commands for one bank in one cycle";
    issue(command, READ, peel_req.word, peel_req.id);
    reserve_direct(READ);
    clear_pending(peel_req);
    taken := true;
  elsif (peel_req.kind = BOOK_XOR | peel_req.kind = BOOK_WRITE)
        & booking_free(direct_op(peel_req.kind)) then
    booking := peel_req;
    undefine booking.wait;
    reserve_booking(direct_op(peel_req.kind));
    clear_pending(peel_req);
  end;
  if arrival_req.kind != IDLE & !taken
     & direct_free(direct_op(arrival_req.kind)) then
    assert !command.valid "two commands for one bank in one cycle";
    issue(command, direct_op(arrival_req.kind), arrival_req.word, arrival_req.id);
    reserve_direct(direct_op(arrival_req.kind));
    clear_pending(arrival_req);
  end;
  cover "arrival stalls on the table" arrival_req.kind != IDLE & !taken;

  -- B3 result and SRAM port
  write_now := writes(b3);
  assert !(write_now & reads(b0)) "single-port SRAM used twice in one cycle";
  if b3.valid then
    assert b3.result = b3.expected "bank result differs from issue order";
  end;

  -- B2 hazard compare, newest entry first
  clear_stage(next_b3);
  if b2.valid then
    next_b3 := b2;
    if FAULT = 2 & b2.op != READ then
      next_b3.operand := operand_reg;
    end;
    if b2.op = WRITE then
      next_b3.result := next_b3.operand;
    else
      found := false;
      if write_now & b3.word = b2.word then
        selected := b3.result;
        found := true;
      end;
      for e : entry_t do
        if !found & bypass[e].valid & !(e = 1 & FAULT = 1) then
          if bypass[e].word = b2.word then
            selected := bypass[e].data;
            found := true;
          end;
        end;
      end;
      if !found then
        selected := read_data;
      end;
      cover "bypass supplies a value the SRAM read missed" selected != read_data;
      cover "entry 1 supplies the value"
        !(write_now & b3.word = b2.word) & bypass[1].valid
        & bypass[1].word = b2.word & FAULT != 1;
      if b2.op = READ then
        next_b3.result := selected;
      else
        next_b3.result := selected ^ next_b3.operand;
      end;
    end;
  end;

  -- bypass shift
  if write_now then
    next_entry.valid := true;
    next_entry.word  := b3.word;
    next_entry.data  := b3.result;
  else
    next_entry.valid := false;
    undefine next_entry.word;
    undefine next_entry.data;
  end;
  for e := BYPASS-1 to 2 by -1 do
    bypass[e] := bypass[e - 1];
  end;
  bypass[1] := next_entry;

  -- SRAM write at the end of B3, read data registered in B1
  if write_now then
    memory[b3.word] := b3.result;
  end;
  if reads(b1) then
    read_data := read_out;
  else
    undefine read_data;
  end;
  if reads(b0) then
    read_out := memory[b0.word];
  else
    undefine read_out;
  end;

  -- The single operand register of the faulty variant is loaded at the end of
  -- the slice input cycle, as the staged one is.
  if FAULT = 2 & writes(slice_in) then
    operand_reg := slice_in.operand;
  end;

  -- stage shift
  b3 := next_b3;
  b2 := b1;
  b1 := b0;
  b0 := slice_in;
  slice_in := command;

  -- reservation table and bookings
  for s : slot_t do
    if s < TABLE - 1 then
      reserved[s] := reserved[s + 1];
    else
      reserved[s] := false;
    end;
  end;
  for k : booking_t do
    if k < PARTNER - 1 then
      booked[k] := booked[k + 1];
    else
      booked[k] := booking;
    end;
  end;

  -- request waits
  if peel_req.kind != IDLE then
    assert peel_req.wait < WAIT_LIMIT "peel request never issues";
    peel_req.wait := peel_req.wait + 1;
  end;
  if arrival_req.kind != IDLE then
    assert arrival_req.wait < WAIT_LIMIT "arrival request never issues";
    arrival_req.wait := arrival_req.wait + 1;
  end;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- End of run
-- ----------------------------------------------------------------------------

rule "quiet"
  stopped & drained()
==>
begin
end;

invariant "every word ends as issued"
  !(stopped & drained())
  | forall w : word_t do memory[w] = golden[w] end;
