const
  TILES: 2;                   -- tile t holds core t and home t
  HOME0_LINES: 1;             -- lines of one home share one set of one way
  HOME1_LINES: 1;
  OUTSTANDING: 2;             -- requests in flight per core
  CORE_EVICTS: true;
  REMOTE_REQUESTS: true;      -- cores request the lines of home 1
  ENTRIES: 1;
  WAIT_SLOTS: 1;
  NET_DEPTH: 1;
  REQ_OUT_DEPTH: 2;
  RSP_OUT_DEPTH: 1;
  QUEUE_MAX: 2;
  TIMEOUT_RETRY: true;
  RECALL_NEEDS_BOTH: true;

type
  Tile: 0..TILES-1;
  Line: 0..HOME0_LINES+HOME1_LINES-1;
  Entry: 0..ENTRIES-1;
  Slot: 0..WAIT_SLOTS-1;
  Value: 0..1;
  Count: 0..QUEUE_MAX;
  InvCount: 0..TILES;

  Opcode: enum {
    GetS, GetM, Inv, RecallS, RecallI, MemRead,
    PutM, PutE, RecallData, MemData,
    DataS, DataE, DataM, Retry, WbData,
    Unblock, InvAck, RecallAbsent, MemWrAck
  };

  Message: record
    op: Opcode;
    line: Line;
    core: Tile;                          -- source, or destination of Inv, recalls and data
    entry: Entry;
    value: Value;
    sharers: array [Tile] of boolean;    -- Inv in the output queue before fan-out
  end;

  Queue: record
    count: Count;
    slot: array [0..QUEUE_MAX-1] of Message;
  end;

  DirState: enum { DirI, DirV, DirS, DirO };

  Way: record
    state: DirState;
    tag: Line;
    dirty: boolean;
    sharers: array [Tile] of boolean;
    value: Value;
  end;

  Transaction: record
    open: boolean;
    line: Line;
    requester: Tile;
    grant: Opcode;
    needData: boolean;        -- data to the requester not yet sent
    waitUnblock: boolean;
    waitMem: boolean;
    invs: InvCount;
    victim: Line;             -- undefined when there is none or it is done
    waitWrAck: boolean;
    writebackPending: boolean;  -- O victim: WbData and MemRead after the recall
    recalling: boolean;
    recallCore: Tile;
    recallVictim: boolean;
    absentIn: boolean;
    evictIn: boolean;
  end;

  Parked: record
    valid: boolean;
    core: Tile;
    line: Line;
    op: Opcode;
    mask: array [Entry] of boolean;
  end;

  Home: record
    way: Way;
    txn: array [Entry] of Transaction;
    wait: array [Slot] of Parked;
    reqOut: Queue;
    rspOut: Queue;
  end;

  CoreState: enum { CI, CS, CE, CM, ISD, IMD, SMD };


  Outcome: enum { Serve, Blocked, NoWay, NoResource };

var
  home: array [Tile] of Home;
  core: array [Tile] of array [Line] of CoreState;
  reqNet: array [Tile] of Queue;
  rspNet: array [Tile] of Queue;
  unbNet: array [Tile] of Queue;
  memReq: Queue;
  memRsp: Queue;
  memory: array [Line] of Value;
  latest: array [Line] of Value;

-- QUEUES

function HomeOf(l: Line): Tile;
begin
  return (l < HOME0_LINES) ? 0 : 1;
end;

function Space(q: Queue; depth: Count): boolean;
begin
  return q.count < depth;
end;

function Free(q: Queue; depth: Count): Count;
begin
  return depth - q.count;
end;

procedure Push(var q: Queue; m: Message);
begin
  assert q.count < QUEUE_MAX "queue overflow";
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure Pop(var q: Queue);
begin
  for i: 0..QUEUE_MAX-2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure Send(var q: Queue; op: Opcode; l: Line; c: Tile);
var m: Message;
begin
  undefine m;
  m.op := op;
  m.line := l;
  m.core := c;
  Push(q, m);
end;

procedure SendHid(var q: Queue; op: Opcode; l: Line; c: Tile; e: Entry);
var m: Message;
begin
  undefine m;
  m.op := op;
  m.line := l;
  m.core := c;
  m.entry := e;
  Push(q, m);
end;

