-- reorder engine, message level: send engine, placement engine, completion
-- writer and one slice, with every message delivered by a rule of its own

const
  CONNS: 2;
  WINDOW: 3;
  SEQS: 6;
  SCAN: 2;
  ISSUE_DEPTH: 2;
  NOTICE_DEPTH: 2;
  CMPL_DEPTH: 2;

  -- done events name an entry from two behind the head up to the tail
  STALE: 2;

type
  conn_t: 0..CONNS-1;
  seq_t: 0..SEQS-1;
  index_t: 0..WINDOW-1;
  window_t: 0..WINDOW;
  span_t: 0..SEQS;
  credit_t: 0..SCAN;
  offset_t: 0..WINDOW+STALE;
  fault_t: enum { wrong_seq, window_full, second_fence };

  record_t: record
    conn: conn_t;
    seq: seq_t;
    fence: boolean;
  end;

  notice_t: record
    conn: conn_t;
    credit: credit_t;
    release: boolean;
  end;

  completion_t: record
    conn: conn_t;
    seq: seq_t;
  end;

  context_t: record
    head: seq_t;
    count: window_t;
    fence: boolean;
    fence_seq: seq_t;
    check: boolean;
    done: array[index_t] of boolean;
  end;

  sender_t: record
    next: seq_t;
    count: window_t;
    blocked: boolean;
    fence_seq: seq_t;
    held: boolean;
  end;

  entry_t: record
    accepted: boolean;
    placed: boolean;
    retired: boolean;
    credited: boolean;
    completed: boolean;
  end;

  history_t: record
    low: seq_t;
    count: span_t;
    entry: array[seq_t] of entry_t;
  end;

var
  block: array[conn_t] of context_t;
  sender: array[conn_t] of sender_t;
  history: array[conn_t] of history_t;

  issue_queue: array[0..ISSUE_DEPTH-1] of record_t;
  issue_count: 0..ISSUE_DEPTH;
  notice_queue: array[0..NOTICE_DEPTH-1] of notice_t;
  notice_count: 0..NOTICE_DEPTH;
  cmpl_queue: array[0..CMPL_DEPTH-1] of completion_t;
  cmpl_count: 0..CMPL_DEPTH;

-- sequence arithmetic

function plus(seq: seq_t; step: span_t): seq_t;
begin
  return (seq + step) % SEQS;
end;

function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQS - first) % SEQS;
end;

function tail(c: conn_t): seq_t;
begin
  return plus(block[c].head, block[c].count);
end;

function outstanding(c: conn_t; seq: seq_t): boolean;
begin
  return distance(block[c].head, seq) < block[c].count;
end;

function live(c: conn_t; seq: seq_t): boolean;
begin
  return distance(history[c].low, seq) < history[c].count;
end;

-- two entries out of three are signaled, so every scan meets both kinds
function signaled(seq: seq_t): boolean;
begin
  return seq % 3 != 2;
end;

-- ghost history

function reference_outstanding(c: conn_t; seq: seq_t): boolean;
begin
  return live(c, seq) & history[c].entry[seq].accepted & !history[c].entry[seq].retired;
end;

procedure trim(c: conn_t);
begin
  while history[c].count > 0
      & history[c].entry[history[c].low].credited
      & (!signaled(history[c].low) | history[c].entry[history[c].low].completed) do
    undefine history[c].entry[history[c].low];
    history[c].low := plus(history[c].low, 1);
    history[c].count := history[c].count - 1;
  end;
end;

-- a shift of one connection's numbers by half the sequence space changes no
-- done flop or signaled flag, so only states with the oldest live entry in the
-- lower half are kept
procedure shift(var seq: seq_t);
begin
  if !isundefined(seq) then seq := plus(seq, SEQS / 2); end;
end;

procedure normalize(c: conn_t);
var entries: array[seq_t] of entry_t;
begin
  if history[c].low < SEQS / 2 then return; end;

  shift(block[c].head);
  shift(block[c].fence_seq);
  shift(sender[c].next);
  shift(sender[c].fence_seq);
  shift(history[c].low);
  entries := history[c].entry;
  for s: seq_t do
    history[c].entry[s] := entries[plus(s, SEQS / 2)];
  end;
  for i := 0 to ISSUE_DEPTH - 1 do
    if i < issue_count & issue_queue[i].conn = c then shift(issue_queue[i].seq); end;
  end;
  for i := 0 to CMPL_DEPTH - 1 do
    if i < cmpl_count & cmpl_queue[i].conn = c then shift(cmpl_queue[i].seq); end;
  end;
