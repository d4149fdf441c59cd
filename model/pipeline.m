-- Bank pipeline of the sector agent slice, one rule firing per clock cycle.

const
  -- The retry configuration has one busy bank with two halves per line, two
  -- snoops in flight and a longer store queue, for the store passes under a retry.
  RETRY_CASE : false;

  TAGS     : 2;     -- lines that compete for the one way of each bank
  HALVES   : (RETRY_CASE ? 2 : 1);
  ENTRIES  : 3;     -- merge entries
  TRACKERS : (RETRY_CASE ? 6 : 4);
  QUEUE    : (RETRY_CASE ? 2 : 1);  -- store queue of each bank
  RETRY    : 2;     -- retry list of each bank
  SNOOPS   : (RETRY_CASE ? 2 : 1);  -- snoops in flight
  PER_STORE: 2;     -- tracker entries one store can take (RdOwn and one eviction)
  SECTORS  : 1;     -- sectors of the half
  INSTALL_WAIT : 3; -- cycles an install may wait for B0, a stall included
  BANK1_TAGS   : (RETRY_CASE ? 0 : 1);  -- lines of bank 1 that stores and snoops name
  STORE_BUDGET : 3; -- stores and snoops of one run in the retry configuration
  SNOOP_BUDGET : 2;
  WAIT_LIMIT   : 16; -- clocks at rest without progress, more than a round of three passes

  -- The plan's own behaviour for each case. The committed model keeps every
  -- switch false, and model.mk turns one on at a time.
  PLAN_C6  : false; -- every younger store in flight is replayed behind a retry
  PLAN_F7  : false; -- the merge-hit stall falls in the snoop's own B3 cycle
  PLAN_F10 : false; -- B0 takes the snoop head before the store head

  -- The frozen RTL's rule for each ordering fault that the testbench found.
  -- Each switch turns one rule back, and model.mk runs each alone.
  FROZEN_VICTIM_HOLD       : false; -- st_ready low only in the cycle after a live victim choice
  FROZEN_FINISHED_EVICTION : false; -- a store passes an eviction entry once the host has finished it
  FROZEN_FORCED_VICTIM     : false; -- a stuck retry head evicts a line that a queued store writes,
                                    -- and that store then waits in the retry list
  FROZEN_HEAD_PASS         : false; -- under a retry only the retry head and the queue head pass
  FROZEN_GRANT_PASS        : false; -- a snoop to an installed half passes the retry entries to it

  -- A store that meets the unsent eviction of an owned half is written into the
  -- evicted half. Without this path st_ready is low while such an eviction is unsent.
  EVICTED_WRITES : RETRY_CASE & !FROZEN_FORCED_VICTIM;

  -- A retry entry is marked when an owned install of its half is picked, and a
  -- younger snoop to the half waits for the entry's next pass.
  GRANT_MARKS : RETRY_CASE & !FROZEN_GRANT_PASS;

type
  Bank    : 0..1;
  TagId   : 0..TAGS-1;
  Half    : 0..HALVES-1;
  Sector  : 0..SECTORS-1;
  Entry   : scalarset(ENTRIES);
  Track   : scalarset(TRACKERS);
  State   : enum {I, S, E, M};
  SnpOp   : enum {SnpData, SnpInv};
  Kind    : enum {Empty, Store, Snoop, Install};
  SnoopCount : 0..SNOOPS;
  QueueSlot  : 0..QUEUE-1;
  RetrySlot  : 0..RETRY-1;
  Candidate  : 0..2;               -- retry head, second retry entry, queued store

  Word : record
    tag   : TagId;
    state : array [Half] of State;
  end;

  Request : record
    kind     : Kind;
    tag      : TagId;
    half     : Half;
    sector   : Sector;
    op       : SnpOp;
    tracker  : Track;
    replay   : boolean;     -- picked from the retry list
    pass     : boolean;     -- a pass that leaves the request in its list or queue
    slot     : 0..RETRY-1;  -- its place there
    later    : SnoopCount;  -- undecided snoops of the bank sampled after the store
    hit      : boolean;     -- found its half owned when it went to the retry list
    marked   : boolean;     -- waits in the retry list to be written into an evicted half
    granted  : boolean;     -- its half was installed owned after its last pass
    applied  : boolean;     -- the host saw its half owned when it was accepted
    seen     : Word;        -- B1 result
    write    : boolean;     -- B2 result for B3
    word     : Word;
    hits     : array [Entry] of boolean;
    first    : boolean;     -- first cycle in B3
  end;

  MergeEntry : record
    valid    : boolean;
    bank     : Bank;
    half     : Half;
    sector   : Sector;
    waiting  : boolean;
    draining : boolean;
  end;

  TrackKind  : enum {OwnLine, EvictLine};
  -- An eviction is Requested until its request leaves, Sent until the host has
  -- finished it, and Finished until the entry invalidates the half and is freed.
  TrackPhase : enum {Requested, Granted, Ready, Installing, Sent, Finished};
  Tracker : record
    valid  : boolean;
    kind   : TrackKind;
    bank   : Bank;
    tag    : TagId;
    half   : Half;
    phase  : TrackPhase;
    owned  : boolean;     -- eviction of a half in E or M that no snoop has downgraded
    before : SnoopCount;  -- undecided snoops of the bank sampled before the entry
    held   : boolean;     -- the host holds the pull while a snoop to the half is undecided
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
  StoreQueue: array [Bank] of array [QueueSlot] of Request;
  StoreCount: array [Bank] of QueueCount;
  Retry     : array [Bank] of array [RetrySlot] of Request;
  RetryCnt  : array [Bank] of RetryCount;
  Turn      : array [Bank] of Candidate;   -- the last pass under a retry
  QueueTurn : array [Bank] of QueueSlot;   -- round-robin pointer over queued stores
  Offered   : array [Bank] of boolean;     -- a pass found the way held by a queued store
  SnoopQueue: array [0..SNOOPS-1] of Request;
  SnoopLength : SnoopCount;
  SnoopBank : Bank;
  StorePort : Request;
  StoreBank : Bank;
  SnoopPort : Request;
  SnoopPortBank : Bank;

  -- GHOST
  Shadow    : array [Bank] of Word;        -- tag word as decided so far
  Undecided : array [Bank] of SnoopCount;  -- snoops sampled and not yet decided in B2
  Reads     : array [Bank] of 0..1;        -- RAM accesses in this cycle
  Writes    : array [Bank] of 0..1;
  InstallWait : 0..INSTALL_WAIT;           -- cycles an install has waited for B0
  L2Valid   : array [Bank] of array [TagId] of array [Half] of boolean;  -- the half's L2 sectors hold data
  VictimHold: boolean;                     -- st_ready low after a live victim choice
  Missing   : boolean;                     -- a snoop was answered without an applied store
  Passed    : boolean;                     -- a snoop was answered from a grant ahead of a store waiting for it
  Waited    : 0..WAIT_LIMIT;               -- clocks at rest without progress
  StoresLeft: 0..STORE_BUDGET;
  SnoopsLeft: 0..SNOOP_BUDGET;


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