procedure SendData(var q: Queue; op: Opcode; l: Line; c: Tile; e: Entry; v: Value);
var m: Message;
begin
  undefine m;
  m.op := op;
  m.line := l;
  m.core := c;
  m.entry := e;
  m.value := v;
  Push(q, m);
end;

-- DIRECTORY HELPERS

function Owner(w: Way): Tile;
var o: Tile;
begin
  for c: Tile do
    if w.sharers[c] then
      o := c;
    end;
  end;
  return o;
end;

procedure SetOwner(var w: Way; c: Tile);
begin
  w.state := DirO;
  w.dirty := true;
  for x: Tile do
    w.sharers[x] := (x = c);
  end;
end;

function LineBlocked(h: Tile; l: Line): boolean;
begin
  return exists e: Entry do
    home[h].txn[e].open
    & (home[h].txn[e].line = l
       | (!isundefined(home[h].txn[e].victim) & home[h].txn[e].victim = l))
  end;
end;

function FreeEntry(h: Tile): boolean;
begin
  return exists e: Entry do !home[h].txn[e].open end;
end;

-- A request issues only with its output space reserved. It needs a free
-- entry unless the same-line check sends it to the wait buffer.
function Examine(h: Tile; l: Line): Outcome;
begin
  if Free(home[h].rspOut, RSP_OUT_DEPTH) < 1 | Free(home[h].reqOut, REQ_OUT_DEPTH) < 2 then
    return NoResource;
  end;
  if LineBlocked(h, l) then
    return Blocked;
  end;
  if !FreeEntry(h) then
    return NoResource;
  end;
  if home[h].way.state = DirI | home[h].way.tag = l then
    return Serve;
  end;
  if LineBlocked(h, home[h].way.tag) then
    return NoWay;
  end;
  return Serve;
end;

procedure ParkMask(h: Tile; l: Line; o: Outcome; var p: Parked);
begin
  for e: Entry do
    if o = Blocked then
      p.mask[e] := home[h].txn[e].open
                   & (home[h].txn[e].line = l
                      | (!isundefined(home[h].txn[e].victim) & home[h].txn[e].victim = l));
    else
      p.mask[e] := home[h].txn[e].open;
    end;
  end;
end;

function MaskClear(h: Tile; p: Parked): boolean;
begin
  return forall e: Entry do !p.mask[e] | !home[h].txn[e].open end;
end;

-- TRANSACTIONS

function CarriesHid(m: Message; h: Tile; e: Entry): boolean;
begin
  switch m.op
  case GetS, GetM, PutM, PutE, Retry:
    return false;
  else
    return HomeOf(m.line) = h & m.entry = e;
  end;
end;

function InQueue(q: Queue; h: Tile; e: Entry): boolean;
begin
  return exists i: 0..QUEUE_MAX-1 do i < q.count & CarriesHid(q.slot[i], h, e) end;
end;

-- A closed entry is reused at once, so a message still in flight for it
-- would be taken by the next transaction.
function HidInFlight(h: Tile; e: Entry): boolean;
begin
  return InQueue(memReq, h, e) | InQueue(memRsp, h, e)
         | InQueue(home[h].reqOut, h, e) | InQueue(home[h].rspOut, h, e)
         | exists t: Tile do
             InQueue(reqNet[t], h, e) | InQueue(rspNet[t], h, e) | InQueue(unbNet[t], h, e)
           end;
end;

procedure TryClose(h: Tile; e: Entry);
begin
  alias t: home[h].txn[e] do
    if !isundefined(t.victim) & t.invs = 0 & !t.waitWrAck & !t.writebackPending
       & !(t.recalling & t.recallVictim) then
      undefine t.victim;
    end;
    if !t.needData & !t.waitUnblock & !t.waitMem & t.invs = 0 & isundefined(t.victim)
       & !t.waitWrAck & !t.writebackPending & !t.recalling then
      if HidInFlight(h, e) then
        error "transaction closed with a message still in flight";
      end;
      t.open := false;
      undefine t.line;
      undefine t.requester;
      undefine t.grant;
      undefine t.recallCore;
      undefine t.recallVictim;
      undefine t.absentIn;
      undefine t.evictIn;
    end;
  end;
end;

procedure RecallDone(var t: Transaction);
begin
  t.recalling := false;
  undefine t.recallCore;
  undefine t.recallVictim;
  undefine t.absentIn;
  undefine t.evictIn;
end;

