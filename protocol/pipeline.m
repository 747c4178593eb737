-- rob_slice, cycle by cycle: one rule is one clock edge

const
  CONNS: 2;
  WINDOW: 4;
  SEQS: 8;
  SCAN: 2;
  BANKS: 2;
  WRITE_DEPTH: 4;
  RETIRED_DEPTH: 4;
  NOTICE_DEPTH: 2;
  NOTICE_SLOTS: 2;

  -- send engine credits: connection 0 uses three of its four entries and
  -- fences, connection 1 loads the shared resources with one entry and no fence
  CREDITS: 3;
  LIGHT: 1;
  LIGHT_CREDITS: 1;

  -- done event codes: none, connection 0 from head - 1 to tail, or an
  -- outstanding entry of connection 1
  EVENTS: 1 + (CREDITS + 2) + LIGHT_CREDITS;

type
  conn_t: 0..CONNS-1;
  seq_t: 0..SEQS-1;
  index_t: 0..WINDOW-1;
  window_t: 0..WINDOW;
  span_t: 0..SEQS;
  scan_t: 0..SCAN;
  bank_t: 0..BANKS-1;
  event_t: 0..EVENTS-1;

  context_t: record
    head: seq_t;
    count: window_t;
    fence: boolean;
    fence_seq: seq_t;
    check: boolean;
  end;

  write_t: record
    conn: conn_t;
    seq: seq_t;
  end;

  queue_t: record
    entry: array[0..WRITE_DEPTH-1] of write_t;
    count: 0..WRITE_DEPTH;
  end;

  pick_t: record
    valid: boolean;
    conn: conn_t;
    head: seq_t;
    fence: boolean;
    fence_seq: seq_t;
  end;

  scan_stage_t: record
    valid: boolean;
    conn: conn_t;
    base: seq_t;
    count: scan_t;
    release: boolean;
  end;

  record_t: record
    conn: conn_t;
    seq: seq_t;
  end;

  slot_t: record
    conn: conn_t;
    credit: scan_t;
    release: boolean;
  end;

  issue_reg_t: record
    valid: boolean;
    conn: conn_t;
    seq: seq_t;
    fence: boolean;
  end;

  sender_t: record
    next: seq_t;
    count: window_t;
    blocked: boolean;
    fence_seq: seq_t;
    expect: seq_t;
    span: span_t;
  end;

var
  -- slice registers
  context: array[conn_t] of context_t;
  done: array[conn_t] of array[index_t] of boolean;
  ring: array[conn_t] of array[index_t] of seq_t;
  write_queue: array[bank_t] of queue_t;
  issue_reg: issue_reg_t;
  pick: pick_t;
  advance: scan_stage_t;
  format: scan_stage_t;
  retired: array[0..RETIRED_DEPTH-1] of record_t;
  retired_count: 0..RETIRED_DEPTH;
  cmpl_out: record_t;
  cmpl_valid: boolean;
  notice_queue: array[0..NOTICE_DEPTH-1] of slot_t;
  notice_count: 0..NOTICE_DEPTH;
  notice_out: array[0..NOTICE_SLOTS-1] of slot_t;
  notice_out_count: 0..NOTICE_SLOTS;
  last_pick: conn_t;

  -- send engine, completion writer and placement, seen from outside
  sender: array[conn_t] of sender_t;
  finished: array[conn_t] of array[index_t] of boolean;

-- sequence arithmetic

function plus(seq: seq_t; step: span_t): seq_t;
begin
  return (seq + step) % SEQS;
end;

function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQS - first) % SEQS;
end;

function outstanding(c: conn_t; seq: seq_t): boolean;
begin
  return distance(context[c].head, seq) < context[c].count;
end;

function tail(c: conn_t): seq_t;
begin
  return plus(context[c].head, context[c].count);
end;

function bank(c: conn_t; seq: seq_t): bank_t;
begin
  return (seq + c) % BANKS;
end;

-- connection 0 fills the retired-entry queue, connection 1 has every other
-- entry unsignaled
function signaled(c: conn_t; seq: seq_t): boolean;
begin
  return c != LIGHT | seq % 2 = 0;
end;

function event_conn(e: event_t): conn_t;
begin
  return e <= CREDITS + 2 ? 0 : LIGHT;
end;

function event_seq(e: event_t): seq_t;
begin
  if e <= CREDITS + 2 then
    return (context[0].head + SEQS - 1 + e - 1) % SEQS;
  end;
  return (context[LIGHT].head + e - (CREDITS + 3)) % SEQS;
