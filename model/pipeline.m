-- Bank pipeline model, cycle by cycle

const
  -- Planted faults, 0 for the design as specified:
  -- 1 an invalidation in C does not cancel the install in T
  -- 2 an install does not refresh the partner tags of live entries
  -- 3 an allocation in C does not take the tag word of the install in T
  -- 4 a lookup merges onto an installed entry
  -- 5 request credits are granted while free entries and rows equal the credits outstanding
  -- 6 the expected-fill bit is set at allocation, not when the miss is sent
  -- 7 the core reset keeps the fills in flight on the link
  -- 8 a lookup merges onto a marked entry
  -- 9 a marked entry answers none of its targets
  -- 10 an install reads its partner tag a cycle ahead without the tag of the install then in T
  -- 11 an allocation takes a way that a pending fill will install as free
  FAULT: 0;

  LINES: 2;
  ENTRIES: 2;
  ROWS: 2;
  FILL_REGS: 2;
  REQ_BUFFER: 2;
  INV_BUFFER: 1;
  RSP_CREDITS: 2;
  MISS_CREDITS: 1;

type
  Line: 0..LINES-1;
  TagValue: 0..LINES;
  Way: 0..1;
  Entry: 0..ENTRIES-1;
  Row: 0..ROWS-1;
  Reg: 0..FILL_REGS-1;
  ReqIndex: 0..REQ_BUFFER-1;
  InvIndex: 0..INV_BUFFER-1;
  MissIndex: 0..MISS_CREDITS-1;
  NoticeStage: 0..1;

  -- Data is tracked for one watched write at a time. A copy of the watched
  -- line is fresh if the home read it after that write, and a request is late
  -- if it reached the bank after the write's invalidation was acknowledged.
  Copy: record
    line: Line;
    fresh: boolean;
  end;

  Target: record
    line: Line;
    late: boolean;
  end;

  WatchState: enum { Unwatched, Written, Acknowledged };

  MissState: enum { Unsent, Sent };

  PendingFill: record
    live: boolean;
    line: Line;
    victim: Way;
    partner: TagValue;
    marked: boolean;
    installed: boolean;
    miss: MissState;
    first: Target;
    head: Row;
    tail: Row;
    arrived: boolean;
    reg: Reg;
  end;

  TargetRow: record
    used: boolean;
    target: Target;
    next: Row;
  end;

  FillLine: record
    entry: Entry;
    data: Copy;
  end;

  OpKind: enum { Idle, Lookup, Answer, Invalidate, Install };

  Op: record
    kind: OpKind;
    line: Line;
    late: boolean;
    entry: Entry;
    target: Target;
    row: Row;
    last: boolean;
    way: Way;
    cancelled: boolean;
  end;

  ResultKind: enum { NoResult, HitData, AnswerData };

  Result: record
    kind: ResultKind;
    target: Target;
    data: Copy;
    entry: Entry;
    row: Row;
    last: boolean;
  end;

  MissRequest: record
    entry: Entry;
    line: Line;
  end;

  System: record
    -- Bank
    request: array [ReqIndex] of Target;
    request_count: 0..REQ_BUFFER;
    invalidation: array [InvIndex] of Line;
    inv_count: 0..INV_BUFFER;
    c: Op;
    d: Result;
    tag: array [Way] of TagValue;
    valid: array [Way] of boolean;
    lru: Way;
    data: array [Way] of Copy;
    holds: array [Way] of Copy;
    entry: array [Entry] of PendingFill;
    row: array [Row] of TargetRow;
    reg: array [Reg] of FillLine;
    blocked: Entry;
    outstanding: 0..REQ_BUFFER;
    rsp_credits: 0..RSP_CREDITS;
    miss_credits: 0..MISS_CREDITS;
    inv_owed: 0..INV_BUFFER;
    fill_owed: 0..FILL_REGS;

    -- Top and link
    top_req_credits: 0..REQ_BUFFER;
    top_inv_credits: 0..INV_BUFFER;
    rsp_out: 0..RSP_CREDITS;
    miss_queue: array [MissIndex] of MissRequest;
    miss_count: 0..MISS_CREDITS;
    miss_owed: 0..MISS_CREDITS;
    expected: array [Entry] of boolean;
    landing: array [Entry] of Copy;
    sched_credits: 0..FILL_REGS;
    incoming: array [NoticeStage] of FillLine;
    notice_partner: TagValue;
    link_fill: array [Entry] of Copy;

    -- Home node
    waiting: array [Line] of boolean;
    watch: WatchState;
    watched: Line;
  end;

