const
  CORES: 2;
  LINES: 3;                   -- all in set 0
  WAYS: 2;
  ENTRIES: 2;
  WAIT_SLOTS: 2;
  RSP_OUT: 1;
  REQ_OUT: 2;
  ISSUE_EVERY_CYCLE: false;   -- true removes the two-cycle slot

type
  Core: 0..CORES-1;
  Line: 0..LINES-1;
  WayIndex: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Slot: 0..WAIT_SLOTS-1;
  RspCount: 0..RSP_OUT;
  ReqCount: 0..REQ_OUT;
  InvCount: 0..CORES;

  DirState: enum { DirI, DirV, DirS, DirO };

  TagEntry: record
    state: DirState;
    tag: Line;
    sharers: array [Core] of boolean;
  end;

  Row: array [WayIndex] of TagEntry;

  Opcode: enum {
    GetS, GetM, PutM, PutE, RecallData, MemData,
    Inv, Recall, MemRead, Data, Retry, WbData
  };

  Kind: enum { Idle, Request, Replay, Response, SendData, SendWriteback, TimeoutRetry };

  Operation: record
    kind: Kind;
    op: Opcode;
    core: Core;
    line: Line;
    entry: Entry;
    slot: Slot;
    blocked: boolean;                    -- same-line check result at issue
    mask: array [Entry] of boolean;
    row: Row;                            -- tag row as read at issue
  end;

  Flits: record
    valid: boolean;
    rsp: Opcode;                         -- undefined when none
    rspEntry: Entry;
    rspCore: Core;
    rspLine: Line;
    req: array [0..1] of Opcode;
    reqEntry: Entry;
    reqInvs: InvCount;
  end;

  QueuedFlit: record
    op: Opcode;
    entry: Entry;
    core: Core;
    line: Line;
    invs: InvCount;
  end;

  Transaction: record
    open: boolean;
    line: Line;
    way: WayIndex;
    requester: Core;
    needData: boolean;
    waitUnblock: boolean;
    waitMem: boolean;
    invs: InvCount;
    victim: Line;
    waitWrAck: boolean;
    writebackPending: boolean;
    recalling: boolean;
    recallCore: Core;
    recallVictim: boolean;
    absentIn: boolean;
    evictIn: boolean;
  end;

  Parked: record
    valid: boolean;
    rank: Slot;                          -- number of older parked requests
    core: Core;
    line: Line;
    op: Opcode;
    mask: array [Entry] of boolean;
  end;

  InputFlit: record
    valid: boolean;
    op: Opcode;
    core: Core;
    line: Line;
    entry: Entry;
  end;

  RecallAnswer: enum { NoAnswer, AnswerDue, EvictDue, AbsentDue };

  Expected: record                       -- answers the cores and memory still owe an entry
    invAcks: InvCount;
    recall: RecallAnswer;
    recallCore: Core;
    recallLine: Line;
    memData: boolean;
    wrAck: boolean;
    unblock: boolean;
  end;

var
  tags: Row;
  txn: array [Entry] of Transaction;
  wait: array [Slot] of Parked;
  pointer: WayIndex;
  reqIn: InputFlit;
  rspIn: InputFlit;
  unbIn: InputFlit;
  lookup: Operation;
  readStage: Flits;
  outputStage: Flits;
  rspReserved: RspCount;
  reqReserved: ReqCount;
  rspQueue: array [0..RSP_OUT-1] of QueuedFlit;
  rspQueued: RspCount;
  reqQueue: array [0..REQ_OUT-1] of QueuedFlit;
  reqQueued: ReqCount;
  expected: array [Entry] of Expected;
  busy: array [Core] of boolean;              -- one request in flight per core

-- TABLE LOOKUPS

function InFlight(f: Flits; rsp: boolean): 0..2;
var n: 0..2;
begin
  n := 0;
  if f.valid then
    if rsp then
      if !isundefined(f.rsp) then
        n := 1;
      end;
    else
      for i: 0..1 do
        if !isundefined(f.req[i]) then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function RspFree(): 0..RSP_OUT;
begin
  return RSP_OUT - rspReserved - rspQueued - InFlight(readStage, true) - InFlight(outputStage, true);
end;

function ReqFree(): 0..REQ_OUT;
begin
  return REQ_OUT - reqReserved - reqQueued - InFlight(readStage, false) - InFlight(outputStage, false);
