-- rxc_lane window, slots and release, one event at a time

const
  SENDERS: 2;
  WINDOW: 4;            -- stands for 16
  MODULUS: 16;          -- stands for 2^32
  TAGS: 8;              -- sequence[2:0] stands for sequence[6:0]
  SLOTS: 5;
  RESERVE: 2;           -- out-of-order fragments hold at most SLOTS - RESERVE
  HOLD_LEVEL: 1;        -- in_hold is high at this many free slots or fewer
  HOLD_LATE: 1;         -- headers that still arrive after in_hold rises
  QUEUE: SLOTS;         -- release queue, head is the run being walked
  FLUSH_JUMP: 2;        -- new E less the old one
  PENDING: 2;           -- headers holding a slot, window verdict still to come

  -- design rules, each can be switched off to show its hazard
  FLUSH_WAITS: true;    -- new E only after the runs queued before the flush
  LOOKUP_KEPT: true;    -- tag lookup ignores slots still waiting for a verdict

type
  sender_t: scalarset(SENDERS);
  slot_t: scalarset(SLOTS);
  seq_t: 0..MODULUS-1;
  offset_t: 0..WINDOW-1;
  length_t: 1..WINDOW;
  slot_count_t: 0..SLOTS;

  -- Taken: header seen, verdict pending. Buffered: kept out of order.
  -- Released: in a run on the release queue.
  slot_state_t: enum { Free, Taken, Buffered, Released };

  -- Every sequence number is held as its distance from its sender's E.
  -- The lane compares numbers of one sender only, modulo 2^32 or by tag,
  -- so shifting all of them together changes nothing it can see.
  slot_r: record
    state: slot_state_t;
    sender: sender_t;
    seq: seq_t;           -- its low bits are the tag
    complete: boolean;
    bad: boolean;
  end;

  run_r: record
    sender: sender_t;
    first: seq_t;
    length: length_t;
  end;

  -- Drain: new fragments only fill a gap, until the lane is empty
  phase_t: enum { Traffic, Drain };

var
  slots: array [slot_t] of slot_r;
  bitmaps: array [sender_t] of array [offset_t] of boolean;
  queue: array [0..QUEUE-1] of run_r;
  queued: 0..QUEUE;
  pending: array [0..PENDING-1] of slot_t;
  pendings: 0..PENDING;

  -- ingress
  open: boolean;
  open_slot: slot_t;
  late: 0..HOLD_LATE;

  -- flush register
  flushing: boolean;
  flush_sender: sender_t;
  flush_seq: seq_t;
  barrier: 0..QUEUE;

  -- reference: next sequence to leave each sender
  next_out: array [sender_t] of seq_t;
  jump: boolean;
  jump_sender: sender_t;
  jump_from: seq_t;
  jump_to: seq_t;

  phase: phase_t;

-- helpers

function kept(i: slot_t): boolean;
begin
  return slots[i].state = Buffered
       | slots[i].state = Released
       | (!LOOKUP_KEPT & slots[i].state = Taken);
end;

function matches(i: slot_t; s: sender_t; q: seq_t): boolean;
begin
  return kept(i) & slots[i].sender = s & slots[i].seq % TAGS = q % TAGS;
end;

function hits(s: sender_t; q: seq_t): slot_count_t;
var n: slot_count_t;
begin
  n := 0;
  for i: slot_t do
    if matches(i, s, q) then
      n := n + 1;
    end;
  end;
  return n;
end;

function found(s: sender_t; q: seq_t): slot_t;
var j: slot_t;
begin
  for i: slot_t do
    if matches(i, s, q) then
      j := i;
    end;
  end;
  return j;
end;

function count_state(t: slot_state_t): slot_count_t;
var n: slot_count_t;
begin
  n := 0;
  for i: slot_t do
    if slots[i].state = t then
      n := n + 1;
    end;
  end;
  return n;
end;

function queued_length(): 0..QUEUE*WINDOW;
var n: 0..QUEUE*WINDOW;
begin
  n := 0;
  for k: 0..QUEUE-1 do
    if k < queued then
      n := n + queue[k].length;
    end;
  end;
  return n;
end;

function first_free(): slot_t;
var j: slot_t;
begin
  for i: slot_t do
    if slots[i].state = Free then
      j := i;
    end;
  end;
  return j;