end;

-- channel contents

function issued_in_flight(c: conn_t): 0..ISSUE_DEPTH;
var n: 0..ISSUE_DEPTH;
begin
  n := 0;
  for i := 0 to ISSUE_DEPTH - 1 do
    if i < issue_count & issue_queue[i].conn = c then n := n + 1; end;
  end;
  return n;
end;

function fences_in_flight(c: conn_t): 0..ISSUE_DEPTH;
var n: 0..ISSUE_DEPTH;
begin
  n := 0;
  for i := 0 to ISSUE_DEPTH - 1 do
    if i < issue_count & issue_queue[i].conn = c & issue_queue[i].fence then n := n + 1; end;
  end;
  return n;
end;

function credits_in_flight(c: conn_t): 0..NOTICE_DEPTH * SCAN;
var n: 0..NOTICE_DEPTH * SCAN;
begin
  n := 0;
  for i := 0 to NOTICE_DEPTH - 1 do
    if i < notice_count & notice_queue[i].conn = c then n := n + notice_queue[i].credit; end;
  end;
  return n;
end;

function releases_in_flight(c: conn_t): 0..NOTICE_DEPTH;
var n: 0..NOTICE_DEPTH;
begin
  n := 0;
  for i := 0 to NOTICE_DEPTH - 1 do
    if i < notice_count & notice_queue[i].conn = c & notice_queue[i].release then n := n + 1; end;
  end;
  return n;
end;

function queued(c: conn_t): 0..CMPL_DEPTH;
var n: 0..CMPL_DEPTH;
begin
  n := 0;
  for i := 0 to CMPL_DEPTH - 1 do
    if i < cmpl_count & cmpl_queue[i].conn = c then n := n + 1; end;
  end;
  return n;
end;

-- retired signaled entries still without a completion
function owed(c: conn_t): span_t;
var n: span_t; seq: seq_t;
begin
  n := 0;
  seq := history[c].low;
  while seq != block[c].head do
    if signaled(seq) & !history[c].entry[seq].completed then
      n := n + 1;
    end;
    seq := plus(seq, 1);
  end;
  return n;
end;

-- slice

function acceptable(r: record_t): boolean;
begin
  return r.seq = tail(r.conn)
       & block[r.conn].count < WINDOW
       & !(r.fence & block[r.conn].fence);
end;

procedure accept(r: record_t);
begin
  alias b: block[r.conn] do
    b.count := b.count + 1;
    if r.fence then
      b.fence := true;
      b.fence_seq := r.seq;
      b.check := true;
    end;
  end;
end;

function eligible(c: conn_t): boolean;
begin
  return block[c].done[block[c].head % WINDOW] | block[c].check;
end;

startstate
begin
  for c: conn_t do
    block[c].head := 0;
    block[c].count := 0;
    block[c].fence := false;
    undefine block[c].fence_seq;
    block[c].check := false;
    for i: index_t do
      block[c].done[i] := false;
    end;

    sender[c].next := 0;
    sender[c].count := 0;
    sender[c].blocked := false;
    undefine sender[c].fence_seq;
    undefine sender[c].held;

    history[c].low := 0;
    history[c].count := 0;
    undefine history[c].entry;
  end;

  undefine issue_queue;
  issue_count := 0;
  undefine notice_queue;
  notice_count := 0;
  undefine cmpl_queue;
  cmpl_count := 0;
end;

-- send engine

-- records behind a pending fence are sent, a second fence is not. A held
-- fence gets no done event before its release, as when the send engine keeps
-- the fenced write back until then.
ruleset c: conn_t; fence: boolean; held: boolean do
  rule "send engine issues"
    (fence | !held)
    & !(fence & sender[c].blocked)
    & sender[c].count < WINDOW
    & history[c].count < SEQS - STALE
    & issue_count < ISSUE_DEPTH
  ==>
  var seq: seq_t;
  begin
    seq := sender[c].next;
    issue_queue[issue_count].conn := c;
    issue_queue[issue_count].seq := seq;
    issue_queue[issue_count].fence := fence;
    issue_count := issue_count + 1;

    history[c].entry[seq].accepted := false;
    history[c].entry[seq].placed := false;
    history[c].entry[seq].retired := false;
    history[c].entry[seq].credited := false;
    history[c].entry[seq].completed := false;
    history[c].count := history[c].count + 1;

    sender[c].next := plus(seq, 1);
    sender[c].count := sender[c].count + 1;
    if fence then
      sender[c].blocked := true;
      sender[c].fence_seq := seq;
      sender[c].held := held;
    end;
  end;