end;

function Blocks(e: Entry; l: Line): boolean;
begin
  return txn[e].open
         & (txn[e].line = l | (!isundefined(txn[e].victim) & txn[e].victim = l));
end;

function Blocked(l: Line): boolean;
begin
  return exists e: Entry do Blocks(e, l) end;
end;

function FreeEntry(): boolean;
begin
  return exists e: Entry do !txn[e].open end;
end;

function WayHeld(w: WayIndex): boolean;
begin
  return exists e: Entry do txn[e].open & txn[e].way = w end;
end;

function MaskClear(p: Parked): boolean;
begin
  return forall e: Entry do !p.mask[e] | !txn[e].open end;
end;

function CanIssueRequest(l: Line): boolean;
begin
  return RspFree() >= 1 & ReqFree() >= 2 & (Blocked(l) | FreeEntry());
end;

function DataReady(e: Entry): boolean;
begin
  return txn[e].open & txn[e].needData & !txn[e].waitMem
         & (txn[e].invs = 0 | !isundefined(txn[e].victim))
         & !(txn[e].recalling & !txn[e].recallVictim);
end;

function WritebackReady(e: Entry): boolean;
begin
  return txn[e].open & txn[e].writebackPending & !txn[e].recalling;
end;

function Owner(t: TagEntry): Core;
var o: Core;
begin
  for c: Core do
    if t.sharers[c] then
      o := c;
    end;
  end;
  return o;
end;

procedure SetOwner(var t: TagEntry; c: Core);
begin
  t.state := DirO;
  for x: Core do
    t.sharers[x] := (x = c);
  end;
end;

-- ENTRIES

procedure TryClose(e: Entry);
begin
  alias t: txn[e] do
    if t.open & !isundefined(t.victim) & t.invs = 0 & !t.waitWrAck & !t.writebackPending
       & !(t.recalling & t.recallVictim) then
      undefine t.victim;
    end;
    if t.open & !t.needData & !t.waitUnblock & !t.waitMem & t.invs = 0 & isundefined(t.victim)
       & !t.waitWrAck & !t.writebackPending & !t.recalling then
      undefine t;
      t.open := false;
    end;
  end;
end;

procedure RecallDone(e: Entry);
begin
  txn[e].recalling := false;
  undefine txn[e].recallCore;
  undefine txn[e].recallVictim;
  undefine txn[e].absentIn;
  undefine txn[e].evictIn;
end;

procedure StartRecall(e: Entry; c: Core; forVictim: boolean);
begin
  txn[e].recalling := true;
  txn[e].recallCore := c;
  txn[e].recallVictim := forVictim;
  txn[e].absentIn := false;
  txn[e].evictIn := false;
end;

-- UNBLOCKS

procedure ApplyUnblock();
begin
  if unbIn.valid then
    alias t: txn[unbIn.entry] do
      assert t.open "unblock for a closed entry";
      switch unbIn.op
      case Data:
        assert t.waitUnblock & !t.needData "Unblock before data";
        t.waitUnblock := false;
      case Inv:
        assert t.invs > 0 "InvAck without Inv";
        t.invs := t.invs - 1;
      case Recall:
        assert t.recalling & !t.absentIn "RecallAbsent without recall";
        t.absentIn := true;
        if t.evictIn then
          RecallDone(unbIn.entry);
        end;
      case WbData:
        assert t.waitWrAck "MemWrAck without WbData";
        t.waitWrAck := false;
      end;
    end;
    TryClose(unbIn.entry);
    undefine unbIn;
    unbIn.valid := false;
  end;
end;

-- LOOKUP STAGE

procedure Park(o: Operation; var f: Flits);
var placed: boolean;
begin
  placed := false;
  if o.kind = Replay then
    wait[o.slot].mask := o.mask;
    placed := true;
  else
    for s: Slot do
      if !placed & !wait[s].valid then
        wait[s].rank := 0;
        for t: Slot do
          if wait[t].valid then
            wait[s].rank := wait[s].rank + 1;
          end;
        end;
        wait[s].valid := true;
        wait[s].core := o.core;
        wait[s].line := o.line;
        wait[s].op := o.op;
        wait[s].mask := o.mask;
        placed := true;
      end;
    end;
  end;
  if !placed then
    f.rsp := Retry;
    f.rspCore := o.core;
    f.rspLine := o.line;
  end;
