-- Endpoint message model

const
  -- Planted faults, 0 for the design as specified:
  -- 1 the core reset keeps the fills in flight on the link
  -- 2 the expected-fill bit is set at allocation, not when the miss is sent
  -- 3 a lookup merges onto a marked fill
  -- 4 a marked fill is installed
  -- 5 a marked fill answers none of its merged reads
  -- 6 the endpoint takes invalidations in any order
  -- 7 the home keeps waiting for invalidations that a core reset discarded
  -- 8 the home serves a miss request while its invalidation of the line waits
  FAULT: 0;

  CLIENTS: 2;
  TAGS: 1;
  CLIENT_CREDITS: 1;
  RSP_CREDITS: 1;
  SLOTS: 2;
  LINES: 2;
  MISS_CREDITS: 2;
  INV_CREDITS: 2;
  TOP_VERSION: 3;

type
  Client: scalarset(CLIENTS);
  Slot: scalarset(SLOTS);
  Tag: 0..TAGS-1;
  Line: 0..LINES-1;
  Version: 0..TOP_VERSION;
  InputIndex: 0..CLIENT_CREDITS-1;
  RspIndex: 0..RSP_CREDITS-1;
  InvIndex: 0..INV_CREDITS-1;
  WaitIndex: 0..LINES-1;

  Request: record
    tag: Tag;
    line: Line;
  end;

  Copy: record
    line: Line;
    version: Version;
  end;

  Response: record
    tag: Tag;
    data: Copy;
  end;

  SlotState: enum { Free, Unsent, Sent };

  PendingFill: record
    state: SlotState;
    line: Line;
    marked: boolean;
    target: array [Client] of array [Tag] of boolean;
  end;

  -- floor: oldest version that an acknowledged invalidation allows
  -- newest: newest version the client had received at acceptance
  Outstanding: record
    busy: boolean;
    line: Line;
    floor: Version;
    newest: Version;
  end;

  ClientState: record
    credits: 0..CLIENT_CREDITS;
    tag: array [Tag] of Outstanding;
    seen: array [Line] of Version;
  end;

  CacheLine: record
    valid: boolean;
    version: Version;
  end;

  EndpointState: record
    input: array [Client] of array [InputIndex] of Request;
    input_count: array [Client] of 0..CLIENT_CREDITS;
    cache: array [Line] of CacheLine;
    slot: array [Slot] of PendingFill;
    response: array [Client] of array [Tag] of Copy;
    rsp_credits: array [Client] of 0..RSP_CREDITS;
    miss_credits: 0..MISS_CREDITS;
    inv: array [InvIndex] of Line;
    inv_count: 0..INV_CREDITS;
  end;

  LinkState: record
    miss: array [Slot] of Line;
    fill: array [Slot] of Copy;
    ack: array [WaitIndex] of Line;
    ack_count: 0..LINES;
    rsp: array [Client] of array [RspIndex] of Response;
  end;

  HomeState: record
    version: array [Line] of Version;
    floor: array [Line] of Version;
    sharer: array [Line] of boolean;
    waiting: array [WaitIndex] of Line;
    waiting_count: 0..LINES;
    inv_credits: 0..INV_CREDITS;
  end;

var
  client: array [Client] of ClientState;
  endpoint: EndpointState;
  link: LinkState;
  home: HomeState;
  armed: boolean;

-- Functions

function Max(a: Version; b: Version): Version;
begin
  if a > b then return a; end;
  return b;
end;

function Quiescent(): boolean;
begin
  return home.waiting_count = 0
       & forall c: Client do forall t: Tag do !client[c].tag[t].busy end end;
end;

function Waiting(l: Line): boolean;
begin
  return exists i: WaitIndex do i < home.waiting_count & home.waiting[i] = l end;
end;

function OpenFor(s: Slot; l: Line): boolean;
begin
  if endpoint.slot[s].state = Free then return false; end;
  return endpoint.slot[s].line = l & (!endpoint.slot[s].marked | FAULT = 3);
end;

function PendingFor(l: Line): boolean;
begin
  return exists s: Slot do OpenFor(s, l) end;
