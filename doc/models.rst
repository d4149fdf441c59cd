Protocol models
===============

The slice keeps the coherence of host lines while it merges stores, answers snoops and requests ownership, and its bank pipeline reads the host state in B1 and writes it two cycles later. We checked both layers with explicit-state models in Murphi before the RTL, at the smallest sizes at which requests collide. The models are in ``model/``:

=====================  ======================================================================================
File                   Content
=====================  ======================================================================================
``messages.m``         the slice, one host with a peer cache, and the L2, exchanging the messages of the port contract
``pipeline.m``         the two banks clock by clock: phase register, B0 to B3, tag words, bypass, merge match, stall, retry list, reservations, tracker with eviction phases, and the L2 sector valid state, and with ``RETRY_CASE`` the retry configuration of one bank
``model.mk``           ``make model`` runs both models and the retry configuration, ``make model-plan`` the plan's behaviour for each finding, ``make model-frozen`` the frozen RTL's rule for each ordering fault
=====================  ======================================================================================

The checker is ``rumur`` (the Debian package). Its C output is compiled with ``-O2 -mcx16`` and run on 2 threads (4 for the retry configuration) under a 16 GB memory limit and a 300 s time limit. A run that ends any other way than with "No error found" fails the make rule. We saw this once with a 5 s limit (``make model MODEL_SECONDS=5``), where the message model stopped at the time-out and make failed. Idle fields (free tracker entries, free merge entries, empty queue slots, requests without a tag word yet) are undefined, so states differ only in what is live. ``make model`` runs outside CI.

Message model
-------------

The model holds the slice with one device line, a host that keeps a directory of the slice and serves one peer cache, and an L2 that applies accepted accesses at once. The peer can read, take ownership, write and drop its copy, so the host sends SnpData, SnpInv and SnpCur as it needs them. Every message of the contract is in the model: the three snoops, GO with E or M, GO_WritePull, GO_WritePull_Drop, H2D fill data, RdOwn, RdOwnNoData, CleanEvict, DirtyEvict, the seven snoop responses, snoop and eviction data with ``bogus``, L2 writes, invalidates, reads and returns. A message that its receiver's state does not expect stops the run with an error.

The slice side has the host state of the half, merge entries in age order with their waiting and draining marks, tracker entries for ownership and eviction, the snoop data slot, the own_req source and the window commit. The L2 access queue holds what the slice has presented and the L2 has not accepted.

A ghost copy holds the coherent value of every byte. A store to an owned half writes it when it is accepted, a peer write when the peer writes, and a store that waited for ownership when its half is installed. After RdOwnNoData the bytes are unknown until they are written. The model checks:

* single owner: the slice holds E or M only while the host sees it as owner and the peer holds nothing, and the peer holds M only while the slice holds neither;
* snoop data: every known byte equals the ghost value when the snoop was taken;
* eviction data, fill data and the memory at rest equal the ghost value;
* the L2 at rest: a half that the slice holds, with no merge entry, tracker entry or L2 access pending, has the ghost value in the L2;
* order: the L2 accepts an access to a sector only when no older access to it waits, and a sector's merge entries drain oldest first;
* deadlock: from every state the system can return to idle (the ``liveness`` property of the checker).

Pipeline model
--------------

The pipeline model fires one rule per ``clk`` cycle. Between two cycles the environment may present a store or a snoop at the port registers, drain a merge entry, deliver a GO, finish a fill or complete an eviction. Each bank has one set and one way, so the way RAM of the bank is one macro, and two tags compete for it. The tables are the way RAM with its registered read data, the bypass register, the merge keys, and the tracker. A bank request sits in B0 or B1 (the early slot) and B2 or B3 (the late slot), according to the phase register. B0 picks an install first, then the older of the snoop head and the store head, with the age count of the specification. A snoop head that is older than the store head but waits for the install of its half holds the store queue as well, as the RTL does. A snoop whose registered merge hit names entries reads them in B3 and stalls the next cycle, with both banks and the phase frozen. The B3 write issues in the first cycle of B3 only.

A ghost copy of each bank's tag word is updated by every B2 decision. The model checks:

* ownership: B1 and B2 see the ghost tag word through the RAM or the bypass, so no tag write is lost or read stale, and an evicted line is never still held;
* order: when a snoop decides in B2, no store accepted before it to its line is still queued, in B0, or replayed after having found its line owned;
* no way RAM is read and written in one cycle;
* every merge and tracker allocation finds a free entry, which checks the ``st_ready`` reservation;
* an install waits at most 3 cycles for B0, so stores never hold it;
* a waiting merge entry always has a live RdOwn;
* snoop answer without an accepted store's bytes: no snoop is decided while a store that the host applied before it waits in the retry list or the store queue;
* snoop answer from a grant without a waiting store's bytes: no snoop is answered from an owned half while a store to that half, accepted before the snoop, waits in the retry list. Apart from a store that found the half owned, which the order check covers, such a store waits for the grant of the half;
* snoop data without later stores: a store accepted after a snoop to its half is not merged into the owned half or written into the evicted half before that snoop is decided;
* order within a half: a store completes only when no older store to its half waits in the retry list or the store queue;
* snoop or eviction data from an invalidated L2 sector: the L2 sectors of a half hold data while the half is held, while its fill waits for the install, and until the host has finished its eviction.

An eviction entry is requested until its request leaves, sent until the host finishes it, and finished until it invalidates the half's L2 sectors and is freed. Its request leaves only while no snoop of its bank is undecided. A snoop decided while the request is unsent downgrades the entry, and SnpInv cancels it. The host applies a store when it is accepted if it sees the half owned then: in E or M, or under an eviction of an owned half whose request has not left, and with no earlier snoop to the half still undecided. B2 takes no victim whose line a store in the port register, the store queue or B0 writes, and an eviction entry does not lock the way. A fill is accepted by the L2 only while no snoop to its half is in B0 to B3, and a SnpInv that leaves a half in I invalidates it.

Retry configuration
-------------------

``RETRY_CASE`` turns the pipeline model into a configuration for the store passes under a retry, at the smallest size at which the hangs of the old pass rule occur. Only bank 0 takes requests, and bank 1 stays empty, so the phases still alternate. The way holds one of two lines with two halves each, and line 0 starts with both halves in E. Stores and snoops name both halves of line 0 and half 0 of line 1. Each half has its own host state, ownership entry and eviction entry. The store queue holds two stores, the retry list two, and two snoops can be in flight.

While a retry is pending, the bank passes requests in turn. The candidates are the retry head, the second retry entry when it writes another half than the head, and one queued store. After every pass the next one goes to the next available candidate. The queued store is chosen round robin among the queued stores that are older than the snoop head, write no half of a retry entry and have no older queued store to their half. A pass is picked only when no store-class request of the bank is in B1 to B3. The request stays in its list or queue during the pass and is removed when the pass completes. A failed pass leaves it in place. A pass that finds the way held by a line with a queued store marks the bank, and the next pass takes that victim all the same, because with one way every way has then been offered.

The snoop head waits, while a retry is pending, for older queued stores to its half and for older retry entries that will be written into its evicted half or that hold the grant mark. An entry gets the mark when B0 picks an install of its half, and so does a request that joins the list in that cycle. A failed pass clears it, unless B0 picks an install of the half in the same cycle. The model has no refused grants, so every install counts. An older store to a half with an eviction other than an owned unsent one does not hold it. Without a retry the snoop head waits for every older queued store. In the cycle in which a store in B2 meets an eviction entry of its half, no snoop is picked.

A store that meets the unsent eviction of an owned half is written into the evicted half. A younger request in flight behind a retry joins the list instead, marked to be written when its pass comes. ``st_ready`` is low only in the cycle after a live victim choice. The eviction request of an owned half waits while a store to the half is between the port and B2 or in the retry list. Every eviction request waits for the snoops of the bank sampled before the entry and for every snoop to its half. Once the request has left, the host holds the pull while a snoop to the half is undecided.

The configuration adds one check:

* request waits forever: when no event of the environment can fire, the clock alone decides what follows. The check fails when 16 clocks pass in that state with a store or snoop in flight and no decision in B2 other than a failed pass. A round of three passes takes 12 clocks.