var
  s: System;
  armed: boolean;

-- Functions

function Other(w: Way): Way;
begin
  return 1 - w;
end;

function FreeEntries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if !s.entry[e].live then n := n + 1; end;
  end;
  return n;
end;

function FreeRows(): 0..ROWS;
var n: 0..ROWS;
begin
  n := 0;
  for r: Row do
    if !s.row[r].used then n := n + 1; end;
  end;
  return n;
end;

function Resident(l: Line): boolean;
begin
  return exists w: Way do s.valid[w] & s.holds[w].line = l end;
end;

function HasTargets(e: Entry): boolean;
begin
  return !isundefined(s.entry[e].first.line) | !isundefined(s.entry[e].head);
end;

function CanAnswer(e: Entry): boolean;
begin
  if !s.entry[e].live then return false; end;
  if !s.entry[e].arrived | !HasTargets(e) then return false; end;
  if FAULT = 9 & s.entry[e].marked then return false; end;
  if !isundefined(s.blocked) then
    if s.blocked = e then return false; end;
  end;
  return true;
end;

-- Take the entry as registered at the start of the cycle, as the bank's
-- match in C does, so that an entry that D frees in the same cycle still
-- matches
function Mergeable(entry: PendingFill; l: Line): boolean;
begin
  if !entry.live then return false; end;
  return entry.line = l
       & (!entry.marked | FAULT = 8)
       & (!entry.installed | FAULT = 4);
end;

-- Live, unmarked and not yet installed, so the entry reserves its victim way
function Pending(entry: PendingFill): boolean;
begin
  if !entry.live then return false; end;
  return !entry.marked & !entry.installed;
end;

function Busy(): boolean;
begin
  return s.request_count > 0
       | s.c.kind = Lookup | s.c.kind = Answer
       | s.d.kind != NoResult
       | (exists e: Entry do s.entry[e].live end)
       | (exists l: Line do s.waiting[l] end);
end;

function InFlightFills(): 0..FILL_REGS * 2 + 2;
var n: 0..FILL_REGS * 2 + 2;
begin
  n := 0;
  for k: NoticeStage do
    if !isundefined(s.incoming[k].entry) then n := n + 1; end;
  end;
  for r: Reg do
    if !isundefined(s.reg[r].entry) then n := n + 1; end;
  end;
  return n;
end;

procedure ClearEntry(e: Entry);
begin
  undefine s.entry[e];
  s.entry[e].live := false;
end;

procedure ClearRow(r: Row);
begin
  undefine s.row[r];
  s.row[r].used := false;
end;

procedure ClearOp();
begin
  undefine s.c;
  s.c.kind := Idle;
end;

procedure ClearResult();
begin
  undefine s.d;
  s.d.kind := NoResult;
end;

function Stale(data: Copy): boolean;
begin
  return s.watch = Acknowledged & data.line = s.watched & !data.fresh;
end;

function Late(l: Line): boolean;
begin
  return s.watch = Acknowledged & l = s.watched;
end;

function ReadHome(l: Line): Copy;
var data: Copy;
begin
  data.line := l;
  data.fresh := s.watch != Unwatched & l = s.watched;
  return data;
end;

procedure Respond(target: Target; data: Copy);
begin
  assert data.line = target.line "response carries another line";
  assert !(target.late & Stale(data)) "response returns a line removed before the request";
  s.rsp_out := s.rsp_out + 1;
end;

function OldCopy(data: Copy): boolean;
begin
  if isundefined(data.line) then return false; end;
  return data.line = s.watched & !data.fresh;
end;

