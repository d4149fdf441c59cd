-- Message protocol of the sector agent slice with one host, one peer cache and the L2.

const
  HALVES        : 1;    -- host lines of the device line, one sector each
  BYTES         : 1;    -- bytes per sector
  PATTERNS      : 1;    -- byte enable patterns, 2^BYTES - 1
  ENTRIES       : 2;    -- merge entries
  TRACKERS      : 1;    -- tracker entries, shared by ownership requests and evictions
  HOST_DEPTH    : 2;    -- each host channel
  L2_DEPTH      : 3;    -- accesses presented to the L2 and not yet accepted

  -- The plan's own behaviour for each second-review case. The committed model
  -- keeps every switch false, and model.mk turns one on at a time.
  PLAN_C1 : false;      -- snoop after GO answered from the old state
  PLAN_C2 : false;      -- invalidating snoop drops waiting entries
  PLAN_C3 : false;      -- snoop of an evicting half answered as I
  PLAN_C4 : false;      -- L2 read and write channels accepted independently
  PLAN_C5 : false;      -- commit holds tracker allocations, ports stay open

type
  Half    : scalarset(HALVES);
  Byte    : 0..BYTES-1;
  Value   : 0..1;
  Entry   : 0..ENTRIES-1;
  Track   : scalarset(TRACKERS);
  Bytes   : array [Byte] of Value;
  Mask    : array [Byte] of boolean;
  Flags   : array [Byte] of boolean;

  State   : enum {I, S, E, M};
  SnpOp   : enum {SnpData, SnpInv, SnpCur};
  RspOp   : enum {RspIHitI, RspIHitSE, RspSHitSE, RspVHitV, RspIFwdM, RspSFwdM, RspVFwdV};
  ReqOp   : enum {RdOwn, RdOwnNoData, CleanEvict, DirtyEvict};
  GoOp    : enum {GO, GO_WritePull, GO_WritePull_Drop};

  -- SLICE
  MergeEntry : record
    half    : Half;
    waiting : boolean;  -- stored without ownership, drains over the fill
    leaving : boolean;  -- hit by a snoop, out of the match, drains next
    mask    : Mask;
    data    : Bytes;
  end;

  TrackKind : enum {OwnLine, EvictLine};
  Tracker : record
    valid     : boolean;
    kind      : TrackKind;
    half      : Half;
    nodata    : boolean;
    go        : boolean;
    granted   : State;
    data_in   : boolean;
    fill      : Bytes;
    fill_sent : boolean;
    evicted   : State;    -- state the eviction was sent with, changed by snoops
    pulled    : boolean;
    forwarded : boolean;  -- a snoop already sent the eviction's data
    read_sent : boolean;
  end;

  SnoopUnit : record
    valid     : boolean;
    half      : Half;
    expect    : Bytes;    -- coherent value when the snoop was ordered
    known     : Flags;
    mask      : Mask;     -- buffered bytes laid over the L2 read
    data      : Bytes;
    read_sent : boolean;
  end;

  OwnPhase : enum {OwnIdle, OwnAccepted, OwnJoined};

  L2Kind : enum {L2Write, L2Invalidate, L2Read};
  L2Owner : enum {BySnoop, ByTracker, ByEviction, ByMerge};
  L2Access : record
    kind    : L2Kind;
    half    : Half;
    mask    : Mask;
    data    : Bytes;
    owner   : L2Owner;
    tracker : Track;
  end;

  -- HOST
  HostView : enum {HostI, HostS, HostE};
  PeerState : enum {PeerI, PeerS, PeerM};
  HostWork : enum {HostFree, HostSnoop, HostPull};
  PeerIntent : enum {WantRead, WantOwn, WantCurrent};

  SnoopMsg : record
    op   : SnpOp;
    half : Half;
  end;
  GoMsg : record
    op      : GoOp;
    state   : State;
    tracker : Track;
  end;
  ReqMsg : record
    op      : ReqOp;
    half    : Half;
    tracker : Track;
  end;
  RspMsg : record
    op   : RspOp;
    half : Half;
  end;
  DataMsg : record
    snoop : boolean;
    half  : Half;
    data  : Bytes;
    bogus : boolean;
  end;

  Count     : 0..HOST_DEPTH;
  L2Count   : 0..L2_DEPTH;
  EntryCount: 0..ENTRIES;