end;

function event_legal(e: event_t): boolean;
begin
  if e = 0 then return true; end;
  if e <= CREDITS + 2 then return e - 1 <= context[0].count + 1; end;
  return e - (CREDITS + 3) < context[LIGHT].count;
end;

-- records and credits still inside the slice

function signaled_between(c: conn_t; first: seq_t; last: seq_t): span_t;
var n: span_t; seq: seq_t;
begin
  n := 0;
  seq := first;
  while seq != last do
    if signaled(c, seq) then n := n + 1; end;
    seq := plus(seq, 1);
  end;
  return n;
end;

function records_inside(c: conn_t): span_t;
var n: span_t;
begin
  n := 0;
  if advance.valid & advance.conn = c then
    n := n + signaled_between(c, advance.base, plus(advance.base, advance.count));
  end;
  if format.valid & format.conn = c then
    n := n + signaled_between(c, format.base, plus(format.base, format.count));
  end;
  for i := 0 to RETIRED_DEPTH - 1 do
    if i < retired_count & retired[i].conn = c then n := n + 1; end;
  end;
  if cmpl_valid & cmpl_out.conn = c then n := n + 1; end;
  return n;
end;

function credits_inside(c: conn_t): span_t;
var n: span_t;
begin
  n := 0;
  if advance.valid & advance.conn = c then n := n + advance.count; end;
  for i := 0 to NOTICE_DEPTH - 1 do
    if i < notice_count & notice_queue[i].conn = c then n := n + notice_queue[i].credit; end;
  end;
  for i := 0 to NOTICE_SLOTS - 1 do
    if i < notice_out_count & notice_out[i].conn = c then n := n + notice_out[i].credit; end;
  end;
  return n;
end;

function releases_inside(c: conn_t): span_t;
var n: span_t;
begin
  n := 0;
  if advance.valid & advance.conn = c & advance.release then n := n + 1; end;
  for i := 0 to NOTICE_DEPTH - 1 do
    if i < notice_count & notice_queue[i].conn = c & notice_queue[i].release then n := n + 1; end;
  end;
  for i := 0 to NOTICE_SLOTS - 1 do
    if i < notice_out_count & notice_out[i].conn = c & notice_out[i].release then n := n + 1; end;
  end;
  return n;
end;

function scans_in_flight(): 0..3;
begin
  return (pick.valid ? 1 : 0) + (advance.valid ? 1 : 0) + (format.valid ? 1 : 0);
end;

-- the completion writer has nothing to wait for behind an unsignaled entry
procedure skip_unsignaled(c: conn_t);
begin
  while sender[c].expect != context[c].head & !signaled(c, sender[c].expect) do
    sender[c].expect := plus(sender[c].expect, 1);
    sender[c].span := sender[c].span - 1;
  end;
end;

function settled(): boolean;
begin
  return !pick.valid & !advance.valid & !format.valid
    & retired_count = 0 & !cmpl_valid & notice_count = 0 & notice_out_count = 0
    & !issue_reg.valid
    & (forall b: bank_t do write_queue[b].count = 0 end)
    & (forall c: conn_t do !done[c][context[c].head % WINDOW] & !context[c].check end);
end;

-- a shift of one connection's numbers by the bank count changes no bank, so
-- only states with the head below BANKS are kept, the flop and ring arrays
-- turned to match
procedure shift(var seq: seq_t);
begin
  if !isundefined(seq) then seq := (seq + SEQS - BANKS) % SEQS; end;
end;