function Owned(s: State): boolean;
begin
  return s = E | s = M;
end;

function AnyHeld(w: Word): boolean;
begin
  return exists h: Half do w.state[h] != I end;
end;

function SnoopsInFlight(): 0..SNOOPS+4;
var
  count: 0..SNOOPS+4;
begin
  count := SnoopLength + (SnoopPort.kind != Empty ? 1 : 0);
  for b: Bank do
    if Early[b].kind = Snoop then count := count + 1; end;
    if Late[b].kind = Snoop then count := count + 1; end;
  end;
  return count;
end;

-- A pass is still held in its list or queue, so only its place is counted.
function StoresInFlight(): 0..8;
var
  count: 0..8;
begin
  count := (StorePort.kind = Store ? 1 : 0);
  for b: Bank do
    count := count + StoreCount[b] + RetryCnt[b];
    if Early[b].kind = Store & !Early[b].pass then count := count + 1; end;
    if Late[b].kind = Store & Phase = b & !Late[b].pass then count := count + 1; end;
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

function OwnEntry(b: Bank; tag: TagId; h: Half): boolean;
begin
  return exists t: Track do
    Trackers[t].valid & Trackers[t].kind = OwnLine & Trackers[t].bank = b
    & Trackers[t].tag = tag & Trackers[t].half = h
  end;
end;

function EvictEntry(b: Bank; tag: TagId; h: Half): boolean;
begin
  return exists t: Track do
    Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].bank = b
    & Trackers[t].tag = tag & Trackers[t].half = h
  end;
end;

-- an eviction that the host has not finished
function EvictLive(b: Bank; tag: TagId; h: Half): boolean;
begin
  return exists t: Track do
    Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].bank = b
    & Trackers[t].tag = tag & Trackers[t].half = h & Trackers[t].phase != Finished
  end;
end;

-- an eviction of the owned half whose request has not left
function EvictOwnedUnsent(b: Bank; tag: TagId; h: Half): boolean;
begin
  return exists t: Track do
    Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].bank = b
    & Trackers[t].tag = tag & Trackers[t].half = h
    & Trackers[t].phase = Requested & Trackers[t].owned
  end;
end;

-- An older store to such a half does not hold a snoop back, because it waits
-- for the host to finish the eviction and then asks for ownership afresh.
function PassableEviction(b: Bank; tag: TagId; h: Half): boolean;
begin
  return EvictLive(b, tag, h) & !EvictOwnedUnsent(b, tag, h);
end;

-- the eviction entry that a store or ownership request waits for
function EvictBlocks(b: Bank; tag: TagId; h: Half): boolean;
begin
  return (FROZEN_FINISHED_EVICTION ? EvictLive(b, tag, h) : EvictEntry(b, tag, h));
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
function SnoopUndecided(b: Bank; tag: TagId; h: Half): boolean;
begin
  return (exists n: 0..SNOOPS-1 do
            n < SnoopLength & SnoopBank = b & SnoopQueue[n].tag = tag & SnoopQueue[n].half = h
          end)
         | (Early[b].kind = Snoop & Early[b].tag = tag & Early[b].half = h)
         | (Late[b].kind = Snoop & Phase = b & Late[b].tag = tag & Late[b].half = h);
end;

-- An undecided snoop to the half that was sampled before a store with the given
-- count. Called from the store's B2, so the bank's late slot holds the store.
function OlderSnoop(b: Bank; tag: TagId; h: Half; later: SnoopCount): boolean;
var
  older: SnoopCount;
  index: 0..SNOOPS+1;
  found: boolean;
begin
  older := Undecided[b] - later;
  index := 0;
  found := false;
  if Early[b].kind = Snoop then
    if Early[b].tag = tag & Early[b].half = h & index < older then found := true; end;
    index := index + 1;
  end;
  for n: 0..SNOOPS-1 do
    if n < SnoopLength & SnoopBank = b then
      if SnoopQueue[n].tag = tag & SnoopQueue[n].half = h & index < older then found := true; end;
      index := index + 1;
    end;
  end;
  return found;
