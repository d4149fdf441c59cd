Bank pipeline
=============

The slice has two tag banks (address bit 10). Each bank has eight ways of 256 sets, one single-port RAM per way, and a four-stage pipeline B0 to B3. A bank reads its ways in one cycle and writes them in the next, so a bank starts a new request every other cycle. The wrapper of each way RAM asserts that the RAM never sees a read and a write in one cycle, because the macro would take the write and drop the read, and every simulation of the slice carries the assertion. A one-bit phase register decides which bank reads. Bank 0 reads while the phase is 0 and bank 1 reads while it is 1, so in every cycle one bank has requests in B0 and B2 and the other in B1 and B3. Only one B2 exists per cycle, so the merge buffer has one match port. With work for both banks the slice accepts one store or snoop per cycle.

Tag word
--------

==========  =======================================================
Bits        Content
==========  =======================================================
[24:0]      tag, address [43:19]
[25]        odd parity over the tag
[27:26]     host state of half 0 (address bit 6 low)
[29:28]     host state of half 1
[33:30]     sector dirty bits, bit 30 + address [6:5]
==========  =======================================================

Stages
------

===== ======================= ==============================================================================
Stage Phase of its bank        Work
===== ======================= ==============================================================================
B0    read                     pick one request, drive the eight way reads
B1    write                    parity, eight tag compares, bypass from B3, lock mask, victim choice, tracker lookup, window lookup
B2    read                     window result, merge match of key {bank, set, way, sector}, decision, key and tracker allocation, snoop response
B3    write                    tag write, store data read from the pool, merge RAM write or read, ownership answer, data slot, L2 requests
===== ======================= ==============================================================================

B0 picks in this order: an install from the tracker, then the older of the snoop head and the store head of this bank. The store head is the head of the retry list when it holds a request, else the head of the bank's store queue. Stores and ownership requests share the store queue. Evictions take no pass of their own, because the request that chooses the victim writes the new tag and hands the old address and state to the tracker in its B2.

The window table looks up the B1 address of the bank in its write phase, which is a register, and registers its answer. The bank reads that answer in the first cycle of its B2 and keeps a copy, because when a stall delays its B2 the table has meanwhile answered the other bank's B1. Stores and snoops both go from their port register to a per-bank queue (eight entries for stores, four for snoops). When that queue is empty, B0 takes the request straight from the port register, so both kinds have the same number of stages to B0. Ownership requests always pass through the store queue.

Tables
------

================== ========================= ==================== ==================================
Table              Read                      Written              Content
================== ========================= ==================== ==================================
Tag ways           B0 (RAM), B1 (data)       B3, sweep            tag word
Bypass register    B1                        end of B2            set, way and word of the bank's next B3 write
Merge keys         B1 (lock), B2 (match)     end of B2, B3, drain valid, key, waiting, draining, full, age
Merge mask RAM     snoop B3, drain           B3                   byte valid [31:0], byte parity [63:32]
Merge data RAMs    snoop B3, drain           B3                   8 bytes of the sector in each of four
Tracker entries    B1 (lookup and lock)      end of B2, host rx   kind, address, bank, set, way, half, state, flags
Store data pool    B3                        port sampling        store bytes and byte enables
================== ========================= ==================== ==================================

Store data pool
---------------

Store bytes and byte enables are written once, into a pool of ``STORE_POOL_ENTRIES`` (8) slots shared by both banks. The port register, the bank store queues, the pipeline registers and the retry lists carry only the slot number and two flags taken from the enables at the port (no byte enabled, all 32 enabled). A slot is written in every cycle in which ``st_ready`` is high, and it is kept only when ``st_valid`` was high too. The next slot is chosen from the registered pool state one cycle ahead, and it skips the slot written now and the slot held by the port register.

Only one bank is in B3 in a cycle, so the pool has a single read port. B3 reads the slot for the merge RAM write and frees it, unless the request went to the retry list, where it keeps its slot until its pass succeeds. The slot that B3 frees may be chosen as the next write slot in the same cycle, since the earliest store that takes it is written at the end of the next cycle. Ownership requests take no slot. With the reservations below, eight slots give ``bank_accept_rate`` 0.909 in the workload run (seed 1, Verilator), and six slots give 0.890 to 0.901 over seeds 1 to 5.

Age order
---------

Each bank counts the stores and ownership requests that enter it (6 bits). Each carries its count, and a snoop carries the bank's count in the cycle it leaves the port register, including a store that leaves its port register in the same cycle. B0 takes the snoop head only when the store head is younger, that is when the snoop counted fewer stores than the store head's count plus one. A store accepted in cycle n is therefore ordered before a snoop sampled in cycle n or later. Fewer than 31 store-class requests of a bank are ever between the port and B2, so the comparison never wraps.