var
  -- SLICE
  TagState    : array [Half] of State;
  Merge       : array [Entry] of MergeEntry;   -- kept in age order
  MergeCount  : EntryCount;
  Trackers    : array [Track] of Tracker;
  Snoop       : SnoopUnit;
  OwnReq      : OwnPhase;
  OwnHalf     : Half;
  OwnNoData   : boolean;
  CommitPending : boolean;

  -- L2
  L2Valid     : array [Half] of boolean;
  L2Data      : array [Half] of Bytes;
  L2Queue     : array [0..L2_DEPTH-1] of L2Access;
  L2Pending   : L2Count;

  -- HOST AND PEER
  HostDir     : array [Half] of HostView;
  Memory      : array [Half] of Bytes;
  Peer        : array [Half] of PeerState;
  PeerData    : array [Half] of Bytes;
  Work        : array [Half] of HostWork;
  Intent      : array [Half] of PeerIntent;
  GotRsp      : array [Half] of boolean;
  HostRsp     : array [Half] of RspOp;

  -- CHANNELS
  H2dReq      : array [0..HOST_DEPTH-1] of SnoopMsg;
  H2dReqCount : Count;
  H2dRsp      : array [0..HOST_DEPTH-1] of GoMsg;
  H2dRspCount : Count;
  H2dData     : array [Track] of boolean;      -- one fill beat per tracker entry
  H2dPayload  : array [Track] of Bytes;
  D2hReq      : array [0..HOST_DEPTH-1] of ReqMsg;
  D2hReqCount : Count;
  D2hRsp      : array [0..HOST_DEPTH-1] of RspMsg;
  D2hRspCount : Count;
  D2hData     : array [0..HOST_DEPTH-1] of DataMsg;
  D2hDataCount: Count;

  -- COHERENT VALUE OF EVERY BYTE
  Ghost       : array [Half] of Bytes;
  GhostKnown  : array [Half] of Flags;   -- false after RdOwnNoData until written
  GhostWait   : array [Half] of Mask;    -- bytes of stores accepted without ownership
  GhostWaitData : array [Half] of Bytes;


-- FUNCTIONS

function Owned(s: State): boolean;
begin
  return s = E | s = M;
end;

function OwnTracker(h: Half): boolean;
begin
  return exists t: Track do Trackers[t].valid & Trackers[t].kind = OwnLine & Trackers[t].half = h end;
end;

function EvictTracker(h: Half): boolean;
begin
  return exists t: Track do Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].half = h end;
end;

function FreeTracker(): boolean;
begin
  return exists t: Track do !Trackers[t].valid end;
end;

function HasLeaving(h: Half): boolean;
begin
  return exists n: Entry do n < MergeCount & Merge[n].half = h & Merge[n].leaving end;
end;

function HasWaiting(h: Half): boolean;
begin
  return exists n: Entry do n < MergeCount & Merge[n].half = h & Merge[n].waiting end;
end;

function GoQueued(h: Half): boolean;
begin
  return exists n: 0..HOST_DEPTH-1 do
    n < H2dRspCount & H2dRsp[n].op = GO & Trackers[H2dRsp[n].tracker].half = h
  end;
end;

function MatchesGhost(h: Half; data: Bytes): boolean;
begin
  return forall b: Byte do !GhostKnown[h][b] | data[b] = Ghost[h][b] end;
end;

procedure ClearTracker(t: Track);
begin
  undefine Trackers[t];
  Trackers[t].valid := false;
end;

procedure NewTracker(kind: TrackKind; h: Half; nodata: boolean; evicted: State);
var
  done: boolean;
begin
  done := false;
  for t: Track do
    if !done & !Trackers[t].valid then
      undefine Trackers[t];
      Trackers[t].valid := true;
      Trackers[t].kind := kind;
      Trackers[t].half := h;
      Trackers[t].nodata := nodata;
      Trackers[t].go := false;
      Trackers[t].data_in := false;
      Trackers[t].fill_sent := false;
      Trackers[t].pulled := false;
      Trackers[t].forwarded := false;
      Trackers[t].read_sent := false;
      if kind = EvictLine then
        Trackers[t].evicted := evicted;
      end;
      D2hReq[D2hReqCount].half := h;
      D2hReq[D2hReqCount].tracker := t;
      if kind = OwnLine then
        D2hReq[D2hReqCount].op := (nodata ? RdOwnNoData : RdOwn);
      elsif evicted = M then
        D2hReq[D2hReqCount].op := DirtyEvict;
      else
        D2hReq[D2hReqCount].op := CleanEvict;
      end;
      D2hReqCount := D2hReqCount + 1;
      done := true;
    end;
  end;
  assert done "no free tracker entry";