procedure normalize(c: conn_t);
var flops: array[index_t] of boolean; marks: array[index_t] of boolean; words: array[index_t] of seq_t;
begin
  if context[c].head < BANKS then return; end;
  shift(context[c].head);
  shift(context[c].fence_seq);
  flops := done[c];
  marks := finished[c];
  words := ring[c];
  for i: index_t do
    done[c][i] := flops[(i + BANKS) % WINDOW];
    if isundefined(marks[(i + BANKS) % WINDOW]) then
      undefine finished[c][i];
    else
      finished[c][i] := marks[(i + BANKS) % WINDOW];
    end;
    if isundefined(words[(i + BANKS) % WINDOW]) then
      undefine ring[c][i];
    else
      ring[c][i] := words[(i + BANKS) % WINDOW];
      shift(ring[c][i]);
    end;
  end;
  for b: bank_t do
    for j := 0 to WRITE_DEPTH - 1 do
      if j < write_queue[b].count & write_queue[b].entry[j].conn = c then
        shift(write_queue[b].entry[j].seq);
      end;
    end;
  end;
  if issue_reg.valid & issue_reg.conn = c then shift(issue_reg.seq); end;
  if pick.valid & pick.conn = c then
    shift(pick.head);
    shift(pick.fence_seq);
  end;
  if advance.valid & advance.conn = c then shift(advance.base); end;
  if format.valid & format.conn = c then shift(format.base); end;
  for j := 0 to RETIRED_DEPTH - 1 do
    if j < retired_count & retired[j].conn = c then shift(retired[j].seq); end;
  end;
  if cmpl_valid & cmpl_out.conn = c then shift(cmpl_out.seq); end;
  shift(sender[c].next);
  shift(sender[c].fence_seq);
  shift(sender[c].expect);
end;

-- the slice's clock edge

procedure clock(event: event_t; cmpl_grant: boolean; notice_grant: boolean);
var
  hit: array[conn_t] of array[index_t] of boolean;
  retiring: array[conn_t] of array[index_t] of boolean;
  head_next: array[conn_t] of seq_t;
  count: scan_t;
  release: boolean;
  stop: boolean;
  seq: seq_t;
  c: conn_t;
  found: boolean;
  reading: boolean;
  accepted: boolean;
  bank_in: bank_t;
  eligible: array[conn_t] of boolean;
  picked: boolean;
  choice: conn_t;
  pick_next: pick_t;
  advance_next: scan_stage_t;
  slots: array[0..NOTICE_DEPTH + NOTICE_SLOTS] of slot_t;
  slot_count: 0..NOTICE_DEPTH + NOTICE_SLOTS + 1;
  records: array[0..RETIRED_DEPTH + SCAN] of record_t;
  record_count: 0..RETIRED_DEPTH + SCAN + 1;
  idle: boolean;
  context_before: array[conn_t] of context_t;
  done_before: array[conn_t] of array[index_t] of boolean;
  queue_before: array[bank_t] of queue_t;
  issue_before: issue_reg_t;
  pick_before: pick_t;
  advance_before: scan_stage_t;
  format_before: scan_stage_t;
  retired_before: array[0..RETIRED_DEPTH-1] of record_t;
  cmpl_before: boolean;
  notice_before: array[0..NOTICE_DEPTH-1] of slot_t;
  notice_out_before: 0..NOTICE_SLOTS;