While a bank has a retry pending, its store queue gives B0 only the passes of Retry list and replay, and a snoop may pass older queued stores, but only those to other host lines. The store queue compares the snoop head's host line with every queued store older than it, and with the store in the port register. Without this a snoop could wait behind the queue while the retried store waits for an eviction that waits for that snoop. While a pass has emptied the slot at the queue head, B0 takes neither the snoop head nor a store for one cycle, because older stores may still be queued behind that slot. An older store to a half whose eviction the host has not finished does not hold the snoop back either, unless the half was in E or M and its eviction request has not left, because such a store will be written into the evicted half (see Stores to an evicted half). The tracker searches its entries for such an eviction one cycle ahead, and the registered answer counts only while the snoop head is the same and no eviction has finished since, so a stale answer delays the snoop by one cycle at most.

Bypass and stall
----------------

The decision in B2 computes the word that B3 will write and registers it. This register is the bank's bypass register. In the next cycle the request behind it is in B1 of the same bank, and B1 takes the bypass word for the way when the set matches. The register keeps its value until that request has left B1.

A snoop reads the entries that its registered merge hit names through the single read port of the merge RAMs, one entry per cycle, starting in its B3. When both sectors of the half have entries, the second read takes the next cycle, so the snoop's B3 cycle is a stall. In that cycle all four stages of both banks and the phase register hold, and the other bank's B2 and B3 move one cycle later, which frees the read port for the second read. The rules of a stalled cycle are:

* A B3 write is issued in the first cycle of B3 only, so it is never lost to the stall and never issued twice.
* The bank that is in its write phase still registers B1's compare result, because the RAM outputs are valid only in the cycle after the read. The request stays logically in B1 until the stall ends.
* The bank that is in its read phase drives no RAM read and makes no merge match.

Nothing else stalls the banks. A store waits at the port instead (see Reservations).

Reservations
------------

``st_ready`` and ``own_req_ready`` are registered. Let F be the store-class requests that may still allocate: those in the port registers, the queues and B1 and B2, two for each bank with a retry pending, and one for each ready output that is high. The outputs are high only when every condition holds:

* the sweep has ended and ``commit_hold`` is low;
* each bank store queue has room for the requests in the port registers, one store accepted now, and a store and an ownership request accepted in the next cycle (count plus those at most 6 of 8);
* merge entries in use plus F plus 2 are below 64, and waiting entries plus F plus 2 are below 48;
* for ``st_ready``, a pool slot other than the one written now and the one in the port register is free, where the slot that B3 frees in this cycle counts as free;
* for ``own_req_ready``, free tracker entries are at least 3(F + 2), one ownership entry and two eviction entries for each request, including one on each port in the next cycle; for ``st_ready``, at least 3(F + 1). An ownership request can be taken in the next cycle only when ``own_req_ready`` rises, which needs room for it and for a store beside it, so when it does not rise, the store is the one request that the next cycle adds;
* for ``st_ready``, neither bank chose a victim with a half not in I in its B2 in the cycle before;
* for ``own_req_ready``, the ownership response list has more free places than the ownership requests not yet answered plus one, ``own_req_ready`` was low in the cycle before, and no accepted ownership request is still waiting to enter its queue.

``own_req_ready`` is therefore high at most every other cycle. The ready outputs are registered, so each count is compared with the requests that the next cycle may add on top of those already in flight: two for the merge entries and the queues, and for the tracker one or two as above.

Installs, evictions and snoops are never held by stores. A snoop enters B0 only while the snoop response queue, the data assembly slots and the L2 access queue (two descriptors each) have room for every snoop in B1 to B3 and for itself. An eviction pull takes a slot only while more slots are free than snoops in B1 to B3 plus one.

Store decision in B2
--------------------

================================= ===========================================================================
Case                              Outcome
================================= ===========================================================================
no byte enable                    completes with no effect
outside every writable window     dropped, ``ERR_STORE_WINDOW``
half E or M                       merged into the matching entry, else a new entry; B3 sets M and the dirty bit
half I or S, retry pending        retry list
half I or S, tag hit              waiting entry (merged or new); joins the half's tracker entry, else allocates RdOwn
tag miss, victim found            victim tag replaced with {new tag, I, I, clean}; waiting entry and RdOwn; evictions
tag miss, no victim               retry list
half under eviction, unsent E/M   written into the evicted half (see Stores to an evicted half)
half under eviction               retry list
================================= ===========================================================================

The merge match stays within B2 but starts from registers only. Every entry compares its bank, set, half and sector with the B2 address and its way with four candidates: the hit way, both victim candidates and the install way. The decision then selects one candidate and the operation, so the victim search and the store decision are only the last gates before the match result.