end;

-- The host applies a store at acceptance when it sees the half owned: in E or M,
-- or under an eviction whose request has not reached it.
function HostOwns(b: Bank; tag: TagId; h: Half): boolean;
begin
  return ((Shadow[b].tag = tag & Owned(Shadow[b].state[h])) | EvictOwnedUnsent(b, tag, h))
         & !SnoopUndecided(b, tag, h);
end;

-- a store to the line that has not reached B1
function VictimStore(b: Bank; tag: TagId): boolean;
begin
  return (StorePort.kind = Store & StoreBank = b & StorePort.tag = tag)
         | (Early[b].kind = Store & Early[b].tag = tag)
         | exists n: QueueSlot do n < StoreCount[b] & StoreQueue[b][n].tag = tag end;
end;

-- a store to the half between the ports and B2, or in the retry list
function StoreOnWay(b: Bank; tag: TagId; h: Half): boolean;
begin
  return (StorePort.kind = Store & StoreBank = b & StorePort.tag = tag & StorePort.half = h)
         | (Early[b].kind = Store & Early[b].tag = tag & Early[b].half = h)
         | (Late[b].kind = Store & Phase = b & Late[b].tag = tag & Late[b].half = h)
         | (exists n: QueueSlot do
              n < StoreCount[b] & StoreQueue[b][n].tag = tag & StoreQueue[b][n].half = h
            end)
         | (exists n: RetrySlot do
              n < RetryCnt[b] & Retry[b][n].tag = tag & Retry[b][n].half = h
            end);
end;

function RetryHalf(b: Bank; tag: TagId; h: Half): boolean;
begin
  return exists n: RetrySlot do
    n < RetryCnt[b] & Retry[b][n].tag = tag & Retry[b][n].half = h
  end;
end;

-- a retry entry to the half that is older than every undecided snoop of the bank
function RetryOlder(b: Bank; tag: TagId; h: Half): boolean;
begin
  return exists n: RetrySlot do
    n < RetryCnt[b] & Retry[b][n].later = Undecided[b] & Retry[b][n].tag = tag & Retry[b][n].half = h
  end;
end;

-- an install of the half that B0 has picked in this cycle, before B2 decides
function InstallPicked(b: Bank; tag: TagId; h: Half): boolean;
begin
  return GRANT_MARKS & Early[b].kind = Install & Early[b].tag = tag & Early[b].half = h;
end;

-- The L2 sectors of a half must hold data while the half is held, while its
-- fill waits for the install, and until its eviction is finished.
function Needed(b: Bank; tag: TagId; h: Half): boolean;
begin
  return (Shadow[b].tag = tag & Shadow[b].state[h] != I)
         | exists t: Track do
             Trackers[t].valid & Trackers[t].bank = b & Trackers[t].tag = tag & Trackers[t].half = h
             & (Trackers[t].kind = OwnLine
                  ? (Trackers[t].phase = Ready | Trackers[t].phase = Installing)
                  : Trackers[t].phase != Finished)
           end;
end;

-- Idle fields are cleared, so states differ only in what is live.
procedure Normalize();
begin
  for b: Bank do
    for tag: TagId do
      for h: Half do
        if !Needed(b, tag, h) then
          L2Valid[b][tag][h] := false;
        end;
      end;
    end;
    if RetryCnt[b] = 0 then
      Turn[b] := 2;
      QueueTurn[b] := 0;
      Offered[b] := false;
    end;
  end;
end;

function GoSeen(b: Bank; tag: TagId; h: Half): boolean;
begin
  return exists t: Track do
    Trackers[t].valid & Trackers[t].kind = OwnLine & Trackers[t].bank = b
    & Trackers[t].tag = tag & Trackers[t].half = h & Trackers[t].phase != Requested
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

procedure NewTracker(kind: TrackKind; b: Bank; tag: TagId; h: Half; owned: boolean);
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
      Trackers[t].half := h;
      Trackers[t].phase := Requested;
      if kind = EvictLine then
        Trackers[t].owned := owned;
        Trackers[t].before := Undecided[b];
        Trackers[t].held := false;
      end;
      done := true;
    end;
  end;
  assert done "tracker entry allocated beyond the reservation";
end;

procedure MergeInto(b: Bank; h: Half; sector: Sector; waiting: boolean);
var
  done: boolean;
begin
  done := false;
  for e: Entry do
    if !done & Merge[e].valid & Merge[e].bank = b & Merge[e].half = h & Merge[e].sector = sector
       & Merge[e].waiting = waiting & !Merge[e].draining then
      done := true;
    end;
  end;
  for e: Entry do
    if !done & !Merge[e].valid then
      Merge[e].valid := true;
      Merge[e].bank := b;
      Merge[e].half := h;
      Merge[e].sector := sector;
      Merge[e].waiting := waiting;
      Merge[e].draining := false;
      done := true;
    end;
  end;
  assert done "merge entry allocated beyond the reservation";
end;

-- An entry of its own that leaves the match at once, with its drain queued in B3.
procedure MergeEvicted(b: Bank; h: Half; sector: Sector);
var
  done: boolean;
begin
  done := false;
  for e: Entry do
    if !done & !Merge[e].valid then
      Merge[e].valid := true;
      Merge[e].bank := b;
      Merge[e].half := h;
      Merge[e].sector := sector;
      Merge[e].waiting := false;
      Merge[e].draining := true;
      done := true;
    end;
  end;
  assert done "merge entry allocated beyond the reservation";
end;