begin
  -- with nothing injected and every offer granted, an unsettled slice must move
  idle := event = 0 & cmpl_grant = cmpl_valid & notice_grant = (notice_out_count > 0)
    & !settled();
  if idle then
    context_before := context;
    done_before := done;
    queue_before := write_queue;
    issue_before := issue_reg;
    pick_before := pick;
    advance_before := advance;
    format_before := format;
    retired_before := retired;
    cmpl_before := cmpl_valid;
    notice_before := notice_queue;
    notice_out_before := notice_out_count;
  end;

  for a: conn_t do
    head_next[a] := context[a].head;
    for b: index_t do
      hit[a][b] := false;
      retiring[a][b] := false;
    end;
  end;

  -- done filter against the context head and tail
  if event != 0 then
    c := event_conn(event);
    seq := event_seq(event);
    if outstanding(c, seq) then
      hit[c][seq % WINDOW] := true;
    end;
  end;

  -- advance stage
  undefine advance_next;
  advance_next.valid := false;
  if pick.valid then
    c := pick.conn;
    assert pick.head = context[c].head "pick register head is stale";
    count := 0;
    stop := false;
    for k := 0 to SCAN - 1 do
      seq := plus(pick.head, k);
      if !stop & !(pick.fence & seq = pick.fence_seq) & done[c][seq % WINDOW] then
        count := count + 1;
      else
        stop := true;
      end;
    end;

    release := pick.fence;
    if pick.fence then
      seq := pick.head;
      while seq != pick.fence_seq do
        if !done[c][seq % WINDOW] then release := false; end;
        seq := plus(seq, 1);
      end;
    end;

    -- ring read, write queues first
    for k := 0 to SCAN - 1 do
      if k < count then
        seq := plus(pick.head, k);
        assert outstanding(c, seq) & finished[c][seq % WINDOW] "retired an unfinished entry";
        found := false;
        alias q: write_queue[bank(c, seq)] do
          for j := WRITE_DEPTH - 1 to 0 by -1 do
            if !found & j < q.count & q.entry[j].conn = c
               & q.entry[j].seq % WINDOW = seq % WINDOW then
              found := true;
              assert q.entry[j].seq = seq "ring read took another entry's queued word";
            end;
          end;
        end;
        if !found then
          assert !isundefined(ring[c][seq % WINDOW]) "ring read of a word not yet written";
          assert ring[c][seq % WINDOW] = seq "ring read returned another entry's word";
        end;
        retiring[c][seq % WINDOW] := true;
      end;
    end;

    if release then
      seq := pick.head;
      while seq != pick.fence_seq do
        assert finished[c][seq % WINDOW] "release ahead of an unfinished entry";
        seq := plus(seq, 1);
      end;
    end;

    head_next[c] := plus(pick.head, count);
    advance_next.valid := true;
    advance_next.conn := c;
    advance_next.base := pick.head;
    advance_next.count := count;
    advance_next.release := release;
  end;

  -- pick stage
  for a: conn_t do
    eligible[a] := done[a][context[a].head % WINDOW] | context[a].check;
  end;
  picked := (exists a: conn_t do eligible[a] end)
    & !(exists b: bank_t do write_queue[b].count >= WRITE_DEPTH - 1 end)
    & RETIRED_DEPTH - retired_count >= SCAN * (scans_in_flight() + 1)
    & NOTICE_DEPTH - notice_count >= (pick.valid ? 1 : 0) + (advance.valid ? 1 : 0) + 1;
  undefine pick_next;
  pick_next.valid := false;
  if picked then
    -- round robin
    choice := (last_pick + 1) % CONNS;
    if !eligible[choice] then choice := last_pick; end;
    pick_next.valid := true;
    pick_next.conn := choice;
    -- a fence written after the first pick is only in the context, so the
    -- fence comes from there and only the release is forwarded
    pick_next.head := context[choice].head;
    if pick.valid & pick.conn = choice then
      pick_next.head := head_next[choice];
    end;
    pick_next.fence := context[choice].fence
      & !(pick.valid & pick.conn = choice & advance_next.release);
    if pick_next.fence then pick_next.fence_seq := context[choice].fence_seq; end;
  end;

  -- issue check, tail and write queue
  reading := pick.valid;
  accepted := false;
  if issue_reg.valid then
    bank_in := bank(issue_reg.conn, issue_reg.seq);
    if write_queue[bank_in].count < WRITE_DEPTH then
      c := issue_reg.conn;
      accepted := issue_reg.seq = tail(c)
        & context[c].count < WINDOW
        & !(issue_reg.fence & context[c].fence);
      assert accepted "record within the credits dropped";
    end;
  end;

  -- bank writes at edges without a read
  if !reading then
    for b: bank_t do
      alias q: write_queue[b] do
        if q.count > 0 then
          c := q.entry[0].conn;
          seq := q.entry[0].seq;
          if outstanding(c, seq) then
            ring[c][seq % WINDOW] := seq;
          else
            undefine ring[c][seq % WINDOW];
          end;
          for j := 0 to WRITE_DEPTH - 2 do
            q.entry[j] := q.entry[j + 1];
          end;
          undefine q.entry[WRITE_DEPTH - 1];
          q.count := q.count - 1;
        end;
      end;
    end;
  end;

  -- notice slot, queue and output register
  slot_count := 0;
  undefine slots;
  for j := 0 to NOTICE_DEPTH - 1 do
    if j < notice_count then
      slots[slot_count] := notice_queue[j];
      slot_count := slot_count + 1;
    end;
  end;
  if advance.valid & (advance.count > 0 | advance.release) then
    slots[slot_count].conn := advance.conn;
    slots[slot_count].credit := advance.count;
    slots[slot_count].release := advance.release;
    slot_count := slot_count + 1;
  end;

  if notice_grant then
    assert notice_out_count > 0 "notice grant with nothing offered";
    for j := 0 to NOTICE_SLOTS - 1 do
      if j < notice_out_count then
        alias n: notice_out[j]; s: sender[notice_out[j].conn] do
          assert n.credit <= s.count "credit beyond the entries issued";
          if s.blocked then
            assert n.credit <= distance(plus(s.next, SEQS - s.count), s.fence_seq)
              "credit for the fence or an entry behind it before its release";
          end;
          s.count := s.count - n.credit;
          if n.release then
            assert s.blocked "release without a pending fence";
            s.blocked := false;
            undefine s.fence_seq;
          end;
        end;
      end;
    end;
    notice_out_count := 0;
    undefine notice_out;
  end;

  if notice_out_count = 0 then
    for j := 0 to NOTICE_SLOTS - 1 do
      if j < slot_count then
        notice_out[j] := slots[j];
        notice_out_count := notice_out_count + 1;
      end;
    end;
    for j := 0 to NOTICE_DEPTH + NOTICE_SLOTS - 1 do
      if j + NOTICE_SLOTS < slot_count then
        slots[j] := slots[j + NOTICE_SLOTS];
      end;
    end;
    slot_count := slot_count - notice_out_count;
  end;
  assert slot_count <= NOTICE_DEPTH "notice queue overflow";
  undefine notice_queue;
  for j := 0 to NOTICE_DEPTH - 1 do
    if j < slot_count then notice_queue[j] := slots[j]; end;
  end;
  notice_count := slot_count;

  -- retired-entry queue and completion output register
  record_count := 0;
  undefine records;
  for j := 0 to RETIRED_DEPTH - 1 do
    if j < retired_count then
      records[record_count] := retired[j];
      record_count := record_count + 1;
    end;
  end;
  if format.valid then
    for k := 0 to SCAN - 1 do
      seq := plus(format.base, k);
      if k < format.count & signaled(format.conn, seq) then
        records[record_count].conn := format.conn;
        records[record_count].seq := seq;
        record_count := record_count + 1;
      end;
    end;
  end;

  if cmpl_grant then
    assert cmpl_valid "completion grant with nothing offered";
    alias r: cmpl_out; s: sender[cmpl_out.conn] do
      assert signaled(r.conn, r.seq) "completion for an unsignaled entry";
      assert distance(s.expect, r.seq) < s.span
        & distance(s.expect, r.seq) < distance(s.expect, context[r.conn].head)
        "completion for an entry that has not retired";
      assert signaled_between(r.conn, s.expect, r.seq) = 0 "completion out of order";
      s.span := s.span - distance(s.expect, r.seq) - 1;
      s.expect := plus(r.seq, 1);
    end;
    skip_unsignaled(cmpl_out.conn);
    cmpl_valid := false;
    undefine cmpl_out;
  end;

  if !cmpl_valid & record_count > 0 then
    cmpl_out := records[0];
    cmpl_valid := true;
    for j := 0 to RETIRED_DEPTH + SCAN - 1 do
      if j + 1 < record_count then records[j] := records[j + 1]; end;
    end;
    record_count := record_count - 1;
  end;
  assert record_count <= RETIRED_DEPTH "retired-entry queue overflow";
  undefine retired;
  for j := 0 to RETIRED_DEPTH - 1 do
    if j < record_count then retired[j] := records[j]; end;
  end;
  retired_count := record_count;

  -- done flops, the clear wins
  for a: conn_t do
    for b: index_t do
      if retiring[a][b] then
        done[a][b] := false;
        undefine finished[a][b];
        undefine ring[a][b];
      elsif hit[a][b] then
        done[a][b] := true;
        finished[a][b] := true;
      end;
    end;
  end;

  -- context
  if pick.valid then
    c := pick.conn;
    context[c].count := context[c].count - distance(context[c].head, head_next[c]);
    context[c].head := head_next[c];
    skip_unsignaled(c);
    if advance_next.release then
      context[c].fence := false;
      undefine context[c].fence_seq;
    end;
  end;
  if picked then
    context[pick_next.conn].check := false;
  end;

  if accepted then
    c := issue_reg.conn;
    seq := issue_reg.seq;
    alias q: write_queue[bank(c, seq)] do
      q.entry[q.count].conn := c;
      q.entry[q.count].seq := seq;
      q.count := q.count + 1;
    end;
    finished[c][seq % WINDOW] := false;
    context[c].count := context[c].count + 1;
    if issue_reg.fence then
      context[c].fence := true;
      context[c].fence_seq := seq;
      context[c].check := true;
    end;
    issue_reg.valid := false;
    undefine issue_reg.conn;
    undefine issue_reg.seq;
    undefine issue_reg.fence;
  end;

  -- pipeline registers
  format.valid := advance.valid;
  if advance.valid then
    format.conn := advance.conn;
    format.base := advance.base;
    format.count := advance.count;
  else
    undefine format.conn;
    undefine format.base;
    undefine format.count;
  end;
  undefine format.release;
  advance := advance_next;
  if !advance.valid then undefine advance; advance.valid := false; end;
  pick := pick_next;
  if picked then last_pick := pick_next.conn; end;

  if idle then
    assert !(context = context_before & done = done_before & write_queue = queue_before
             & issue_reg = issue_before & pick = pick_before & advance = advance_before
             & format = format_before & retired = retired_before & cmpl_valid = cmpl_before
             & notice_queue = notice_before & notice_out_count = notice_out_before)
      "slice stalls with work pending";
  end;