Each new check was seen to fail once on a planted fault. Request waits forever fails with ``FROZEN_HEAD_PASS``, and snoop answer from a grant without a waiting store's bytes with ``FROZEN_GRANT_PASS``. Order within a half fails in the retry configuration when the second retry entry may pass a head to its own half. Snoop data without later stores fails in the two-bank configuration when B0 takes a younger store head past a snoop that waits for its install. With queued stores allowed to pass an older queued store to their half, the retry configuration passed 3.6 million states in 300 s on 2 threads without an error, so that part of the rule is not shown to matter at this size.

The new pass rule holds in this configuration (see Sizes and results). It depends on the forced victim. Without it the model stopped on request waits forever after 22 cycles. The retry head, a store to half 0 of line B, found line A held by a queued store to A that was younger than the snoop head, so that store was no candidate. The older queued store to half 0 of B writes the half of the retry head and was no candidate either, and SnpData to half 0 of B waited for it. The RTL takes the victim after eight blocked passes, and that rule must stay with the new pass rule.

Sizes and results
-----------------

=====================  ==============================================  ==============  ========
Model                  Size                                            States          Time
=====================  ==============================================  ==============  ========
``messages.m``         1 half of 1 sector of 1 byte, 2 merge entries,  327,026         9 s
                       1 tracker entry, 2 deep host channels, 3 L2
                       accesses
``pipeline.m``         2 banks, 1 set, 1 way, 2 tags (1 named in       3,067,513       111 s
                       bank 1), 1 sector, 3 merge entries, 4
                       tracker entries, store queue 1, retry list 2,
                       one snoop in flight
``pipeline.m`` with    1 busy bank, 1 set, 1 way, 2 tags of 2          4,380,643       223 s
``RETRY_CASE``         halves (half 0 only named in line 1), 1
                       sector, 3 merge entries, 6 tracker entries,
                       store queue 2, retry list 2, 2 snoops in
                       flight, 3 stores and 2 SnpData per run
=====================  ==============================================  ==============  ========

Every run ends with "No error found". The figures are from ``make model`` with 2 threads, and with 3 threads for the retry configuration (``MODEL_RETRY_THREADS=3``, where the default is 4). The retry configuration passed 3.6 million states in 300 s on 2 threads without finishing, and its 223 s leave little room under the time limit. With both tags in bank 1 and without the eviction phases, the two-bank configuration took 18,091,227 states and 442 s with 2 threads. With the eviction phases and both tags in bank 1 it passed 31 million states in 890 s without finishing, so bank 1 names one line only. Times are the checker's own figure for the run, without generating and compiling the C.

What the models leave out
-------------------------

We cut both models until each finished within five minutes. These cuts leave cases unchecked:

* The message model has one host line. With two halves and two tracker entries it passed 33 million states without finishing in five minutes. Split ownership of the two halves, an eviction of both halves at once, and two tracker entries competing are therefore not checked. A partial search with two halves, two tracker entries and one merge entry reached about 38 million states in five minutes without an error, which is no proof.
* Sectors carry one byte, so the laying of buffered bytes over L2 bytes under partial masks is checked only by the testbench. With two bytes the model did not finish.
* The pipeline model has one sector, so the sector bit of the snoop match is masked over nothing. With two sectors it passed 22 million states without finishing.
* The pipeline model has no liveness property. Its proof ran at about 550 states a second after the search in the two-bank configuration, and in the retry configuration with 2 stores per run it took most of the 82 s for 398,231 states. The two-bank configuration therefore has no progress check beyond the reservation, install and lock checks above and the message model's liveness.
* The progress check of the retry configuration judges only states in which no event of the environment can fire. A hang in which an event keeps firing without effect is not found, and neither is one in which a pass completes now and then while a snoop still waits.
* In the two-bank configuration only one snoop is in flight, and bank 1 starts with its line in I. Stores and snoops to bank 1 name one line, so bank 1 never evicts, and evictions are checked in bank 0 only.
* The pipeline model has no ownership requests, so RdOwnNoData is not in it.
* In the two-bank configuration the store queue holds one store, the queue head takes no pass of its own while the retry list is not empty, and no forced victim is taken. ``st_ready`` is low there while an eviction of an owned half has not sent its request, so no store is written into an evicted half.
* In the two-bank configuration an eviction request leaves only while no snoop of its bank is undecided, where the RTL waits only for the snoops sampled before the entry and those to its half. In both configurations the entry is freed only after the host has finished the eviction, where the RTL can free it once the pulled data is read.
* The retry configuration allows 3 stores and 2 snoops per run, all SnpData, from one start state, and names half 0 only of line 1. With 4 stores it passed 4 million states without finishing in five minutes. Form B of the old rule's hang (see Ordering faults of the frozen RTL) needs four stores and is not reached, and SnpInv under a retry is checked only in the two-bank configuration.
* In the retry configuration the host always holds the pull while a snoop to the half is undecided. Pulls ahead of a snoop are checked in the two-bank configuration.
* The bank has one way, so a pass takes the forced victim after one blocked pass, where the RTL counts eight. The round-robin pointers start afresh when the retry list empties.
* A store that meets the unsent eviction of an owned half is written into it without the checks of the L2 access queue and the data slots, which the model does not hold.
* A merge entry named by a snoop's registered hit is not drained before the snoop reads it. The race between a drain and a snoop's L2 read is in the message model.
* The grant mark of the retry configuration is set and holds snoops, but no marked entry fails a pass and no request joins the list in the cycle in which its install is picked. With the mark left off a joining request, kept over a failed pass or cleared by every failed pass, the configuration took the same 4,380,643 states without an error. A failed pass of a marked entry needs its half to be evicted again after the install, which takes a fourth store. With 4 stores the configuration passed 17.4 million states in 900 s on 3 threads without an error and without finishing. The two-bank configuration has no grant mark, and the check of snoop answers from a grant holds there with its one snoop in flight.
* A snoop whose half has its GO waits in the pipeline model until the install has passed B3, where the RTL releases it once the install is issued. The model's hold is therefore longer, and in the trace of the ``grant_retry`` case a snoop to another half fills the B0 slot after the install.
* Neither model has resets, CQID generations, credits beyond the channel depths, poison, parity, window misses, refused grants (GO with state I), the tag sweep or GPU reads of the L2.

Decisions
---------

We had to decide these points to write the models:

* The host never delivers a snoop to a half ahead of a GO it sent earlier for that half. The model holds a snoop while an older GO for its half is still in the H2D response channel.
* The host keeps snoop data that arrives before its response until the response comes.
* A half granted M is dirty, so a later snoop forwards its data. The contract leaves this outcome free.
* The host grants only E to RdOwnNoData. With M the half would be dirty without data, and a snoop would forward an invalidated sector.
* A merge entry leaves the match when its drain is presented to the L2, not when the L2 accepts it.
* The fill is written to the L2 only after the GO, and the eviction of a half ends with an invalidate of its L2 sector, as the bank pipeline document states.
* In the pipeline model, eviction needs no pass of its own, B0 picks from the lists as they stood at the clock edge, and a replayed retry head that fails again goes back to the head of the list.
* In the retry configuration a pass that meets the unsent eviction of an owned half is written into the evicted half even though an older retry entry exists, because the pass rule already keeps every older store to the half out of the way.
* The reservation allows two tracker entries per store in flight (one RdOwn and one eviction, for one way with one half), in place of the specification's three plus three.

Findings
--------

For each case we first let the model follow the plan, then the fix that the contract and the bank pipeline document give. The plan's behaviour sits behind a switch (``PLAN_C1`` and so on) that is false in the committed models, and ``make model-plan`` runs each switch alone and fails unless the checker reports the counterexample. With 4 threads the search order varies, so a case can stop at another of the checks it breaks. Each trace below is cut to the steps that matter, written as a testbench case. The counterexample is what the plan gives, and the expected result is what the fixed model holds.