procedure StartRecall(h: Tile; e: Entry; op: Opcode; l: Line; c: Tile; forVictim: boolean);
begin
  alias t: home[h].txn[e] do
    t.recalling := true;
    t.recallCore := c;
    t.recallVictim := forVictim;
    t.absentIn := false;
    t.evictIn := false;
    SendHid(home[h].reqOut, op, l, c, e);
  end;
end;

procedure SendInv(h: Tile; e: Entry; l: Line; targets: array [Tile] of boolean);
var m: Message;
    n: InvCount;
begin
  n := 0;
  for c: Tile do
    if targets[c] then
      n := n + 1;
    end;
  end;
  if n > 0 then
    undefine m;
    m.op := Inv;
    m.line := l;
    m.entry := e;
    m.sharers := targets;
    Push(home[h].reqOut, m);
  end;
  home[h].txn[e].invs := n;
end;

function DataReady(h: Tile; e: Entry): boolean;
begin
  alias t: home[h].txn[e] do
    return t.open & t.needData & !t.waitMem
           & (t.invs = 0 | !isundefined(t.victim))
           & !(t.recalling & !t.recallVictim);
  end;
end;

procedure Lookup(h: Tile; c: Tile; l: Line; op: Opcode);
var e: Entry;
    others: array [Tile] of boolean;
    o: Tile;
    found: boolean;
begin
  found := false;
  for x: Entry do
    if !found & !home[h].txn[x].open then
      e := x;
      found := true;
    end;
  end;
  assert found "no free entry at lookup";

  alias t: home[h].txn[e]; w: home[h].way do
    t.open := true;
    t.line := l;
    t.requester := c;
    t.needData := true;
    t.waitUnblock := true;
    t.waitMem := false;
    t.invs := 0;
    undefine t.victim;
    t.waitWrAck := false;
    t.writebackPending := false;
    t.recalling := false;

    if w.state != DirI & w.tag = l then
      -- HIT
      switch w.state
      case DirV:
        t.grant := (op = GetS) ? DataE : DataM;
        SetOwner(w, c);
      case DirS:
        if op = GetS then
          t.grant := DataS;
          w.sharers[c] := true;
        else
          t.grant := DataM;
          for x: Tile do
            others[x] := w.sharers[x] & x != c;
          end;
          SendInv(h, e, l, others);
          SetOwner(w, c);
        end;
      case DirO:
        o := Owner(w);
        if o != c & op = GetS then
          t.grant := DataS;
          StartRecall(h, e, RecallS, l, o, false);
          w.state := DirS;
          w.sharers[c] := true;
        else
          t.grant := (op = GetS) ? DataE : DataM;
          StartRecall(h, e, RecallI, l, o, false);
          SetOwner(w, c);
        end;
      end;
      if DataReady(h, e) then
        SendData(home[h].rspOut, t.grant, l, c, e, w.value);
        t.needData := false;
      end;
    else
      -- MISS AND VICTIM
      t.grant := (op = GetS) ? DataE : DataM;
      t.waitMem := true;
      switch w.state
      case DirI:
      case DirV:
        if w.dirty then
          t.victim := w.tag;
          t.waitWrAck := true;
          SendData(home[h].rspOut, WbData, w.tag, 0, e, w.value);
        end;
      case DirS:
        t.victim := w.tag;
        SendInv(h, e, w.tag, w.sharers);
        if w.dirty then
          t.waitWrAck := true;
          SendData(home[h].rspOut, WbData, w.tag, 0, e, w.value);
        end;
      case DirO:
        t.victim := w.tag;
        t.writebackPending := true;
        StartRecall(h, e, RecallI, w.tag, Owner(w), true);
      end;
      if !t.writebackPending then
        SendHid(home[h].reqOut, MemRead, l, 0, e);
        undefine w.value;
      end;
      w.tag := l;
      SetOwner(w, c);
    end;
    TryClose(h, e);
  end;
end;

procedure SendRetry(h: Tile; c: Tile; l: Line);
begin
  Send(home[h].rspOut, Retry, l, c);
end;

-- CORE ANSWERS

function CanAnswer(l: Line; op: Opcode): boolean;
begin
  switch op
  case RecallData, PutM, PutE:
    return Space(rspNet[HomeOf(l)], NET_DEPTH);
  else
    return Space(unbNet[HomeOf(l)], NET_DEPTH);
  end;
end;

-- EGRESS

function FirstSharer(sharers: array [Tile] of boolean): Tile;
var c: Tile;
    found: boolean;