end;

startstate
begin
  for c: conn_t do
    context[c].head := 0;
    context[c].count := 0;
    context[c].fence := false;
    undefine context[c].fence_seq;
    context[c].check := false;
    for i: index_t do
      done[c][i] := false;
      undefine ring[c][i];
      undefine finished[c][i];
    end;
    sender[c].next := 0;
    sender[c].count := 0;
    sender[c].blocked := false;
    undefine sender[c].fence_seq;
    sender[c].expect := 0;
    sender[c].span := 0;
  end;
  for b: bank_t do
    undefine write_queue[b].entry;
    write_queue[b].count := 0;
  end;
  undefine issue_reg;
  issue_reg.valid := false;
  undefine pick;
  pick.valid := false;
  undefine advance;
  advance.valid := false;
  undefine format;
  format.valid := false;
  undefine retired;
  retired_count := 0;
  undefine cmpl_out;
  cmpl_valid := false;
  undefine notice_queue;
  notice_count := 0;
  undefine notice_out;
  notice_out_count := 0;
  last_pick := CONNS - 1;
end;

-- one done event a cycle
ruleset event: event_t; cmpl_grant: boolean; notice_grant: boolean do
  rule "clock"
    (cmpl_valid | !cmpl_grant)
    & (notice_out_count > 0 | !notice_grant)
    & event_legal(event)
  ==>
  begin
    clock(event, cmpl_grant, notice_grant);
    for c: conn_t do normalize(c); end;
  end;