An ownership request takes the same path without a merge entry. It needs a window hit but not a writable window. A half in E or M is granted at once, and so is a half whose eviction was chosen from E or M but has not left, because the host still sees the half owned. Otherwise it joins or allocates a tracker entry. A window miss is answered with ``own_rsp_error`` and logged.

An entry made for ``own_req_nodata`` asks with RdOwnNoData only in a cycle in which ``st_ready`` is low and no store-class request of its bank is between the ports and B3, because the host must never see RdOwnNoData while a partial store to the half waits. The request is on ``d2h_req`` in the next cycle, so a store accepted in that cycle is ordered after it. A store that joins the entry before the request leaves turns it into RdOwn, and so does a wait of more than two ticks of a 64-cycle timer. Neither takes effect in the cycle in which the request is taken, because the entry would then wait for a fill that the host never sends.

Retry list and replay
---------------------

Each bank has a retry list of two entries at the head of its store queue. A store-class request that finds no victim or meets an outstanding eviction of its host line is written there. While the list is not empty, B0 takes no request from the bank's store queue in the usual way, and a younger store-class request already in flight that does not complete (it misses the tags or meets an eviction) joins the list behind it. A younger request that hits an owned half completes in its first pass, so a snoop never overtakes an older accepted store. A younger request that hits a half in S or I joins or allocates its ownership entry at once, because a snoop may pass the list. Only a younger request to the half of a retry entry joins the list behind it, so that the two keep their order even when the tags hit by then. The head of the list is picked again only when no store-class request of the bank is in B1 to B3, and it leaves the list when its pass succeeds. While a bank has a retry pending, the merge buffer drains every entry of the retried set that is not waiting.

A retry head can wait for an eviction to finish, or for a store that is queued behind it, because a live line with a store not yet in B0 is never evicted (see Victim choice). While the list is not empty, store-class requests of the bank therefore keep their order only within a half, and three sources take passes in turn:

* the retry head;
* the second entry, when it writes another half than the head;
* one queued request, which the store queue offers.

The queue offers a request that is older than the snoop head and writes a half of no retry entry and of no older queued request. Each request notes, when it is pushed, the older queued requests to its half, and the offer goes round the queue from the slot after the one picked last. The offer is registered from the state of the cycle before, which changes only at the end of a B2 cycle, and B0 checks the snoop age of the offered request again. A pass that completes removes the request from the list or from the queue, where the emptied slot is stepped over when it reaches the head. A pass that fails leaves the request where it was, so the list never grows from a pass and cannot fill. Passes are picked only while no store-class request of the bank is in B1 to B3, and a snoop that may be picked goes first.

A snoop is held only by older requests to its own half (see Age order), so it never waits for a request that waits for an eviction. A retry entry whose half is installed in E or M is marked when B0 picks the install, and so is a request that joins the list in that cycle. A snoop to the half that was sampled after the entry was accepted is then not picked until the entry has had its pass, which completes on the owned half. A pass that fails clears the mark. Without the mark the snoop held for the install would be picked first as soon as the install is done, because a second entry to the head's half takes passes only in slots in which no snoop can be picked, and its data would miss a store that waited for the grant (*Sector agent interface*, section Ordering rules, Snoop against grant). The oldest request to the half is offered within three passes of each source, and its pass completes unless the half waits for its eviction to finish, when stores to the half no longer hold the snoop, or unless no victim is free. A pass that misses the tags must find a victim without the stores that are still queued. Each pass that finds both candidates holding queued stores moves the bank's round-robin pointer, so the following passes offer the other ways as first candidate, and a way whose line has no queued store is found this way if the set has one. Only after eight such passes, when every way has been offered, does the next pass take the first candidate even if a queued store writes it. That store is then written into the evicted half (see Stores to an evicted half). The count restarts when a pass completes.

Victim choice
-------------

B1 forms a lock mask of the set's ways. A way is locked when a merge entry, a live tracker entry or a snoop in data assembly names it. Among unlocked ways B1 takes the lowest way with both halves in I, else the unlocked way after the bank's round-robin pointer, and as a second candidate the highest other unlocked way. Both candidates' tags, states and dirty bits are registered. The pointer moves on every allocation that replaces a tag and on every retry pass that finds both candidates blocked (see Retry list and replay).

The host applies a store to an owned half when the store is accepted, so a line is not evicted while a store to it waits between the port and B0. A store that is accepted after the choice all the same is written into the evicted half (see Stores to an evicted half). In B2 the bank's store queue and the port registers are searched for both candidate lines. When the first candidate holds a live line with such a store and the second does not, the second is taken. When both hold one, the request finds no victim and goes to the retry list, and the queued stores reach B0 by the passes described in Retry list and replay. For each non-I half of the victim the tracker gets an eviction entry (CleanEvict, or DirtyEvict when the half is M or has a dirty sector).

