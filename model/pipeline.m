-- Bank pipeline of the sector agent slice, one rule firing per clock cycle.

const
  TAGS     : 2;     -- lines that compete for the one way of each bank
  ENTRIES  : 3;     -- merge entries
  TRACKERS : 4;     -- tracker entries
  QUEUE    : 1;     -- store queue of each bank
  RETRY    : 2;     -- retry list of each bank
  PER_STORE: 2;     -- tracker entries one store can take (RdOwn and one eviction)
  SECTORS  : 1;     -- sectors of the line
  INSTALL_WAIT : 3; -- cycles an install may wait for B0, a stall included
  BANK1_TAGS   : 1; -- lines of bank 1 that stores and snoops name, so bank 1 never evicts

  -- The plan's own behaviour for each case. The committed model keeps every
  -- switch false, and model.mk turns one on at a time.
  PLAN_C6  : false; -- every younger store in flight is replayed behind a retry
  PLAN_F7  : false; -- the merge-hit stall falls in the snoop's own B3 cycle
  PLAN_F10 : false; -- B0 takes the snoop head before the store head

  -- The frozen RTL's rule for each ordering fault that the testbench found.
  -- Each switch turns one rule back, and model.mk runs each alone.
  FROZEN_VICTIM_HOLD       : false; -- st_ready low only in the cycle after a live victim choice
  FROZEN_FINISHED_EVICTION : false; -- a store passes an eviction entry once the host has finished it
  FROZEN_FORCED_VICTIM     : false; -- a stuck retry head evicts a line that a queued store writes

type
  Bank    : 0..1;
  TagId   : 0..TAGS-1;
  Sector  : 0..SECTORS-1;
  Entry   : scalarset(ENTRIES);
  Track   : scalarset(TRACKERS);
  State   : enum {I, S, E, M};
  SnpOp   : enum {SnpData, SnpInv};
  Kind    : enum {Empty, Store, Snoop, Install};

  Word : record
    tag   : TagId;
    state : State;
  end;

  Request : record
    kind     : Kind;
    tag      : TagId;
    sector   : Sector;
    op       : SnpOp;
    tracker  : Track;
    replay   : boolean;  -- picked from the retry list
    ahead    : boolean;  -- store accepted before the snoop in flight
    hit      : boolean;  -- found its line owned when it went to the retry list
    applied  : boolean;  -- the host saw its half owned when it was accepted
    seen     : Word;     -- B1 result
    write    : boolean;  -- B2 result for B3
    word     : Word;
    hits     : array [Entry] of boolean;
    first    : boolean;  -- first cycle in B3
  end;

  MergeEntry : record
    valid    : boolean;
    bank     : Bank;
    sector   : Sector;
    waiting  : boolean;
    draining : boolean;
  end;

  TrackKind  : enum {OwnLine, EvictLine};
  -- An eviction is Requested until its request leaves, Sent until the host has
  -- finished it, and Finished until the entry invalidates the half and is freed.
  TrackPhase : enum {Requested, Granted, Ready, Installing, Sent, Finished};
  Tracker : record
    valid : boolean;
    kind  : TrackKind;
    bank  : Bank;
    tag   : TagId;
    phase : TrackPhase;
    owned : boolean;   -- eviction of a half in E or M that no snoop has downgraded
  end;

  QueueCount : 0..QUEUE;
  RetryCount : 0..RETRY;