end;

procedure LookupRequest(issued: Operation; var f: Flits);
var o: Operation;
    e: Entry;
    hit: boolean;
    w: WayIndex;
    found: boolean;
    others: InvCount;
begin
  o := issued;
  if o.blocked then
    Park(o, f);
    return;
  end;

  -- TAG COMPARE AND VICTIM CHOICE
  hit := false;
  for x: WayIndex do
    if tags[x].state != DirI & tags[x].tag = o.line then
      hit := true;
      w := x;
    end;
  end;
  found := hit;
  for x: WayIndex do
    if !found & tags[x].state = DirI then
      w := x;
      found := true;
    end;
  end;
  for i: 0..WAYS-1 do
    if !found & !WayHeld((pointer + i) % WAYS) then
      w := (pointer + i) % WAYS;
      found := true;
    end;
  end;
  if !found then
    for x: Entry do
      o.mask[x] := txn[x].open;
    end;
    Park(o, f);
    return;
  end;
  if !hit & tags[w].state != DirI then
    pointer := (w + 1) % WAYS;
  end;

  -- ENTRY
  found := false;
  for x: Entry do
    if !found & !txn[x].open then
      e := x;
      found := true;
    end;
  end;
  assert found "issued request found no entry";
  if o.kind = Replay then
    for s: Slot do
      if wait[s].valid & wait[s].rank > wait[o.slot].rank then
        wait[s].rank := wait[s].rank - 1;
      end;
    end;
    undefine wait[o.slot];
    wait[o.slot].valid := false;
  end;

  alias t: txn[e]; r: tags[w] do
    undefine t;
    t.open := true;
    t.line := o.line;
    t.way := w;
    t.requester := o.core;
    t.needData := true;
    t.waitUnblock := true;
    t.waitMem := false;
    t.invs := 0;
    t.waitWrAck := false;
    t.writebackPending := false;
    t.recalling := false;
    f.rspEntry := e;
    f.reqEntry := e;

    if hit then
      switch r.state
      case DirV:
        SetOwner(r, o.core);
      case DirS:
        if o.op = GetS then
          r.sharers[o.core] := true;
        else
          others := 0;
          for c: Core do
            if r.sharers[c] & c != o.core then
              others := others + 1;
            end;
          end;
          if others > 0 then
            t.invs := others;
            f.req[0] := Inv;
            f.reqInvs := others;
          end;
          SetOwner(r, o.core);
        end;
      case DirO:
        StartRecall(e, Owner(r), false);
        f.req[0] := Recall;
        if Owner(r) != o.core & o.op = GetS then
          r.state := DirS;
          r.sharers[o.core] := true;
        else
          SetOwner(r, o.core);
        end;
      end;
      if DataReady(e) then
        f.rsp := Data;
        f.rspCore := o.core;
        t.needData := false;
      end;
    else
      t.waitMem := true;
      switch r.state
      case DirI:
        f.req[0] := MemRead;
      case DirV:
        t.victim := r.tag;
        t.waitWrAck := true;
        f.rsp := WbData;
        f.req[0] := MemRead;
      case DirS:
        t.victim := r.tag;
        t.waitWrAck := true;
        f.rsp := WbData;
        others := 0;
        for c: Core do
          if r.sharers[c] then
            others := others + 1;
          end;
        end;
        t.invs := others;
        if others > 0 then
          f.req[0] := Inv;
          f.reqInvs := others;
        end;
        f.req[1] := MemRead;
      case DirO:
        t.victim := r.tag;
        t.writebackPending := true;
        StartRecall(e, Owner(r), true);
        f.req[0] := Recall;
      end;
      r.tag := o.line;
      SetOwner(r, o.core);
    end;
    TryClose(e);
  end;
end;