end;

procedure RemoveEntry(n: Entry);
begin
  for k: Entry do
    if k >= n & k + 1 < MergeCount then
      Merge[k] := Merge[k + 1];
    end;
  end;
  MergeCount := MergeCount - 1;
  undefine Merge[MergeCount];
end;

procedure PushL2(kind: L2Kind; h: Half; owner: L2Owner);
begin
  assert L2Pending < L2_DEPTH "L2 queue overflow";
  undefine L2Queue[L2Pending];
  L2Queue[L2Pending].kind := kind;
  L2Queue[L2Pending].half := h;
  L2Queue[L2Pending].owner := owner;
  L2Pending := L2Pending + 1;
end;

procedure PushL2Write(h: Half; mask: Mask; data: Bytes; owner: L2Owner);
begin
  PushL2(L2Write, h, owner);
  L2Queue[L2Pending - 1].mask := mask;
  L2Queue[L2Pending - 1].data := data;
end;

procedure PushRsp(op: RspOp; h: Half);
begin
  assert D2hRspCount < HOST_DEPTH "D2H response overflow";
  D2hRsp[D2hRspCount].op := op;
  D2hRsp[D2hRspCount].half := h;
  D2hRspCount := D2hRspCount + 1;
end;

procedure PushData(snoop: boolean; h: Half; data: Bytes; bogus: boolean);
begin
  assert D2hDataCount < HOST_DEPTH "D2H data overflow";
  D2hData[D2hDataCount].snoop := snoop;
  D2hData[D2hDataCount].half := h;
  D2hData[D2hDataCount].data := data;
  D2hData[D2hDataCount].bogus := bogus;
  D2hDataCount := D2hDataCount + 1;
end;

function FullMask(): Mask;
var
  mask: Mask;
begin
  for b: Byte do
    mask[b] := true;
  end;
  return mask;
end;


-- STORES

function StoreWaits(h: Half): boolean;
begin
  return !Owned(TagState[h]) | OwnTracker(h);
end;

function StoreFits(h: Half): boolean;
begin
  return MergeCount < ENTRIES
         | exists n: Entry do
             n < MergeCount & Merge[n].half = h & !Merge[n].leaving & Merge[n].waiting = StoreWaits(h)
           end;
end;

-- The port is closed while an eviction of the half or a commit is outstanding.
ruleset h: Half; pattern: 1..PATTERNS; v: Value do
  rule "store accepted"
    StoreFits(h) & !EvictTracker(h) & !(CommitPending & !PLAN_C5)
  ==>
  var
    mask: Mask;
    data: Bytes;
    target: 0..ENTRIES;
    waiting: boolean;
    bits: 0..PATTERNS;
  begin
    bits := pattern;
    for b: Byte do
      mask[b] := bits % 2 = 1;
      data[b] := (mask[b] ? v : 0);
      bits := bits / 2;
    end;
    waiting := StoreWaits(h);

    -- newest entry of the half still in the match
    target := ENTRIES;
    for n: Entry do
      if n < MergeCount & Merge[n].half = h & !Merge[n].leaving & Merge[n].waiting = waiting then
        target := n;
      end;
    end;
    if target = ENTRIES then
      target := MergeCount;
      undefine Merge[target];
      Merge[target].half := h;
      Merge[target].waiting := waiting;
      Merge[target].leaving := false;
      for b: Byte do
        Merge[target].mask[b] := false;
        Merge[target].data[b] := 0;
      end;
      MergeCount := MergeCount + 1;
    end;
    for b: Byte do
      if mask[b] then
        Merge[target].mask[b] := true;
        Merge[target].data[b] := data[b];
      end;
    end;

    if waiting then
      for b: Byte do
        if mask[b] then
          GhostWait[h][b] := true;
          GhostWaitData[h][b] := data[b];
        end;
      end;
    else
      assert Peer[h] != PeerM "store merged while the peer owns the line";
      TagState[h] := M;
      for b: Byte do
        if mask[b] then
          Ghost[h][b] := data[b];
          GhostKnown[h][b] := true;
        end;
      end;
    end;
  end;
end;


-- OWNERSHIP REQUESTS FROM THE L2

ruleset h: Half; nodata: boolean do
  rule "own_req accepted"
    OwnReq = OwnIdle & !EvictTracker(h) & !(CommitPending & !PLAN_C5)
  ==>
  begin
    OwnReq := OwnAccepted;
    OwnHalf := h;
    OwnNoData := nodata;
  end;