var
  -- TABLES
  Ram       : array [Bank] of Word;        -- the way RAM of each bank
  RamOut    : array [Bank] of Word;        -- read data, valid in the cycle after the read
  Bypass    : array [Bank] of boolean;
  BypassWord: array [Bank] of Word;
  Merge     : array [Entry] of MergeEntry;
  Trackers  : array [Track] of Tracker;

  -- PIPELINE
  Phase     : Bank;                        -- the bank in its read phase
  Stall     : boolean;
  Early     : array [Bank] of Request;     -- B0 in the read phase, B1 in the write phase
  Late      : array [Bank] of Request;     -- B2 in the read phase, B3 in the write phase

  -- QUEUES AND PORTS
  StoreQueue: array [Bank] of array [0..QUEUE-1] of Request;
  StoreCount: array [Bank] of QueueCount;
  Retry     : array [Bank] of array [0..RETRY-1] of Request;
  RetryCnt  : array [Bank] of RetryCount;
  SnoopQueue: Request;
  SnoopBank : Bank;
  SnoopWait : 0..QUEUE;                    -- stores of its bank counted before it
  StorePort : Request;
  StoreBank : Bank;
  SnoopPort : Request;
  SnoopPortBank : Bank;

  -- GHOST
  Shadow    : array [Bank] of Word;        -- tag word as decided so far
  Reads     : array [Bank] of 0..1;        -- RAM accesses in this cycle
  Writes    : array [Bank] of 0..1;
  InstallWait : 0..INSTALL_WAIT;           -- cycles an install has waited for B0
  L2Valid   : array [Bank] of array [TagId] of boolean;  -- the half's L2 sector holds data
  VictimHold: boolean;                     -- st_ready low after a live victim choice
  Missing   : boolean;                     -- a snoop was answered without an applied store


-- FUNCTIONS

procedure Vacate(var r: Request);
begin
  undefine r;
  r.kind := Empty;
end;

procedure Fresh(var r: Request; kind: Kind);
begin
  undefine r;
  r.kind := kind;
  r.write := false;
  for e: Entry do
    r.hits[e] := false;
  end;
end;

function SnoopInFlight(): boolean;
begin
  return SnoopPort.kind != Empty | SnoopQueue.kind != Empty
         | exists b: Bank do Early[b].kind = Snoop | Late[b].kind = Snoop end;
end;

function StoresInFlight(): 0..8;
var
  count: 0..8;
begin
  count := (StorePort.kind = Store ? 1 : 0);
  for b: Bank do
    count := count + StoreCount[b] + RetryCnt[b];
    if Early[b].kind = Store then count := count + 1; end;
    if Late[b].kind = Store & Phase = b then count := count + 1; end;
  end;
  return count;
end;

function FreeEntries(): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: Entry do
    if !Merge[e].valid then count := count + 1; end;
  end;
  return count;
end;

function FreeTrackers(): 0..TRACKERS;
var
  count: 0..TRACKERS;
begin
  count := 0;
  for t: Track do
    if !Trackers[t].valid then count := count + 1; end;
  end;
  return count;
end;

function OwnEntry(b: Bank; tag: TagId): boolean;
begin
  return exists t: Track do
    Trackers[t].valid & Trackers[t].kind = OwnLine & Trackers[t].bank = b & Trackers[t].tag = tag
  end;
end;

function EvictEntry(b: Bank; tag: TagId): boolean;
begin
  return exists t: Track do
    Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].bank = b & Trackers[t].tag = tag
  end;
end;

-- an eviction that the host has not finished
function EvictLive(b: Bank; tag: TagId): boolean;
begin
  return exists t: Track do
    Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].bank = b & Trackers[t].tag = tag
    & Trackers[t].phase != Finished
  end;
end;

-- the eviction entry that a store or ownership request waits for
function EvictBlocks(b: Bank; tag: TagId): boolean;
begin
  return (FROZEN_FINISHED_EVICTION ? EvictLive(b, tag) : EvictEntry(b, tag));
end;

-- an eviction of an owned half whose request has not left
function OwnedUnsent(): boolean;
begin
  return exists t: Track do
    Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].phase = Requested & Trackers[t].owned
  end;
end;

-- A snoop sampled in an earlier cycle and not yet decided. Between two clocks the
-- late request of the bank in its read phase has still to pass B2.
function SnoopUndecided(b: Bank; tag: TagId): boolean;
begin
  return (SnoopQueue.kind = Snoop & SnoopBank = b & SnoopQueue.tag = tag)
         | (Early[b].kind = Snoop & Early[b].tag = tag)
         | (Late[b].kind = Snoop & Phase = b & Late[b].tag = tag);
end;