procedure LookupResponse(o: Operation);
var matched: boolean;
begin
  switch o.op
  case PutM, PutE:
    matched := false;
    for e: Entry do
      if o.mask[e] then
        matched := true;
        txn[e].evictIn := true;
        if txn[e].absentIn then
          RecallDone(e);
        end;
        TryClose(e);
      end;
    end;
    if !matched then
      for w: WayIndex do
        if tags[w].state = DirO & tags[w].tag = o.line & tags[w].sharers[o.core] then
          tags[w].state := DirV;
          tags[w].sharers[o.core] := false;
        end;
      end;
    end;
  case RecallData:
    assert txn[o.entry].open & txn[o.entry].recalling "RecallData without recall";
    RecallDone(o.entry);
    TryClose(o.entry);
  case MemData:
    assert txn[o.entry].open & txn[o.entry].waitMem "MemData without MemRead";
    txn[o.entry].waitMem := false;
    TryClose(o.entry);
  end;
end;

procedure DoLookup(lookup: Operation);
var f: Flits;
begin
  undefine f;
  f.valid := true;
  assert lookup.row = tags "tag row changed between issue and lookup";
  switch lookup.kind
  case Request, Replay:
    LookupRequest(lookup, f);
    rspReserved := rspReserved - 1;
    reqReserved := reqReserved - 2;
  case Response:
    LookupResponse(lookup);
  case SendData:
    f.rsp := Data;
    f.rspEntry := lookup.entry;
    f.rspCore := txn[lookup.entry].requester;
    rspReserved := rspReserved - 1;
  case SendWriteback:
    f.rsp := WbData;
    f.rspEntry := lookup.entry;
    f.req[0] := MemRead;
    f.reqEntry := lookup.entry;
    rspReserved := rspReserved - 1;
    reqReserved := reqReserved - 1;
  case TimeoutRetry:
    f.rsp := Retry;
    f.rspCore := lookup.core;
    f.rspLine := lookup.line;
    rspReserved := rspReserved - 1;
  end;
  readStage := f;
end;

-- ISSUE STAGE

procedure StartOperation(k: Kind);
begin
  undefine lookup;
  lookup.kind := k;
  lookup.row := tags;
end;

procedure SameLineCheck(l: Line);
begin
  lookup.blocked := Blocked(l);
  for e: Entry do
    lookup.mask[e] := Blocks(e, l);
  end;
end;

procedure Issue(timeout: boolean);
var done: boolean;
    ready: boolean;
    oldest: Slot;
begin
  done := false;

  -- RESPONSE
  if rspIn.valid then
    StartOperation(Response);
    lookup.op := rspIn.op;
    if rspIn.op = PutM | rspIn.op = PutE then
      lookup.core := rspIn.core;
      lookup.line := rspIn.line;
    else
      lookup.entry := rspIn.entry;
    end;
    for e: Entry do
      lookup.mask[e] := (rspIn.op = PutM | rspIn.op = PutE)
                        & Blocks(e, rspIn.line) & txn[e].recalling & txn[e].recallCore = rspIn.core
                        & (txn[e].recallVictim ? txn[e].victim = rspIn.line : txn[e].line = rspIn.line);
    end;
    undefine rspIn;
    rspIn.valid := false;
    done := true;
  end;

  -- SEND OPERATION
  for e: Entry do
    if !done & DataReady(e) & RspFree() >= 1 then
      StartOperation(SendData);
      lookup.entry := e;
      txn[e].needData := false;
      rspReserved := rspReserved + 1;
      done := true;
    end;
    if !done & WritebackReady(e) & RspFree() >= 1 & ReqFree() >= 1 then
      StartOperation(SendWriteback);
      lookup.entry := e;
      txn[e].writebackPending := false;
      txn[e].waitWrAck := true;
      txn[e].waitMem := true;
      rspReserved := rspReserved + 1;
      reqReserved := reqReserved + 1;
      done := true;
    end;
  end;

  -- REPLAY
  -- The oldest ready request is next. New requests wait behind it while it
  -- lacks an entry or output space.
  ready := false;
  for s: Slot do
    if wait[s].valid & MaskClear(wait[s]) then
      if !ready then
        oldest := s;
        ready := true;
      elsif wait[s].rank < wait[oldest].rank then
        oldest := s;
      end;
    end;
  end;
  if !done & ready then
    if CanIssueRequest(wait[oldest].line) then
      StartOperation(Replay);
      lookup.slot := oldest;
      lookup.core := wait[oldest].core;
      lookup.line := wait[oldest].line;
      lookup.op := wait[oldest].op;
      SameLineCheck(wait[oldest].line);
      rspReserved := rspReserved + 1;
      reqReserved := reqReserved + 2;
    end;
    done := true;
  end;

  -- NEW REQUEST
  if !done & reqIn.valid then
    if CanIssueRequest(reqIn.line) then
      StartOperation(Request);
      SameLineCheck(reqIn.line);
      rspReserved := rspReserved + 1;
      reqReserved := reqReserved + 2;
      done := true;
    elsif timeout & RspFree() >= 1 then
      StartOperation(TimeoutRetry);
      rspReserved := rspReserved + 1;
      done := true;
    end;
    if done then
      lookup.core := reqIn.core;
      lookup.line := reqIn.line;
      lookup.op := reqIn.op;
      undefine reqIn;
      reqIn.valid := false;
    end;
  end;