-- Stop watching once no copy read before the watched write is left, and
-- clear the marks so that equal states compare equal
procedure Unwatch();
begin
  if s.watch = Acknowledged
     & !OldCopy(s.d.data)
     & !(exists e: Entry do OldCopy(s.landing[e]) | OldCopy(s.link_fill[e]) end)
     & !(exists r: Reg do OldCopy(s.reg[r].data) end)
     & !(exists k: NoticeStage do OldCopy(s.incoming[k].data) end)
     & !(exists w: Way do OldCopy(s.data[w]) | OldCopy(s.holds[w]) end) then
    s.watch := Unwatched;
    undefine s.watched;
    for i: ReqIndex do
      if i < s.request_count then s.request[i].late := false; end;
    end;
    if s.c.kind = Lookup then s.c.late := false; end;
    if s.c.kind = Answer then s.c.target.late := false; end;
    if s.d.kind != NoResult then s.d.target.late := false; end;
    if s.d.kind = HitData then s.d.data.fresh := false; end;
    for e: Entry do
      if s.entry[e].live then
        if !isundefined(s.entry[e].first.line) then s.entry[e].first.late := false; end;
      end;
      if !isundefined(s.landing[e].line) then s.landing[e].fresh := false; end;
      if !isundefined(s.link_fill[e].line) then s.link_fill[e].fresh := false; end;
    end;
    for r: Row do
      if s.row[r].used then s.row[r].target.late := false; end;
    end;
    for r: Reg do
      if !isundefined(s.reg[r].entry) then s.reg[r].data.fresh := false; end;
    end;
    for k: NoticeStage do
      if !isundefined(s.incoming[k].entry) then s.incoming[k].data.fresh := false; end;
    end;
    for w: Way do
      if !isundefined(s.data[w].line) then s.data[w].fresh := false; end;
      if !isundefined(s.holds[w].line) then s.holds[w].fresh := false; end;
    end;
  end;
end;

-- Forget what an invalid way still holds, so that equal states compare equal.
-- Nothing reads an invalid way: a hit needs the valid bit, and the data write
-- of an install follows its valid bit by one cycle.
procedure Canonicalize();
begin
  for w: Way do
    if !s.valid[w] then
      s.tag[w] := LINES;
      undefine s.data[w];
      undefine s.holds[w];
    end;
  end;
end;

-- Clear the bank, the top and the link. The tag SRAM keeps its contents,
-- which Canonicalize forgets because no valid bit covers them.
procedure CoreReset();
var kept: array [Entry] of Copy;
begin
  kept := s.link_fill;
  undefine s.request;
  s.request_count := 0;
  undefine s.invalidation;
  s.inv_count := 0;
  ClearOp();
  ClearResult();
  for w: Way do
    s.valid[w] := false;
  end;
  s.lru := 0;
  for e: Entry do
    ClearEntry(e);
    s.expected[e] := false;
    undefine s.landing[e];
  end;
  for r: Row do
    ClearRow(r);
  end;
  undefine s.reg;
  undefine s.blocked;
  s.outstanding := 0;
  s.rsp_credits := 0;
  s.miss_credits := 0;
  s.inv_owed := INV_BUFFER;
  s.fill_owed := FILL_REGS;

  s.top_req_credits := 0;
  s.top_inv_credits := 0;
  s.rsp_out := RSP_CREDITS;
  undefine s.miss_queue;
  s.miss_count := 0;
  s.miss_owed := MISS_CREDITS;
  s.sched_credits := 0;
  undefine s.incoming;
  undefine s.notice_partner;
  undefine s.link_fill;
  if FAULT = 7 then
    s.link_fill := kept;
  end;

  -- The reset leaves the cache empty, so the home takes its invalidations
  -- in flight as done. Nothing read before them is left to watch.
  for l: Line do
    s.waiting[l] := false;
  end;
  s.watch := Unwatched;
  undefine s.watched;
  Canonicalize();
end;

-- One clock cycle of the bank and its partners. The arguments are the
-- partners' choices in this cycle, and the value one past the last means none.
procedure Cycle(req: 0..LINES; home: 0..2*LINES; fill: 0..2*ENTRIES);
var p: System;
    issue: OpKind;
    answer_entry: Entry;
    found: boolean;
    e: Entry;
    n: Entry;
    r: Row;
    w: Way;
    v: Way;
    victim: Way;
    l: Line;
    t: Target;
    incoming_now: FillLine;
    cancel: boolean;
    new_word: array [Way] of TagValue;
    miss: MissRequest;
    free_entries: 0..ENTRIES;
    free_rows: 0..ROWS;
    occupied: array [Way] of boolean;
    reserved: array [Way] of boolean;