end;

rule "send engine takes a notice"
  notice_count > 0
==>
var n: notice_t; seq: seq_t;
begin
  n := notice_queue[0];
  for i := 0 to NOTICE_DEPTH - 2 do
    notice_queue[i] := notice_queue[i + 1];
  end;
  undefine notice_queue[NOTICE_DEPTH - 1];
  notice_count := notice_count - 1;

  alias s: sender[n.conn]; h: history[n.conn] do
    assert n.credit > 0 | n.release "empty notice";
    assert n.credit <= s.count "credit beyond the entries issued";

    -- credits of one slot come ahead of its release
    seq := plus(s.next, SEQS - s.count);
    if s.blocked then
      assert n.credit <= distance(seq, s.fence_seq)
        "credit for the fence or an entry behind it before its release";
    end;
    for k := 1 to SCAN do
      if k <= n.credit then
        assert live(n.conn, seq) & !h.entry[seq].credited "credit for an unknown entry";
        assert h.entry[seq].retired "credit for an entry that has not retired";
        assert h.entry[seq].placed "credit for an unfinished entry";
        h.entry[seq].credited := true;
        seq := plus(seq, 1);
        s.count := s.count - 1;
      end;
    end;

    if n.release then
      assert s.blocked "release without a pending fence";
      seq := h.low;
      while seq != s.fence_seq do
        assert h.entry[seq].placed "release ahead of an unfinished entry";
        seq := plus(seq, 1);
      end;
      s.blocked := false;
      undefine s.fence_seq;
      undefine s.held;
    end;
  end;

  trim(n.conn);
  normalize(n.conn);
end;

-- completion queue writer

rule "host takes a completion"
  cmpl_count > 0
==>
var r: completion_t; seq: seq_t;
begin
  r := cmpl_queue[0];
  for i := 0 to CMPL_DEPTH - 2 do
    cmpl_queue[i] := cmpl_queue[i + 1];
  end;
  undefine cmpl_queue[CMPL_DEPTH - 1];
  cmpl_count := cmpl_count - 1;

  alias h: history[r.conn] do
    assert live(r.conn, r.seq) "completion for an unknown entry";
    assert h.entry[r.seq].retired "completion for an entry that has not retired";
    assert signaled(r.seq) "completion for an unsignaled entry";
    assert h.entry[r.seq].placed "completion for an unfinished entry";
    assert !h.entry[r.seq].completed "duplicated completion";
    seq := h.low;
    while seq != r.seq do
      assert !signaled(seq) | h.entry[seq].completed "completion out of order";
      seq := plus(seq, 1);
    end;
    h.entry[r.seq].completed := true;
  end;

  trim(r.conn);
  normalize(r.conn);
end;

-- placement engine: any entry from two behind the head to the tail, as often
-- as it likes, so events come in any order with duplicates, stale and early
-- ones among them
ruleset c: conn_t; offset: offset_t do
  rule "done event"
    offset <= block[c].count + STALE
    & !(sender[c].blocked & sender[c].held
        & sender[c].fence_seq = (block[c].head + offset + SEQS - STALE) % SEQS)
  ==>
  var seq: seq_t; expected: boolean;
  begin
    seq := (block[c].head + offset + SEQS - STALE) % SEQS;
    expected := reference_outstanding(c, seq);
    if outstanding(c, seq) then
      assert expected "done event for an entry that is not outstanding accepted";
      history[c].entry[seq].placed := true;
      block[c].done[seq % WINDOW] := true;
    else
      assert !expected "done event for an outstanding entry dropped";
    end;
  end;
end;

-- records outside the credits, sent past the send engine straight to the
-- slice, where one that is accepted breaks the credit count
ruleset c: conn_t; fault: fault_t do
  rule "stray issue record"
    fault = wrong_seq
    | (fault = window_full & block[c].count = WINDOW)
    | (fault = second_fence & block[c].fence)
  ==>
  var r: record_t;
  begin
    r.conn := c;
    r.seq := fault = wrong_seq ? plus(tail(c), 1) : tail(c);
    r.fence := fault = second_fence;
    if acceptable(r) then accept(r); end;
  end;
end;

rule "slice takes an issue record"
  issue_count > 0