end;

function OpenFills(l: Line): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if endpoint.slot[s].state != Free then
      if endpoint.slot[s].line = l & !endpoint.slot[s].marked then n := n + 1; end;
    end;
  end;
  return n;
end;

function ResponsesInFlight(c: Client): 0..RSP_CREDITS;
var n: 0..RSP_CREDITS;
begin
  n := 0;
  for i: RspIndex do
    if !isundefined(link.rsp[c][i].tag) then n := n + 1; end;
  end;
  return n;
end;

function MissesInFlight(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if !isundefined(link.miss[s]) then n := n + 1; end;
  end;
  return n;
end;

procedure PopInput(c: Client);
begin
  for i: InputIndex do
    if i + 1 < endpoint.input_count[c] then
      endpoint.input[c][i] := endpoint.input[c][i + 1];
    end;
  end;
  undefine endpoint.input[c][endpoint.input_count[c] - 1];
  endpoint.input_count[c] := endpoint.input_count[c] - 1;
  client[c].credits := client[c].credits + 1;
end;

procedure ClearSlot(s: Slot);
begin
  endpoint.slot[s].state := Free;
  undefine endpoint.slot[s].line;
  undefine endpoint.slot[s].marked;
  for c: Client do
    for t: Tag do
      endpoint.slot[s].target[c][t] := false;
    end;
  end;
end;

procedure Install(data: Copy);
begin
  for l: Line do
    endpoint.cache[l].valid := false;
    undefine endpoint.cache[l].version;
  end;
  endpoint.cache[data.line].valid := true;
  endpoint.cache[data.line].version := data.version;
end;

procedure TakeFill(s: Slot; data: Copy; stray: boolean);
begin
  alias pending: endpoint.slot[s] do
    if pending.state = Sent | (FAULT = 2 & pending.state = Unsent) then
      assert !stray "a fill with no miss outstanding was taken";
      assert data.line = pending.line "a fill was taken by a slot that did not ask for it";

      -- Answer the merged reads
      for c: Client do
        for t: Tag do
          if pending.target[c][t] & !(FAULT = 5 & pending.marked) then
            assert isundefined(endpoint.response[c][t].line) "two responses queued for one tag";
            endpoint.response[c][t] := data;
          end;
        end;
      end;

      if !pending.marked | FAULT = 4 then
        Install(data);
      end;
      ClearSlot(s);
    end;
  end;
end;

-- Shift every version of a line down so that the oldest one held is 0
procedure Normalize();
var low: Version;
begin
  for l: Line do
    low := home.floor[l];
    for c: Client do
      if client[c].seen[l] < low then
        client[c].seen[l] := low;
      end;
      for t: Tag do
        if client[c].tag[t].busy then
          if client[c].tag[t].line = l & client[c].tag[t].floor < low then
            low := client[c].tag[t].floor;
          end;
        end;
        if !isundefined(endpoint.response[c][t].line) then
          if endpoint.response[c][t].line = l & endpoint.response[c][t].version < low then
            low := endpoint.response[c][t].version;
          end;
        end;
      end;
      for i: RspIndex do
        if !isundefined(link.rsp[c][i].tag) then
          if link.rsp[c][i].data.line = l & link.rsp[c][i].data.version < low then
            low := link.rsp[c][i].data.version;
          end;
        end;
      end;
    end;
    if endpoint.cache[l].valid then
      if endpoint.cache[l].version < low then
        low := endpoint.cache[l].version;
      end;
    end;
    for s: Slot do
      if !isundefined(link.fill[s].line) then
        if link.fill[s].line = l & link.fill[s].version < low then
          low := link.fill[s].version;
        end;
      end;
    end;

    if low > 0 then
      home.version[l] := home.version[l] - low;
      home.floor[l] := home.floor[l] - low;
      for c: Client do
        client[c].seen[l] := client[c].seen[l] - low;
        for t: Tag do
          if client[c].tag[t].busy then
            if client[c].tag[t].line = l then
              client[c].tag[t].floor := client[c].tag[t].floor - low;
              client[c].tag[t].newest := client[c].tag[t].newest - low;
            end;
          end;
          if !isundefined(endpoint.response[c][t].line) then
            if endpoint.response[c][t].line = l then
              endpoint.response[c][t].version := endpoint.response[c][t].version - low;
            end;
          end;
        end;
        for i: RspIndex do
          if !isundefined(link.rsp[c][i].tag) then
            if link.rsp[c][i].data.line = l then
              link.rsp[c][i].data.version := link.rsp[c][i].data.version - low;
            end;
          end;
        end;
      end;
      if endpoint.cache[l].valid then
        endpoint.cache[l].version := endpoint.cache[l].version - low;
      end;
      for s: Slot do
        if !isundefined(link.fill[s].line) then
          if link.fill[s].line = l then
            link.fill[s].version := link.fill[s].version - low;
          end;
        end;
      end;
    end;
  end;
end;

-- Clear the endpoint, its partners and the link
procedure CoreReset();
begin
  for c: Client do
    client[c].credits := CLIENT_CREDITS;
    for t: Tag do
      client[c].tag[t].busy := false;
      undefine client[c].tag[t].line;
      undefine client[c].tag[t].floor;
      undefine client[c].tag[t].newest;
      undefine endpoint.response[c][t];
    end;
    undefine endpoint.input[c];
    endpoint.input_count[c] := 0;
    endpoint.rsp_credits[c] := RSP_CREDITS;
    undefine link.rsp[c];
  end;
  for l: Line do
    endpoint.cache[l].valid := false;
    undefine endpoint.cache[l].version;
  end;
  for s: Slot do
    ClearSlot(s);
  end;
  endpoint.miss_credits := MISS_CREDITS;
  undefine endpoint.inv;
  endpoint.inv_count := 0;

  undefine link.miss;
  if FAULT != 1 then
    undefine link.fill;
  end;
  undefine link.ack;
  link.ack_count := 0;

  -- The reset leaves the cache empty, so the home takes its invalidations
  -- in flight as done, and the versions they removed can no longer be returned.
  if FAULT != 7 then
    for l: Line do
      home.floor[l] := home.version[l];
    end;
    undefine home.waiting;
    home.waiting_count := 0;
  end;
  home.inv_credits := INV_CREDITS;
end;

startstate "reset"
begin
  for l: Line do
    home.version[l] := 0;
    home.floor[l] := 0;
    home.sharer[l] := false;
  end;
  undefine home.waiting;
  home.waiting_count := 0;
  for c: Client do
    for l: Line do
      client[c].seen[l] := 0;
    end;
  end;
  undefine link.miss;
  undefine link.fill;
  CoreReset();
  armed := true;
end;

-- Clients

ruleset c: Client do
  ruleset t: Tag; l: Line do
    rule "send a request"
      client[c].credits > 0 & !client[c].tag[t].busy
    ==>
    begin
      assert endpoint.input_count[c] < CLIENT_CREDITS "request sent without a credit";
      client[c].credits := client[c].credits - 1;
      client[c].tag[t].busy := true;
      client[c].tag[t].line := l;
      client[c].tag[t].floor := home.floor[l];
      client[c].tag[t].newest := Max(home.floor[l], client[c].seen[l]);
      endpoint.input[c][endpoint.input_count[c]].tag := t;
      endpoint.input[c][endpoint.input_count[c]].line := l;
      endpoint.input_count[c] := endpoint.input_count[c] + 1;
      Normalize();
    end;
  end;

  ruleset i: RspIndex do
    rule "take a response"
      !isundefined(link.rsp[c][i].tag)
    ==>
    var t: Tag;
        data: Copy;
    begin
      t := link.rsp[c][i].tag;
      data := link.rsp[c][i].data;
      assert client[c].tag[t].busy "response for a tag with no request";
      assert data.line = client[c].tag[t].line "response carries another line";
      assert data.version >= client[c].tag[t].floor "response returns a version removed before the request";
      assert data.version >= client[c].tag[t].newest "response older than one the client already had";
      assert data.version <= home.version[data.line] "response returns a version never written";
      client[c].seen[data.line] := Max(client[c].seen[data.line], data.version);
      client[c].tag[t].busy := false;
      undefine client[c].tag[t].line;
      undefine client[c].tag[t].floor;
      undefine client[c].tag[t].newest;
      undefine link.rsp[c][i];
      endpoint.rsp_credits[c] := endpoint.rsp_credits[c] + 1;
      Normalize();
    end;
  end;
end;

-- Endpoint

ruleset c: Client do
  rule "hit"
    endpoint.input_count[c] > 0 & endpoint.cache[endpoint.input[c][0].line].valid
  ==>
  var request: Request;
  begin
    request := endpoint.input[c][0];
    PopInput(c);
    assert isundefined(endpoint.response[c][request.tag].line) "two responses queued for one tag";
    endpoint.response[c][request.tag].line := request.line;
    endpoint.response[c][request.tag].version := endpoint.cache[request.line].version;
  end;

  ruleset s: Slot do
    rule "merge"
      endpoint.input_count[c] > 0 & !endpoint.cache[endpoint.input[c][0].line].valid
      & OpenFor(s, endpoint.input[c][0].line)
    ==>
    var request: Request;
    begin
      request := endpoint.input[c][0];
      PopInput(c);
      endpoint.slot[s].target[c][request.tag] := true;
    end;

    rule "allocate"
      endpoint.input_count[c] > 0 & !endpoint.cache[endpoint.input[c][0].line].valid
      & !PendingFor(endpoint.input[c][0].line) & endpoint.slot[s].state = Free
    ==>
    var request: Request;
    begin
      request := endpoint.input[c][0];
      PopInput(c);
      endpoint.slot[s].state := Unsent;
      endpoint.slot[s].line := request.line;
      endpoint.slot[s].marked := false;
      endpoint.slot[s].target[c][request.tag] := true;
    end;
  end;

  ruleset t: Tag; i: RspIndex do
    rule "send a response"
      !isundefined(endpoint.response[c][t].line) & endpoint.rsp_credits[c] > 0
      & isundefined(link.rsp[c][i].tag)
    ==>
    begin
      link.rsp[c][i].tag := t;
      link.rsp[c][i].data := endpoint.response[c][t];
      undefine endpoint.response[c][t];
      endpoint.rsp_credits[c] := endpoint.rsp_credits[c] - 1;
    end;
  end;
end;

ruleset s: Slot do
  rule "send a miss request"
    endpoint.slot[s].state = Unsent & endpoint.miss_credits > 0
  ==>
  begin
    assert isundefined(link.miss[s]) "two miss requests in flight for one slot";
    assert isundefined(link.fill[s].line) "miss request sent while its slot still has a fill in flight";
    link.miss[s] := endpoint.slot[s].line;
    endpoint.slot[s].state := Sent;
    endpoint.miss_credits := endpoint.miss_credits - 1;
  end;
end;

ruleset head: InvIndex do
rule "take an invalidation"
  head < endpoint.inv_count & (head = 0 | FAULT = 6)
==>
var l: Line;
begin
  l := endpoint.inv[head];
  for i: InvIndex do
    if i >= head & i + 1 < endpoint.inv_count then
      endpoint.inv[i] := endpoint.inv[i + 1];
    end;
  end;
  undefine endpoint.inv[endpoint.inv_count - 1];
  endpoint.inv_count := endpoint.inv_count - 1;

  -- Clear the line and mark its pending fills
  endpoint.cache[l].valid := false;
  undefine endpoint.cache[l].version;
  for s: Slot do
    if endpoint.slot[s].state != Free then
      if endpoint.slot[s].line = l then
        endpoint.slot[s].marked := true;
      end;
    end;
  end;

  -- Acknowledge and return the credit
  assert link.ack_count < LINES "acknowledge queue overflow";
  link.ack[link.ack_count] := l;
  link.ack_count := link.ack_count + 1;
  home.inv_credits := home.inv_credits + 1;
  home.floor[l] := home.version[l];
  Normalize();
end;
end;

ruleset l: Line do
  rule "evict"
    endpoint.cache[l].valid
  ==>
  begin
    endpoint.cache[l].valid := false;
    undefine endpoint.cache[l].version;
    Normalize();
  end;
end;

-- Link and home node

ruleset s: Slot do
  -- The home holds a miss request of a line while its invalidation of that
  -- line waits for the acknowledge. Otherwise a client can read the line's
  -- new version and then its old one.
  rule "serve a miss request"
    !isundefined(link.miss[s])
    & (FAULT = 8 | !Waiting(link.miss[s]))
  ==>
  var l: Line;
  begin
    l := link.miss[s];
    assert isundefined(link.fill[s].line) "two fills in flight for one slot";
    link.fill[s].line := l;
    link.fill[s].version := home.version[l];
    home.sharer[l] := true;
    undefine link.miss[s];
    endpoint.miss_credits := endpoint.miss_credits + 1;
  end;

  rule "deliver a fill"
    !isundefined(link.fill[s].line)
  ==>
  var data: Copy;
  begin
    data := link.fill[s];
    undefine link.fill[s];
    TakeFill(s, data, false);
    Normalize();
  end;

  -- A fill for a slot that the link holds no miss for, which the endpoint must drop
  ruleset l: Line do
    rule "deliver a stray fill"
      isundefined(link.miss[s]) & isundefined(link.fill[s].line)
    ==>
    var data: Copy;
    begin
      data.line := l;
      data.version := home.version[l];
      TakeFill(s, data, true);
      Normalize();
    end;
  end;
end;

ruleset l: Line do
  rule "write and invalidate"
    home.inv_credits > 0 & home.version[l] < TOP_VERSION & !Waiting(l)
  ==>
  begin
    home.version[l] := home.version[l] + 1;
    home.sharer[l] := false;
    home.inv_credits := home.inv_credits - 1;
    home.waiting[home.waiting_count] := l;
    home.waiting_count := home.waiting_count + 1;
    assert endpoint.inv_count < INV_CREDITS "invalidation sent without a credit";
    endpoint.inv[endpoint.inv_count] := l;
    endpoint.inv_count := endpoint.inv_count + 1;
  end;

  rule "write an unshared line"
    !home.sharer[l] & home.version[l] < TOP_VERSION & !Waiting(l)
  ==>
  begin
    home.version[l] := home.version[l] + 1;
    home.floor[l] := home.version[l];
    Normalize();
  end;
end;

rule "take an acknowledge"
  link.ack_count > 0
==>
var l: Line;
begin
  l := link.ack[0];
  assert home.waiting_count > 0 "acknowledge with no invalidation outstanding";
  assert home.waiting[0] = l "acknowledges out of order";
  for i: WaitIndex do
    if i < LINES - 1 then
      if i + 1 < link.ack_count then
        link.ack[i] := link.ack[i + 1];
      end;
      if i + 1 < home.waiting_count then
        home.waiting[i] := home.waiting[i + 1];
      end;
    end;
  end;
  undefine link.ack[link.ack_count - 1];
  undefine home.waiting[home.waiting_count - 1];
  link.ack_count := link.ack_count - 1;
  home.waiting_count := home.waiting_count - 1;
end;

-- Allow one core reset a run. Every state reached before it is reached again
-- after a reset in the start state, where the liveness check applies.
rule "core reset"
  armed
==>
begin
  CoreReset();
  armed := false;
  Normalize();
end;

-- Properties

invariant "request credits conserved"
  forall c: Client do
    client[c].credits + endpoint.input_count[c] = CLIENT_CREDITS
  end;

invariant "response credits conserved"
  forall c: Client do
    endpoint.rsp_credits[c] + ResponsesInFlight(c) = RSP_CREDITS
  end;

invariant "miss credits conserved"
  endpoint.miss_credits + MissesInFlight() = MISS_CREDITS;

invariant "invalidation credits conserved"
  home.inv_credits + endpoint.inv_count = INV_CREDITS;

invariant "one pending fill a line open to merges"
  forall l: Line do OpenFills(l) <= 1 end;

liveness "every request answered and every invalidation acknowledged"
  armed | Quiescent();