begin
  p := s;
  free_entries := FreeEntries();
  free_rows := FreeRows();

  -- Home node write and its invalidation
  if home < 2 * LINES then
    l := home % LINES;
    if home >= LINES then
      s.watch := Written;
      s.watched := l;
    end;
    assert s.inv_count < INV_BUFFER "invalidation sent without a credit";
    s.invalidation[s.inv_count] := l;
    s.inv_count := s.inv_count + 1;
    s.waiting[l] := true;
    s.top_inv_credits := s.top_inv_credits - 1;
  end;

  if fill < ENTRIES then
    undefine s.link_fill[fill];
    if p.expected[fill] then
      assert isundefined(p.landing[fill].line) "landing-buffer slot written before its bank took the line";
      s.landing[fill] := p.link_fill[fill];
      s.expected[fill] := false;
    end;
  elsif fill < 2 * ENTRIES then
    assert !p.expected[fill - ENTRIES] "a fill with no miss outstanding was taken";
  end;

  -- The link takes a miss request as soon as it is queued, and the home reads
  -- the line at once. The fill's delay on the link is free.
  if p.miss_count > 0 then
    miss := p.miss_queue[0];
    for i: MissIndex do
      if i + 1 < p.miss_count then
        s.miss_queue[i] := p.miss_queue[i + 1];
      end;
    end;
    undefine s.miss_queue[p.miss_count - 1];
    s.miss_count := s.miss_count - 1;
    s.miss_owed := s.miss_owed + 1;
    assert isundefined(p.link_fill[miss.entry].line) "miss request sent while its slot still has a fill in flight";
    s.link_fill[miss.entry] := ReadHome(miss.line);
    s.expected[miss.entry] := true;
  end;

  -- Return one response credit a cycle from the crossbar
  if p.rsp_out > 0 then
    s.rsp_out := s.rsp_out - 1;
    s.rsp_credits := s.rsp_credits + 1;
  end;

  -- Send the notice of the first landed line, two cycles ahead of it
  s.incoming[0] := p.incoming[1];
  undefine s.incoming[1];
  found := false;
  for x: Entry do
    if !found & !isundefined(p.landing[x].line) & p.sched_credits > 0 then
      s.incoming[1].entry := x;
      s.incoming[1].data := p.landing[x];
      undefine s.landing[x];
      s.sched_credits := s.sched_credits - 1;
      found := true;
    end;
  end;

  if p.miss_owed > 0 then
    s.miss_owed := s.miss_owed - 1;
    s.miss_credits := s.miss_credits + 1;
  end;

  -- Request into the bank input register
  if req < LINES then
    assert s.request_count < REQ_BUFFER "request sent without a credit";
    s.request[s.request_count].line := req;
    s.request[s.request_count].late := Late(req);
    s.request_count := s.request_count + 1;
    s.top_req_credits := s.top_req_credits - 1;
  end;

  -- Choose the operation to issue: install, answer, invalidation, lookup
  found := false;
  if !isundefined(p.incoming[0].entry) then
    issue := Install;
  else
    for a: Entry do
      if !found & CanAnswer(a) & p.rsp_credits > 0 then
        answer_entry := a;
        found := true;
      end;
    end;
    if found then
      issue := Answer;
    elsif p.inv_count > 0 then
      issue := Invalidate;
    elsif s.request_count > 0 & p.rsp_credits > 0 then
      issue := Lookup;
    else
      issue := Idle;
    end;
  end;

  -- Work out the install's tag write first, because C depends on it
  cancel := false;
  if issue = Install then
    incoming_now := p.incoming[0];
    e := incoming_now.entry;
    cancel := p.entry[e].marked;
    if FAULT != 1 & p.c.kind = Invalidate then
      if p.c.line = p.entry[e].line then
        cancel := true;
      end;
    end;
    v := p.entry[e].victim;
    new_word[v] := p.entry[e].line;
    new_word[Other(v)] := p.notice_partner;
  end;

  -- Read the partner tag of the next install a cycle ahead, as the bank reads
  -- its entry, and take the tag of the install now in T to the same word
  undefine s.notice_partner;
  if !isundefined(p.incoming[1].entry) then
    n := p.incoming[1].entry;
    s.notice_partner := p.entry[n].partner;
    if issue = Install & !cancel & FAULT != 10 then
      if n != e & p.entry[n].victim = Other(v) then
        s.notice_partner := new_word[v];
      end;
    end;
  end;

  -- D: response register
  switch p.d.kind
  case HitData:
    Respond(p.d.target, p.d.data);
  case AnswerData:
    e := p.d.entry;
    Respond(p.d.target, p.reg[p.entry[e].reg].data);
    if !isundefined(p.d.row) then
      ClearRow(p.d.row);
    end;
    if p.d.last then
      assert !HasTargets(e) "entry freed with targets left";
      undefine s.reg[p.entry[e].reg];
      ClearEntry(e);
      s.fill_owed := s.fill_owed + 1;
    end;
  else
  end;
  ClearResult();

  -- C: tag compare and pending-fill match
  switch p.c.kind
  case Lookup:
    l := p.c.line;
    t.line := l;
    t.late := p.c.late;
    s.outstanding := s.outstanding - 1;
    found := false;
    for x: Way do
      if !found & p.valid[x] & p.tag[x] = l then
        w := x;
        found := true;
      end;
    end;
    if found then
      s.d.kind := HitData;
      s.d.target := t;
      s.d.data := p.data[w];
      s.lru := Other(w);
    else
      s.rsp_credits := s.rsp_credits + 1;
      for x: Entry do
        if !found & Mergeable(p.entry[x], l) then
          e := x;
          found := true;
        end;
      end;
      if found then
        assert !isundefined(p.entry[e].first.line) "merge onto an entry whose answers have begun";
        found := false;
        for x: Row do
          if !found & !p.row[x].used then
            r := x;
            found := true;
          end;
        end;
        assert found "merge found no free target row";
        s.row[r].used := true;
        s.row[r].target := t;
        undefine s.row[r].next;
        if isundefined(p.entry[e].head) then
          s.entry[e].head := r;
        else
          s.row[p.entry[e].tail].next := r;
        end;
        s.entry[e].tail := r;
      else
        assert !Resident(l) "lookup missed a resident line";
        assert !exists x: Entry do
                 p.entry[x].live & p.entry[x].line = l & !p.entry[x].marked & !p.entry[x].installed
               end "lookup allocated a second entry for a line with a pending fill";
        for x: Entry do
          if !found & !p.entry[x].live then
            e := x;
            found := true;
          end;
        end;
        assert found "allocation found no free entry";

        -- Count the way of the install in T as valid even when the install is
        -- cancelled, as the bank does
        for x: Way do
          occupied[x] := p.valid[x] | (issue = Install & x = v);
          reserved[x] := FAULT != 11 & exists y: Entry do
                           Pending(p.entry[y]) & p.entry[y].victim = x
                         end;
        end;

        -- Take the first way neither valid nor reserved, else the pseudo-LRU
        -- way unless it is reserved
        found := false;
        for x: Way do
          if !found & !occupied[x] & !reserved[x] then
            victim := x;
            found := true;
          end;
        end;
        if !found then
          if reserved[p.lru] & !reserved[Other(p.lru)] then
            victim := Other(p.lru);
          else
            victim := p.lru;
          end;
        end;
        s.lru := Other(victim);
        s.entry[e].live := true;
        s.entry[e].line := l;
        s.entry[e].victim := victim;
        if issue = Install & !cancel & FAULT != 3 then
          s.entry[e].partner := new_word[Other(victim)];
        else
          s.entry[e].partner := p.tag[Other(victim)];
        end;
        s.entry[e].marked := false;
        s.entry[e].installed := false;
        s.entry[e].miss := Unsent;
        s.entry[e].first := t;
        s.entry[e].arrived := false;
        if FAULT = 6 then
          s.expected[e] := true;
        end;
      end;
    end;

  case Invalidate:
    l := p.c.line;
    for x: Way do
      if p.valid[x] & p.tag[x] = l then
        s.valid[x] := false;
      end;
    end;
    for x: Entry do
      if p.entry[x].live & s.entry[x].live then
        if p.entry[x].line = l then
          s.entry[x].marked := true;
        end;
      end;
    end;
    s.waiting[l] := false;
    if p.watch = Written & l = p.watched then
      s.watch := Acknowledged;
    end;

  case Install:
    if !p.c.cancelled then
      s.data[p.c.way] := p.reg[p.entry[p.c.entry].reg].data;
    end;

  case Answer:
    s.d.kind := AnswerData;
    s.d.target := p.c.target;
    s.d.entry := p.c.entry;
    if !isundefined(p.c.row) then
      s.d.row := p.c.row;
    end;
    s.d.last := p.c.last;

  else
  end;
  ClearOp();

  -- T: issue
  undefine s.blocked;
  switch issue
  case Install:
    e := incoming_now.entry;
    assert p.entry[e].live "a line reached the bank for a free entry";
    assert p.entry[e].miss = Sent & !p.entry[e].arrived "a line reached the bank for an entry that did not ask for it";
    assert incoming_now.data.line = p.entry[e].line "a fill was taken by an entry that did not ask for it";
    found := false;
    for x: Reg do
      if !found & isundefined(p.reg[x].entry) then
        s.reg[x] := incoming_now;
        s.entry[e].reg := x;
        found := true;
      end;
    end;
    assert found "no free fill line register";
    s.entry[e].arrived := true;
    s.c.kind := Install;
    s.c.entry := e;
    s.c.way := v;
    s.c.cancelled := cancel;
    if !cancel then
      s.tag[v] := new_word[v];
      s.tag[Other(v)] := new_word[Other(v)];
      s.valid[v] := true;
      s.holds[v] := incoming_now.data;
      s.entry[e].installed := true;
      if FAULT != 2 then
        for x: Entry do
          if x != e & p.entry[x].live & s.entry[x].live then
            if p.entry[x].victim = Other(v) then
              s.entry[x].partner := p.entry[e].line;
            end;
          end;
        end;
      end;
    end;

  case Answer:
    e := answer_entry;
    s.rsp_credits := s.rsp_credits - 1;
    s.c.kind := Answer;
    s.c.entry := e;
    if !isundefined(p.entry[e].first.line) then
      s.c.target := p.entry[e].first;
      undefine s.entry[e].first;
      s.c.last := isundefined(p.entry[e].head);
    else
      r := p.entry[e].head;
      s.c.target := p.row[r].target;
      s.c.row := r;
      if isundefined(p.row[r].next) then
        undefine s.entry[e].head;
        undefine s.entry[e].tail;
        s.c.last := true;
      else
        s.entry[e].head := p.row[r].next;
        s.c.last := false;
      end;
      s.blocked := e;
    end;

  case Invalidate:
    l := s.invalidation[0];
    for i: InvIndex do
      if i + 1 < s.inv_count then
        s.invalidation[i] := s.invalidation[i + 1];
      end;
    end;
    undefine s.invalidation[s.inv_count - 1];
    s.inv_count := s.inv_count - 1;
    s.inv_owed := s.inv_owed + 1;
    s.c.kind := Invalidate;
    s.c.line := l;

  case Lookup:
    t := s.request[0];
    for i: ReqIndex do
      if i + 1 < s.request_count then
        s.request[i] := s.request[i + 1];
      end;
    end;
    undefine s.request[s.request_count - 1];
    s.request_count := s.request_count - 1;
    s.rsp_credits := s.rsp_credits - 1;
    s.c.kind := Lookup;
    s.c.line := t.line;
    s.c.late := t.late;

  else
  end;

  -- Miss sender
  found := false;
  for x: Entry do
    if !found & p.entry[x].live & p.miss_credits > 0 then
      if p.entry[x].miss = Unsent then
        s.entry[x].miss := Sent;
        s.miss_credits := s.miss_credits - 1;
        assert s.miss_count < MISS_CREDITS "miss request sent without a credit";
        s.miss_queue[s.miss_count].entry := x;
        s.miss_queue[s.miss_count].line := p.entry[x].line;
        s.miss_count := s.miss_count + 1;
        found := true;
      end;
    end;
  end;

  -- Credit grants from the bank, one of each a cycle
  if REQ_BUFFER > p.outstanding
     & (free_entries > p.outstanding | (FAULT = 5 & free_entries = p.outstanding))
     & (free_rows > p.outstanding | (FAULT = 5 & free_rows = p.outstanding)) then
    s.outstanding := s.outstanding + 1;
    s.top_req_credits := s.top_req_credits + 1;
  end;
  if p.inv_owed > 0 then
    s.inv_owed := s.inv_owed - 1;
    s.top_inv_credits := s.top_inv_credits + 1;
  end;
  if p.fill_owed > 0 then
    s.fill_owed := s.fill_owed - 1;
    s.sched_credits := s.sched_credits + 1;
  end;

  Canonicalize();
  Unwatch();