-- The host applies a store at acceptance when it sees the half owned: in E or M,
-- or under an eviction whose request has not reached it.
function HostOwns(b: Bank; tag: TagId): boolean;
begin
  return ((Shadow[b].tag = tag & (Shadow[b].state = E | Shadow[b].state = M))
          | exists t: Track do
              Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].bank = b
              & Trackers[t].tag = tag & Trackers[t].phase = Requested & Trackers[t].owned
            end)
         & !SnoopUndecided(b, tag);
end;

-- a store to the line that has not reached B1
function VictimStore(b: Bank; tag: TagId): boolean;
begin
  return (StorePort.kind = Store & StoreBank = b & StorePort.tag = tag)
         | (Early[b].kind = Store & Early[b].tag = tag)
         | exists n: 0..QUEUE-1 do n < StoreCount[b] & StoreQueue[b][n].tag = tag end;
end;

-- The L2 sectors of a half must hold data while the half is held, while its
-- fill waits for the install, and until its eviction is finished.
function Needed(b: Bank; tag: TagId): boolean;
begin
  return (Shadow[b].tag = tag & Shadow[b].state != I)
         | exists t: Track do
             Trackers[t].valid & Trackers[t].bank = b & Trackers[t].tag = tag
             & (Trackers[t].kind = OwnLine
                  ? (Trackers[t].phase = Ready | Trackers[t].phase = Installing)
                  : Trackers[t].phase != Finished)
           end;
end;

-- Valid bits of halves that need no data are cleared, so states differ only in what is live.
procedure Normalize();
begin
  for b: Bank do
    for tag: TagId do
      if !Needed(b, tag) then
        L2Valid[b][tag] := false;
      end;
    end;
  end;
end;

function GoSeen(b: Bank; tag: TagId): boolean;
begin
  return exists t: Track do
    Trackers[t].valid & Trackers[t].kind = OwnLine & Trackers[t].bank = b & Trackers[t].tag = tag
    & Trackers[t].phase != Requested
  end;
end;

-- A way is locked by a merge entry, a live ownership entry or a snoop in data assembly.
-- An eviction entry does not lock it, because the way already holds the new tag.
function Locked(b: Bank): boolean;
begin
  return (exists e: Entry do Merge[e].valid & Merge[e].bank = b end)
         | (exists t: Track do Trackers[t].valid & Trackers[t].kind = OwnLine & Trackers[t].bank = b end)
         | (Late[b].kind = Snoop & exists e: Entry do Late[b].hits[e] end);
end;

procedure NewTracker(kind: TrackKind; b: Bank; tag: TagId; owned: boolean);
var
  done: boolean;
begin
  done := false;
  for t: Track do
    if !done & !Trackers[t].valid then
      Trackers[t].valid := true;
      Trackers[t].kind := kind;
      Trackers[t].bank := b;
      Trackers[t].tag := tag;
      Trackers[t].phase := Requested;
      if kind = EvictLine then
        Trackers[t].owned := owned;
      end;
      done := true;
    end;
  end;
  assert done "tracker entry allocated beyond the reservation";
end;

procedure MergeInto(b: Bank; sector: Sector; waiting: boolean);
var
  done: boolean;
begin
  done := false;
  for e: Entry do
    if !done & Merge[e].valid & Merge[e].bank = b & Merge[e].sector = sector
       & Merge[e].waiting = waiting & !Merge[e].draining then
      done := true;
    end;
  end;
  for e: Entry do
    if !done & !Merge[e].valid then
      Merge[e].valid := true;
      Merge[e].bank := b;
      Merge[e].sector := sector;
      Merge[e].waiting := waiting;
      Merge[e].draining := false;
      done := true;
    end;
  end;
  assert done "merge entry allocated beyond the reservation";
end;

-- A replayed head that fails again goes back to the head, to keep store order.
procedure PushRetry(b: Bank; r: Request);
begin
  assert RetryCnt[b] < RETRY "retry list overflow";
  if r.replay then
    for n: 0..RETRY-2 do
      if RETRY - 2 - n < RetryCnt[b] then
        Retry[b][RETRY - 1 - n] := Retry[b][RETRY - 2 - n];
      end;
    end;
    Retry[b][0] := r;
  else
    Retry[b][RetryCnt[b]] := r;
  end;
  RetryCnt[b] := RetryCnt[b] + 1;
