-- rxc_window pipeline, one rule per core_clk cycle

const
  SENDERS: 2;
  WINDOW: 2;            -- stands for 16
  MODULUS: 3;           -- stands for 2^32
  OOO_LIMIT: 1;         -- stands for 64 - R = 48

  -- corrections and bypass, each can be switched off to show its hazard
  BYPASS_S2: true;      -- S2 takes the S3 register, operation one cycle ahead
  CORRECT_S3: true;     -- S1 takes the S3 register, two cycles ahead
  CORRECT_S4: true;     -- S1 takes the S4 register, written on the read edge
  NEWEST_FIRST: true;   -- S1 prefers S3 over S4
  END_FROM_S3: true;    -- a fragment end finds its header's verdict in S3
  FLUSH_AT_ISSUE: true; -- a header samples the flush flop when issued

type
  sender_t: scalarset(SENDERS);
  seq_t: 0..MODULUS-1;
  offset_t: 0..WINDOW-1;
  advance_t: 0..WINDOW;     -- 0 when no run is pushed
  ooo_t: 0..OOO_LIMIT;
  held_t: 0..WINDOW-1;

  -- The drop count is left out. It takes the same corrections as E and
  -- the bitmap, and the verdict each end counts is checked on its own.
  entry_r: record
    expected: seq_t;
    bitmap: array [offset_t] of boolean;
  end;

  op_kind_t: enum { OpHeader, OpEnd, OpRead, OpClear, OpApply };
  verdict_t: enum { Keep, Flush, Window, Duplicate, Slot };

  -- seq and single belong to headers only
  op_r: record
    kind: op_kind_t;
    sender: sender_t;
    seq: seq_t;
    single: boolean;
    flush_hit: boolean;
  end;

  -- read: the macro output in this cycle
  stage1_r: record
    valid: boolean;
    op: op_r;
    read: entry_r;
  end;

  stage2_r: record
    valid: boolean;
    op: op_r;
    read: entry_r;
    bypass: boolean;
  end;

  stage3_r: record
    valid: boolean;
    op: op_r;
    entry: entry_r;
    verdict: verdict_t;
    held: held_t;
  end;

  stage4_r: record
    valid: boolean;
    sender: sender_t;
    entry: entry_r;
  end;

  flush_state_t: enum { Idle, Clearing, Draining, Applying, Finishing };

var
  sram: array [sender_t] of entry_r;
  s1: stage1_r;
  s2: stage2_r;
  s3: stage3_r;
  s4: stage4_r;
  last_verdict: verdict_t;
  ooo: ooo_t;

  -- flush register
  flush_state: flush_state_t;
  flush_active: boolean;
  flush_sender: sender_t;
  flush_seq: seq_t;         -- 0 while idle
  flush_count: held_t;

  -- ingress: a fragment whose end is still to come
  open: boolean;
  open_sender: sender_t;

  -- serial reference, takes each operation as it passes S2
  reference: array [sender_t] of entry_r;
  reference_ooo: ooo_t;
  reference_flushing: array [sender_t] of boolean;
  reference_held: held_t;
  reference_last: verdict_t;

-- window rules

function writes(op: op_r): boolean;
begin
  return op.kind != OpRead;
end;

function distance(e: entry_r; q: seq_t): seq_t;
begin
  return (q + MODULUS - e.expected) % MODULUS;
end;

function verdict(e: entry_r; op: op_r; count: ooo_t;
                 flushed: boolean): verdict_t;
var d: seq_t;
begin
  d := distance(e, op.seq);
  if flushed then
    return Flush;
  elsif d >= WINDOW then
    return Window;
  elsif e.bitmap[d] then
    return Duplicate;
  elsif d != 0 & count >= OOO_LIMIT then
    return Slot;
  end;
  return Keep;
end;

-- trailing ones of the bitmap with bit 0 set
function advance(e: entry_r): advance_t;
var n: advance_t;
begin
  n := 1;
  while n < WINDOW & e.bitmap[n] do
    n := n + 1;
  end;
  return n;