end;

function hold(): boolean;
begin
  return count_state(Free) <= HOLD_LEVEL;
end;

function is_flushing(s: sender_t): boolean;
begin
  return flushing & flush_sender = s;
end;

-- sender s waits for its fragment at E
function has_gap(s: sender_t): boolean;
begin
  return exists k: offset_t do bitmaps[s][k] end;
end;

function can_take_header(): boolean;
begin
  return pendings < PENDING & (!hold() | late < HOLD_LATE);
end;

-- in_hold falls once enough slots are free again
procedure settle();
begin
  if !hold() then
    late := 0;
  end;
end;

-- Remaining beats of a fragment whose slot is freed are discarded.
procedure free_slot(i: slot_t);
begin
  slots[i].state := Free;
  undefine slots[i].sender;
  undefine slots[i].seq;
  undefine slots[i].complete;
  undefine slots[i].bad;
  if open & open_slot = i then
    open := false;
    undefine open_slot;
  end;
end;

procedure leave(s: sender_t; q: seq_t);
begin
  if q != next_out[s] then
    error "fragment leaves out of sequence order";
  end;
  next_out[s] := (q + 1) % MODULUS;
  if jump & jump_sender = s & next_out[s] = jump_from then
    next_out[s] := jump_to;
    jump := false;
    undefine jump_sender;
    undefine jump_from;
    undefine jump_to;
  end;
end;

-- E of sender s moves up by c
procedure shift(s: sender_t; c: seq_t);
begin
  for j: slot_t do
    if slots[j].state != Free & slots[j].sender = s then
      slots[j].seq := (slots[j].seq + MODULUS - c) % MODULUS;
    end;
  end;
  for k: 0..QUEUE-1 do
    if k < queued & queue[k].sender = s then
      queue[k].first := (queue[k].first + MODULUS - c) % MODULUS;
    end;
  end;
  next_out[s] := (next_out[s] + MODULUS - c) % MODULUS;
  if jump & jump_sender = s then
    jump_from := (jump_from + MODULUS - c) % MODULUS;
    jump_to := (jump_to + MODULUS - c) % MODULUS;
  end;
  if flushing & flush_sender = s then
    flush_seq := (flush_seq + MODULUS - c) % MODULUS;
  end;
end;

-- window advance at d = 0
procedure advance(s: sender_t; i: slot_t);
var length: length_t;
begin
  length := 1;
  while length < WINDOW & bitmaps[s][length] do
    length := length + 1;
  end;

  slots[i].state := Released;
  for j: slot_t do
    if slots[j].state = Buffered & slots[j].sender = s
       & slots[j].seq < length then
      slots[j].state := Released;
    end;
  end;

  for k: offset_t do
    if k + length < WINDOW then
      bitmaps[s][k] := bitmaps[s][k + length];
    else
      bitmaps[s][k] := false;
    end;
  end;

  if queued = QUEUE then
    error "release queue overflows";
  end;
  queue[queued].sender := s;
  queue[queued].first := 0;
  queue[queued].length := length;
  queued := queued + 1;
  shift(s, length);
end;