end;

procedure Decide(b: Bank; w: Word);
begin
  Shadow[b] := w;
  Late[b].write := true;
  Late[b].word := w;
  Bypass[b] := true;
  BypassWord[b] := w;
end;


-- B2 DECISIONS

procedure StoreDecision(b: Bank);
var
  r: Request;
  w: Word;
  hit: boolean;
  forced: boolean;
begin
  r := Late[b];
  hit := r.seen.tag = r.tag;

  -- A retry head whose queue head writes the same line cannot let that store pass,
  -- and the frozen RTL then takes the victim although a queued store writes it.
  forced := FROZEN_FORCED_VICTIM & r.replay & StoreCount[b] > 0 & StoreQueue[b][0].tag = r.tag;

  -- younger stores behind a retry
  if !r.replay & RetryCnt[b] > 0 & (PLAN_C6 | !hit | EvictBlocks(b, r.tag)) then
    r.hit := hit & (r.seen.state = E | r.seen.state = M);
    PushRetry(b, r);
    Vacate(Late[b]);
  elsif EvictBlocks(b, r.tag) then
    r.hit := false;
    PushRetry(b, r);
    Vacate(Late[b]);
  elsif hit & (r.seen.state = E | r.seen.state = M) & !OwnEntry(b, r.tag) then
    MergeInto(b, r.sector, false);
    if r.seen.state = E then
      w := r.seen;
      w.state := M;
      Decide(b, w);
    end;
    Late[b].ahead := false;
  elsif hit then
    MergeInto(b, r.sector, true);
    if !OwnEntry(b, r.tag) then
      NewTracker(OwnLine, b, r.tag, false);
    end;
    Late[b].ahead := false;
  elsif Locked(b) | (r.seen.state != I & VictimStore(b, r.seen.tag) & !forced) then
    r.hit := false;
    PushRetry(b, r);
    Vacate(Late[b]);
  else
    if r.seen.state != I then
      NewTracker(EvictLine, b, r.seen.tag, r.seen.state = E | r.seen.state = M);
      VictimHold := true;
    end;
    w.tag := r.tag;
    w.state := I;
    Decide(b, w);
    MergeInto(b, r.sector, true);
    NewTracker(OwnLine, b, r.tag, false);
    Late[b].ahead := false;
  end;
end;

procedure SnoopDecision(b: Bank);
var
  r: Request;
  w: Word;
  evicting: boolean;
begin
  r := Late[b];
  evicting := EvictLive(b, r.tag);

  -- every store accepted before the snoop has been decided, or missed its line
  for n: 0..QUEUE-1 do
    assert !(n < StoreCount[b] & StoreQueue[b][n].ahead & StoreQueue[b][n].tag = r.tag)
      "snoop decided ahead of an older store still queued";
  end;
  assert !(Early[b].kind = Store & Early[b].ahead & !Early[b].replay & Early[b].tag = r.tag)
    "snoop decided ahead of an older store in B0";
  for n: 0..RETRY-1 do
    assert !(n < RetryCnt[b] & Retry[b][n].ahead & Retry[b][n].hit & Retry[b][n].tag = r.tag)
      "snoop overtakes an older store replayed behind a retry";
  end;

  -- a store that the host applied before the snoop and that waits in the retry list
  if exists n: 0..RETRY-1 do
       n < RetryCnt[b] & Retry[b][n].ahead & Retry[b][n].applied & Retry[b][n].tag = r.tag
     end then
    Missing := true;
  end;

  for e: Entry do
    Late[b].hits[e] := false;
  end;

  -- answered from the eviction entry, which the snoop downgrades or cancels
  for t: Track do
    if Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].bank = b
       & Trackers[t].tag = r.tag & Trackers[t].phase = Requested then
      Trackers[t].owned := false;
      if r.op = SnpInv then
        Trackers[t].phase := Finished;
      end;
    end;
  end;

  if !evicting & r.seen.tag = r.tag & r.seen.state != I then
    w := r.seen;
    w.state := (r.op = SnpData ? S : I);
    if w.state != r.seen.state then
      Decide(b, w);
    end;
    if w.state = I then
      L2Valid[b][r.tag] := false;
    end;
    -- the match masks the sector bit, and waiting entries never match a snoop
    for e: Entry do
      Late[b].hits[e] := Merge[e].valid & Merge[e].bank = b & !Merge[e].waiting & !Merge[e].draining;
    end;
  end;
  if PLAN_F7 & exists e: Entry do Late[b].hits[e] end then
    Stall := true;
  end;