end;

-- OUTPUT STAGE

procedure Enqueue(f: Flits);
var q: QueuedFlit;
begin
  if f.valid then
    if !isundefined(f.rsp) then
      undefine q;
      q.op := f.rsp;
      if f.rsp = Retry then
        q.core := f.rspCore;
        q.line := f.rspLine;
      else
        q.entry := f.rspEntry;
      end;
      rspQueue[rspQueued] := q;
      rspQueued := rspQueued + 1;
    end;
    for i: 0..1 do
      if !isundefined(f.req[i]) then
        undefine q;
        q.op := f.req[i];
        q.entry := f.reqEntry;
        if f.req[i] = Inv then
          q.invs := f.reqInvs;
        end;
        reqQueue[reqQueued] := q;
        reqQueued := reqQueued + 1;
      end;
    end;
  end;
end;

-- CLOCK

ruleset timeout: boolean do
  rule "clock"
    true
  ==>
  var current: Operation;
  begin
    Enqueue(outputStage);
    outputStage := readStage;
    undefine readStage;
    readStage.valid := false;

    current := lookup;
    undefine lookup;
    lookup.kind := Idle;
    if current.kind = Idle | ISSUE_EVERY_CYCLE then
      Issue(timeout);
    end;
    if current.kind != Idle then
      DoLookup(current);
    end;

    ApplyUnblock();
  end;
end;

-- CORES AND MEMORY

ruleset c: Core; l: Line; op: enum { EnvGetS, EnvGetM } do
  rule "core sends request"
    !reqIn.valid & !busy[c]
  ==>
  begin
    busy[c] := true;
    reqIn.valid := true;
    reqIn.op := (op = EnvGetS) ? GetS : GetM;
    reqIn.core := c;
    reqIn.line := l;
  end;
end;

procedure Answer(var f: InputFlit; op: Opcode; e: Entry);
begin
  f.valid := true;
  f.op := op;
  f.entry := e;
end;

ruleset e: Entry do

  rule "memory sends MemData"
    !rspIn.valid & expected[e].memData
  ==>
  begin
    expected[e].memData := false;
    Answer(rspIn, MemData, e);
  end;

  rule "owner sends RecallData"
    !rspIn.valid & expected[e].recall = AnswerDue
  ==>
  begin
    expected[e].recall := NoAnswer;
    Answer(rspIn, RecallData, e);
    rspIn.core := expected[e].recallCore;
    undefine expected[e].recallCore;
    undefine expected[e].recallLine;
  end;

  rule "owner sends its eviction"
    !rspIn.valid & (expected[e].recall = AnswerDue | expected[e].recall = EvictDue)
  ==>
  begin
    rspIn.valid := true;
    rspIn.op := PutM;
    rspIn.core := expected[e].recallCore;
    rspIn.line := expected[e].recallLine;
    if expected[e].recall = AnswerDue then
      expected[e].recall := AbsentDue;
    else
      expected[e].recall := NoAnswer;
      undefine expected[e].recallCore;
      undefine expected[e].recallLine;
    end;
  end;

  rule "owner sends RecallAbsent"
    !unbIn.valid & (expected[e].recall = AnswerDue | expected[e].recall = AbsentDue)
  ==>
  begin
    Answer(unbIn, Recall, e);
    if expected[e].recall = AnswerDue then
      expected[e].recall := EvictDue;
    else
      expected[e].recall := NoAnswer;
      undefine expected[e].recallCore;
      undefine expected[e].recallLine;
    end;
  end;

  rule "core sends InvAck"
    !unbIn.valid & expected[e].invAcks > 0
  ==>
  begin
    expected[e].invAcks := expected[e].invAcks - 1;
    Answer(unbIn, Inv, e);
  end;

  rule "memory sends MemWrAck"
    !unbIn.valid & expected[e].wrAck
  ==>
  begin
    expected[e].wrAck := false;
    Answer(unbIn, WbData, e);
  end;

  rule "requester sends Unblock"
    !unbIn.valid & expected[e].unblock
  ==>
  begin
    expected[e].unblock := false;
    Answer(unbIn, Data, e);
  end;