A store or ownership request accepted in the cycle of the choice is not yet in the port register and is not searched, since a compare at the port would put the input budget in front of the choice. ``st_ready`` is low in the cycle after the choice. A store to the victim accepted in the cycle of the choice or later is written into the evicted half, and an ownership request is granted at once (see Stores to an evicted half).

Tracker
-------

Entries are ``TRACKER_ENTRIES`` (32, accepted 24 to 48). The CQID is {generation, index}, with the index in the low bits. The generation advances when an entry is freed and restarts at zero on a core reset. A response or data beat whose generation differs from the live entry is dropped and reported as ``ERR_STALE_ID``.

The three entries that B2 may allocate in a cycle are chosen one cycle ahead from the registered live bits only. The first three and the last three free entries are found side by side, and the allocations of the cycle strike out the ones they take. The registered free count, which equals the number of free live bits, tells whether the k-th entry from the top differs from the three at the bottom. An entry freed in a cycle is offered from the next cycle on, but it is counted as free for the reservations at once.

A store or ownership request to a half with a live ownership entry joins it, so one RdOwn is outstanding for a half. Joined ownership requests are kept in a response list of eight entries in acceptance order.

Install
-------

An ownership entry asks for an install when it has GO and data and both fill sectors have been accepted by the L2 (GO alone for RdOwnNoData). The install is a request of its own through B0 to B3. In B2 it matches the half's waiting entries with the sector bit masked. B3 writes the granted state, or M with the dirty bits of the sectors that had waiting entries, and clears their waiting marks. The response list then answers the entry's ownership requests on ``own_rsp``, oldest first, with an error for a refused grant or a poisoned fill. A refused grant drops the half's waiting entries.

Fill data is held in the H2D data buffer (four beats, one for each credit) until the entry has its GO, and both sectors are then written to the L2. A beat is written straight from the port into the slot after the last one, which loads in every cycle while it is free, and it counts as buffered one cycle after it is sampled. Data written earlier could be invalidated by a snoop that the host ordered before the GO.

Snoops
------

A snoop looks up its host line in B1 (tags and tracker) and matches both sectors of its half in B2 with the sector bit masked. Waiting entries never match a snoop. The response follows the snoop table of *Sector agent interface*, section Snoops. B2 loads it into the ``d2h_rsp`` output register when no response waits ahead of it and a credit is held.

==========  =============================================================
Cycle       Data-less snoop without contention
==========  =============================================================
0           ``h2d_req_valid`` sampled into the port register
1           B0 when the bank reads in this cycle, else a phase wait
2           B1 (B0 after the wait)
3           B2, the response enters the output register (B1 after the wait)
4           ``d2h_rsp_valid`` high (B2 after the wait)
5           ``d2h_rsp_valid`` high after the wait
==========  =============================================================

A second snoop to the same bank sampled one cycle after the first waits one more slot and answers in 6.

Snoop data is written into its slot in the cycle after the last L2 sector is sampled, the slot offers the beat in the next cycle, and ``d2h_data_valid`` is high in the cycle after that, 3 cycles after the sample.

* When the half has dirty sectors and the response forwards, the snoop takes a data assembly slot. The hit entries' masks and bytes are read in B3 and the stall cycle. The L2 reads of both sectors are queued after that, and the slot lays the buffered bytes over the L2 bytes.
* Every hit entry leaves the match in B3. If the half is left in S or M, the entry is marked draining and its drain is queued before any later L2 access. The drain takes the snoop's address, because the snoop matched the way that holds its own tag. If the half is left in I, the entry is freed and both L2 sectors of the half are invalidated. When such a snoop also forwards, its data slot queues the invalidates behind its own L2 reads.
* A snoop whose half has a live ownership entry records the entry when it leaves the port register, and whether its GO had arrived. A GO sampled in the same cycle as the snoop counts as earlier. A snoop recorded after the GO waits in B0 until the install has entered B0, and is then answered from the installed state. A snoop recorded before the GO is answered from the old state, and the entry's install waits until every such snoop has left B0 (a 3-bit count in the entry).
* A snoop that leaves the half in I, while the half's ownership entry already has its fill in the L2 access queue, queues no invalidates, because the fill holds the granted data. B1 looks this up with the ownership entry, and a fill waits while a snoop to its half is in B1 or B2, so a snoop either sees the fill queued or queues its invalidates ahead of it.
* A B1 lookup ignores an ownership entry whose install has already been picked in B0. That install is ahead in the same bank, so the request sees the installed state through the bypass instead of joining an entry that is about to be freed.
* A snoop that finds an eviction entry for its half is answered from the entry's state, with the L2 data when it is dirty, whatever line now holds the way. What else happens depends on when the snoop was sampled, which it records when it leaves the port register:

  - sampled before the cycle in which the eviction request enters its output register: the snoop sets the entry's state, clears its dirty mark unless the half stays M, and cancels the request when the half is left in I;
  - sampled in that cycle or later: the snoop sets the entry's state too, so a later snoop is answered from it, and the entry is marked forwarded when its half is dirty, already when the snoop arrives, so the eviction data goes out with ``d2h_data_bogus`` set;
  - sampled after the host saw the drop or the eviction data: the entry is ignored and the half is in I.