procedure pop_run();
begin
  for k: 0..QUEUE-2 do
    if k + 1 < queued then
      queue[k] := queue[k + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
  if flushing & barrier > 0 then
    barrier := barrier - 1;
  end;
end;

startstate "reset"
begin
  for i: slot_t do
    slots[i].state := Free;
    undefine slots[i].sender;
    undefine slots[i].seq;
    undefine slots[i].complete;
    undefine slots[i].bad;
  end;
  for s: sender_t do
    for k: offset_t do
      bitmaps[s][k] := false;
    end;
    next_out[s] := 0;
  end;
  undefine queue;
  queued := 0;
  undefine pending;
  pendings := 0;
  open := false;
  undefine open_slot;
  late := 0;
  flushing := false;
  undefine flush_sender;
  undefine flush_seq;
  barrier := 0;
  jump := false;
  undefine jump_sender;
  undefine jump_from;
  undefine jump_to;
  phase := Traffic;
end;

-- ingress: a header arrives, q from E - 1 to E + WINDOW

-- Free slots hold nothing, so taking the first one stands for any.
ruleset s: sender_t; o: 0..WINDOW+1; beats: boolean do
  rule "header"
    can_take_header()
    & count_state(Free) > 0
    & (phase = Traffic | (o = 1 & pendings = 0 & has_gap(s)))
  ==>
  var i: slot_t;
  begin
    i := first_free();

    -- a start of fragment cuts the one still open
    if open then
      slots[open_slot].complete := true;
      slots[open_slot].bad := true;
      open := false;
      undefine open_slot;
    end;

    if hold() then
      late := late + 1;
    end;

    slots[i].state := Taken;
    slots[i].sender := s;
    slots[i].seq := (o + MODULUS - 1) % MODULUS;
    slots[i].complete := !beats;
    slots[i].bad := false;
    pending[pendings] := i;
    pendings := pendings + 1;
    if beats then
      open := true;
      open_slot := i;
    end;
  end;
end;

rule "header finds no free slot"
  can_take_header() & count_state(Free) = 0
==>
begin
  error "header arrives with every slot taken";
end;

rule "last beat"
  open & slots[open_slot].state != Free
==>
begin
  slots[open_slot].complete := true;
  open := false;
  undefine open_slot;
end;

rule "beat for a free slot"
  open & slots[open_slot].state = Free
==>
begin
  error "beat written to a free slot";
end;

-- window tracker, in arrival order

rule "window verdict"
  pendings > 0
==>
var i: slot_t;
    s: sender_t;
    d: seq_t;
begin
  i := pending[0];
  for k: 0..PENDING-2 do
    if k + 1 < pendings then
      pending[k] := pending[k + 1];
    end;
  end;
  pendings := pendings - 1;
  undefine pending[pendings];

  if slots[i].state != Taken then
    error "verdict for a slot that waits for none";
  end;

  s := slots[i].sender;
  d := slots[i].seq;
  if is_flushing(s) then
    free_slot(i);
  elsif d >= WINDOW then
    free_slot(i);
  elsif bitmaps[s][d] then
    free_slot(i);
  elsif d != 0 then
    if count_state(Buffered) >= SLOTS - RESERVE then
      free_slot(i);
    else
      slots[i].state := Buffered;
      bitmaps[s][d] := true;
    end;
  else
    advance(s, i);
  end;
  settle();
end;

-- release engine, head of the queue

rule "tag lookup fails"
  queued > 0 & hits(queue[0].sender, queue[0].first) != 1
==>
begin
  if hits(queue[0].sender, queue[0].first) = 0 then
    error "tag lookup finds no slot";
  else
    error "tag lookup finds two slots";
  end;
end;

rule "release"
  queued > 0
  & hits(queue[0].sender, queue[0].first) = 1
  & slots[found(queue[0].sender, queue[0].first)].complete
==>
var j: slot_t;
    s: sender_t;
    q: seq_t;
begin
  s := queue[0].sender;
  q := queue[0].first;
  j := found(s, q);
  if slots[j].state != Released | slots[j].seq != q then
    error "release reads another fragment";
  end;

  -- a bad slot leaves nothing but still consumes its number
  leave(s, q);
  free_slot(j);

  if queue[0].length = 1 then
    pop_run();
  else
    queue[0].first := (q + 1) % MODULUS;
    queue[0].length := queue[0].length - 1;
  end;
  settle();
end;

-- flush by register write

-- Apply: E takes the new value and every kept slot of the sender is
-- freed. The barrier leaves only its buffered fragments by then.
procedure apply_flush(s: sender_t; n: seq_t);
begin
  for j: slot_t do
    if kept(j) & slots[j].sender = s then
      free_slot(j);
    end;
  end;
  shift(s, n);
end;

-- The clear waits in the window pipeline behind the headers before it.
-- By the apply the sender owns no slot, and its numbers are held relative
-- to E, so one new E stands for all of them.
ruleset s: sender_t do
  rule "flush"
    phase = Traffic & !flushing & !jump & pendings = 0
  ==>
  begin
    for k: offset_t do
      bitmaps[s][k] := false;
    end;

    if next_out[s] = 0 then
      next_out[s] := FLUSH_JUMP;
    else
      jump := true;
      jump_sender := s;
      jump_from := 0;
      jump_to := FLUSH_JUMP;
    end;

    if FLUSH_WAITS then
      flushing := true;
      flush_sender := s;
      flush_seq := FLUSH_JUMP;
      barrier := queued;
    else
      apply_flush(s, FLUSH_JUMP);
    end;
    settle();
  end;
end;

-- The apply too is ordered with the headers in the window pipeline.
rule "flush applies"
  flushing & barrier = 0 & pendings = 0
==>
begin
  apply_flush(flush_sender, flush_seq);
  settle();
  flushing := false;
  undefine flush_sender;
  undefine flush_seq;
end;

-- drain check

rule "stop new traffic"
  phase = Traffic
==>
begin
  phase := Drain;
end;

rule "lane drained"
  phase = Drain & count_state(Free) = SLOTS & !flushing
==>
begin
  phase := Traffic;
end;

-- ownership

function tags_unique(): boolean;
var seen: array [sender_t] of array [0..TAGS-1] of boolean;
begin
  for s: sender_t do
    for t: 0..TAGS-1 do
      seen[s][t] := false;
    end;
  end;
  for i: slot_t do
    if kept(i) then
      if seen[slots[i].sender][slots[i].seq % TAGS] then
        return false;
      end;
      seen[slots[i].sender][slots[i].seq % TAGS] := true;
    end;
  end;
  return true;
end;

-- every bitmap bit has its buffered slot inside the window
function windows_match(): boolean;
var arrived: array [sender_t] of array [offset_t] of boolean;
begin
  for s: sender_t do
    for k: offset_t do
      arrived[s][k] := false;
    end;
  end;
  for i: slot_t do
    if slots[i].state = Buffered & !is_flushing(slots[i].sender) then
      if slots[i].seq = 0 | slots[i].seq >= WINDOW then
        return false;
      end;
      arrived[slots[i].sender][slots[i].seq] := true;
    end;
  end;
  for s: sender_t do
    for k: offset_t do
      if arrived[s][k] != bitmaps[s][k] then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "two kept slots share a tag"
  tags_unique();

invariant "bitmap and buffered slots disagree"
  windows_match();

invariant "out-of-order share exceeded"
  count_state(Buffered) <= SLOTS - RESERVE;

invariant "queued runs and released slots differ in number"
  count_state(Released) = queued_length();

invariant "open fragment without a live slot"
  open -> slots[open_slot].state != Free;

invariant "flush would free a released fragment"
  (flushing & barrier = 0)
  -> forall i: slot_t do
       !(slots[i].state = Released & slots[i].sender = flush_sender)
     end;

-- the collisions the run must reach

function released_of(s: sender_t): slot_count_t;
var n: slot_count_t;
begin
  n := 0;
  for i: slot_t do
    if slots[i].state = Released & slots[i].sender = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function top_arrival(s: sender_t): offset_t;
var top: offset_t;
begin
  top := 0;
  for k: offset_t do
    if bitmaps[s][k] then
      top := k;
    end;
  end;
  return top;
end;

cover "every slot taken"
  count_state(Free) = 0;

cover "out-of-order share full"
  count_state(Buffered) = SLOTS - RESERVE;

cover "header after in_hold rose"
  late = HOLD_LATE;

cover "release queue full"
  queued = QUEUE;

cover "run over the whole window"
  exists k: 0..QUEUE-1 do k < queued & queue[k].length = WINDOW end;

cover "live numbers of one sender use every tag"
  exists s: sender_t do released_of(s) + top_arrival(s) + 1 = TAGS end;

cover "cut fragment buffered"
  exists i: slot_t do slots[i].state = Buffered & slots[i].bad end;

cover "cut fragment waits for release"
  exists i: slot_t do slots[i].state = Released & slots[i].bad end;

cover "release waits for a last beat"
  queued > 0 & hits(queue[0].sender, queue[0].first) = 1
  & !slots[found(queue[0].sender, queue[0].first)].complete;

cover "duplicate waits for its verdict beside its original"
  exists i: slot_t do
    slots[i].state = Taken
    & exists j: slot_t do
        kept(j) & slots[j].sender = slots[i].sender
        & slots[j].seq % TAGS = slots[i].seq % TAGS
      end
  end;

cover "flush waits for queued runs"
  flushing & barrier > 0;