end;

procedure InstallDecision(b: Bank);
var
  r: Request;
  w: Word;
begin
  r := Late[b];
  assert r.seen.tag = r.tag "install finds its way replaced";
  w := r.seen;
  w.state := (exists e: Entry do Merge[e].valid & Merge[e].bank = b & Merge[e].waiting end ? M : E);
  Decide(b, w);
end;


-- B0 PICK

procedure Pick(b: Bank);
var
  done: boolean;
begin
  done := false;

  -- install first
  for t: Track do
    if !done & Trackers[t].valid & Trackers[t].bank = b & Trackers[t].phase = Ready then
      Fresh(Early[b], Install);
      Early[b].tag := Trackers[t].tag;
      Early[b].tracker := t;
      Trackers[t].phase := Installing;
      done := true;
    end;
  end;

  -- then the older of the snoop head and the store head
  if !done & SnoopQueue.kind = Snoop & SnoopBank = b & (SnoopWait = 0 | PLAN_F10)
     & !GoSeen(b, SnoopQueue.tag) then
    Early[b] := SnoopQueue;
    Vacate(SnoopQueue);
    done := true;
  end;

  if !done & RetryCnt[b] > 0 then
    if Late[b].kind != Store then
      Early[b] := Retry[b][0];
      Early[b].replay := true;
      for n: 0..RETRY-2 do
        Retry[b][n] := Retry[b][n + 1];
      end;
      RetryCnt[b] := RetryCnt[b] - 1;
      Vacate(Retry[b][RetryCnt[b]]);
    end;
    done := true;
  end;

  if !done & StoreCount[b] > 0 then
    Early[b] := StoreQueue[b][0];
    Early[b].replay := false;
    for n: 0..QUEUE-1 do
      if n + 1 < StoreCount[b] then
        StoreQueue[b][n] := StoreQueue[b][n + 1];
      end;
    end;
    StoreCount[b] := StoreCount[b] - 1;
    Vacate(StoreQueue[b][StoreCount[b]]);
    if SnoopQueue.kind = Snoop & SnoopBank = b & SnoopWait > 0 then
      SnoopWait := SnoopWait - 1;
    end;
  end;

  if Early[b].kind != Empty then
    RamOut[b] := Ram[b];
    Reads[b] := Reads[b] + 1;
  end;
end;


-- CLOCK

rule "clock"
  true
==>
var
  read: Bank;
  write: Bank;
  stalled: boolean;