end;

function held(e: entry_r): held_t;
var n: held_t;
begin
  n := 0;
  for k: offset_t do
    if e.bitmap[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

function run(e: entry_r; op: op_r; v: verdict_t): advance_t;
begin
  if op.kind = OpHeader & v = Keep & distance(e, op.seq) = 0 then
    return advance(e);
  end;
  return 0;
end;

function update(e: entry_r; op: op_r; v: verdict_t): entry_r;
var next: entry_r;
    n: advance_t;
    d: seq_t;
begin
  next := e;
  switch op.kind
  case OpHeader:
    d := distance(e, op.seq);
    if v = Keep & d = 0 then
      n := advance(e);
      for k: offset_t do
        if k + n < WINDOW then
          next.bitmap[k] := e.bitmap[k + n];
        else
          next.bitmap[k] := false;
        end;
      end;
      next.expected := (e.expected + n) % MODULUS;
    elsif v = Keep then
      next.bitmap[d] := true;
    end;
  case OpClear:
    for k: offset_t do
      next.bitmap[k] := false;
    end;
  case OpApply:
    next.expected := flush_seq;
  else
  end;
  return next;
end;

function count_after(e: entry_r; op: op_r; v: verdict_t; count: ooo_t;
                     freed: held_t): ooo_t;
begin
  if op.kind = OpHeader & v = Keep then
    if distance(e, op.seq) = 0 then
      return count + 1 - advance(e);
    end;
    return count + 1;
  elsif op.kind = OpApply then
    return count - freed;
  end;
  return count;
end;

-- one step of the reference, against what S2 formed
procedure serial(op: op_r; e: entry_r; v: verdict_t; next: entry_r;
                 length: advance_t; count: ooo_t);
var r: entry_r;
    want: verdict_t;
    want_ooo: ooo_t;
begin
  r := reference[op.sender];
  switch op.kind
  case OpHeader:
    want := verdict(r, op, reference_ooo, reference_flushing[op.sender]);
    reference_last := want;
  case OpEnd:
    want := reference_last;
  else
    want := Keep;
  end;

  if op.kind = OpRead & e != r then
    error "sender read answers other than one at a time";
  end;
  if v != want then
    error "verdict differs from one at a time";
  end;
  if next != update(r, op, want) then
    error "entry differs from one at a time";
  end;
  if length != run(r, op, want) then
    error "release run differs from one at a time";
  end;
  want_ooo := count_after(r, op, want, reference_ooo, reference_held);
  if count != want_ooo then
    error "out-of-order count differs from one at a time";
  end;

  reference[op.sender] := next;
  reference_ooo := want_ooo;
  if op.kind = OpClear then
    reference_held := held(r);
    reference_flushing[op.sender] := true;
  elsif op.kind = OpApply then
    reference_flushing[op.sender] := false;
  end;
end;

-- entry the S2 check works on
function s2_entry(): entry_r;
begin
  if BYPASS_S2 & s2.bypass then
    return s3.entry;
  end;
  return s2.read;
end;

-- one clock edge; enter is false in a cycle that issues nothing

procedure clock(enter: boolean; op: op_r);
var e: entry_r;
    v: verdict_t;
    read: entry_r;
    flush_hit: boolean;
    next2: stage2_r;
    next3: stage3_r;
    next4: stage4_r;
    next_ooo: ooo_t;
begin
  next_ooo := ooo;

  -- S2 check and new entry
  if s2.valid then
    e := s2_entry();

    switch s2.op.kind
    case OpHeader:
      if FLUSH_AT_ISSUE then
        flush_hit := s2.op.flush_hit;
      else
        flush_hit := flush_active & flush_sender = s2.op.sender;
      end;
      v := verdict(e, s2.op, ooo, flush_hit);
    case OpEnd:
      if END_FROM_S3 & s3.valid & s3.op.kind = OpHeader then
        v := s3.verdict;
      else
        v := last_verdict;
      end;
    else
      v := Keep;
    end;

    next3.valid := true;
    next3.op := s2.op;
    next3.verdict := v;
    next3.entry := update(e, s2.op, v);
    if s2.op.kind = OpClear then
      next3.held := held(e);
    else
      undefine next3.held;
    end;
    next_ooo := count_after(e, s2.op, v, ooo, flush_count);
    serial(s2.op, e, v, next3.entry, run(e, s2.op, v), next_ooo);
  else
    undefine next3;
    next3.valid := false;
  end;

  -- S1 correction for writes the read missed
  if s1.valid then
    next2.valid := true;
    next2.op := s1.op;
    if CORRECT_S3 & s3.valid & writes(s3.op) & s3.op.sender = s1.op.sender
       & (NEWEST_FIRST | !(CORRECT_S4 & s4.valid & s4.sender = s1.op.sender)) then
      next2.read := s3.entry;
    elsif CORRECT_S4 & s4.valid & s4.sender = s1.op.sender then
      next2.read := s4.entry;
    else
      next2.read := s1.read;
    end;
    next2.bypass := s2.valid & writes(s2.op) & s2.op.sender = s1.op.sender;
    if BYPASS_S2 & next2.bypass then
      undefine next2.read;
    end;
  else
    undefine next2;
    next2.valid := false;
  end;

  -- macro read of the issued operation. The word written on this edge is
  -- taken as unknown, so the design must not depend on the old word.
  undefine read;
  if enter then
    if !(s3.valid & writes(s3.op) & s3.op.sender = op.sender) then
      read := sram[op.sender];
    end;
    -- S1 replaces it from S3 in the next cycle
    if CORRECT_S3 & NEWEST_FIRST
       & s2.valid & writes(s2.op) & s2.op.sender = op.sender then
      undefine read;
    end;
  end;

  -- edge
  if s3.valid & writes(s3.op) then
    sram[s3.op.sender] := s3.entry;
    next4.valid := true;
    next4.sender := s3.op.sender;
    next4.entry := s3.entry;
  else
    undefine next4;
    next4.valid := false;
  end;
  if s3.valid & s3.op.kind = OpHeader then
    last_verdict := s3.verdict;
  end;
  if s3.valid & s3.op.kind = OpClear then
    flush_count := s3.held;
  end;
  if s3.valid & s3.op.kind = OpApply then
    flush_state := Idle;
    undefine flush_sender;
    flush_seq := 0;
  end;

  -- no end left to count a header's verdict
  if !open & !(s1.valid & s1.op.kind = OpEnd) & !(enter & op.kind = OpEnd) then
    undefine last_verdict;
    undefine reference_last;
  end;

  s4 := next4;
  s3 := next3;
  s2 := next2;
  ooo := next_ooo;
  if enter then
    s1.valid := true;
    s1.op := op;
    s1.read := read;
    if op.kind = OpClear then
      flush_active := true;
    elsif op.kind = OpApply then
      flush_active := false;
    end;
  else
    undefine s1;
    s1.valid := false;
  end;
end;

procedure issue(kind: op_kind_t; s: sender_t; q: seq_t; single: boolean);
var op: op_r;
begin
  op.kind := kind;
  op.sender := s;
  if kind = OpHeader then
    op.seq := q;
    op.single := single;
  else
    undefine op.seq;
    undefine op.single;
  end;
  op.flush_hit := kind = OpHeader & flush_active & flush_sender = s;
  clock(true, op);
end;

procedure idle();
var op: op_r;
begin
  undefine op;
  clock(false, op);
end;

function in_pipeline(k: op_kind_t): boolean;
begin
  return (s1.valid & s1.op.kind = k) | (s2.valid & s2.op.kind = k)
       | (s3.valid & s3.op.kind = k);
end;

startstate "reset"
begin
  for s: sender_t do
    sram[s].expected := 0;
    for k: offset_t do
      sram[s].bitmap[k] := false;
    end;
    reference_flushing[s] := false;
  end;
  reference := sram;
  reference_ooo := 0;
  reference_held := 0;
  undefine reference_last;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  undefine s3;
  s3.valid := false;
  undefine s4;
  s4.valid := false;
  undefine last_verdict;
  ooo := 0;
  flush_state := Idle;
  flush_active := false;
  undefine flush_sender;
  flush_seq := 0;
  flush_count := 0;
  open := false;
  undefine open_sender;
end;

-- a header, cutting the open fragment if there is one

ruleset s: sender_t; q: seq_t; single: boolean do
  rule "header"
    true
  ==>
  begin
    open := !single;
    if single then
      undefine open_sender;
    else
      open_sender := s;
    end;
    issue(OpHeader, s, q, single);
  end;
end;

rule "last beat"
  open
==>
var s: sender_t;
begin
  s := open_sender;
  open := false;
  undefine open_sender;
  issue(OpEnd, s, 0, false);
end;

-- cycles without a header or an end: a pending flush step goes first

rule "free cycle"
  true
==>
begin
  if flush_state = Clearing then
    flush_state := Draining;
    issue(OpClear, flush_sender, 0, true);
  elsif flush_state = Applying then
    flush_state := Finishing;
    issue(OpApply, flush_sender, 0, true);
  else
    idle();
  end;
end;

ruleset s: sender_t do
  rule "sender read"
    flush_state != Clearing & flush_state != Applying
  ==>
  begin
    issue(OpRead, s, 0, true);
  end;

  rule "flush request"
    flush_state = Idle
  ==>
  begin
    flush_state := Clearing;
    flush_sender := s;
    flush_seq := (reference[s].expected + 2) % MODULUS;
    idle();
  end;
end;

-- the runs queued before the clear have retired, any time after its S3
rule "flush drained"
  flush_state = Draining & !in_pipeline(OpClear)
==>
begin
  flush_state := Applying;
  idle();
end;

invariant "macro differs from the reference once the pipeline is empty"
  (s1.valid | s2.valid | s3.valid)
  | (ooo = reference_ooo & forall s: sender_t do sram[s] = reference[s] end);

-- the collisions the run must reach

function behind(valid: boolean; op: op_r; sender: sender_t): boolean;
begin
  return valid & writes(op) & op.sender = sender;
end;

cover "S2 takes S3"
  s2.valid & s2.bypass;

cover "S1 takes S3"
  s1.valid & behind(s3.valid, s3.op, s1.op.sender);

cover "S1 takes S4, written on the read edge"
  s1.valid & s4.valid & s4.sender = s1.op.sender
  & !behind(s3.valid, s3.op, s1.op.sender);

cover "S1 prefers S3 over S4"
  s1.valid & behind(s3.valid, s3.op, s1.op.sender)
  & s4.valid & s4.sender = s1.op.sender;

cover "end right behind its header"
  s2.valid & s2.op.kind = OpEnd & s3.valid & s3.op.kind = OpHeader;

cover "end long after its header"
  s2.valid & s2.op.kind = OpEnd & !(s3.valid & s3.op.kind = OpHeader);

cover "header right behind the clear of its sender"
  s2.valid & s2.op.kind = OpHeader & s2.op.flush_hit
  & s3.valid & s3.op.kind = OpClear;

cover "header right behind the apply of its sender"
  s2.valid & s2.op.kind = OpHeader & s2.bypass
  & s3.valid & s3.op.kind = OpApply;

cover "sender read right behind a header of its sender"
  s2.valid & s2.op.kind = OpRead & s2.bypass;

cover "out-of-order share full"
  s3.valid & s3.op.kind = OpHeader & s3.verdict = Slot;

function whole_window_run(): boolean;
var e: entry_r;
begin
  if !s2.valid | s2.op.kind != OpHeader | s2.op.flush_hit then
    return false;
  end;
  e := s2_entry();
  return distance(e, s2.op.seq) = 0 & advance(e) = WINDOW;
end;

cover "run over the whole window"
  whole_window_run();