==>
var r: record_t;
begin
  r := issue_queue[0];
  for i := 0 to ISSUE_DEPTH - 2 do
    issue_queue[i] := issue_queue[i + 1];
  end;
  undefine issue_queue[ISSUE_DEPTH - 1];
  issue_count := issue_count - 1;

  assert acceptable(r) "record within the credits dropped";
  accept(r);
  history[r.conn].entry[r.seq].accepted := true;
end;

ruleset c: conn_t do
  rule "slice scans a connection"
    eligible(c)
    & notice_count < NOTICE_DEPTH
    & cmpl_count + SCAN <= CMPL_DEPTH
  ==>
  var retired: credit_t; release: boolean; stop: boolean; seq: seq_t;
  begin
    alias b: block[c] do
      -- count from the head
      retired := 0;
      stop := false;
      for k := 0 to SCAN - 1 do
        seq := plus(b.head, k);
        if !stop & k < b.count & !(b.fence & seq = b.fence_seq) & b.done[seq % WINDOW] then
          retired := retired + 1;
        else
          stop := true;
        end;
      end;

      -- release test
      release := b.fence;
      if b.fence then
        seq := b.head;
        while seq != b.fence_seq do
          if !b.done[seq % WINDOW] then release := false; end;
          seq := plus(seq, 1);
        end;
      end;

      -- retire
      for k := 1 to SCAN do
        if k <= retired then
          seq := b.head;
          assert history[c].entry[seq].placed "retired an unfinished entry";
          history[c].entry[seq].retired := true;
          if signaled(seq) then
            cmpl_queue[cmpl_count].conn := c;
            cmpl_queue[cmpl_count].seq := seq;
            cmpl_count := cmpl_count + 1;
          end;
          b.done[seq % WINDOW] := false;
          b.head := plus(seq, 1);
          b.count := b.count - 1;
        end;
      end;

      if release then
        b.fence := false;
        undefine b.fence_seq;
      end;
      b.check := false;

      if retired > 0 | release then
        notice_queue[notice_count].conn := c;
        notice_queue[notice_count].credit := retired;
        notice_queue[notice_count].release := release;
        notice_count := notice_count + 1;
      end;
    end;
  end;
end;

-- properties

invariant "credits are conserved"
  forall c: conn_t do
    sender[c].count = block[c].count + issued_in_flight(c) + credits_in_flight(c)
  end;

invariant "one release per fence"
  forall c: conn_t do
    (sender[c].blocked ? 1 : 0)
      = fences_in_flight(c) + (block[c].fence ? 1 : 0) + releases_in_flight(c)
  end;

invariant "pending fence is the send engine's"
  forall c: conn_t do
    block[c].fence -> (outstanding(c, block[c].fence_seq)
                       & sender[c].blocked & sender[c].fence_seq = block[c].fence_seq)
  end;

invariant "done word holds the finished outstanding entries"
  forall c: conn_t do
    forall i: index_t do
      block[c].done[i]
        = ((i + WINDOW - block[c].head % WINDOW) % WINDOW < block[c].count
           & history[c].entry[plus(block[c].head, (i + WINDOW - block[c].head % WINDOW) % WINDOW)].placed)
    end
  end;

invariant "every retired signaled entry owes one completion"
  forall c: conn_t do
    owed(c) = queued(c)
  end
  & forall i: 0..CMPL_DEPTH-1 do
      i < cmpl_count ->
        (live(cmpl_queue[i].conn, cmpl_queue[i].seq)
         & history[cmpl_queue[i].conn].entry[cmpl_queue[i].seq].retired
         & signaled(cmpl_queue[i].seq)
         & !history[cmpl_queue[i].conn].entry[cmpl_queue[i].seq].completed
         & forall j: 0..CMPL_DEPTH-1 do
             (j < i & cmpl_queue[j].conn = cmpl_queue[i].conn)
               -> distance(history[cmpl_queue[i].conn].low, cmpl_queue[j].seq)
                  < distance(history[cmpl_queue[i].conn].low, cmpl_queue[i].seq)
           end)
    end;

invariant "send engine window"
  forall c: conn_t do
    sender[c].count <= WINDOW
    & distance(history[c].low, sender[c].next) = history[c].count
  end;

liveness "drains"
  issue_count = 0 & notice_count = 0 & cmpl_count = 0
  & forall c: conn_t do
      block[c].count = 0 & !block[c].fence & sender[c].count = 0
      & !sender[c].blocked & history[c].count = 0
    end;