end;

rule "own_req answered from an owned half"
  OwnReq = OwnAccepted & Owned(TagState[OwnHalf]) & !OwnTracker(OwnHalf)
==>
begin
  OwnReq := OwnIdle;
  undefine OwnHalf;
  undefine OwnNoData;
end;

rule "own_req joins a live entry"
  OwnReq = OwnAccepted & OwnTracker(OwnHalf)
==>
begin
  OwnReq := OwnJoined;
end;


-- TRACKER ALLOCATION

ruleset h: Half do
  rule "tracker allocated"
    !OwnTracker(h) & !EvictTracker(h) & FreeTracker() & D2hReqCount < HOST_DEPTH
    & (HasWaiting(h) | (OwnReq = OwnAccepted & OwnHalf = h & !Owned(TagState[h])))
    & !(CommitPending & PLAN_C5)
  ==>
  var
    nodata: boolean;
  begin
    nodata := OwnReq = OwnAccepted & OwnHalf = h & OwnNoData & !HasWaiting(h);
    NewTracker(OwnLine, h, nodata, I);
    if OwnReq = OwnAccepted & OwnHalf = h then
      OwnReq := OwnJoined;
    end;
  end;
end;


-- EVICTION

-- Any moment the way is a legal victim stands for a request to another line of the set.
rule "line evicted"
  (exists h: Half do TagState[h] != I end)
  & MergeCount = 0 & !Snoop.valid & !CommitPending
  & (forall t: Track do !Trackers[t].valid end)
  & D2hReqCount + HALVES <= HOST_DEPTH
==>
begin
  for h: Half do
    if TagState[h] != I then
      NewTracker(EvictLine, h, false, TagState[h]);
      TagState[h] := I;
    end;
  end;
end;


-- HOST RESPONSES AND DATA AT THE SLICE

rule "GO response taken"
  H2dRspCount > 0 & L2Pending < L2_DEPTH
==>
var
  msg: GoMsg;
begin
  msg := H2dRsp[0];
  for n: 0..HOST_DEPTH-2 do
    H2dRsp[n] := H2dRsp[n + 1];
  end;
  H2dRspCount := H2dRspCount - 1;
  undefine H2dRsp[H2dRspCount];

  alias t: Trackers[msg.tracker] do
    if msg.op = GO then
      if !t.valid | t.kind != OwnLine | t.go then
        error "GO that no tracker entry expects";
      end;
      t.go := true;
      t.granted := msg.state;
    else
      if !t.valid | t.kind != EvictLine | t.pulled then
        error "write pull that no eviction expects";
      end;
      if msg.op = GO_WritePull then
        t.pulled := true;
      else
        PushL2(L2Invalidate, t.half, ByEviction);
        ClearTracker(msg.tracker);
      end;
    end;
  end;
end;

ruleset t: Track do
  rule "fill data taken"
    H2dData[t]
  ==>
  begin
    if !Trackers[t].valid | Trackers[t].kind != OwnLine | Trackers[t].nodata | Trackers[t].data_in then
      error "fill data that no tracker entry expects";
    end;
    Trackers[t].data_in := true;
    Trackers[t].fill := H2dPayload[t];
    H2dData[t] := false;
    undefine H2dPayload[t];
  end;

  -- The fill waits for the GO, because a snoop ordered before the GO may
  -- still invalidate the sector. Bytes that a snoop left draining go first.
  rule "fill written to the L2"
    Trackers[t].valid & Trackers[t].kind = OwnLine & Trackers[t].data_in & Trackers[t].go
    & !Trackers[t].fill_sent
    & L2Pending < L2_DEPTH & !HasLeaving(Trackers[t].half)
  ==>
  begin
    PushL2Write(Trackers[t].half, FullMask(), Trackers[t].fill, ByTracker);
    L2Queue[L2Pending - 1].tracker := t;
    Trackers[t].fill_sent := true;
  end;

  rule "half installed"
    Trackers[t].valid & Trackers[t].kind = OwnLine & Trackers[t].go
    & (Trackers[t].nodata
       | (Trackers[t].fill_sent
          & !(exists n: 0..L2_DEPTH-1 do
                n < L2Pending & L2Queue[n].owner = ByTracker & L2Queue[n].tracker = t end)))
  ==>
  var
    h: Half;
    stored: boolean;
  begin
    h := Trackers[t].half;
    assert Peer[h] != PeerM "ownership installed while the peer owns the line";
    if Trackers[t].nodata then
      for b: Byte do
        GhostKnown[h][b] := false;
      end;
    else
      assert MatchesGhost(h, Trackers[t].fill) "fill is not the coherent value";
    end;

    -- waiting stores take effect over the fill
    for b: Byte do
      if GhostWait[h][b] then
        Ghost[h][b] := GhostWaitData[h][b];
        GhostKnown[h][b] := true;
      end;
      GhostWait[h][b] := false;
      GhostWaitData[h][b] := 0;
    end;
    stored := false;
    for n: Entry do
      if n < MergeCount & Merge[n].half = h & Merge[n].waiting then
        Merge[n].waiting := false;
        stored := true;
      end;
    end;
    TagState[h] := (stored ? M : Trackers[t].granted);

    if OwnReq = OwnJoined & OwnHalf = h then
      OwnReq := OwnIdle;
      undefine OwnHalf;
      undefine OwnNoData;
    end;
    ClearTracker(t);
  end;

  rule "eviction data read"
    Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].pulled & !Trackers[t].read_sent
    & L2Pending < L2_DEPTH
  ==>
  begin
    PushL2(L2Read, Trackers[t].half, ByTracker);
    L2Queue[L2Pending - 1].tracker := t;
    Trackers[t].read_sent := true;
  end;