end;

-- the record is checked in the cycle after this edge
ruleset c: conn_t; fence: boolean do
  rule "send engine offers a record"
    !issue_reg.valid
    & !(fence & sender[c].blocked)
    & sender[c].count < (c = LIGHT ? LIGHT_CREDITS : CREDITS)
    & !(c = LIGHT & fence)
    & sender[c].span < SEQS - 1
  ==>
  begin
    alias s: sender[c] do
      issue_reg.valid := true;
      issue_reg.conn := c;
      issue_reg.seq := s.next;
      issue_reg.fence := fence;
      if fence then
        s.blocked := true;
        s.fence_seq := s.next;
      end;
      s.next := plus(s.next, 1);
      s.count := s.count + 1;
      s.span := s.span + 1;
    end;
  end;
end;

-- properties

invariant "credits are conserved"
  forall c: conn_t do
    sender[c].count = context[c].count
                      + ((issue_reg.valid & issue_reg.conn = c) ? 1 : 0)
                      + credits_inside(c)
  end;

invariant "one release per fence"
  forall c: conn_t do
    (sender[c].blocked ? 1 : 0)
      = ((issue_reg.valid & issue_reg.conn = c & issue_reg.fence) ? 1 : 0)
        + (context[c].fence ? 1 : 0) + releases_inside(c)
  end;

invariant "records are conserved"
  forall c: conn_t do
    records_inside(c) = signaled_between(c, sender[c].expect, context[c].head)
  end;

invariant "done flops hold the finished outstanding entries"
  forall c: conn_t do
    forall i: index_t do
      (i + WINDOW - context[c].head % WINDOW) % WINDOW < context[c].count
        ? done[c][i] = finished[c][i]
        : !done[c][i]
    end
  end;

invariant "a pending fence at the head is about to be scanned"
  forall c: conn_t do
    (context[c].fence & context[c].fence_seq = context[c].head)
      -> (context[c].check | (pick.valid & pick.conn = c & pick.fence))
  end;

invariant "send engine window"
  forall c: conn_t do
    sender[c].count <= WINDOW
  end;

liveness "drains"
  settled()
  & forall c: conn_t do
      context[c].count = 0 & sender[c].count = 0 & !sender[c].blocked
    end;