================  ========  =========================================================  ==============================================================
Case              Model     Check that fails with the plan                             Fix in the model
================  ========  =========================================================  ==============================================================
C1                messages  single owner, or peer reads stale memory                   a snoop behind a GO waits for the install
C2                messages  L2 at rest (a waiting store is lost)                       waiting entries never match a snoop
C3                messages  memory at rest (the peer reads stale memory)               a snoop of an evicting half answers from the evicted state
C4                messages  snoop data (a store is missing)                            an L2 access waits for every older access to its sector
C5                messages  liveness                                                   a commit closes the ports and lets accepted requests allocate
C6                pipeline  order (snoop overtakes a replayed store)                   a younger store that hits completes in its first pass
Review 7          pipeline  B1 sees a stale tag word                                   the stall is the cycle after B3, which writes in its first cycle
Review 10         pipeline  order (snoop ahead of an older queued store)               B0 takes the older head by the age count
================  ========  =========================================================  ==============================================================

C1, snoop between GO and install:

#. Half H is in I. Store S to H, so RdOwn goes out.
#. The host sends GO with state E and the fill beat. Hold ``l2_write_ready`` low so the fill is not accepted.
#. The host sends SnpData to H after the GO.
#. Release ``l2_write_ready``.

The plan answers RspIHitI from the old state, then installs H. The host sees the slice in I while the slice holds M. The expected answer is RspSFwdM after the install, with the fill bytes and the bytes of S.

C2, waiting entries under an invalidating snoop:

#. Half H is in S (granted E, then SnpData).
#. Store S to H. It waits and RdOwn goes out.
#. Before the GO, the host sends SnpInv to H. The answer is RspIHitSE.
#. The host sends GO with state E and the fill beat.

The plan drops the entry of S with the snoop, and the half is installed in E with the fill alone. The expected result is H in M with the bytes of S over the fill in the L2.

C3, snoop of a half under eviction:

#. Half H is in M with a drained store, so its L2 sector is newer than the host's copy.
#. H's line becomes the victim of a request to another line of the set, and DirtyEvict goes out.
#. Before the host answers, it sends SnpData to H.
#. The host sends GO_WritePull.

The plan answers RspIHitI, and the host gives the peer its stale memory. The expected answer is RspSFwdM with the store's bytes, and the eviction data later has ``d2h_data_bogus`` set.

C4, L2 read overtaking a drain:

#. Half H is in M. A full-sector store to H is accepted.
#. Hold ``l2_write_ready`` low, and let the entry's drain be presented.
#. The host sends SnpData to H. Keep ``l2_read_ready`` high.

With read and write channels accepted independently, the snoop's L2 read is taken before the drain and the data misses the store. The expected result is no read of the sector until the drain is accepted, and snoop data with the store's bytes.

C5, commit against a store miss:

#. Half H is in I, in window W. A store or ``own_req`` to H is accepted.
#. Before its tracker entry is allocated, a commit that changes W is accepted.

With the plan, the commit holds the tracker allocation, waits for the waiting request, and neither ever finishes. The expected result is the RdOwn sent, the grant and install completed, and then the commit done, within a bound.

C6, snoop overtaking a replayed older store:

#. Bank 0 holds line A in E in its only way of the set (at full size, every way of the set is locked by merge entries with ``l2_write_ready`` held low).
#. Store X to A merges, and its entry locks the way.
#. Store B to another line of the set finds no victim and goes to the retry list.
#. Store Y to A, two cycles after B, is in flight when B goes to the list.
#. SnpData to A, two cycles after Y.

The plan replays Y behind B, and the snoop decides before Y. The expected snoop data holds the bytes of X and Y.

Review finding 7, stall on the snoop's own write:

#. Line A is in M. A partial store to A merges.
#. SnpData to A hits the entry and stalls.
#. Another store to A follows three cycles after the snoop.

With the stall in the snoop's B3, the S write is lost and the store reads M from the way once the bypass has cleared. The expected result is the store waiting for ownership and a RdOwn.

Review finding 10, store and snoop in one cycle:

#. Line A is in M in bank 1.
#. A store to A and SnpData to A are sampled in the same cycle.

If B0 takes the snoop first, the snoop decides before the store. The expected snoop data holds the store's bytes.

Points for the contract and the bank pipeline document
------------------------------------------------------

The models found nothing wrong in the fixes as written. These points are unclear and were settled only inside the models:

* The contract states that a snoop never passes an earlier GO, from the slice's side. It does not require the host to present a snoop to a half no earlier than a GO it sent before it. Without that, C1 returns whatever the order of arrival is.
* A half granted M by GO to RdOwnNoData, with no store yet, has no data in the L2. A snoop that answers it as dirty forwards an invalidated sector. The contract should answer it as clean or not allow M.
* A clean half from RdOwnNoData that is evicted before it is written sends eviction data from an invalidated sector if the host pulls it.
* The contract does not say whether snoop data may reach the host before its response. The two travel on separate channels.
* The bank pipeline document should say that B0 picks from the retry list as it stood at the clock edge. A store picked in the cycle in which an older store goes to the list is the younger request in flight that the C6 fix needs.

Ordering faults of the frozen RTL
---------------------------------

The testbench found four ordering faults and one hang on the frozen RTL (Bank pipeline, section Known limits). The ``grant_retry`` run found a fifth fault, in the rule for Snoop against grant (*Sector agent interface*, section Ordering rules), which let a snoop pass the retry entries that waited for the grant of its half. Each rule of the frozen RTL that we could model sits behind a switch (``FROZEN_VICTIM_HOLD`` and so on) that is false in the committed model, and ``make model-frozen`` runs each switch alone and fails unless the checker stops on the invariant named below. The committed model holds the rule that closes the window.

=====================  ===============================================  =========================  ==========  ====================================================
Testbench run          Switch                                           Invariant that fails       Trace       Rule in the committed model
=====================  ===============================================  =========================  ==========  ====================================================
random seed 120        ``FROZEN_VICTIM_HOLD``                           snoop answer without an    13 cycles   ``st_ready`` low while an eviction of an owned half
                                                                        accepted store's bytes                 has not sent its request
random seed 129        ``FROZEN_FINISHED_EVICTION``                     snoop or eviction data     11 cycles   a store waits in the retry list until the eviction
                                                                        from an invalidated L2                 entry of its half is freed
                                                                        sector
crowded run            ``FROZEN_FORCED_VICTIM``, retry configuration    snoop answer without an    19 cycles   a victim that a queued store writes is taken only
                                                                        accepted store's bytes                 after a pass has offered every way, and the store
                                                                                                               is then written into the evicted half
``retry_line`` run     ``FROZEN_HEAD_PASS``, retry configuration        request waits forever      31 cycles   passes in turn over the retry head, the second
                                                                                                               retry entry and one queued store
``grant_retry`` run    ``FROZEN_GRANT_PASS``, retry configuration       snoop answer from a grant  21 cycles   a retry entry whose half is installed owned holds
                                                                        without a waiting store's              younger snoops to the half until its next pass
                                                                        bytes
random seed 135        none                                             not modelled               none        none
=====================  ===============================================  =========================  ==========  ====================================================

In ``make model-frozen`` the two-bank runs took 205,233 states (5 s) and 236,355 states (6 s) with 2 threads, and the retry configuration 1,435,148 states (65 s), 2,450,038 states (111 s) and 1,672,794 states (76 s) with 3 threads. ``make model-frozen`` was seen to fail when told to expect the other invariant for ``FROZEN_VICTIM_HOLD``. The search order varies with the threads, so the trace lengths differ between runs.

Random seed 120, a store accepted after its line was chosen as a victim:

#. Line A is in E in bank 0.
#. A store to line B of the same set misses and chooses A as its victim, and the eviction entry of A waits to send its request.
#. Two cycles later, a store to A is accepted. The host applies it, because A is still owned for the host.
#. The store to A meets the eviction in B2 and goes to the retry list.
#. SnpData to A is sampled after the store and answered from the eviction entry.

The snoop data misses the store. With ``st_ready`` low until the request of an eviction of an owned half has left, the store waits at the port and is accepted only when the half is under eviction for the host, and the model holds. The RTL rule of the same form was in the work tree while this note was written and is not yet in a commit.

Random seed 129, an invalidate after a new fill:

#. Line A is owned in bank 0. A store to line B of the same set evicts it, and the eviction entry of A waits to send its request.
#. SnpInv to A is answered from the entry and cancels the request. The entry now counts as finished for the host but is not yet freed. The same state follows when the host finishes the eviction.
#. B is granted and installed, and its entry drains.
#. A store to A no longer sees the finished entry, so it evicts B, takes the way and sends RdOwn for A.
#. The GO and the fill of A arrive and the fill is accepted by the L2.
#. The old eviction entry of A is freed and invalidates A's L2 sectors.

A later snoop or eviction of A reads an invalidated sector. With the store held in the retry list until the entry is freed, the invalidate comes before the new RdOwn, and the model holds. The RTL has no such rule yet.

Crowded run, a forced victim with a store queued to it:

#. Line A is in E in both halves of bank 0. A store to line B misses and finds A held by a store to half 1 of A in the port register, so it goes to the retry list.
#. A second store to B is queued, then the store to half 1 of A, which the host applies.
#. The retry head passes with the queue head writing its own line, so it takes A as its victim all the same. The store to half 1 then meets the eviction of its half in B2 and goes to the retry list.
#. SnpData to half 1 of A is sampled.

The snoop is answered from the eviction entry without the store. In the committed rule the victim is taken only after a pass has found the way held (eight passes in the RTL, one with the model's single way), and the store is written into the evicted half. The switch also turns off the path of Stores to an evicted half and brings back the wide ``st_ready`` hold, as in the two-bank configuration, so that only the forced victim opens the window.

``retry_line`` run, the hang of the old pass rule (form P7, where other runs stopped after 30 and 32 cycles):

#. Line A is in E in both halves of bank 0. A store to half 0 of line B misses, takes A as its victim and asks for ownership of B. Both halves of A get an eviction entry.
#. The eviction request of half 0 leaves, and the host holds its pull. A store to half 0 of A meets that eviction and goes to the retry list.
#. The eviction of half 1 leaves and the host finishes it. A store to half 1 of A is accepted, and then SnpData to half 1.
#. SnpData to half 0 of A follows.

With the old rule the queue head writes the line of the retry head and takes no pass. The snoop to half 1 waits for it, the snoop to half 0 waits behind that snoop, and the host holds the pull of half 0 until that snoop is answered. The retry head fails on the live eviction in every pass. With the new rule the store to half 1 takes a pass of its own, evicts B once its entries have drained, and both snoops are decided. Two other forms of the hang are blocked in the same way. In form B the queue head writes the retry head's half and a store to another owned line waits behind it, with a snoop to that line. In form C the second retry entry is to be written into its evicted half, with a snoop to that half. In the run of the table the checker stopped on form C instead, after 31 cycles, with the store to half 0 of A as retry head, a store to half 1 marked for its unsent owned eviction behind it, and the snoops to half 1 and half 0 in that order. Form B needs four stores, so it is outside the searched space.

The ``grant_retry`` case, a snoop to an installed half ahead of a retried store:

#. Line A is in E in both halves of bank 0. A store to half 0 of A merges, and its entry locks the way.
#. Stores S1 and S2 to half 0 of line B miss. S1 finds the way locked and goes to the retry list, and S2 joins the list behind it because it writes the same half.
#. The entry of A drains. The pass of S1 evicts A, allocates the RdOwn of B and leaves the list with a waiting entry.
#. SnpData to half 1 of A and the GO of B arrive, then SnpData to B. The L2 accepts the fill.
#. B0 picks the install, then the snoop to A in the next slot and the snoop to B in the slot after, so S2 gets no pass in between.

With the frozen rule the snoop to B is answered from M with the fill and the bytes of S1, but without those of S2, which then finds the half in S and asks for ownership afresh. In the committed rule S2 gets the grant mark when the install is picked, the snoop to B waits for its pass, and S2 is merged into the owned half first. The tag bank's ``retry_granted`` is the RTL form of the mark.

Random seed 135, RdOwnNoData while an older partial store waits, is not in the model, because the pipeline model has no ownership requests. We did not find the cause in the RTL: a request with ``own_req_nodata`` leaves only while no store-class request of its bank is in the ports, the queue, the retry list or B1 to B3, and a store that joins the entry clears the mark.