Eviction
--------

The eviction entry sends CleanEvict or DirtyEvict. The request leaves only when every snoop of the bank sampled before it has been decided in B2, so that it carries the state those snoops left. Each bank counts the snoops that arrive and the snoops that pass B2, and each eviction entry keeps the arrival count that must be passed (raised by every snoop to its half that arrives while the entry is live). The count is 8 bits wide, so an entry marks its count as passed once and keeps that until a snoop to its half raises the count again. Compared afresh in every cycle, a count could look unpassed again after 128 more snoops of the bank were decided, and the entry, with a late pull, would never be freed. On GO_WritePull it takes a data assembly slot, reads both L2 sectors and sends the beat with the CQID. On GO_WritePull_Drop no data is sent. The host has finished the eviction when it samples the drop or the data beat. The entry then ignores later snoops, but it stays live until the snoops that arrived earlier are decided, no snoop is in B1 to B3 and no slot has L2 reads still to queue. Then the L2 sectors of the half are invalidated and the entry is freed. A store or ownership request to the half waits in the retry list until the host has finished, unless the half was owned when the request was accepted (see the next section).

Stores to an evicted half
-------------------------

The host applies a store to an owned half when it accepts the store, and it sees the half leave only when the eviction request arrives. A store to the half accepted before that must therefore be part of the half's snoop and eviction data, and it must not ask for ownership afresh. The L2 is addressed by host address, so the old line's sectors stay there until the eviction data has been read, and the new line's fill cannot overwrite them. Such a store is performed on the evicted half:

* In each cycle one unsent eviction request of a half in E or M is compared with address bits [21:6] of every store on its way to B2 (port registers, bank queues, B0 to B2 and the retry list) and of a store accepted in that cycle. It may leave in the next cycle only when none matched and no store accepted then matches. A held request is passed over until every other such request has been checked. A store to the half accepted before the request left has therefore met the entry in B2 with the request unsent.
* A store in B2 that meets a live eviction entry of its half in E or M whose request has not left is given a merge entry of its own, which matches no other entry. B3 writes its bytes and queues its drain with the store's own address in the place of the snoop B3 descriptors, which no snoop uses in that cycle, and the entry leaves the match then. The tracker entry turns M with the dirty mark, so the request leaves as DirtyEvict, and the store completes without a RdOwn.
* The drain needs one place of the L2 access queue at once. The store goes ahead only when at most five places are in use in B2, which leaves the eight places kept for snoops free, and when no data slot still has to queue L2 reads of a half with the store's address bits [21:6]. Such reads belong to an older snoop that has already been answered, and the drain enters the queue ahead of them, so it would put the store's bytes into that snoop's data. A store that finds the queue fuller, such a slot or an older retry entry goes to the retry list marked as written into the evicted half. A snoop whose address bits [21:6] equal those of a marked entry is not picked in B0 until the store has been written. In the cycle in which a store meets an eviction in B2 no snoop of the bank is picked, because the store may join the retry list at the end of that cycle.
* A snoop sampled before the store is decided in B2 ahead of it by the age order. When it leaves the half in S or I, the store finds the entry in that state and waits for the host to finish, as before. When it forwards and leaves the half in E or M, its data slot queues its L2 reads before the store's drain (see the bullet above). A snoop sampled after the store finds the store's drain queued ahead of its own L2 reads.
* A second store to the same sector takes a second entry, whose drain queues behind the first.
* A store accepted after the request left finds the entry sent and waits in the retry list for the host to finish, and then asks for ownership afresh.

An ownership request in that window is granted at once, since the host has not yet seen the half leave. A line with a store or ownership request in the queues or the port registers is still not chosen as a victim, because every such request would then take this path.

L2 ordering
-----------