begin
  found := false;
  for x: Tile do
    if !found & sharers[x] then
      c := x;
      found := true;
    end;
  end;
  return c;
end;

-- Invalidations leave one flit at a time in ascending core order.
function RequestFlitCanLeave(m: Message): boolean;
begin
  switch m.op
  case MemRead:
    return Space(memReq, NET_DEPTH);
  case Inv:
    return Space(reqNet[FirstSharer(m.sharers)], NET_DEPTH);
  else
    return Space(reqNet[m.core], NET_DEPTH);
  end;
end;

-- CORE RULES

function CanRequest(c: Tile; l: Line): boolean;
var n: 0..HOME0_LINES+HOME1_LINES;
begin
  if !REMOTE_REQUESTS & HomeOf(l) = 1 then
    return false;
  end;
  n := 0;
  for l: Line do
    if core[c][l] = ISD | core[c][l] = IMD | core[c][l] = SMD then
      n := n + 1;
    end;
  end;
  return n < OUTSTANDING;
end;

ruleset c: Tile; l: Line do

  rule "core sends GetS"
    core[c][l] = CI & CanRequest(c, l) & Space(reqNet[HomeOf(l)], NET_DEPTH)
  ==>
  begin
    core[c][l] := ISD;
    Send(reqNet[HomeOf(l)], GetS, l, c);
  end;

  rule "core sends GetM"
    (core[c][l] = CI | core[c][l] = CS) & CanRequest(c, l) & Space(reqNet[HomeOf(l)], NET_DEPTH)
  ==>
  begin
    core[c][l] := (core[c][l] = CI) ? IMD : SMD;
    Send(reqNet[HomeOf(l)], GetM, l, c);
  end;

  -- A write in E changes the line's value once. DataM is written at once on arrival.
  rule "core writes"
    core[c][l] = CE
  ==>
  begin
    core[c][l] := CM;
    latest[l] := 1 - latest[l];
  end;

  rule "core drops shared copy"
    CORE_EVICTS & core[c][l] = CS
  ==>
  begin
    core[c][l] := CI;
  end;

  rule "core evicts owned copy"
    CORE_EVICTS & (core[c][l] = CE | core[c][l] = CM) & Space(rspNet[HomeOf(l)], NET_DEPTH)
  ==>
  var m: Message;
  begin
    undefine m;
    m.op := (core[c][l] = CM) ? PutM : PutE;
    m.line := l;
    m.core := c;
    if core[c][l] = CM then
      m.value := latest[l];
    end;
    Push(rspNet[HomeOf(l)], m);
    core[c][l] := CI;
  end;

end;

ruleset c: Tile do

  rule "core answers Inv"
    reqNet[c].count > 0 & reqNet[c].slot[0].op = Inv
    & CanAnswer(reqNet[c].slot[0].line, InvAck)
  ==>
  begin
    alias m: reqNet[c].slot[0]; s: core[c][m.line] do
      switch s
      case CS:
        s := CI;
      case SMD:
        s := IMD;
      case CE, CM:
        error "Inv to a core that owns the line";
      else
      end;
      SendHid(unbNet[HomeOf(m.line)], InvAck, m.line, c, m.entry);
    end;
    Pop(reqNet[c]);
  end;

  rule "core answers recall"
    reqNet[c].count > 0
    & (reqNet[c].slot[0].op = RecallS | reqNet[c].slot[0].op = RecallI)
    & CanAnswer(reqNet[c].slot[0].line,
                (core[c][reqNet[c].slot[0].line] = CE | core[c][reqNet[c].slot[0].line] = CM)
                ? RecallData : RecallAbsent)
  ==>
  begin
    alias m: reqNet[c].slot[0]; s: core[c][m.line] do
      switch s
      case CE, CM:
        SendData(rspNet[HomeOf(m.line)], RecallData, m.line, c, m.entry, latest[m.line]);
        s := (m.op = RecallS) ? CS : CI;
      case CI, ISD, IMD:
        SendHid(unbNet[HomeOf(m.line)], RecallAbsent, m.line, c, m.entry);
      else
        error "recall to a core that holds the line shared";
      end;
    end;
    Pop(reqNet[c]);
  end;

  rule "core takes data"
    rspNet[c].count > 0
    & (rspNet[c].slot[0].op = DataS | rspNet[c].slot[0].op = DataE | rspNet[c].slot[0].op = DataM)
    & CanAnswer(rspNet[c].slot[0].line, Unblock)
  ==>
  begin
    alias m: rspNet[c].slot[0]; s: core[c][m.line] do
      assert m.value = latest[m.line] "stale data reached a requester";
      switch s
      case ISD:
        if m.op = DataS then
          s := CS;
        elsif m.op = DataE then
          s := CE;
        else
          error "DataM answers a GetS";
        end;
      case IMD, SMD:
        if m.op != DataM then
          error "GetM answered without DataM";
        end;
        s := CM;
        latest[m.line] := 1 - latest[m.line];
      else
        error "data without a request";
      end;
      SendHid(unbNet[HomeOf(m.line)], Unblock, m.line, c, m.entry);
    end;
    Pop(rspNet[c]);
  end;

  rule "core takes Retry"
    rspNet[c].count > 0 & rspNet[c].slot[0].op = Retry
  ==>
  begin
    alias m: rspNet[c].slot[0]; s: core[c][m.line] do
      switch s
      case ISD, IMD:
        s := CI;
      case SMD:
        s := CS;
      else
        error "Retry without a request";
      end;
    end;
    Pop(rspNet[c]);
  end;