end;


-- SNOOPS

function GoSeen(h: Half): boolean;
begin
  return exists t: Track do
    Trackers[t].valid & Trackers[t].kind = OwnLine & Trackers[t].half = h & Trackers[t].go
  end;
end;

-- A snoop behind a GO to its half is held from the GO until the install, and
-- is then answered from the granted state.
rule "snoop taken"
  H2dReqCount > 0 & !Snoop.valid & D2hRspCount < HOST_DEPTH & L2Pending + 1 < L2_DEPTH
  & !GoQueued(H2dReq[0].half)
  & !HasLeaving(H2dReq[0].half)
  & (PLAN_C1 | !GoSeen(H2dReq[0].half))
==>
var
  msg: SnoopMsg;
  h: Half;
  evicting: boolean;
  state: State;
  next: State;
  rsp: RspOp;
  forward: boolean;
  n: 0..ENTRIES;
begin
  msg := H2dReq[0];
  h := msg.half;

  for k: 0..HOST_DEPTH-2 do
    H2dReq[k] := H2dReq[k + 1];
  end;
  H2dReqCount := H2dReqCount - 1;
  undefine H2dReq[H2dReqCount];

  evicting := EvictTracker(h) & !PLAN_C3;
  if evicting then
    state := I;
    for t: Track do
      if Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].half = h then
        state := Trackers[t].evicted;
      end;
    end;
  else
    state := TagState[h];
  end;

  -- response table
  forward := state = M;
  if state = I then
    rsp := RspIHitI;
    next := I;
  elsif msg.op = SnpData then
    rsp := (forward ? RspSFwdM : RspSHitSE);
    next := S;
  elsif msg.op = SnpInv then
    rsp := (forward ? RspIFwdM : RspIHitSE);
    next := I;
  else
    rsp := (forward ? RspVFwdV : RspVHitV);
    next := state;
  end;
  PushRsp(rsp, h);

  if forward then
    undefine Snoop;
    Snoop.valid := true;
    Snoop.half := h;
    Snoop.expect := Ghost[h];
    Snoop.known := GhostKnown[h];
    Snoop.read_sent := false;
    for b: Byte do
      Snoop.mask[b] := false;
      Snoop.data[b] := 0;
    end;
    for k: Entry do
      if k < MergeCount & Merge[k].half = h & !Merge[k].waiting then
        for b: Byte do
          if Merge[k].mask[b] then
            Snoop.mask[b] := true;
            Snoop.data[b] := Merge[k].data[b];
          end;
        end;
      end;
    end;
    PushL2(L2Read, h, BySnoop);
    Snoop.read_sent := true;
  end;

  -- hit entries leave the match
  n := 0;
  while n < MergeCount do
    if Merge[n].half = h & (PLAN_C2 | !Merge[n].waiting) & next = I then
      RemoveEntry(n);
    else
      if Merge[n].half = h & !Merge[n].waiting & forward then
        Merge[n].leaving := true;
      end;
      n := n + 1;
    end;
  end;
  if forward & next = I then
    PushL2(L2Invalidate, h, BySnoop);
  end;

  if evicting then
    for t: Track do
      if Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].half = h then
        Trackers[t].evicted := next;
        if forward then
          Trackers[t].forwarded := true;
        end;
      end;
    end;
  else
    TagState[h] := next;
  end;