Every L2 access is written as a descriptor into one access queue of 16 entries, in the order in which its cause took effect. Only the head leaves the queue, into the write or the read port register. It leaves only when its port register is free or being accepted, and a read or write of a sector waits while the other port register holds an unaccepted access to the same sector. An access is therefore presented only after every older access to its sector has been accepted, and a read and a write of one sector are never presented together. Eight places are kept for snoop B3 descriptors, and the other sources enter only when ten places are free. In one cycle the sources enter in this order: snoop B3 (drains and invalidates, or the drain of a store to an evicted half), snoop reads, fills, eviction reads and invalidates, merge drains. A merge entry leaves the match in the cycle its drain enters the queue, so a later store to the sector takes a new entry whose drain queues behind. A drain reads the merge RAM when its descriptor reaches the head, one cycle later when B3 writes that entry in the same cycle.

Drain policy
------------

A non-waiting entry is drained when it is full, when it is old (it has seen two ticks of a 256-cycle age counter), when more than 32 entries are in use, when its set has a retry pending, or when a snoop marked it draining. The drain writes the entry's bytes with its byte mask, and the sector's dirty bit stays set. A parity error forwards the bytes with ``l2_write_poison`` set and reports ``ERR_MERGE_PARITY``. The entry is freed when the L2 accepts the write.

Reset and sweep
---------------

After a core reset both banks write {tag 0, parity 1, I, I, clean} to set 0 to 255 of every way, one set per cycle. During the sweep every core port is not ready and no credit is returned. Cycle 0 is the first cycle in which the synchronized core reset is low. The sweep writes in cycles 0 to 255, ``st_ready`` and ``own_req_ready`` can first be high in cycle 257, and the first credit can be returned in cycle 257. With the two-stage synchronizer this is 259 cycles after ``rst_n`` rises at the pin.

Size and timing
---------------

The counts below come from the team synthesis at the slow corner (logic cells leave out buffers and ties, as sign-off counts them), with ``TRACKER_ENTRIES`` at 32 unless stated. The planned size is 95,000 logic cells and sign-off fails above 190,050.

=========================================================== ============ ========= ==================
Commit and change                                           Logic cells  Registers Worst estimated slack
=========================================================== ============ ========= ==================
7486866, store data in the queues and pipelines              112,235      26,496    -626 ps
51aaa91, data pool, gated register groups, windows from B1   94,673       21,382    -288 ps
42bddb1, way candidates in the merge match                   92,048       21,382    -156 ps
ef82d6c, free-entry prefix trees, phase copies               90,549       21,384    -212 ps
ef82d6c with ``TRACKER_ENTRIES`` = 24                        84,082       20,592    -202 ps
133a48f, registered eviction search for snoop heads          91,896       21,463    -197 ps
83138e0, H2D data written straight into the buffer           90,082       20,938    -180 ps
99b6828, one-hot merge hits, parallel second victim search   92,891       20,938    +24 ps
4e71851, tracker candidates told apart by the free count      91,567       20,938    +1 ps
7af1c83, tracker free count reset                            92,262       20,938    +1 ps
eba5fdd, no victim with a queued store, queue head passes    92,072       20,950    +0 ps
5c4c882, RdOwnNoData mark kept in the cycle it is taken      92,537       20,950    +1 ps
c098b7c, mends of the first port faults                      97,341       21,418    +3 ps
7b84178, passes in turn while a retry is pending              102,107      21,698    +4 ps
98c5215, marks of granted retry entries                      103,238      21,702    +32 ps
=========================================================== ============ ========= ==================

The count for 7486866 is of all cells, as it was recorded then. The estimated slack is the synthesis estimate before layout repair, and it moves by some tens of picoseconds between builds of nearly the same text. The step of 7b84178 meets the clock in the estimate and costs about 2,800 cells, because synthesis no longer gives up on paths that it can reach. The marks of 98c5215 add four registers and their address compares, and synthesis gave 1,131 more logic cells in all. Placement at the slow corner (make place, four threads) gave these results, against a worst slack of -109 ps at commit 5a27fab:

========== ============ ============ ========== ================================================
Commit     Worst slack  Total slack  Hold slack Worst path
========== ============ ============ ========== ================================================
99b6828    -16.4 ps     -92.7 ps     7.8 ps     tracker live bits to the offered free entries
4e71851    -79.7 ps     -13,082 ps   5.9 ps     tracker live bits to the offered free entries
7af1c83    -78.9 ps     -10,356 ps   6.2 ps     tracker live bits to the offered free entries
65cba51    -3.7 ps      -6.3 ps      8.8 ps     tracker free-entry search
4964dae    +10.5 ps     0 ps         8.0 ps     tracker lock to the second victim candidate
========== ============ ============ ========== ================================================

The netlists differ mostly by the synthesis draw, so the free-entry search still needs a shallower form. A trial that kept each offered entry until B2 took it, and searched only replacements, reached 90,230 cells but failed random seeds 2, 6 and 7 (wrong snoop and eviction data, and a hang), so it was not kept. A different order of tracker entries therefore uncovers faults that the bench does not reach today. No clock tree, routing or sign-off run was made on these commits.