end;

-- MEMORY

rule "memory reads"
  memReq.count > 0 & Space(rspNet[HomeOf(memReq.slot[0].line)], NET_DEPTH)
==>
begin
  alias m: memReq.slot[0] do
    assert memory[m.line] = latest[m.line] "memory is stale at MemRead";
    SendData(rspNet[HomeOf(m.line)], MemData, m.line, 0, m.entry, memory[m.line]);
  end;
  Pop(memReq);
end;

rule "memory writes"
  memRsp.count > 0 & Space(unbNet[HomeOf(memRsp.slot[0].line)], NET_DEPTH)
==>
begin
  alias m: memRsp.slot[0] do
    assert m.value = latest[m.line] "WbData is not the latest write";
    memory[m.line] := m.value;
    SendHid(unbNet[HomeOf(m.line)], MemWrAck, m.line, 0, m.entry);
  end;
  Pop(memRsp);
end;

-- HOME RULES

ruleset h: Tile do

  rule "home issues request"
    reqNet[h].count > 0
    & (reqNet[h].slot[0].op = GetS | reqNet[h].slot[0].op = GetM)
    & Examine(h, reqNet[h].slot[0].line) = Serve
  ==>
  begin
    alias m: reqNet[h].slot[0] do
      Lookup(h, m.core, m.line, m.op);
    end;
    Pop(reqNet[h]);
  end;

  rule "home parks request"
    reqNet[h].count > 0
    & (reqNet[h].slot[0].op = GetS | reqNet[h].slot[0].op = GetM)
    & (Examine(h, reqNet[h].slot[0].line) = Blocked | Examine(h, reqNet[h].slot[0].line) = NoWay)
    & exists s: Slot do !home[h].wait[s].valid end
  ==>
  var done: boolean;
  begin
    done := false;
    alias m: reqNet[h].slot[0] do
      for s: Slot do
        if !done & !home[h].wait[s].valid then
          done := true;
          home[h].wait[s].valid := true;
          home[h].wait[s].core := m.core;
          home[h].wait[s].line := m.line;
          home[h].wait[s].op := m.op;
          ParkMask(h, m.line, Examine(h, m.line), home[h].wait[s]);
        end;
      end;
    end;
    Pop(reqNet[h]);
  end;

  rule "home retries request, wait buffer full"
    reqNet[h].count > 0
    & (reqNet[h].slot[0].op = GetS | reqNet[h].slot[0].op = GetM)
    & (Examine(h, reqNet[h].slot[0].line) = Blocked | Examine(h, reqNet[h].slot[0].line) = NoWay)
    & (forall s: Slot do home[h].wait[s].valid end)
    & Space(home[h].rspOut, RSP_OUT_DEPTH)
  ==>
  begin
    SendRetry(h, reqNet[h].slot[0].core, reqNet[h].slot[0].line);
    Pop(reqNet[h]);
  end;

  -- The 16-cycle timeout is a free choice here, taken whenever the request
  -- could not get an entry or its output space.
  rule "home retries request, timeout"
    TIMEOUT_RETRY
    & reqNet[h].count > 0
    & (reqNet[h].slot[0].op = GetS | reqNet[h].slot[0].op = GetM)
    & Examine(h, reqNet[h].slot[0].line) = NoResource
    & Space(home[h].rspOut, RSP_OUT_DEPTH)
  ==>
  begin
    cover "Retry after timeout" true;
    SendRetry(h, reqNet[h].slot[0].core, reqNet[h].slot[0].line);
    Pop(reqNet[h]);
  end;

  ruleset s: Slot do

    rule "home replays parked request"
      home[h].wait[s].valid & MaskClear(h, home[h].wait[s])
      & Examine(h, home[h].wait[s].line) != NoResource
    ==>
    var o: Outcome;
    begin
      alias p: home[h].wait[s] do
        o := Examine(h, p.line);
        if o = Serve then
          Lookup(h, p.core, p.line, p.op);
          undefine p;
          p.valid := false;
        else
          ParkMask(h, p.line, o, p);
        end;
      end;
    end;

  end;

  ruleset e: Entry do

    rule "home sends data"
      DataReady(h, e) & Space(home[h].rspOut, RSP_OUT_DEPTH)
    ==>
    begin
      alias t: home[h].txn[e] do
        assert home[h].way.tag = t.line "entry line is not in its way";
        SendData(home[h].rspOut, t.grant, t.line, t.requester, e, home[h].way.value);
        t.needData := false;
      end;
    end;

    rule "home writes back recalled victim"
      home[h].txn[e].open & home[h].txn[e].writebackPending & !home[h].txn[e].recalling
      & Space(home[h].rspOut, RSP_OUT_DEPTH) & Space(home[h].reqOut, REQ_OUT_DEPTH)
    ==>
    begin
      alias t: home[h].txn[e] do
        SendData(home[h].rspOut, WbData, t.victim, 0, e, home[h].way.value);
        SendHid(home[h].reqOut, MemRead, t.line, 0, e);
        undefine home[h].way.value;
        t.writebackPending := false;
        t.waitWrAck := true;
      end;
    end;

  end;

  rule "home takes response"
    rspNet[h].count > 0
    & (rspNet[h].slot[0].op = PutM | rspNet[h].slot[0].op = PutE
       | rspNet[h].slot[0].op = RecallData | rspNet[h].slot[0].op = MemData)
  ==>
  var matched: boolean;
      m: Message;
  begin
    m := rspNet[h].slot[0];
    Pop(rspNet[h]);
    alias w: home[h].way do
      switch m.op
      case PutM, PutE:
        matched := false;
        for e: Entry do
          alias t: home[h].txn[e] do
            if t.open & t.recalling & t.recallCore = m.core
               & ((!t.recallVictim & t.line = m.line)
                  | (t.recallVictim & !isundefined(t.victim) & t.victim = m.line)) then
              matched := true;
              if t.evictIn then
                error "second eviction for one recall";
              end;
              t.evictIn := true;
              if t.absentIn then
                cover "eviction after RecallAbsent" true;
              else
                cover "eviction before RecallAbsent" true;
              end;
              if m.op = PutM then
                w.value := m.value;
              end;
              if t.absentIn | !RECALL_NEEDS_BOTH then
                RecallDone(t);
              end;
              TryClose(h, e);
            end;
          end;
        end;
        if !matched & w.state = DirO & w.tag = m.line & w.sharers[m.core] then
          w.state := DirV;
          for x: Tile do
            w.sharers[x] := false;
          end;
          if m.op = PutM then
            w.value := m.value;
          end;
        end;

      case RecallData:
        alias t: home[h].txn[m.entry] do
          if !t.open | !t.recalling | t.recallCore != m.core
             | t.absentIn | t.evictIn then
            error "unexpected RecallData";
          end;
          w.value := m.value;
          RecallDone(t);
          TryClose(h, m.entry);
        end;

      case MemData:
        alias t: home[h].txn[m.entry] do
          if !t.open | !t.waitMem | t.writebackPending then
            error "unexpected MemData";
          end;
          w.value := m.value;
          t.waitMem := false;
          TryClose(h, m.entry);
        end;
      end;
    end;
  end;

  rule "home takes unblock"
    unbNet[h].count > 0
  ==>
  var m: Message;
  begin
    m := unbNet[h].slot[0];
    Pop(unbNet[h]);
    alias t: home[h].txn[m.entry] do
      if !t.open then
        error "unblock network message for a closed transaction";
      end;
      switch m.op
      case Unblock:
        if !t.waitUnblock | t.needData | t.requester != m.core then
          error "unexpected Unblock";
        end;
        t.waitUnblock := false;
      case InvAck:
        if t.invs = 0 then
          error "unexpected InvAck";
        end;
        t.invs := t.invs - 1;
      case RecallAbsent:
        if !t.recalling | t.recallCore != m.core | t.absentIn then
          error "unexpected RecallAbsent";
        end;
        t.absentIn := true;
        if t.evictIn | !RECALL_NEEDS_BOTH then
          RecallDone(t);
        end;
      case MemWrAck:
        if !t.waitWrAck then
          error "unexpected MemWrAck";
        end;
        t.waitWrAck := false;
      end;
      TryClose(h, m.entry);
    end;
  end;

  rule "home sends request flit"
    home[h].reqOut.count > 0 & RequestFlitCanLeave(home[h].reqOut.slot[0])
  ==>
  var target: Tile;
  begin
    alias m: home[h].reqOut.slot[0] do
      switch m.op
      case MemRead:
        Push(memReq, m);
        Pop(home[h].reqOut);
      case Inv:
        target := FirstSharer(m.sharers);
        SendHid(reqNet[target], Inv, m.line, target, m.entry);
        m.sharers[target] := false;
        if !(exists c: Tile do m.sharers[c] end) then
          Pop(home[h].reqOut);
        end;
      else
        Push(reqNet[m.core], m);
        Pop(home[h].reqOut);
      end;
    end;
  end;

  rule "home sends response flit"
    home[h].rspOut.count > 0
    & (home[h].rspOut.slot[0].op = WbData
       ? Space(memRsp, NET_DEPTH)
       : Space(rspNet[home[h].rspOut.slot[0].core], NET_DEPTH))
  ==>
  begin
    if home[h].rspOut.slot[0].op = WbData then
      Push(memRsp, home[h].rspOut.slot[0]);
    else
      Push(rspNet[home[h].rspOut.slot[0].core], home[h].rspOut.slot[0]);
    end;
    Pop(home[h].rspOut);
  end;