end;

rule "response flit leaves"
  rspQueued > 0
==>
begin
  alias q: rspQueue[0] do
    switch q.op
    case Data:
      expected[q.entry].unblock := true;
      busy[txn[q.entry].requester] := false;
    case Retry:
      busy[q.core] := false;
    case WbData:
      expected[q.entry].wrAck := true;
    end;
  end;
  for i: 0..RSP_OUT-1 do
    if i + 1 < rspQueued then
      rspQueue[i] := rspQueue[i + 1];
    end;
  end;
  rspQueued := rspQueued - 1;
  undefine rspQueue[rspQueued];
end;

rule "request flit leaves"
  reqQueued > 0
==>
begin
  alias q: reqQueue[0]; t: txn[reqQueue[0].entry] do
    switch q.op
    case Inv:
      expected[q.entry].invAcks := q.invs;
    case Recall:
      expected[q.entry].recall := AnswerDue;
      expected[q.entry].recallCore := t.recallCore;
      expected[q.entry].recallLine := t.recallVictim ? t.victim : t.line;
    case MemRead:
      expected[q.entry].memData := true;
    end;
  end;
  for i: 0..REQ_OUT-1 do
    if i + 1 < reqQueued then
      reqQueue[i] := reqQueue[i + 1];
    end;
  end;
  reqQueued := reqQueued - 1;
  undefine reqQueue[reqQueued];
end;

startstate
begin
  undefine tags;
  for w: WayIndex do
    tags[w].state := DirI;
  end;
  undefine txn;
  for e: Entry do
    txn[e].open := false;
  end;
  undefine wait;
  for s: Slot do
    wait[s].valid := false;
  end;
  pointer := 0;
  undefine reqIn;
  reqIn.valid := false;
  undefine rspIn;
  rspIn.valid := false;
  undefine unbIn;
  unbIn.valid := false;
  undefine lookup;
  lookup.kind := Idle;
  undefine readStage;
  readStage.valid := false;
  undefine outputStage;
  outputStage.valid := false;
  rspReserved := 0;
  reqReserved := 0;
  undefine rspQueue;
  rspQueued := 0;
  undefine reqQueue;
  reqQueued := 0;
  undefine expected;
  for e: Entry do
    expected[e].invAcks := 0;
    expected[e].recall := NoAnswer;
    expected[e].memData := false;
    expected[e].wrAck := false;
    expected[e].unblock := false;
  end;
  for c: Core do
    busy[c] := false;
  end;
end;

-- PROPERTIES

invariant "no two open entries hold one line"
  forall a: Entry do
    forall b: Entry do
      a = b | !txn[a].open | !txn[b].open
      | (txn[a].line != txn[b].line & txn[a].way != txn[b].way
         & (isundefined(txn[b].victim) | txn[b].victim != txn[a].line))
    end
  end;

invariant "every open entry holds its own line in its way"
  forall e: Entry do
    !txn[e].open | (tags[txn[e].way].state != DirI & tags[txn[e].way].tag = txn[e].line)
  end;

invariant "reservations within the output queues"
  RspFree() >= 0 & ReqFree() >= 0
  & rspReserved + rspQueued + InFlight(readStage, true) + InFlight(outputStage, true) <= RSP_OUT
  & reqReserved + reqQueued + InFlight(readStage, false) + InFlight(outputStage, false) <= REQ_OUT;

invariant "no reservation outside an operation"
  lookup.kind != Idle | (rspReserved = 0 & reqReserved = 0);

liveness "every entry closes and every parked request is replayed"
  (forall e: Entry do !txn[e].open end)
  & (forall s: Slot do !wait[s].valid end)
  & !reqIn.valid & !rspIn.valid & !unbIn.valid
  & lookup.kind = Idle & !readStage.valid & !outputStage.valid
  & rspQueued = 0 & reqQueued = 0;