begin
  read := Phase;
  write := 1 - Phase;
  stalled := Stall;
  Stall := false;
  VictimHold := false;
  for b: Bank do
    Reads[b] := 0;
    Writes[b] := 0;
  end;

  -- B3 of the write bank, issued in its first cycle only
  alias r: Late[write] do
    if r.kind != Empty & r.first then
      r.first := false;
      if r.write & !(PLAN_F7 & stalled) then
        Ram[write] := r.word;
        Writes[write] := Writes[write] + 1;
      end;
      if r.kind = Snoop then
        for e: Entry do
          if r.hits[e] then
            if r.op = SnpInv then
              undefine Merge[e];
              Merge[e].valid := false;
            else
              Merge[e].draining := true;
            end;
          end;
        end;
        if !PLAN_F7 & exists e: Entry do r.hits[e] end then
          Stall := true;
        end;
      elsif r.kind = Install then
        for e: Entry do
          if Merge[e].valid & Merge[e].bank = write then
            Merge[e].waiting := false;
          end;
        end;
        undefine Trackers[r.tracker];
        Trackers[r.tracker].valid := false;
      end;
    end;
  end;

  if !stalled then
    -- B1 of the write bank
    if Early[write].kind != Empty then
      Early[write].seen := (Bypass[write] ? BypassWord[write] : RamOut[write]);
      assert Early[write].seen = Shadow[write] "B1 misses the latest tag word";
    end;

    -- B0 of the read bank, from the lists as they stood at the clock edge
    Pick(read);

    -- B2 of the read bank
    if Late[read].kind != Empty then
      assert Late[read].seen = Shadow[read] "B2 decides on a stale tag word";
      Late[read].write := false;
      undefine Late[read].word;
      for e: Entry do
        Late[read].hits[e] := false;
      end;
    end;
    if Late[read].kind = Store then
      StoreDecision(read);
    elsif Late[read].kind = Snoop then
      SnoopDecision(read);
    elsif Late[read].kind = Install then
      InstallDecision(read);
    end;
    if Late[read].kind != Empty then
      Late[read].first := true;
    end;

    -- advance
    Bypass[write] := false;
    undefine BypassWord[write];
    Late[write] := Early[write];
    Vacate(Early[write]);
    if Late[write].kind = Empty then
      Vacate(Late[write]);
    end;
    Phase := write;
    undefine RamOut[write];
  end;

  for b: Bank do
    assert Reads[b] + Writes[b] <= 1 "read and write of one way RAM in one cycle";
  end;

  -- installs are never held by stores
  if exists t: Track do Trackers[t].valid & Trackers[t].phase = Ready end then
    assert InstallWait < INSTALL_WAIT "install held out of B0";
    InstallWait := InstallWait + 1;
  else
    InstallWait := 0;
  end;

  -- port registers into the bank queues
  if StorePort.kind = Store then
    StoreQueue[StoreBank][StoreCount[StoreBank]] := StorePort;
    StoreCount[StoreBank] := StoreCount[StoreBank] + 1;
    Vacate(StorePort);
    undefine StoreBank;
  end;
  if SnoopPort.kind = Snoop then
    SnoopQueue := SnoopPort;
    SnoopBank := SnoopPortBank;
    SnoopWait := StoreCount[SnoopPortBank];
    Vacate(SnoopPort);
    undefine SnoopPortBank;
    alias b: SnoopBank do
      for n: 0..QUEUE-1 do
        if n < StoreCount[b] then StoreQueue[b][n].ahead := true; end;
      end;
      for n: 0..RETRY-1 do
        if n < RetryCnt[b] then Retry[b][n].ahead := true; end;
      end;
      if Early[b].kind = Store then Early[b].ahead := true; end;
      if Late[b].kind = Store & Phase = b then Late[b].ahead := true; end;
    end;
  end;
  Normalize();
end;


-- PORTS

-- st_ready holds while merge and tracker entries cover every store in flight.
ruleset b: Bank; tag: TagId; sector: Sector do
  rule "store presented"
    (b = 0 | tag < BANK1_TAGS)
    & StorePort.kind = Empty & StoreCount[b] < QUEUE
    & FreeEntries() > StoresInFlight()
    & FreeTrackers() >= PER_STORE * (StoresInFlight() + 1)
    & !VictimHold & (FROZEN_VICTIM_HOLD | !OwnedUnsent())
  ==>
  begin
    Fresh(StorePort, Store);
    StorePort.tag := tag;
    StorePort.sector := sector;
    StorePort.replay := false;
    StorePort.ahead := false;
    StorePort.hit := false;
    StorePort.applied := HostOwns(b, tag);
    StoreBank := b;
  end;
end;

ruleset b: Bank; tag: TagId; op: SnpOp do
  rule "snoop presented"
    (b = 0 | tag < BANK1_TAGS)
    & !SnoopInFlight()
  ==>
  begin
    Fresh(SnoopPort, Snoop);
    SnoopPort.tag := tag;
    SnoopPort.op := op;
    SnoopPortBank := b;
  end;
end;


-- MERGE DRAIN AND HOST EVENTS

ruleset e: Entry do
  rule "entry drained"
    Merge[e].valid & !Merge[e].waiting
    & !(exists b: Bank do Late[b].kind = Snoop & Late[b].hits[e] end)
  ==>
  begin
    undefine Merge[e];
    Merge[e].valid := false;
  end;