-- A waiting store keeps only its address and marks.
procedure Park(var r: Request);
begin
  undefine r.seen;
  undefine r.word;
  undefine r.write;
  undefine r.first;
  undefine r.slot;
  for e: Entry do
    undefine r.hits[e];
  end;
  r.pass := false;
end;

-- A replayed head that fails again goes back to the head, to keep store order.
procedure PushRetry(b: Bank; request: Request);
var
  r: Request;
begin
  assert RetryCnt[b] < RETRY "retry list overflow";
  r := request;
  Park(r);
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

procedure RemoveRetry(b: Bank; slot: RetrySlot);
begin
  for n: 0..RETRY-2 do
    if n >= slot & n + 1 < RetryCnt[b] then
      Retry[b][n] := Retry[b][n + 1];
    end;
  end;
  RetryCnt[b] := RetryCnt[b] - 1;
  Vacate(Retry[b][RetryCnt[b]]);
end;

procedure RemoveQueued(b: Bank; slot: QueueSlot);
begin
  for n: 0..QUEUE-1 do
    if n >= slot & n + 1 < StoreCount[b] then
      StoreQueue[b][n] := StoreQueue[b][n + 1];
    end;
  end;
  StoreCount[b] := StoreCount[b] - 1;
  Vacate(StoreQueue[b][StoreCount[b]]);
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

-- A store that completes must have no older store to its half still waiting.
procedure Complete(b: Bank);
var
  r: Request;
begin
  r := Late[b];
  if r.pass & r.replay then
    for n: RetrySlot do
      assert !(n < r.slot & Retry[b][n].tag = r.tag & Retry[b][n].half = r.half)
        "store completes ahead of an older store to its half";
    end;
    RemoveRetry(b, r.slot);
    Offered[b] := false;
  elsif !r.replay then
    assert !RetryHalf(b, r.tag, r.half) "store completes ahead of an older store to its half";
    if r.pass then
      for n: QueueSlot do
        assert !(n < r.slot & StoreQueue[b][n].tag = r.tag & StoreQueue[b][n].half = r.half)
          "store completes ahead of an older store to its half";
      end;
      RemoveQueued(b, r.slot);
      Offered[b] := false;
    end;
  end;
  Late[b].pass := false;
end;

-- A pass that fails leaves the request in place, other requests go to the retry list.
procedure Fail(b: Bank; marked: boolean);
var
  r: Request;
begin
  r := Late[b];
  if r.pass then
    if r.replay then
      Retry[b][r.slot].marked := marked;
      Retry[b][r.slot].granted := InstallPicked(b, r.tag, r.half);
      if FROZEN_HEAD_PASS & r.slot = 0 then
        Turn[b] := 2;
      end;
    end;
  else
    r.marked := marked;
    r.granted := InstallPicked(b, r.tag, r.half);
    PushRetry(b, r);
  end;
  Vacate(Late[b]);
end;

-- Bytes written now are in the data of every snoop decided later.
procedure CheckWrite(b: Bank);
begin
  assert !OlderSnoop(b, Late[b].tag, Late[b].half, Late[b].later)
    "store accepted after a snoop is written before the snoop is decided";
end;

procedure StoreDecision(b: Bank);
var
  r: Request;
  w: Word;
  hit: boolean;
  owned: boolean;
  blocked: boolean;
  writable: boolean;
  forced: boolean;
begin
  r := Late[b];
  hit := r.seen.tag = r.tag;
  owned := hit & Owned(r.seen.state[r.half]);
  blocked := EvictBlocks(b, r.tag, r.half);
  writable := EVICTED_WRITES & EvictOwnedUnsent(b, r.tag, r.half);

  -- A retry head whose queue head writes the same line cannot let that store pass,
  -- and the frozen RTL then takes the victim although a queued store writes it.
  -- In the retry configuration a pass takes it once an earlier pass has offered
  -- every way, which the bank's one way needs only once.
  forced := (FROZEN_FORCED_VICTIM & r.replay & StoreCount[b] > 0 & StoreQueue[b][0].tag = r.tag)
            | (RETRY_CASE & r.pass & Offered[b]);

  -- younger stores behind a retry
  if !r.replay & !r.pass & RetryCnt[b] > 0
     & (PLAN_C6 | !hit | blocked | (RETRY_CASE & RetryHalf(b, r.tag, r.half))) then
    r.hit := owned;
    r.marked := writable;
    r.granted := InstallPicked(b, r.tag, r.half);
    PushRetry(b, r);
    Vacate(Late[b]);
  elsif writable then
    CheckWrite(b);
    MergeEvicted(b, r.half, r.sector);
    Complete(b);
  elsif blocked then
    Late[b].hit := false;
    Fail(b, false);
  elsif owned & !OwnEntry(b, r.tag, r.half) then
    CheckWrite(b);
    MergeInto(b, r.half, r.sector, false);
    if r.seen.state[r.half] = E then
      w := r.seen;
      w.state[r.half] := M;
      Decide(b, w);
    end;
    Complete(b);
  elsif hit then
    MergeInto(b, r.half, r.sector, true);
    if !OwnEntry(b, r.tag, r.half) then
      NewTracker(OwnLine, b, r.tag, r.half, false);
    end;
    Complete(b);
  elsif Locked(b) | (AnyHeld(r.seen) & VictimStore(b, r.seen.tag) & !forced) then
    if RETRY_CASE & r.pass & !Locked(b) then
      Offered[b] := true;
    end;
    Late[b].hit := false;
    Fail(b, false);
  else
    for h: Half do
      if r.seen.state[h] != I then
        NewTracker(EvictLine, b, r.seen.tag, h, Owned(r.seen.state[h]));
        VictimHold := true;
      end;
    end;
    w.tag := r.tag;
    for h: Half do
      w.state[h] := I;
    end;
    Decide(b, w);
    MergeInto(b, r.half, r.sector, true);
    NewTracker(OwnLine, b, r.tag, r.half, false);
    Complete(b);
  end;