end;

startstate
begin
  undefine home;
  undefine core;
  undefine reqNet;
  undefine rspNet;
  undefine unbNet;
  undefine memReq;
  undefine memRsp;
  for t: Tile do
    home[t].way.state := DirI;
    home[t].way.dirty := false;
    for e: Entry do
      home[t].txn[e].open := false;
    end;
    for s: Slot do
      home[t].wait[s].valid := false;
    end;
    home[t].reqOut.count := 0;
    home[t].rspOut.count := 0;
    reqNet[t].count := 0;
    rspNet[t].count := 0;
    unbNet[t].count := 0;
    for l: Line do
      core[t][l] := CI;
    end;
  end;
  memReq.count := 0;
  memRsp.count := 0;
  for l: Line do
    memory[l] := 0;
    latest[l] := 0;
  end;
end;

-- PROPERTIES

invariant "single writer or several readers"
  forall l: Line do
    forall a: Tile do
      (core[a][l] = CE | core[a][l] = CM)
      -> forall b: Tile do
           b = a | core[b][l] = CI | core[b][l] = ISD | core[b][l] = IMD
         end
    end
  end;

invariant "one open transaction per line"
  forall h: Tile do
    forall a: Entry do
      forall b: Entry do
        a = b | !home[h].txn[a].open | !home[h].txn[b].open
        | (home[h].txn[a].line != home[h].txn[b].line
           & (isundefined(home[h].txn[b].victim) | home[h].txn[a].line != home[h].txn[b].victim))
      end
    end
  end;

invariant "owned line has one owner"
  forall h: Tile do
    home[h].way.state = DirO
    -> exists c: Tile do
         home[h].way.sharers[c] & forall x: Tile do x = c | !home[h].way.sharers[x] end
       end
  end;

liveness "every transaction can close"
  forall h: Tile do
    home[h].reqOut.count = 0 & home[h].rspOut.count = 0
    & reqNet[h].count = 0 & rspNet[h].count = 0 & unbNet[h].count = 0
    & (forall e: Entry do !home[h].txn[e].open end)
    & (forall s: Slot do !home[h].wait[s].valid end)
    & (forall l: Line do core[h][l] != ISD & core[h][l] != IMD & core[h][l] != SMD end)
  end
  & memReq.count = 0 & memRsp.count = 0;