end;

ruleset t: Track do
  rule "GO arrives"
    Trackers[t].valid & Trackers[t].kind = OwnLine & Trackers[t].phase = Requested
  ==>
  begin
    Trackers[t].phase := Granted;
  end;

  -- A fill waits while a snoop to its half is between B0 and B3.
  rule "fill accepted by the L2"
    Trackers[t].valid & Trackers[t].kind = OwnLine & Trackers[t].phase = Granted
    & !(exists b: Bank do
          b = Trackers[t].bank
          & ((Early[b].kind = Snoop & Early[b].tag = Trackers[t].tag)
             | (Late[b].kind = Snoop & Late[b].tag = Trackers[t].tag))
        end)
  ==>
  begin
    Trackers[t].phase := Ready;
    L2Valid[Trackers[t].bank][Trackers[t].tag] := true;
  end;

  -- The request carries the state left by every snoop of its bank sampled before it.
  rule "eviction request leaves"
    Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].phase = Requested
    & !(SnoopQueue.kind = Snoop & SnoopBank = Trackers[t].bank)
    & Early[Trackers[t].bank].kind != Snoop
    & !(Late[Trackers[t].bank].kind = Snoop & Phase = Trackers[t].bank)
  ==>
  begin
    Trackers[t].phase := Sent;
    Trackers[t].owned := false;
  end;

  rule "host finishes the eviction"
    Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].phase = Sent
  ==>
  begin
    Trackers[t].phase := Finished;
    Normalize();
  end;

  rule "eviction entry invalidates the half and is freed"
    Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].phase = Finished
  ==>
  begin
    L2Valid[Trackers[t].bank][Trackers[t].tag] := false;
    undefine Trackers[t];
    Trackers[t].valid := false;
    Normalize();
  end;
end;


-- START

-- Bank 1 starts empty and serves to interleave the phases and the stall.
ruleset first: State do
  startstate
  begin
    Ram[0].tag := 0;
    Ram[0].state := first;
    Ram[1].tag := 0;
    Ram[1].state := I;
    Shadow := Ram;
    undefine RamOut;
    for b: Bank do
      Bypass[b] := false;
      Vacate(Early[b]);
      Vacate(Late[b]);
      StoreCount[b] := 0;
      RetryCnt[b] := 0;
      for n: 0..QUEUE-1 do Vacate(StoreQueue[b][n]); end;
      for n: 0..RETRY-1 do Vacate(Retry[b][n]); end;
      Reads[b] := 0;
      Writes[b] := 0;
    end;
    undefine BypassWord;
    for e: Entry do
      undefine Merge[e];
      Merge[e].valid := false;
    end;
    for t: Track do
      undefine Trackers[t];
      Trackers[t].valid := false;
    end;
    Phase := 0;
    Stall := false;
    InstallWait := 0;
    VictimHold := false;
    Missing := false;
    for b: Bank do
      for tag: TagId do
        L2Valid[b][tag] := false;
      end;
    end;
    L2Valid[0][0] := first != I;
    Vacate(SnoopQueue);
    undefine SnoopBank;
    SnoopWait := 0;
    Vacate(StorePort);
    undefine StoreBank;
    Vacate(SnoopPort);
    undefine SnoopPortBank;
  end;
end;


-- PROPERTIES

invariant "one owner of each line in the way"
  forall b: Bank do
    Shadow[b].state != I -> !EvictLive(b, Shadow[b].tag)
  end;

invariant "snoop answer without an accepted store's bytes"
  !Missing;

invariant "snoop or eviction data from an invalidated L2 sector"
  forall b: Bank do
    forall tag: TagId do
      Needed(b, tag) -> L2Valid[b][tag]
    end
  end;

invariant "waiting entries only below a live RdOwn"
  forall e: Entry do
    (Merge[e].valid & Merge[e].waiting)
    -> exists t: Track do
         Trackers[t].valid & Trackers[t].kind = OwnLine & Trackers[t].bank = Merge[e].bank
       end
  end;