end;


-- L2

ruleset n: 0..L2_DEPTH-1 do
  rule "L2 accepts an access"
    n < L2Pending
    & !(exists k: 0..L2_DEPTH-1 do
          k < n & ((L2Queue[k].kind = L2Read) = (L2Queue[n].kind = L2Read)) end)
    & (PLAN_C4 | !(exists k: 0..L2_DEPTH-1 do k < n & L2Queue[k].half = L2Queue[n].half end))
    & (L2Queue[n].kind != L2Read | D2hDataCount < HOST_DEPTH)
  ==>
  var
    access: L2Access;
    line: Bytes;
  begin
    access := L2Queue[n];
    for k: 0..L2_DEPTH-2 do
      if k >= n then
        L2Queue[k] := L2Queue[k + 1];
      end;
    end;
    L2Pending := L2Pending - 1;
    undefine L2Queue[L2Pending];

    alias h: access.half do
      if access.kind = L2Write then
        if !L2Valid[h] then
          for b: Byte do
            L2Data[h][b] := 0;
          end;
        end;
        for b: Byte do
          if access.mask[b] then
            L2Data[h][b] := access.data[b];
          end;
        end;
        L2Valid[h] := true;
      elsif access.kind = L2Invalidate then
        L2Valid[h] := false;
        for b: Byte do
          L2Data[h][b] := 0;
        end;
      elsif access.owner = BySnoop then
        -- snoop data beat: L2 bytes with the buffered bytes laid over them
        for b: Byte do
          assert L2Valid[h] | Snoop.mask[b] | !Snoop.known[b] "snoop forwards an invalidated sector";
        end;
        for b: Byte do
          line[b] := (Snoop.mask[b] ? Snoop.data[b] : L2Data[h][b]);
        end;
        for b: Byte do
          assert !Snoop.known[b] | line[b] = Snoop.expect[b] "snoop data misses a store ordered before the snoop";
        end;
        PushData(true, h, line, false);
        undefine Snoop;
        Snoop.valid := false;
      else
        alias t: Trackers[access.tracker] do
          for b: Byte do
            assert t.forwarded | L2Valid[h] | !GhostKnown[h][b] "eviction data from an invalidated sector";
          end;
          PushData(false, h, L2Data[h], t.forwarded);
        end;
        PushL2(L2Invalidate, h, ByEviction);
        ClearTracker(access.tracker);
      end;
    end;
  end;
end;


-- MERGE DRAIN

ruleset h: Half do
  rule "entry drained"
    L2Pending < L2_DEPTH
    & (exists n: Entry do n < MergeCount & Merge[n].half = h & !Merge[n].waiting end)
  ==>
  var
    oldest: 0..ENTRIES;
  begin
    oldest := ENTRIES;
    for n: Entry do
      if oldest = ENTRIES & n < MergeCount & Merge[n].half = h & !Merge[n].waiting then
        oldest := n;
      end;
    end;
    PushL2Write(h, Merge[oldest].mask, Merge[oldest].data, ByMerge);
    RemoveEntry(oldest);
  end;
end;


-- WINDOW COMMIT

rule "commit accepted"
  !CommitPending
==>
begin
  CommitPending := true;
end;

rule "commit takes effect"
  CommitPending
  & !(exists t: Track do Trackers[t].valid & Trackers[t].kind = OwnLine end)
  & !(exists h: Half do HasWaiting(h) end)
  & OwnReq = OwnIdle
==>
begin
  CommitPending := false;
end;


-- HOST

ruleset h: Half; want: PeerIntent do
  rule "peer request"
    Work[h] = HostFree & H2dReqCount < HOST_DEPTH
    & ((want = WantRead & Peer[h] = PeerI)
       | (want = WantOwn & Peer[h] != PeerM)
       | (want = WantCurrent & HostDir[h] = HostE))
  ==>
  begin
    if HostDir[h] = HostE | (want = WantOwn & HostDir[h] = HostS) then
      H2dReq[H2dReqCount].half := h;
      H2dReq[H2dReqCount].op := (want = WantRead ? SnpData : (want = WantOwn ? SnpInv : SnpCur));
      H2dReqCount := H2dReqCount + 1;
      Work[h] := HostSnoop;
      Intent[h] := want;
      GotRsp[h] := false;
    else
      assert MatchesGhost(h, Memory[h]) "memory is stale while the device holds no ownership";
      if want = WantRead then
        Peer[h] := PeerS;
      else
        Peer[h] := PeerM;
        PeerData[h] := Memory[h];
      end;
    end;
  end;