end;

startstate "reset"
begin
  CoreReset();
  armed := true;
end;

-- Partners' choices: home is a write of line h with its invalidation, or
-- h - LINES for one that is watched. fill is a fill of entry f, or f - ENTRIES
-- for a stray one. The value one past the last means none.
ruleset req: 0..LINES; home: 0..2*LINES; fill: 0..2*ENTRIES do
  rule "cycle"
    (req = LINES | s.top_req_credits > 0)
    & (home = 2 * LINES
       | (!s.waiting[home % LINES] & s.top_inv_credits > 0
          & (home < LINES | s.watch = Unwatched)))
    & (fill = 2 * ENTRIES
       | (fill < ENTRIES & !isundefined(s.link_fill[fill % ENTRIES].line))
       | (fill >= ENTRIES & isundefined(s.link_fill[fill % ENTRIES].line)))
  ==>
  begin
    Cycle(req, home, fill);
  end;
end;

-- Allow one core reset a run. Every state reached before it is reached again
-- after a reset in the start state, where the liveness check applies.
rule "core reset"
  armed
==>
begin
  CoreReset();
  armed := false;
end;

-- Properties

invariant "no line valid in two ways"
  !(s.valid[0] & s.valid[1] & s.tag[0] = s.tag[1]);

invariant "tag word matches the lines of its ways"
  forall w: Way do
    s.valid[w] -> (s.tag[w] = s.holds[w].line)
  end;