end;

procedure SnoopDecision(b: Bank);
var
  r: Request;
  w: Word;
  evicting: boolean;
  passable: boolean;
begin
  r := Late[b];
  evicting := EvictLive(b, r.tag, r.half);
  passable := RETRY_CASE & PassableEviction(b, r.tag, r.half);

  -- every store accepted before the snoop has been decided, or missed its half
  for n: QueueSlot do
    assert !(n < StoreCount[b] & StoreQueue[b][n].later = Undecided[b]
             & StoreQueue[b][n].tag = r.tag & StoreQueue[b][n].half = r.half & !passable)
      "snoop decided ahead of an older store still queued";
  end;
  assert !(Early[b].kind = Store & Early[b].later = Undecided[b] & !Early[b].replay & !Early[b].pass
           & Early[b].tag = r.tag & Early[b].half = r.half & !passable)
    "snoop decided ahead of an older store in B0";
  for n: RetrySlot do
    assert !(n < RetryCnt[b] & Retry[b][n].later = Undecided[b] & Retry[b][n].hit
             & Retry[b][n].tag = r.tag & Retry[b][n].half = r.half)
      "snoop overtakes an older store replayed behind a retry";
  end;

  -- a store that the host applied before the snoop and that still waits
  if (exists n: RetrySlot do
        n < RetryCnt[b] & Retry[b][n].later = Undecided[b] & Retry[b][n].applied
        & Retry[b][n].tag = r.tag & Retry[b][n].half = r.half
      end)
     | (exists n: QueueSlot do
          n < StoreCount[b] & StoreQueue[b][n].later = Undecided[b] & StoreQueue[b][n].applied
          & StoreQueue[b][n].tag = r.tag & StoreQueue[b][n].half = r.half
        end) then
    Missing := true;
  end;

  -- answered from the granted state while an older store to the half waits in the retry list
  if !evicting & r.seen.tag = r.tag & Owned(r.seen.state[r.half])
     & RetryOlder(b, r.tag, r.half) then
    Passed := true;
  end;

  for e: Entry do
    Late[b].hits[e] := false;
  end;

  -- answered from the eviction entry, which the snoop downgrades or cancels
  for t: Track do
    if Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].bank = b
       & Trackers[t].tag = r.tag & Trackers[t].half = r.half & Trackers[t].phase = Requested then
      Trackers[t].owned := false;
      if r.op = SnpInv then
        Trackers[t].phase := Finished;
      end;
    end;
  end;

  if !evicting & r.seen.tag = r.tag & r.seen.state[r.half] != I then
    w := r.seen;
    w.state[r.half] := (r.op = SnpData ? S : I);
    if w.state[r.half] != r.seen.state[r.half] then
      Decide(b, w);
    end;
    if w.state[r.half] = I then
      L2Valid[b][r.tag][r.half] := false;
    end;
    -- the match masks the sector bit, and waiting entries never match a snoop
    for e: Entry do
      Late[b].hits[e] := Merge[e].valid & Merge[e].bank = b & Merge[e].half = r.half
                         & !Merge[e].waiting & !Merge[e].draining;
    end;
  end;
  if PLAN_F7 & exists e: Entry do Late[b].hits[e] end then
    Stall := true;
  end;

  -- the oldest undecided snoop of the bank leaves the age counts
  for n: QueueSlot do
    if n < StoreCount[b] & StoreQueue[b][n].later = Undecided[b] then
      StoreQueue[b][n].later := Undecided[b] - 1;
    end;
  end;
  for n: RetrySlot do
    if n < RetryCnt[b] & Retry[b][n].later = Undecided[b] then
      Retry[b][n].later := Undecided[b] - 1;
    end;
  end;
  if Early[b].kind = Store & Early[b].later = Undecided[b] then
    Early[b].later := Undecided[b] - 1;
  end;
  for t: Track do
    if Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].bank = b
       & Trackers[t].before > 0 then
      Trackers[t].before := Trackers[t].before - 1;
    end;
  end;
  Undecided[b] := Undecided[b] - 1;
end;

procedure InstallDecision(b: Bank);
var
  r: Request;
  w: Word;
begin
  r := Late[b];
  assert r.seen.tag = r.tag "install finds its way replaced";
  w := r.seen;
  w.state[r.half] := (exists e: Entry do
                        Merge[e].valid & Merge[e].bank = b & Merge[e].half = r.half & Merge[e].waiting
                      end ? M : E);
  Decide(b, w);
end;


-- B0 PICK

-- queued stores of the bank sampled before the snoop head
function OlderQueued(b: Bank; n: QueueSlot): boolean;
begin
  return n < StoreCount[b]
         & (SnoopLength = 0 | SnoopBank != b | StoreQueue[b][n].later >= SnoopLength);
end;

-- While a retry is pending, a snoop waits only for older queued stores to its
-- half and for older retry entries that are to be written into its evicted half
-- or whose half has been installed owned since their last pass.
function SnoopReady(b: Bank): boolean;
var
  head: Request;