end;

ruleset h: Half; b: Byte; v: Value do
  rule "peer writes"
    Peer[h] = PeerM
  ==>
  begin
    assert !Owned(TagState[h]) "peer writes while the device owns the line";
    PeerData[h][b] := v;
    Ghost[h][b] := v;
    GhostKnown[h][b] := true;
  end;
end;

ruleset h: Half do
  rule "peer drops the line"
    Peer[h] != PeerI & Work[h] = HostFree
  ==>
  begin
    if Peer[h] = PeerM then
      Memory[h] := PeerData[h];
    end;
    Peer[h] := PeerI;
    undefine PeerData[h];
  end;
end;

procedure HostSnoopDone(h: Half);
begin
  if HostRsp[h] = RspIHitI | HostRsp[h] = RspIHitSE | HostRsp[h] = RspIFwdM then
    HostDir[h] := HostI;
  elsif HostRsp[h] = RspSHitSE | HostRsp[h] = RspSFwdM then
    HostDir[h] := HostS;
  end;
  if Intent[h] = WantRead then
    assert HostDir[h] != HostE "SnpData left the device owning the line";
    assert MatchesGhost(h, Memory[h]) "peer reads stale memory";
    Peer[h] := PeerS;
  elsif Intent[h] = WantOwn then
    assert HostDir[h] = HostI "SnpInv left the device holding the line";
    assert MatchesGhost(h, Memory[h]) "peer owns stale memory";
    Peer[h] := PeerM;
    PeerData[h] := Memory[h];
  end;
  Work[h] := HostFree;
  undefine Intent[h];
  undefine HostRsp[h];
  GotRsp[h] := false;
end;

rule "host takes a snoop response"
  D2hRspCount > 0
==>
var
  msg: RspMsg;
begin
  msg := D2hRsp[0];
  for n: 0..HOST_DEPTH-2 do
    D2hRsp[n] := D2hRsp[n + 1];
  end;
  D2hRspCount := D2hRspCount - 1;
  undefine D2hRsp[D2hRspCount];

  alias h: msg.half do
    if Work[h] != HostSnoop | GotRsp[h] then
      error "snoop response that the host does not expect";
    end;
    GotRsp[h] := true;
    HostRsp[h] := msg.op;
    if msg.op != RspIFwdM & msg.op != RspSFwdM & msg.op != RspVFwdV then
      HostSnoopDone(h);
    end;
  end;
end;

-- Snoop data can overtake its response, and the host keeps it until the response arrives.
rule "host takes D2H data"
  D2hDataCount > 0 & (!D2hData[0].snoop | GotRsp[D2hData[0].half])
==>
var
  msg: DataMsg;
begin
  msg := D2hData[0];
  for n: 0..HOST_DEPTH-2 do
    D2hData[n] := D2hData[n + 1];
  end;
  D2hDataCount := D2hDataCount - 1;
  undefine D2hData[D2hDataCount];

  alias h: msg.half do
    if msg.snoop then
      if Work[h] != HostSnoop | !GotRsp[h] then
        error "snoop data that the host does not expect";
      end;
      Memory[h] := msg.data;
      HostSnoopDone(h);
    else
      if Work[h] != HostPull then
        error "eviction data that the host does not expect";
      end;
      if !msg.bogus then
        assert MatchesGhost(h, msg.data) "eviction data is not the coherent value";
        Memory[h] := msg.data;
      end;
      HostDir[h] := HostI;
      Work[h] := HostFree;
    end;
  end;
end;