invariant "no way holds a line removed by an acknowledged invalidation"
  forall w: Way do
    s.valid[w] -> !Stale(s.holds[w])
  end;

invariant "a line in the bank was installed or its entry marked"
  forall e: Entry do
    (s.entry[e].live & s.entry[e].arrived) -> (s.entry[e].installed | s.entry[e].marked)
  end;

invariant "request reservations never overbook"
  s.outstanding <= FreeEntries() & s.outstanding <= FreeRows();

invariant "request credits conserved"
  s.top_req_credits + s.request_count + (s.c.kind = Lookup ? 1 : 0) = s.outstanding;

invariant "response credits conserved"
  s.rsp_credits + s.rsp_out
  + ((s.c.kind = Lookup | s.c.kind = Answer) ? 1 : 0)
  + (s.d.kind != NoResult ? 1 : 0) = RSP_CREDITS;

invariant "invalidation credits conserved"
  s.top_inv_credits + s.inv_count + s.inv_owed = INV_BUFFER;

invariant "fill credits conserved"
  s.sched_credits + s.fill_owed + InFlightFills() = FILL_REGS;

invariant "miss credits conserved"
  s.miss_credits + s.miss_count + s.miss_owed = MISS_CREDITS;

-- The bank shares a way only when every way of the set is reserved, which
-- takes more pending fills than the model's two entries
invariant "no two pending fills share a victim way"
  forall e: Entry do
    forall x: Entry do
      (e != x & Pending(s.entry[e]) & Pending(s.entry[x]))
        -> s.entry[e].victim != s.entry[x].victim
    end
  end;

liveness "every request answered and every invalidation acknowledged"
  armed | !Busy();