begin
  head := SnoopQueue[0];
  if GoSeen(b, head.tag, head.half) then
    return false;
  end;
  if EVICTED_WRITES & Late[b].kind = Store & EvictEntry(b, Late[b].tag, Late[b].half) then
    return false;
  end;
  if !RETRY_CASE | RetryCnt[b] = 0 then
    return PLAN_F10 | !exists n: QueueSlot do OlderQueued(b, n) end;
  end;
  return !(exists n: QueueSlot do
             OlderQueued(b, n) & StoreQueue[b][n].tag = head.tag & StoreQueue[b][n].half = head.half
             & !PassableEviction(b, head.tag, head.half)
           end)
         & !(exists n: RetrySlot do
               n < RetryCnt[b] & (Retry[b][n].marked | Retry[b][n].granted)
               & Retry[b][n].later >= SnoopLength
               & Retry[b][n].tag = head.tag & Retry[b][n].half = head.half
             end);
end;

-- a queued store that may take a pass of its own while a retry is pending
function QueueCandidate(b: Bank; n: QueueSlot): boolean;
begin
  if FROZEN_HEAD_PASS then
    return n = 0 & OlderQueued(b, 0)
           & !exists m: RetrySlot do m < RetryCnt[b] & Retry[b][m].tag = StoreQueue[b][0].tag end;
  end;
  return OlderQueued(b, n) & !RetryHalf(b, StoreQueue[b][n].tag, StoreQueue[b][n].half)
         & !exists m: QueueSlot do
              m < n & StoreQueue[b][m].tag = StoreQueue[b][n].tag
              & StoreQueue[b][m].half = StoreQueue[b][n].half
            end;
end;

function Available(b: Bank; c: Candidate): boolean;
begin
  switch c
  case 0:
    return RetryCnt[b] > 0;
  case 1:
    return !FROZEN_HEAD_PASS & RetryCnt[b] = RETRY
           & !(Retry[b][1].tag = Retry[b][0].tag & Retry[b][1].half = Retry[b][0].half);
  else
    return (FROZEN_HEAD_PASS ? Turn[b] = 2 : true)
           & exists n: QueueSlot do QueueCandidate(b, n) end;
  end;
end;

procedure PickPass(b: Bank);
var
  choice: Candidate;
  chosen: boolean;
  slot: QueueSlot;
  found: boolean;
begin
  chosen := false;
  choice := 0;
  if FROZEN_HEAD_PASS then
    -- one queue head pass after every failed pass of the retry head
    choice := (Available(b, 2) ? 2 : 0);
    Turn[b] := 0;
  else
    -- round robin from the candidate after the last pass
    for i: 1..3 do
      if !chosen & Available(b, (Turn[b] + i) % 3) then
        choice := (Turn[b] + i) % 3;
        chosen := true;
      end;
    end;
    Turn[b] := choice;
  end;

  if choice < 2 then
    Early[b] := Retry[b][choice];
    Early[b].replay := true;
    Early[b].pass := true;
    Early[b].slot := choice;
  else
    found := false;
    slot := 0;
    for i: QueueSlot do
      if !found & QueueCandidate(b, (QueueTurn[b] + i) % QUEUE) then
        slot := (QueueTurn[b] + i) % QUEUE;
        found := true;
      end;
    end;
    QueueTurn[b] := (slot + 1) % QUEUE;
    Early[b] := StoreQueue[b][slot];
    Early[b].replay := false;
    Early[b].pass := true;
    Early[b].slot := slot;
  end;
end;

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
      Early[b].half := Trackers[t].half;
      Early[b].tracker := t;
      Trackers[t].phase := Installing;
      for n: RetrySlot do
        if GRANT_MARKS & n < RetryCnt[b] & Retry[b][n].tag = Early[b].tag
           & Retry[b][n].half = Early[b].half then
          Retry[b][n].granted := true;
        end;
      end;
      done := true;
    end;
  end;

  -- then the older of the snoop head and the store head
  if !done & SnoopLength > 0 & SnoopBank = b & SnoopReady(b) then
    Early[b] := SnoopQueue[0];
    for n: 0..SNOOPS-1 do
      if n + 1 < SnoopLength then
        SnoopQueue[n] := SnoopQueue[n + 1];
      end;
    end;
    SnoopLength := SnoopLength - 1;
    Vacate(SnoopQueue[SnoopLength]);
    if SnoopLength = 0 then
      undefine SnoopBank;
    end;
    done := true;
  end;

  -- a held snoop that is older than the store head holds the store queue too
  if !done & RetryCnt[b] = 0 & SnoopLength > 0 & SnoopBank = b
     & (PLAN_F10 | !exists n: QueueSlot do OlderQueued(b, n) end) then
    done := true;
  end;

  -- passes under a retry only when no store-class request of the bank is in B1 to B3
  if !done & RetryCnt[b] > 0 then
    if Late[b].kind != Store then
      if RETRY_CASE then
        PickPass(b);
      else
        Early[b] := Retry[b][0];
        Early[b].replay := true;
        RemoveRetry(b, 0);
      end;
    end;
    done := true;
  end;

  if !done & StoreCount[b] > 0 then
    Early[b] := StoreQueue[b][0];
    Early[b].replay := false;
    RemoveQueued(b, 0);
  end;

  if Early[b].kind != Empty then
    RamOut[b] := Ram[b];
    Reads[b] := Reads[b] + 1;
  end;
end;


-- ENVIRONMENT