ruleset state: State; pull: boolean do
  rule "host takes a D2H request"
    D2hReqCount > 0 & Work[D2hReq[0].half] = HostFree & H2dRspCount < HOST_DEPTH
    & (state = E | state = M) & (state = E | !pull)
    & (state = E | D2hReq[0].op != RdOwnNoData)
    & (pull | !(D2hReq[0].op = DirtyEvict & HostDir[D2hReq[0].half] = HostE))
  ==>
  var
    msg: ReqMsg;
  begin
    msg := D2hReq[0];
    for n: 0..HOST_DEPTH-2 do
      D2hReq[n] := D2hReq[n + 1];
    end;
    D2hReqCount := D2hReqCount - 1;
    undefine D2hReq[D2hReqCount];

    alias h: msg.half do
      if msg.op = RdOwn | msg.op = RdOwnNoData then
        if HostDir[h] = HostE then
          error "RdOwn for a line the host sees as owned by the device";
        end;
        if Peer[h] = PeerM then
          Memory[h] := PeerData[h];
        end;
        Peer[h] := PeerI;
        undefine PeerData[h];
        HostDir[h] := HostE;
        H2dRsp[H2dRspCount].op := GO;
        H2dRsp[H2dRspCount].state := state;
        H2dRsp[H2dRspCount].tracker := msg.tracker;
        H2dRspCount := H2dRspCount + 1;
        if msg.op = RdOwn then
          assert MatchesGhost(h, Memory[h]) "fill sent from stale memory";
          H2dData[msg.tracker] := true;
          H2dPayload[msg.tracker] := Memory[h];
        end;
      else
        -- a snoop may have crossed the eviction, so any view is legal here
        H2dRsp[H2dRspCount].tracker := msg.tracker;
        undefine H2dRsp[H2dRspCount].state;
        if HostDir[h] != HostI & pull then
          H2dRsp[H2dRspCount].op := GO_WritePull;
          Work[h] := HostPull;
        else
          H2dRsp[H2dRspCount].op := GO_WritePull_Drop;
          HostDir[h] := HostI;
        end;
        H2dRspCount := H2dRspCount + 1;
      end;
    end;
  end;
end;


-- START

startstate
begin
  for h: Half do
    TagState[h] := I;
    L2Valid[h] := true;
    HostDir[h] := HostI;
    Peer[h] := PeerI;
    undefine PeerData[h];
    Work[h] := HostFree;
    undefine Intent[h];
    undefine HostRsp[h];
    GotRsp[h] := false;
    for b: Byte do
      L2Data[h][b] := 0;
      Memory[h][b] := 0;
      Ghost[h][b] := 0;
      GhostKnown[h][b] := true;
      GhostWait[h][b] := false;
      GhostWaitData[h][b] := 0;
    end;
  end;
  undefine Merge;
  MergeCount := 0;
  for t: Track do
    ClearTracker(t);
    H2dData[t] := false;
    undefine H2dPayload[t];
  end;
  undefine Snoop;
  Snoop.valid := false;
  OwnReq := OwnIdle;
  undefine OwnHalf;
  undefine OwnNoData;
  CommitPending := false;
  undefine L2Queue;
  L2Pending := 0;
  undefine H2dReq;
  H2dReqCount := 0;
  undefine H2dRsp;
  H2dRspCount := 0;
  undefine D2hReq;
  D2hReqCount := 0;
  undefine D2hRsp;
  D2hRspCount := 0;
  undefine D2hData;
  D2hDataCount := 0;
end;


-- PROPERTIES

invariant "single owner"
  forall h: Half do
    (Owned(TagState[h]) -> HostDir[h] = HostE & Peer[h] = PeerI)
    & (Peer[h] = PeerM -> !Owned(TagState[h]) & HostDir[h] != HostE)
  end;

invariant "L2 holds the coherent value at rest"
  forall h: Half do
    (TagState[h] != I & !OwnTracker(h) & !EvictTracker(h)
     & !(exists n: Entry do n < MergeCount & Merge[n].half = h end)
     & !(exists n: 0..L2_DEPTH-1 do n < L2Pending & L2Queue[n].half = h end))
    -> forall b: Byte do !GhostKnown[h][b] | L2Valid[h] & L2Data[h][b] = Ghost[h][b] end
  end;

invariant "memory holds the coherent value at rest"
  forall h: Half do
    (HostDir[h] != HostE & Peer[h] != PeerM & Work[h] = HostFree)
    -> MatchesGhost(h, Memory[h])
  end;

invariant "no two entries of one half in the match"
  forall h: Half do forall x: Entry do forall y: Entry do
    (x < y & y < MergeCount & Merge[x].half = h & Merge[y].half = h
     & !Merge[x].leaving & !Merge[y].leaving)
    -> Merge[x].waiting != Merge[y].waiting
  end end end;

liveness "every request completes"
  MergeCount = 0 & L2Pending = 0 & OwnReq = OwnIdle & !Snoop.valid & !CommitPending
  & (forall t: Track do !Trackers[t].valid end)
  & H2dReqCount = 0 & H2dRspCount = 0 & D2hReqCount = 0 & D2hRspCount = 0 & D2hDataCount = 0
  & (forall h: Half do Work[h] = HostFree end);