Every commit above passed the bench in Verilator, but for the known C6 fault of the cases run. The team simulator ran the workload and random seed 1 on 99b6828 and random seed 1 and the window run on 4e71851, and all four passed. The reset runs from random start states (make bench-starts) failed on 4e71851, because the tracker's free count had no reset and its new assertion fired in the first cycle after reset, and they pass on 7af1c83, where the count is reset. Its workload run draws other numbers and gave ``bank_accept_rate`` 0.898.

From 18e308c on, the ``cases`` run passes as well. On 5c4c882 the bench list passes in Verilator with ``bank_accept_rate`` 0.909, ``snoop_rsp_cycles`` 5 and ``snoop_data_cycles`` 3, and the reset runs from random start states pass. A sweep of ``random`` seeds 1 to 200 in Verilator fails only seed 118. On 993b9af the same sweep failed seeds 14, 52, 53, 58, 64, 68, 70, 74, 79, 94 and 95 among seeds 1 to 100. The team simulator was not run on these commits.

The largest register groups are now the eight pool slots (8 x 288 bits), the merge keys (64 x 42 bits), the four data assembly slots (4 x 576 bits), the H2D data buffer and the tracker entries.

``TRACKER_ENTRIES`` stays at 32, although 24 lands nearer the planned size. In the workload run in Verilator ``bank_accept_rate`` is 0.909 with 32 entries and 0.896 to 0.907 with 24 (seeds 1 to 5, 0.898 on seed 1), which misses the 0.9 goal, because every store-class request in flight holds three entries at the port. Before ``st_ready`` kept room for a store alone (see Reservations), 24 entries gave 0.834 (51aaa91 with the parameter changed). A trial that held one entry per request and sent a request that found too few free entries in B2 to the retry list reached 0.903 with 24 entries, but random seeds 1 and 6 then failed (wrong snoop data, and a hang in which a snoop waited behind the held store queue while the retried store waited for a tracker entry), so it was not kept.

With the RdOwn hold behind a finished eviction entry (12ec3c6) and the pointer moves of blocked retry passes, synthesis gives 94,016 logic cells and 21,293 registers, against 94,106 and 21,081 at 6fbf065, and meets the clock by 4 ps in its estimate. A layout of this RTL to routing at four threads, outside a sign-off run, gave the slacks below at the slow corner. The bench list passes in Verilator but for the crowded run, with ``bank_accept_rate`` 0.907.

=================================== ====================== ============= ============
RTL                                 Global route, repaired Routed setup  Routed hold
=================================== ====================== ============= ============
6fbf065 (sign-off run)              -25.1 ps               +41.0 ps      +5.1 ps
986f7a5, hold inside the lookup     -168.1 ps              +21.4 ps      +5.3 ps
12ec3c6 with the pointer moves      +34.6 ps               +55.7 ps      +6.0 ps
2e4646c with the sticky marks       +15.0 ps               +16.1 ps      +7.6 ps
=================================== ====================== ============= ============

The first form of the hold took the finished entry from the lookup's priority chain, and every worst endpoint was then a B2 lookup register. With the sticky eviction marks of the last row, synthesis gives 93,679 logic cells, and the worst endpoints are merge key clock gates, as at 6fbf065. That change adds one gate to the mark register of each tracker entry, which is on none of the worst paths, so the loss of 40 ps against the row above comes from the synthesis and layout draw.

With the compare of the victim candidates at the store and ownership ports (15697fe), synthesis gives 94,966 logic cells and 21,293 registers, and meets the clock by 19 ps in its estimate. The input delay of those ports is 590 ps, so this compare put a path from the port in front of the B2 decision. With the store path into the evicted half on top, the placed layout missed by 323 ps on it (``st_addr`` to ``u_merge.r_store_entry``), and by 85.6 ps once the compare was dropped, on the store at the port that withdraws an owned eviction's request (``st_addr`` to the tracker's ``nodata`` registers). That store now withdraws the request after the pick. The layout of bf9e4c8 gives -22.6 ps placed, +13.2 ps after the clock tree and +17.3 ps at the final stage, with 97,642 cells in synthesis (21,433 registers) and an estimate of +14 ps. The wait of a store to an evicted half for unqueued reads of its half (70ead9e, see Known limits) compares address bits [21:6] of the four data slots with the B2 address of each bank, all registers, and gates only the store's go-ahead in B2. Synthesis then gives 97,743 logic cells (21,433 registers) and an estimate of +13 ps, with the worst path from the phase register to the full marks of the merge entries. No layout was made of it.

Known limits
------------

