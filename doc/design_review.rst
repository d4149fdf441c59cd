Design review
=============

The plan of the slice was reviewed before any design work, with the requirements and the plan as the only inputs. Each finding below came with a case that fails step by step, and the plan was fixed for each. A second review of the fixed plan found six more cases (C1 to C6), whose fixes are now rules of the port contract.

The last column names the test or run that covers a finding. Testbench runs are named as in the test plan (*Sector agent test plan*, section Runs). Their open items, failing seeds among them, are listed in ``signoff/pending`` and summed up under Open points below. The message and pipeline models are those of *Protocol models*, whose section Sizes and results gives the run in which both passed, and whose section Findings gives the counterexample of the plan's behaviour for each case it names. A cover marked "planned" does not exist yet.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Sixty-four stores to 32 halves in S take every merge entry and every tracker entry. Store 65 misses, stalls both banks, and the GOs can no longer install through the frozen B0, so nothing is ever freed and snoops queue forever.
     - high
     - Stores never stall the banks. A store is accepted only while merge entries (at most 48 waiting) and tracker entries are free for it. Installs, evictions and snoops are never held by stores. A store without a victim way waits in a retry slot and is replayed in order.
     - testbench runs ``review`` (65 stores, GOs 200 cycles late, one snoop) and ``random``, and the pipeline model's reservation and install checks. The pipeline model has no deadlock check, because its liveness proof did not finish.
   * - 2
     - A RdOwn is out with CQID 0x000 and a snoop is queued. ``rst_n`` alone clears the tracker, a new request reuses CQID 0x000 and the old GO and data complete it. The snoop is never answered and its credit is lost.
     - high
     - ``rst_n`` is also the reset of the host channels. The link controller resets its side with it, both sides restart their credits and the generations restart at zero.
     - testbench run ``reset``
   * - 3
     - After reset the way RAMs hold arbitrary words. The first victim choice reads a random E or M state and evicts an address that was never granted, and response valids become unknown in four-state simulation. A sweep of zeros would fail the odd tag parity.
     - high
     - After each core reset both banks write {tag 0, parity 1, I, I, clean} to all 256 sets. No port is ready and no credit is returned until the sweep ends.
     - testbench run ``reset`` in four-state simulation from random start states
   * - 4
     - GO-E arrives at cycle 100 and the data at 130. ``own_rsp`` at 102 lets the L2 readers in, a full-sector store at 105 drains at 108, and the fill overwrites it at 130.
     - high
     - The half is installed and ``own_rsp`` answered only after the GO and the data have both arrived and both fill sectors have been accepted by the L2.
     - testbench run ``review``
   * - 5
     - Store S1 is in a live entry. SnpData forwards the merged beat and leaves the half in S, and store S2 to the same sector then matches the entry. Every reading either drains unowned bytes, duplicates a key or loses S1.
     - high
     - Every entry that a snoop hits leaves the match in the snoop's B3. If the half keeps a valid state the entry drains ahead of later accesses, and if the half goes to I the entry is dropped and the half's L2 sectors are invalidated.
     - testbench runs ``review`` and ``random``
   * - 6
     - Stores to sectors 0 and 1 of one half in S, two cycles apart, each get a waiting entry and each start a RdOwn. The second fill lands after both entries have drained and overwrites both stores.
     - high
     - The tracker holds one entry per host line, and a later store or ``own_req`` to the half joins it.
     - testbench runs ``review`` and ``random``
   * - 7
     - A snoop's merge hit in B2 at cycle 10 stalls cycle 11, which is the snoop's own B3 tag write (M to I). Gating the write loses it, delaying it collides with the bank's next read, and a same-set request read at cycle 10 misses the update.
     - high
     - The phase register freezes with the stall, all four stages freeze together, and a B3 write is issued once in its first cycle. Each bank keeps its last tag write in a bypass register until the request behind it has left B1.
     - pipeline model (counterexample with the plan's stall, and its check that no way RAM is read and written in one cycle), and testbench run ``review`` at the ports
   * - 8
     - Entry 5 drains with mask 0xFFFF0000 and is reused by a store with enables 0x0000FFFF. The masked write of ones leaves 0xFFFFFFFF, and the drain writes the old sector's bytes 16 to 31 into the new one with matching stale parity.
     - high
     - Allocation writes the whole mask word, and a merge writes ones under its enables. A full flag per entry is kept in flops. A snoop's L2 read issues after the entry's mask has been read.
     - testbench run ``review``
   * - 9
     - A single L2 request channel carried reads, writes and invalidates, so fills, snoop data and drains had one sector per cycle between them, well under the stated host rate, and a burst figure could not show it.
     - medium
     - Separate ``l2_write_``, ``l2_read_`` and ``l2_return_`` channels and four-beat host buffers. The channel rate (54.4 GB/s) holds over bursts of four or more beats, and the sustained rate is reported against a stated bound of 27.2 GB/s per direction. Open: the bank pipeline presents every L2 access from one queue, so both directions together share that bound (see the specification, section Latency and throughput).
     - testbench runs ``workload`` (``link_beat_rate``, ``h2d_gbps``, ``d2h_gbps``) and ``random``
   * - 10
     - A store captured at cycle 0 and a partial snoop to the same sector at cycle 1 both reach B0 at cycle 2. If the snoop is picked it returns without the store's bytes, and a window-check stage on the store path makes this happen in both phases.
     - medium
     - Stores and snoops have the same number of stages from their port registers to B0, and B0 takes the older head by the bank's store count. The store's window lookup runs beside the tag compare.
     - pipeline model (counterexample with the snoop picked first), and testbench runs ``review`` and ``random``
   * - 11
     - A commit waits on window 3, and a shadow write to window 7 clears the validated flag. Either the commit never fires while stores stay held, or window 7 goes active unvalidated and undrained, or the write is lost when the copies are swapped.
     - medium
     - A commit latches the validated flag and the affected set when it is accepted. Shadow writes and validate commands end with PSLVERR while it is pending. Status shows pending, done and aborted.
     - testbench run ``window``
   * - 12
     - A poisoned fill is written to the L2 and later read as good, and a merge-byte parity error on a snoop read sends the beat with no error mark.
     - medium
     - Poison on ``d2h_data_`` and ``l2_write_``, ``own_rsp_error`` for a poisoned fill, data forwarded with poison set, and each event logged.
     - testbench runs ``errors`` and ``parity``
   * - 13
     - With no layer between the M1 and M2 rails and the M8 and M9 mesh, each M9 stripe's via stack puts M7 pads in a column across the block. Any pad wider than 0.096 um covers a reserved track.
     - medium
     - M9 stripes sit on the 0.192 um grid of the reserved tracks, every M7 pad lies between two reserved tracks, and no block M7 shape lies on a reserved track.
     - the layout check of the placed design, which found no supply shape on a reserved M7 track (run record "Placement of the full netlist and setup repair", commit 1127eb2), and planned: the same check on the final DEF with every M7 shape
   * - 14
     - A waiting merge entry without a tracker entry, or an eviction in a changed window started by a request to another window, is neither counted nor held, so under steady miss traffic the commit never drains.
     - medium
     - Waiting entries count as affected, and new tracker allocations and evictions in affected windows are held.
     - testbench run ``window``
   * - 15
     - The way RAMs have a typical view only (218 ps, derated by 10% at sign-off), while the kit's flops slow by about 1.5 times from TT to SS. A B1 stage planned on 240 ps of access has no margin in a real memory.
     - low
     - Stages are planned with 330 ps of RAM access, and figures that rest on the macro views are marked as estimates.
     - planned: the B1 paths of the placed timing report read against 330 ps
   * - 16
     - The core acknowledges an APB read and a core reset clears the acknowledge before the APB side samples it, which returns 0 with OKAY. Ready and credit outputs may also be high during the synchronizer's cycles after ``rst_n`` falls.
     - low
     - Such an access ends with PSLVERR. The port contract states the outputs during the synchronizer's delay and each reset's minimum length.
     - testbench run ``reset``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A snoop that arrived between the GO and the install was answered from the old state, so the host and the slice both took the half as owned.
     - high
     - After the GO, snoops to the half wait until the install is written. Snoops ordered before the GO are answered from the old state, and no snoop passes an earlier GO in the receive queues. The RTL records at the snoop's port register whether the GO has arrived. A snoop that finds the fill already queued leaves out its invalidates, and a fill waits while a snoop to its half is in B1 or B2.
     - message model (counterexample with the plan's behaviour), and testbench run ``cases``
   * - C2
     - An invalidating snoop dropped stores that were waiting for ownership.
     - high
     - Waiting entries never match a snoop. The install sets M and the dirty bits of their sectors and clears their waiting marks.
     - message model (counterexample with the plan's behaviour), and testbench run ``cases``
   * - C3
     - Once the way of a dirty line under eviction was reallocated, a snoop to it found nothing and the dirty data was lost.
     - high
     - The tracker keeps each evicting half's address and state until the host completes the eviction. Snoops look it up and return the dirty data, and the later eviction data is marked bogus.
     - message model (counterexample with the plan's behaviour), and testbench run ``cases``
   * - C4
     - An L2 read of a sector could overtake the drain of the same sector and return stale bytes.
     - high
     - The L2 serves one sector's accesses in acceptance order across both channels, and the slice presents an access only after every older access to that sector has been accepted.
     - message model (counterexample with the plan's behaviour), and testbench run ``cases``
   * - C5
     - A window commit deadlocked when a store to an affected window was missing and could not get the entries it needed.
     - high
     - While a commit drains, new stores and ownership requests wait at the ports. Accepted ones still allocate tracker entries and evict, and snoops are not counted.
     - message model (counterexample with the plan's behaviour, found by the liveness check), and testbench run ``window``
   * - C6
     - A snoop could overtake an older accepted store that was replayed or waiting for entries.
     - high
     - Only younger stores that miss the tags are replayed, a store that hits completes in its first pass, and merge and tracker entries are reserved when the port accepts a store. A live line with a store waiting before B0 is not chosen as a victim, and the queue head may pass a stuck retry head. One corner remains open, see below.
     - pipeline model (counterexample with the plan's replay), and testbench run ``cases``

Cases from the review of the first full pass
--------------------------------------------

A review of the first full pass named seven more cases. Each has a test or run, listed here with its result on the whole run of d9ffb94 (RTL of 3dfe889) or the run named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by, and result
   * - R1
     - Ordering faults: a store accepted between a victim choice and the eviction request is missing from snoop data (random seed 120), eviction data is read over L2 sectors invalidated after the half's new fill (129), RdOwnNoData goes out while an older partial store waits (135), and the crowded set fails at every SnpInv share.
     - high
     - Seed 129's class is closed: a new RdOwn waits until the half's finished eviction entry is freed (986f7a5, 12ec3c6). The forced victim of a stuck retry head comes only after eight passes that find both candidates blocked (2e4646c), and an eviction entry's snoop mark no longer wraps (50284ee). Seed 135's class was a fault of the reference model, whose check follows the rule Snoop against grant since 18ad170. The last window, a store accepted after its line was chosen as a victim and before the eviction request left, is closed at its cause (11a3224): such a store is written into the evicted half in the L2, the eviction turns DirtyEvict, and the eviction request is held until the stores accepted before it reach B2. The port compare of 15697fe was dropped for timing (bf9e4c8). The reference model settles a held snoop's later stores by store identity (663be6a). Random seed 367 on bf9e4c8, where a store accepted two cycles after a SnpCur of its M half was written into the evicted half and its drain went ahead of the snoop's unqueued L2 reads, is closed by keeping such a store in the retry list while a data slot has unqueued reads of its half (70ead9e). A directed case in the ``cases`` run (c4c3456) repeats seed 367's window in both banks. Its four rounds fail on the RTL of bf9e4c8 and pass on 70ead9e.
     - bench runs ``random +seeds=120,129,135`` and ``crowded +inv_pct=0,30`` pass (2050c7f); ``make regress``: 58 of 464 runs fail at d9ffb94, 17 at 50284ee, 15 at 15697fe, 6 at 11a3224 (all six the model's), and on bf9e4c8 with the model of 663be6a only random seed 367; with the model of 663be6a, 464 of 464 at 70ead9e (random 401 to 1000 and crowded 17 to 48: 727 of 728, random 535 a model fault)
   * - R2
     - The constraint audits had never given a result on the routed layout.
     - medium
     - Three times the command's patience. The audits take about 100 minutes on this layout and pass.
     - whole sign-off run of d9ffb94 (sdc, constrained and exceptions pass every item)
   * - R3
     - Static IR drop was over 3% on the first grid.
     - medium
     - M9 stripes at half the pitch.
     - whole sign-off run of d9ffb94: 2.18% on VDD, 1.56% on VSS
   * - R4
     - Mutants under the bar (24 of 30), with survivors that look reachable at the ports, and finding 7's assertion outside the tag RAM wrapper.
     - medium
     - Open. Directed cases in the ``cases`` run: full sets in both banks at the tracker's reservation limit with late host answers, a retry head whose victim candidates have stores queued while the queue head can pass, a lone unlocked victim candidate with a store queued (kills control mutant 98), a snooped way held while its snoop owes data, and a bank 1 store queue filled behind snoops that wait for data slots. The draw places each mutant in the netlist as synthesis reads the RTL, where the first element of the two-element bank arrays of the top level and the store ingress belongs to bank 1, so the draw's mutant 7 changes the way of bank 1 snoops and its mutant 106 bank 0's room. The cases of cf9e30e cover both banks and addresses with bit 43 set, and on the draw's netlist of 2050c7f they catch mutants 7, 20 and 106. The no-read-with-write assertion sits in each tag way wrapper (e38eb79), and every bench run executes it.
     - whole run of 2050c7f, full list: 25 of 30 (bar 26), survivors 2, 7, 18, 20 and 27; control 17 of 20 (bar 14). Whole run of 974c5db: 26 of 30, survivors 2, 15, 18 and 27; control 17 of 20, survivors 94, 96 and 100. The cases of c4c3456 catch mutant 27 on that draw's netlist, ``make bench-proof`` (6fdb676) proves that control mutant 94 cannot change any output with ``scan_en`` low, and 2, 15, 18, 96 and 100 are argued out of reach in the test plan, section Open points. The sign-off mutant check on 9a00448 with these cases catches 27 of 30 (survivors 2, 15 and 18) and 17 of 20 (94, 96 and 100)
   * - R5
     - No clock-path slew limit and no own measurement of the clock slew.
     - medium
     - ``make clock-slew`` measures every clock pin in both modes at the three corners against the mode's limit and is seen to fail on bad inputs. The tree gives each macro clock pin its own buffer and sizes tree drivers over 55 ps and clock gates over 45 ps at the slow corner (b31b411, 818c6a0). The global-route stage moves the loads of a tree net that read over 85 ps on the global routes to a buffer of their own (4a68f61), after the root net of one gated branch detoured around the middle of the die. Since 941d83a the tree has a buffer at least every 50 um, tree buffers that drive only buffers are sized to 40 ps, and the far loads are grouped by distance, each group on a buffer halfway to its driver (runs/closure_clock_tree_70ead9e.rst).
     - whole run of 22f698d: 40.1 ps at register pins (TT, sign-off) and 87.2 ps at two leaf buffer inputs (SS, own); whole run of 2050c7f: 78.5 ps at SS (own); trial of 70ead9e: 190.4 ps; layout of 974c5db: 76.1 ps at SS, 57.8 at TT, 48.9 at FF (own)
   * - R6
     - Sustained host data was not measured at saturation (finding 22).
     - medium
     - Saturating stream runs for each direction and both. The shortfall against the plan's per-direction bound is listed.
     - bench runs ``stream +direction=h2d|d2h|both``: 10.85, 15.53 and 8.20 plus 14.69 GB/s
   * - R7
     - The random-start reset run had not been repeated since c72da89.
     - low
     - Fixed in the bench. In the team simulator starts 1 and 2 fired the free-count, snoop-room and credit assertions at the first clk edge, because a random start leaves the core out of reset for one or two edges, and a reset-seen flag in the slice was set by the random start too. The port contract now leaves the outputs undefined until edge 3 of the first reset of each domain, and the bench turns the slice's assertions off until then.
     - reset run in the team simulator from random starts 1 to 11 and ``make bench-starts`` pass (RTL of 70ead9e); without the change starts 1 and 2 still fire

Review of closure, the ECO and release 1.0
------------------------------------------

A review of release 1.0 read the README, the release note, the open items, both sign-off configurations, the constraints of both modes and the run records, and ran one release-mode ``make signoff`` from a clean checkout of 40d096f. Its cases and their state on the layout of c098b7c:

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and result
   * - S1
     - No single ``make signoff`` has given both verdicts. The frozen design passed in one make and the ECO in another, and the two runs side by side ran out of memory.
     - medium
     - One make from a clean checkout with nothing heavy beside it, the two sign-off runs one after the other under one lock.
     - open: the two runs of c098b7c's layout passed in separate runs of one clone (ba65c79 and 848b420), not in one make
   * - S2
     - ``signoff run --release`` was never run.
     - medium
     - The make runs both configurations with ``--release``. The command refuses ``--release`` beside ``--record``, so a release run follows the recorded run of the same layout.
     - open: not run on the layout of c098b7c
   * - S3
     - The ECO's run took ``lock`` as not applicable, because its clone lay in the cache folder with no locked copy beside it.
     - medium
     - Whole runs are made in a clone beside the working checkout.
     - ``lock`` passes in both whole runs of the layout of c098b7c
   * - S4
     - The rows of ``signoff/pending`` held the history of every round, so the current miss could not be read.
     - low
     - Each row gives the current miss, its figure, its cause and the attempts, and the history is in ``runs/open_items_history.rst`` (a59c9cf).
     - reading the list
   * - S5
     - The make's sign-off steps counted SIGNOFF OPEN as passed.
     - medium
     - A sign-off step passes only on SIGNOFF PASS, and the summary names each configuration's verdict (72a8ac4).
     - the make's sign-off step of the ba65c79 clone failed on the command's SIGNOFF ERROR, and ``make eco-signoff-run`` of 7a0bc64 failed on the ECO's SIGNOFF OPEN
   * - S6
     - The ECO's ``[frozen]`` table did not keep placement, so the macro placement rested on the ``cells_moved`` figure, which no check bounds.
     - medium
     - ``placement`` is kept, with the cells that the stage removes as the only exceptions (848b420).
     - ``frozen`` in the ECO's whole run: 7 of 7 items, 133 removed cells allowed
   * - S7
     - Sign-off setup slack was +4.9 ps on the frozen design and +3.2 ps on the ECO, with the router reading -2.5 and -3.4 ps on the merge-key clock-gate enables, so the top level has no margin.
     - medium
     - None for 1.0. The next RTL revision is closed with margin of its own on these paths.
     - the layout of c098b7c: +15.8 ps frozen, +21.4 ps ECO (sign-off); the layout of 98c5215: +0.6 ps frozen, +3.1 ps ECO (whole runs of 9874ea3 and 7a0bc64); the layout of 3cb4e5a: +44.6 ps frozen and +21.2 ps ECO in the sign-off slack checks alone, with hold +2.0 ps and +2.6 ps at FF
   * - S8
     - Sustained host data is far under the plan's 27.2 GB/s per direction (fills alone 10.85 GB/s, snoop data alone 15.53 GB/s).
     - medium
     - None in 1.0. The next release raises both directions.
     - the saturating runs' figures, listed in ``signoff/pending``
   * - S9
     - A release-mode make on a slower machine ended the four constraint audits at their time-out, and two whole runs one after the other do not fit in six hours.
     - medium
     - Patience 5 from the slowest measured audit. The audit's time is in the command: its port census asks for the paths from each input port without an end point, so each of the 1,298 input ports costs 2 to 4 s of the timer whatever its fan-out, where the same query limited to the port's own fan-out takes under 20 ms and gives the same rows. Listed as a fault of the command (``signoff_audit_time``). The constraints' clock-level crossing bounds add about 15 to 25% per port, and writing them against the synchronizer registers was measured outside the project but not adopted. The arrangement of the make so that both runs end within six hours is open.
     - the audits passed in both whole runs of the layout of c098b7c (func port census about 2 h 17 min on the frozen design and 2 h 16 min on the ECO)

Faults found at the ports of release 1.0
----------------------------------------

These faults were found at the ports of the delivered design, with the merge-logic ECO applied, on ``TRACKER_ENTRIES`` 32 and 48, P1 to P6 on release 1.0, P8 and P9 on the RTL of c098b7c, and P10 on that of d510975. P7 was found while the case of P4 was built. Each input is legal by the port contract and CXL.cache. The RTL mends go into one new layout of the frozen design, on which the ECO is made again.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A store to a half in S asks for ownership and the host refuses it (GO with state I). The refused install wrote no tag word, so the half stayed in S, and a later SnpInv got RspIHitSE instead of RspIHitI.
     - high
     - The refused install writes the half as I with its dirty bits cleared and is left out of the M promotion of waiting sectors.
     - ``ports`` run, case refused grant: fails on 40d096f (RspIHitSE, RspSHitSE), passes on c098b7c
   * - P2
     - A SnpInv sampled one cycle before its half's DirtyEvict is on ``d2h_req`` forwards the data, and the later eviction beat had ``d2h_data_bogus`` low. The test used a flag registered one cycle after the request left.
     - high
     - The after-the-request test and the forwarded mark use the request's pending bit itself.
     - ``ports`` run, case snoop beside an eviction request: fails on 40d096f (four beats without ``d2h_data_bogus``), passes on c098b7c
   * - P3
     - A snoop to a half whose DirtyEvict has left waits behind an older queued ``own_req`` to the half, which waits for the eviction, which waits for the host's pull, which waits for the snoop's answer. Nothing moves.
     - high
     - The eviction search that lets a snoop pass older stores leaves out only owned halves whose request has not left.
     - ``ports`` run, case requests behind an eviction: four of six rounds unanswered on 40d096f, passes on c098b7c
   * - P4
     - Stores, ownership requests and snoops to sixteen lines of one set: a retry head waits for an eviction, whose request waits for a snoop, which waits behind a queue head that misses the tags with both victim candidates holding stores queued behind it. About one run in five hung.
     - high
     - The queue head's blocked passes count like the retry head's and take the first candidate after eight.
     - ``ports`` run, case queue-head hang (built on purpose from a core reset with held D2H request credits): hangs on 40d096f, passes on c098b7c. The random ``overfull`` run does not reach the hang (``signoff/pending``, ``bench_overfull_hang``)
   * - P5
     - Two L2 reads are outstanding at a core reset of the minimum length, and their late returns were taken as the data of a new snoop's reads with the same tags.
     - high
     - A record of outstanding L2 reads, kept through a core reset and cleared only while both resets are low, keeps a data slot unused until its late returns have arrived.
     - ``ports`` run, case returns across a core reset: the old line's bytes on 40d096f, passes on c098b7c
   * - P6
     - A store with no byte enables outside every writable window was logged as a window error, and a data beat for a live eviction entry was logged STALE_ID instead of UNEXPECTED.
     - low
     - The no-byte case is decided before the window test, and a beat whose CQID names a live entry that expects no data counts as UNEXPECTED.
     - ``ports`` run, cases stores with no byte enable and beats that no entry expects: fail on 40d096f, pass on c098b7c
   * - P7
     - Found in the RTL of c098b7c while the case of P4 was built. The retry head waits for an eviction whose request has not left, and the store at the queue head writes the line of a retry entry, so it may take no pass. A snoop of its half waits for it, and the eviction waits for that snoop once a later snoop of its own half has arrived. Nothing moves.
     - high
     - While a retry is pending, store-class requests keep their order only within a half. The retry head, the second retry entry and one queued request that the queue offers take passes in turn, and the queue offers any request older than the snoop head that writes a half of no retry entry and of no older queued request (*Bank pipeline*, section Retry list and replay).
     - ``retry_line`` run: both rounds unanswered on c098b7c and on 40d096f, both pass with the mend
   * - P8
     - Two more forms of the same wait. Form B: the queue head writes the retry head's half, whose DirtyEvict has left, a store to an owned line L is queued behind it, a SnpInv to L waits for that store, and a SnpData to the evicted half behind it makes the host hold the pull. Form C: the retry head waits for a sent CleanEvict, the second retry entry is a store to be written into another evicted owned half, a SnpCur to that half waits for it, and a SnpData to the first half behind it makes the host hold the pull. The bench's host held the pull only in two cases, so the random runs could not reach either form.
     - high
     - The mend of P7. In form B the store to L takes a pass of its own, and in form C the second entry does.
     - ``retry_forms`` run, one round of each form, and the random runs, whose host now holds the pull while a snoop to the half lacks its answer
   * - P9
     - A core reset that starts up to about 13 ns after ``apb_rst_n`` rises cleared the record of outstanding L2 reads as if the resets had overlapped, because the APB reset reached the core through the APB synchronizer and a second one in the core domain. Late returns were then taken as a new snoop's data.
     - high
     - The core samples ``apb_rst_n`` through a two-stage ``clk`` synchronizer of its own, the same as ``rst_n``, so resets two ``clk`` cycles apart at the pins are taken as alone (*Sector agent interface*, section Resets).
     - ``reset_gap`` run, core resets at several gaps after the APB reset ends
   * - P10
     - Two stores A and B to one half wait in the retry list, B behind A, for a free way or for the half's eviction. A's pass sends the RdOwn, and B, which takes passes only in slots in which no snoop can be picked, still waits while snoops to other halves keep the bank busy. After the GO the snoop of the half that was held for the install is picked first and answered from the fill without B's bytes, and after SnpData or SnpInv B asks for ownership again.
     - high
     - A retry entry whose half is installed owned is marked when B0 picks the install, and a younger snoop to the half waits for the entry's next pass, which completes on the owned half. A failed pass clears the mark (*Bank pipeline*, section Retry list and replay).
     - ``grant_retry`` run, five parts, and the pipeline model's retry configuration with ``FROZEN_GRANT_PASS``

Open points
-----------

* C1. A SnpInv sampled before the GO of a RdOwn could invalidate both L2 sectors of the half after the fill had been written. The fix passes the bench list and random seeds 1 to 200, but no run is known to reach the case on the current RTL, so the fix is not shown to work by a failing run.
* C6. The ``cases`` run and random seeds 1 to 200 pass, except seed 118, where a snoop misses the bytes of a store accepted one cycle after its line was chosen as a victim. When the queue head cannot pass a stuck retry head, the retry head still evicts a line with a queued store. Both are described in *Bank pipeline*, section Known limits.
* Finding 9. The L2 access queue issues one access per cycle from its head, so fills and snoop or eviction data running together share one sector per cycle. The workload run will show the effect.