-- st_ready holds while merge and tracker entries cover every store in flight.
function StoreReady(b: Bank): boolean;
begin
  return StorePort.kind = Empty & StoreCount[b] < QUEUE
         & FreeEntries() > StoresInFlight()
         & (RETRY_CASE | FreeTrackers() >= PER_STORE * (StoresInFlight() + 1))
         & !VictimHold & (FROZEN_VICTIM_HOLD | EVICTED_WRITES | !OwnedUnsent())
         & (!RETRY_CASE | StoresLeft > 0);
end;

function SnoopReadyAtPort(b: Bank): boolean;
begin
  return SnoopsInFlight() < SNOOPS & (SnoopLength = 0 | SnoopBank = b)
         & (!RETRY_CASE | SnoopsLeft > 0);
end;

function Drainable(e: Entry): boolean;
begin
  return Merge[e].valid & !Merge[e].waiting
         & !(exists b: Bank do Late[b].kind = Snoop & Late[b].hits[e] end);
end;

-- A fill waits while a snoop to its half is between B0 and B3.
function Fillable(t: Track): boolean;
begin
  return Trackers[t].valid & Trackers[t].kind = OwnLine & Trackers[t].phase = Granted
         & !(exists b: Bank do
               b = Trackers[t].bank
               & ((Early[b].kind = Snoop & Early[b].tag = Trackers[t].tag & Early[b].half = Trackers[t].half)
                  | (Late[b].kind = Snoop & Late[b].tag = Trackers[t].tag & Late[b].half = Trackers[t].half))
             end);
end;

-- The request carries the state left by the snoops of its bank sampled before it,
-- and in the retry configuration by every snoop to its half sampled since. There
-- it also waits while a store to an owned half may still be written into it.
function Leavable(t: Track): boolean;
begin
  return Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].phase = Requested
         & (RETRY_CASE
            ? Trackers[t].before = 0
              & !SnoopUndecided(Trackers[t].bank, Trackers[t].tag, Trackers[t].half)
              & !(EVICTED_WRITES & Trackers[t].owned
                  & StoreOnWay(Trackers[t].bank, Trackers[t].tag, Trackers[t].half))
            : !(SnoopLength > 0 & SnoopBank = Trackers[t].bank)
              & Early[Trackers[t].bank].kind != Snoop
              & !(Late[Trackers[t].bank].kind = Snoop & Phase = Trackers[t].bank));
end;

-- A host that holds the pull answers the snoops to the half first.
function Finishable(t: Track): boolean;
begin
  return Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].phase = Sent
         & !(Trackers[t].held & SnoopUndecided(Trackers[t].bank, Trackers[t].tag, Trackers[t].half));
end;

-- no event of the environment can fire
function AtRest(): boolean;
begin
  return !(exists b: Bank do StoreReady(b) & (b = 0 | BANK1_TAGS > 0) end)
         & !(exists b: Bank do SnoopReadyAtPort(b) & (b = 0 | BANK1_TAGS > 0) end)
         & !(exists e: Entry do Drainable(e) end)
         & !(exists t: Track do
               Fillable(t) | Leavable(t) | Finishable(t)
               | (Trackers[t].valid & Trackers[t].kind = OwnLine & Trackers[t].phase = Requested)
               | (Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].phase = Finished)
             end);
end;



-- CLOCK

rule "clock"
  true
==>
var
  read: Bank;
  write: Bank;
  stalled: boolean;
  resting: boolean;
  progress: boolean;  -- a decision other than a failed pass
begin
  resting := RETRY_CASE & AtRest() & StorePort.kind = Empty & SnoopPort.kind = Empty
             & (StoresInFlight() > 0 | exists b: Bank do Undecided[b] > 0 end);
  progress := false;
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
          if Merge[e].valid & Merge[e].bank = write & Merge[e].half = r.half then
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
    progress := Late[read].kind != Empty & !(Late[read].kind = Store & Late[read].pass);
    if Late[read].kind = Store then
      StoreDecision(read);
      if Late[read].kind = Store then
        progress := true;
      end;
    elsif Late[read].kind = Snoop then
      SnoopDecision(read);
    elsif Late[read].kind = Install then
      InstallDecision(read);
    end;
    if Late[read].kind != Empty then
      Late[read].first := true;
      undefine Late[read].seen;
      if Late[read].kind != Snoop then
        undefine Late[read].tag;
      end;
      if Late[read].kind = Store then
        undefine Late[read].half;
        undefine Late[read].sector;
        undefine Late[read].later;
        undefine Late[read].applied;
        undefine Late[read].hit;
        undefine Late[read].marked;
        undefine Late[read].granted;
        undefine Late[read].replay;
        undefine Late[read].pass;
        undefine Late[read].slot;
      end;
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

  -- With no event of the environment left, the clock alone decides what follows.
  if resting & !progress then
    Waited := (Waited = WAIT_LIMIT ? WAIT_LIMIT : Waited + 1);
  else
    Waited := 0;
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

  -- port registers into the bank queues, a store ahead of a snoop of the same cycle
  if StorePort.kind = Store then
    StoreQueue[StoreBank][StoreCount[StoreBank]] := StorePort;
    StoreCount[StoreBank] := StoreCount[StoreBank] + 1;
    Vacate(StorePort);
    undefine StoreBank;
  end;
  if SnoopPort.kind = Snoop then
    SnoopQueue[SnoopLength] := SnoopPort;
    SnoopLength := SnoopLength + 1;
    SnoopBank := SnoopPortBank;
    Vacate(SnoopPort);
    undefine SnoopPortBank;
    alias b: SnoopBank do
      Undecided[b] := Undecided[b] + 1;
      for n: QueueSlot do
        if n < StoreCount[b] then StoreQueue[b][n].later := StoreQueue[b][n].later + 1; end;
      end;
      for n: RetrySlot do
        if n < RetryCnt[b] then Retry[b][n].later := Retry[b][n].later + 1; end;
      end;
      if Early[b].kind = Store then Early[b].later := Early[b].later + 1; end;
      if Late[b].kind = Store & Phase = b then Late[b].later := Late[b].later + 1; end;
    end;
  end;
  Normalize();