These cases are not handled yet, or are handled by a rule that the testbench cannot judge. The testbench finds them in the runs named.

* Random seeds 10 and 152 (135, 293 and 296 before the RdOwn hold, and 284 with it alone) report RdOwnNoData while an older partial store to the half waits, but the slice is right in each of them. The store waited for a RdOwn, a snoop sampled after its GO was held and then answered from the installed half with the store's bytes, and it left the half in S or I. The ownership request with ``own_req_nodata`` was sampled after that snoop, so it needs ownership afresh and no store waits. The reference model took such an install only when the held snoop's data beat arrived, which here is after the RdOwnNoData, so it still counted the store as waiting. Its check follows the rule Snoop against grant since 18ad170, and these seeds pass. Random seed 74 on 993b9af failed the same way.
* Stores accepted after a held snoop may or may not be in its data (*Sector agent interface*, Snoop against grant), and the slice leaves out those that have not reached B2 when the snoop is answered. Until 663be6a the reference model decided this from the data and took the newest image that fit. Crowded seed 9 (at 0, 15, 30 and 60% SnpInv, RdOwn for 355bc040 with no store waiting at cycle 1431) has a later store that writes the byte it already holds, so the model counted it as taken. Crowded 0% seed 15 and 15% seed 13 on 11a3224, and 60% seed 5 on bf9e4c8, have an eviction request that leaves after the held snoop is answered but before its data beat, and the model then took the install with every later store. In 60% seed 5, snoop UQID 108 (SnpData of 354bc040) was sampled at cycle 5752, after the GO at 5736, and answered at 5811 without the full-sector store accepted at 5794. The CleanEvict left at 5841 and the snoop's data beat, with the fill bytes only, at 5865, so the RdOwn that the store asked for at 5970 was reported as having no store waiting. In each case the slice's answer follows the rule. The model now settles the later stores by store identity, and these runs pass.
* The eviction hold compares address bits [21:6] only, so a store to another line with the same bits holds an eviction as well. Only the eviction's delay is affected. The path of Stores to an evicted half added about 2,800 logic cells (97,786 against 94,966) and took the synthesis estimate from +19 ps to +2 ps.

Until 15697fe a store accepted two or more cycles after B2 had chosen its line as a victim, and before the eviction request left, met the eviction and asked for ownership afresh, while the host had applied it to the owned half. A snoop sampled in between was answered without its bytes, and the model found no store waiting for the later RdOwn. Every failing crowded run of the regression on 15697fe was traced to that window (15 of 64). Three wider ``st_ready`` holds had been tried and not kept, because they cost ``bank_accept_rate`` and moved the failures to other seeds. The path of Stores to an evicted half closes the window. On the way, the sweep showed two faults that the window had hidden, and both are fixed in the same change: a store that hit the tags of a half in I could pass an older store to the same sector waiting in the retry list (crowded 0% seed 12, the later bytes overwritten by the earlier), and an ownership request at the retry head waited for an eviction that a marked store behind it held back (random seed 248, a hang).

On bf9e4c8 random seed 367 failed with snoop data that held the bytes of a later store. B2 chose the line of 5e13c440 as a victim at cycle 13165 with the half in M. SnpCur UQID 329 of the half was sampled at 13169, a full-sector store at 13171, and the snoop was decided in B2 at 13173 and forwarded from the unsent DirtyEvict. The store met that eviction in B2 at 13175 and queued its drain in B3 at 13176. The snoop's data slot had its reads ready from 13175, but the queue took another snoop's B3 invalidates in that cycle and the drain in the next, so the reads entered behind the drain at 13177 and the L2 returned the store's bytes to the snoop. The store came six cycles after the choice, so the path of Stores to an evicted half had this fault from 11a3224 on, and the dropped port compare only moved the timing that exposed it. Since 70ead9e the store waits in the retry list while a data slot has unqueued reads of its half. With it and the reference model of 663be6a the regression sweep passes 464 of 464 runs, and the bench list passes.

Decisions
---------

We made these choices where the architecture left room:

* Evictions have no pipeline pass. The victim's old tag, states and dirty bits are handed to the tracker from B2, and B3 writes the new tag with both halves in I.
* The bypass register is the B3 write register.
* A snoop with a live ownership entry records the entry's CQID, and whether its GO had arrived, when it leaves the port register.
* The L2 access queue issues from its head only. A read and a write can be presented together, but a blocked head holds every access behind it.
* Fill data waits for the GO before it is written to the L2, and for any snoop to its half in B1 or B2.
* Snoop responses leave from the B2 decision, one cycle ahead of B3.
* RdOwnNoData is used only when no partial store can be waiting (see Store decision in B2).
* Four data assembly slots serve snoop data and eviction data. The L2 read tag is {slot, sector}.