end;


-- PORTS

ruleset b: Bank; tag: TagId; h: Half; sector: Sector do
  rule "store presented"
    (b = 0 | tag < BANK1_TAGS) & (h = 0 | tag = 0) & StoreReady(b)
  ==>
  begin
    if RETRY_CASE then
      StoresLeft := StoresLeft - 1;
    end;
    Fresh(StorePort, Store);
    StorePort.tag := tag;
    StorePort.half := h;
    StorePort.sector := sector;
    StorePort.replay := false;
    StorePort.pass := false;
    StorePort.later := 0;
    StorePort.hit := false;
    StorePort.marked := false;
    StorePort.granted := false;
    StorePort.applied := HostOwns(b, tag, h);
    StoreBank := b;
  end;
end;

ruleset b: Bank; tag: TagId; h: Half; op: SnpOp do
  rule "snoop presented"
    (b = 0 | tag < BANK1_TAGS) & (h = 0 | tag = 0) & (op = SnpData | !RETRY_CASE)
    & SnoopReadyAtPort(b)
  ==>
  begin
    if RETRY_CASE then
      SnoopsLeft := SnoopsLeft - 1;
    end;
    Fresh(SnoopPort, Snoop);
    SnoopPort.tag := tag;
    SnoopPort.half := h;
    SnoopPort.op := op;
    SnoopPortBank := b;
  end;
end;


-- MERGE DRAIN AND HOST EVENTS

ruleset e: Entry do
  rule "entry drained"
    Drainable(e)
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

  rule "fill accepted by the L2"
    Fillable(t)
  ==>
  begin
    Trackers[t].phase := Ready;
    L2Valid[Trackers[t].bank][Trackers[t].tag][Trackers[t].half] := true;
  end;
end;

ruleset t: Track do
  rule "eviction request leaves"
    Leavable(t)
  ==>
  begin
    Trackers[t].phase := Sent;
    Trackers[t].owned := false;
    Trackers[t].held := RETRY_CASE;
  end;

  rule "host finishes the eviction"
    Finishable(t)
  ==>
  begin
    Trackers[t].phase := Finished;
    Normalize();
  end;

  rule "eviction entry invalidates the half and is freed"
    Trackers[t].valid & Trackers[t].kind = EvictLine & Trackers[t].phase = Finished
  ==>
  begin
    L2Valid[Trackers[t].bank][Trackers[t].tag][Trackers[t].half] := false;
    undefine Trackers[t];
    Trackers[t].valid := false;
    Normalize();
  end;
end;


-- START

-- Bank 1 starts empty and serves to interleave the phases and the stall.
ruleset first: State; second: State do
  startstate
  begin
    Ram[0].tag := 0;
    Ram[1].tag := 0;
    for h: Half do
      Ram[0].state[h] := (RETRY_CASE ? E : (h = 0 ? first : second));
      Ram[1].state[h] := I;
    end;
    Shadow := Ram;
    undefine RamOut;
    for b: Bank do
      Bypass[b] := false;
      Vacate(Early[b]);
      Vacate(Late[b]);
      StoreCount[b] := 0;
      RetryCnt[b] := 0;
      Turn[b] := 2;
      QueueTurn[b] := 0;
      Offered[b] := false;
      Undecided[b] := 0;
      for n: QueueSlot do Vacate(StoreQueue[b][n]); end;
      for n: RetrySlot do Vacate(Retry[b][n]); end;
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
    Passed := false;
    Waited := 0;
    StoresLeft := (RETRY_CASE ? STORE_BUDGET : 0);
    SnoopsLeft := (RETRY_CASE ? SNOOP_BUDGET : 0);
    for b: Bank do
      for tag: TagId do
        for h: Half do
          L2Valid[b][tag][h] := false;
        end;
      end;
    end;
    for h: Half do
      L2Valid[0][0][h] := Ram[0].state[h] != I;
    end;
    for n: 0..SNOOPS-1 do Vacate(SnoopQueue[n]); end;
    SnoopLength := 0;
    undefine SnoopBank;
    Vacate(StorePort);
    undefine StoreBank;
    Vacate(SnoopPort);
    undefine SnoopPortBank;
  end;
end;


-- PROPERTIES

invariant "one owner of each line in the way"
  forall b: Bank do
    forall h: Half do
      Shadow[b].state[h] != I -> !EvictLive(b, Shadow[b].tag, h)
    end
  end;

invariant "snoop answer without an accepted store's bytes"
  !Missing;

invariant "snoop answer from a grant without a waiting store's bytes"
  !Passed;

invariant "snoop or eviction data from an invalidated L2 sector"
  forall b: Bank do
    forall tag: TagId do
      forall h: Half do
        Needed(b, tag, h) -> L2Valid[b][tag][h]
      end
    end
  end;

invariant "waiting entries only below a live RdOwn"
  forall e: Entry do
    (Merge[e].valid & Merge[e].waiting)
    -> exists t: Track do
         Trackers[t].valid & Trackers[t].kind = OwnLine & Trackers[t].bank = Merge[e].bank
       end
  end;

invariant "request waits forever"
  Waited < WAIT_LIMIT;
