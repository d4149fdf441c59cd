Sector agent test plan
======================

The slice is verified by one self-checking testbench at its top level, ``sector_agent_tb`` in ``tb/sector_agent_tb.sv``. It was written from the port contract (*Sector agent interface*), the bank pipeline description (*Bank pipeline*, for the reset timing and the choices it records) and the register map (*Sector agent registers*), and not from the RTL. The bench instantiates the slice once, unchanged, and sees it only at its ports.

Structure
---------

The bench is built around a transaction-level reference model, the package ``sector_agent_ref`` in ``tb/sector_agent_ref.sv``. Around the slice sit models of its neighbours, each driven from a queue that the runs fill:

* a host model that sends snoops, answers RdOwn with GO and data in either order and after random delays, answers evictions with GO_WritePull or GO_WritePull_Drop, and returns D2H credits after a random delay;
* an L2 model that holds sector contents, takes reads and writes with random ready, applies every access in acceptance order across both channels, and returns read data in any order after a random delay;
* a store source and an ownership requester, which hold a valid until the slice takes it;
* an APB3 master on ``apb_clk``.

A monitor on every ``clk`` edge reads the ports as the slice samples them and passes each transfer to the model in the order the ordering rules give: outputs of the slice first, then accepted stores, ownership requests, H2D responses, snoops and H2D data. APB inputs change on the falling edge of ``apb_clk`` and the monitor ends each access, so that no input is seen at the edge that drives it.

The host model behaves as a home agent that keeps one transaction per line in flight. It grants a line (the first of GO and data) only when no snoop of that line is unanswered or owes data, and only once the data of its eviction of that line has come back. It takes the fill data from its own copy when the beat leaves, grants RdOwnNoData only E, and sends no data with a refused grant. Without these rules a legal slice could be shown stale data or be held in a deadlock that the contract does not allow. In two cases of the ``ports`` run the host also sends no GO_WritePull or GO_WritePull_Drop while a snoop of the half lacks its response or data, and in another the L2 model holds the reads outstanding at a core reset and returns them after it. In the ``random`` runs half of the evictions keep that rule as well, so their pull waits while a snoop of the half lacks its response or data, whether the snoop was sent before or after the eviction request. The choice is drawn from a generator of its own, so a seed draws its traffic as before until the first held pull changes the timing. Each ``random`` round prints a line ``PULLS`` with the number of evictions that kept the rule and the number of pulls that it held.

The model keeps, for every host line it has seen, the state that the slice must hold, the 64 bytes that a forwarding snoop must return, the stores that wait for ownership, the live RdOwn and the outstanding eviction. It also keeps the host's copy of every line, which is the source of fill data, so that data moves between host, slice and L2 as a closed system.

Checks
------

Each check below fails the run with a line naming the cycle and what was expected and seen.

=============================  ==================================================================================
Area                           Check
=============================  ==================================================================================
Snoop response                 opcode within the snoop table for the model's state of the half
Snoop data                     every known byte equals the model's line, poison as expected, bogus low
Eviction                       only a half the slice holds, CleanEvict or DirtyEvict by its dirty state, data equal to the line, bogus set exactly when a snoop forwarded the half meanwhile, a snoop sampled in the cycle before the request included
RdOwn                          one per half at a time, only with a store or ownership request waiting, never for an owned half or during its eviction
Ownership response             after GO and data (GO alone for RdOwnNoData), error flag as expected, joined requests in acceptance order
Refused grant                  after GO with state I the half is in I, so the next snoop is answered RspIHitI
H2D data                       a beat that no live RdOwn waits for leaves the model's line unchanged
L2 contents                    after a final SnpData to every held half, every known byte of every held half in the L2 equals the model
L2 invalidates                 both sectors of a half that a SnpInv takes from S, E or M to I are invalidated after the snoop was sampled, checked at the final sweep
Coalescing                     four 8-byte stores to a sector of an owned half, accepted back to back in a quiet slice, reach the L2 as one full-sector write
L2 protocol                    valid and payload stable until ready, no read and write of one sector in a cycle, read tags unique, return space
Credits                        no D2H message without a credit, no H2D credit returned beyond the host's four, all credits back at the end
Resets                         every core valid, ready and credit output low from edge 3 of a core reset until the sweep ends, ready no later than edge 259, APB outputs low in an APB reset
Four-state                     no control output and no header of a valid message is unknown after reset
APB                            ``apb_prdata`` zero outside ``apb_pready``, ``apb_pready`` only in an access phase, wait states within the register map's bounds plus two
Completion                     every snoop and ownership request answered, every waiting store granted, every eviction completed
Tag parity                     ``ERR_COUNT`` of event 7 reads zero after the final sweep of every run
Window registers               every ``AC_BASE``, ``AC_LIMIT`` and ``AC_CTRL`` reads back the committed shadow
=============================  ==================================================================================

Every run has two watchdogs: a limit on its length in ``clk`` cycles, and a failure when no port moves for 5,000 cycles while work is outstanding.

Where the documents leave an outcome free, the model accepts each allowed one:

* A half in M without dirty sectors may answer a snoop as a clean half or forward its data.
* A snoop held behind a GO may see the granted line alone, or the line with an oldest-first run of the stores that waited for the grant, because the port contract says waiting stores are never part of snoop data, while *Bank pipeline* turns waiting entries into ordinary ones at the install.
* A store accepted up to 48 cycles before an eviction leaves may be in the eviction data, or wait for a new RdOwn. The first data seen for the half settles which.
* Eviction data of a half that a snoop invalidated without forwarding, or that SnpCur forwarded, may have ``d2h_data_bogus`` either way.
* A snoop's data beat may leave before, with or after its response.
* A store accepted before an eviction left may have waited behind a retried store, so it may be in the eviction data or wait for a new RdOwn, and a snoop during the eviction may be answered with or without it. Where the store wrote bytes that the line already held, the data cannot tell, and a later RdOwn decides. A snoop sampled up to 48 cycles before an eviction left may have met the line before or after the victim choice, and a snoop sampled up to 64 cycles after an eviction ended may still be answered from the evicted state, because the contract does not order a snoop against the end of an eviction.
* A RdOwn may follow GO_WritePull before the eviction data has left, because the GO completes the eviction for the host.
* A SnpInv sampled before the GO of its half's RdOwn owes no invalidates, because *Bank pipeline* lets the fill stand in for them once it is queued. Nor does one sampled during an eviction or shortly after a fill, where the slice may answer from either state.

Runs
----

Each run is one entry of the bench list in ``design.json`` and ends with a line ``SUMMARY ...`` and then ``BENCH PASS`` or ``BENCH FAIL``. A run may hold several rounds, given as lists: ``+test=parity,errors,latency,ports``, ``+seeds=1,2,6,7`` or ``+inv_pct=0,30``. Each round starts from both resets, a new model and the bench's starting settings, at a time where both clocks are in their starting phase, so it repeats the run of its own settings alone cycle for cycle (seeds 120, 129 and 135 and both crowded rounds give the same first error, in the same round cycle, as their runs alone). Each round prints a line ``ROUND`` with its verdict and its first error, and the run fails when any round fails. The random, crowded and stream rounds stop 1,000 cycles after their first error. ``make bench`` builds the bench in Verilator and runs the list, ``make bench-starts`` repeats the reset run from three random start states, and ``make bench-sim`` runs the list in the team simulator in four states, with the reset run repeated from three random start states of the slice (the tool bindings are in ``tools/``).

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Content
     - Covers
   * - ``workload``
     - 256 owned halves, then a steady window of 6,000 cycles with one store stream per bank (four 8-byte stores per sector, 6% to new lines in four crowded sets), a snoop every 10 cycles, an ownership request every 97. Then a D2H burst (credits withheld until the data queue fills) and an H2D burst of four beats. Prints ``bank_accept_rate``, ``link_beat_rate``, ``h2d_gbps`` and ``d2h_gbps``, fails when ``bank_accept_rate`` is under the specification's goal of 0.9, and gives the activity for power.
     - finding 9
   * - ``latency``
     - Uncontended snoops of every opcode to E, S and untracked halves, and forwarding snoops to dirty halves with and without buffered bytes. Prints ``snoop_rsp_cycles`` and ``snoop_data_cycles`` and fails above 6 and 4.
     - the specification's latency targets
   * - ``reset``
     - Core reset alone in mid-traffic with a RdOwn outstanding and a snoop queued, with a store and an ownership request waiting through it and a snoop on edge 4. APB reset alone in mid-traffic and across a shadow write, then an access in its first cycle. Both resets together at 80 ns. An APB read of a core register cut by a core reset at every second core-cycle offset (0 to 148). An APB reset that takes effect at six points around the end of a 100 ns core reset, after an odd and an even number of shadow writes, after which the shadow register must read zero. APB accesses while the core is in reset.
     - findings 2, 3, 16
   * - ``review``
     - Directed cases of the first review: 65 stores to halves in S with every GO 200 cycles late and one snoop; GO 30 cycles before the data with a store and a snoop in the gap; store, SnpData or SnpInv, store to the same sector; two stores and an ``own_req`` to one half in S; a merge-hit snoop with same-set stores behind it; entry reuse by partial stores to other sectors; a store at n and a snoop at n+1, then a store and a snoop both at n, in both phases. Then the corner cases listed below.
     - findings 1, 4, 5, 6, 7, 8, 10
   * - ``cases``
     - The six cases of the second review, C1 to C6, as listed below, and the held-queue, full-set, passing-queue, only-candidate, snooped-way, waiting-snoop queue, forwarded-eviction store and other-bank snoop cases of the corner cases.
     - C1, C2, C3, C4, C6
   * - ``window``
     - Register map edges, a store and an ownership request outside every window, a store to a read-only window, validation failures and a refused COMMIT, shadow writes and commands at each of 12 cycle offsets during a held commit, a commit under sustained ownership misses and store hits, an abort followed by the same commit, and the window bounds sweep listed below.
     - findings 11, 14, C5
   * - ``errors``
     - A poisoned fill, a refused grant, a GO and a data beat with a stale CQID, the reserved snoop opcode, and a poisoned L2 return under snoop data, with the error counters read back.
     - finding 12
   * - ``parity``
     - Run with ``+flip_bit=40``, which inverts one stored bit in every merge RAM at the first write of entry 0. A full-sector store is then snooped, and the data must carry poison.
     - finding 12
   * - ``stream``
     - Saturating host data with ``+direction=h2d`` (ownership requests to fresh halves, so fills alone), ``d2h`` (SnpData of halves made dirty and drained beforehand, so forwarded snoop data alone) or ``both``. Host answers in 4 to 8 cycles, credits back after one cycle, L2 always ready and returns after 2 to 3 cycles. Prints ``h2d_gbps`` and ``d2h_gbps`` over a steady window of 1,500 cycles.
     - finding 9, second review finding 22
   * - ``ports``
     - The port cases listed below, in the run of ``parity``, ``errors`` and ``latency``. Each case checks its outcome at the ports beside the model's checks.
     - *Sector agent interface*, H2D response, Snoop against eviction, Ownership request against eviction, Errors and Resets, *Bank pipeline*, Age order, Retry list and replay, *Sector agent registers*, FIRST_ERR and ERR_COUNT
   * - ``random``
     - Seeds 1, 2, 6 and 7 in one run, and seeds 120, 129 and 135 in another, each with 22,000 cycles of traffic (``+cycles=22000``, where a run alone and ``make regress`` take 30,000). Stores, snoops and ownership requests over a pool that overfills six sets, so that evictions and locked sets occur, with random host delays, grants in E or M, L2 ready and return delays, credit delays and store gaps. Ends with a SnpData to every held half and the L2 comparison. Seeds 6 and 7 were added because they failed on earlier RTL, seed 6 on a store overtaken by a later snoop and seed 7 on the invalidates of a snoop ordered before a GO reaching the L2 after the fill.
     - findings 1, 5, 6, 9, 10 under random timing

The ``crowded`` run, at SnpInv shares of 0 and 30%, keeps eleven lines of one set in bank 0 busy for 8,000 cycles with stores and snoops (``+inv_pct`` of them SnpInv, 60 by default, the rest SnpData), grants half of the RdOwns in M, and returns L2 reads after 20 to 60 cycles. On the RTL of commits f1862f8 and cdb3fba seeds 1 to 3 fail and seed 4 passes. In seed 3 a store is accepted to a half in M 77 cycles before a SnpInv of that half, its bytes are missing from the snoop data, and the slice then sends a RdOwn for the half as if the store still waited. With ``+inv_pct=30`` on f1862f8, seeds 1 and 4 end on the watchdog with four snoops unanswered and stores held, and seeds 2 and 3 return wrong snoop data.

The ``overfull`` run is not in the list. It keeps sixteen lines of one set in bank 1 busy for 12,000 cycles (``+cycles``). In each cycle it offers a store with random byte enables with a probability of 70%, an ``own_req`` with 10% and a SnpData, SnpInv or SnpCur with 25%, each to a random half, and a snoop goes only to a half with none outstanding. By seed the host answers RdOwn after 1 to 5 or 1 to 60 cycles and evictions after 1 to 5 or 1 to 120, the L2 is always ready and credits come back after one cycle. Every snoop and every accepted ``own_req`` must be answered within 4,000 cycles, and the round ends at the first that is not. Other errors do not stop the round. The run was written for a hang in which a queue head that misses the tags, with both victim candidates holding stores queued behind it, holds a snoop that an eviction waits for, while the retry head waits for that eviction. It does not reach that hang, which the queue-head case of the ``ports`` run builds on purpose (see Port cases). On the RTL of commit 40d096f no run hung, neither seeds 1 to 60 at 60,000 cycles nor 200 more runs of 30,000 or 60,000 cycles with other grant states, L2 return delays, byte enables and snoop choices, and with host delays drawn per message. All but four of them failed instead, on eviction data without ``d2h_data_bogus`` after a snoop sampled in the cycle before the request. On the RTL of commit c098b7c seeds 1 to 8 pass, each in about 13,900 cycles and 1.7 s. The run stays out of the list, whose time is near its 40 s limit.

The runs of random seeds 120, 129 and 135 and the crowded run failed on the RTL of commit 3dfe889 and stay in the list. On the RTL of commit 986f7a5 the seeds pass in ``make bench``, and the crowded run still fails (listed in ``signoff/pending``). Seed 135 failed in the coverage build on the RTL of 6d60794, in round cycle 23024, which the shorter traffic of the list still reaches (traffic ends near round cycle 23,100).

Sustained host data
-------------------

The slice moves one 64-byte beat per cycle on each host data channel (54.4 GB/s at 1.176 ns), but the sustained rate is set by the L2 side. A fill writes two sectors and a forwarded snoop reads two, and fills, drains and snoop reads share one L2 access per cycle, so the slice can reach about 27.2 GB/s over both directions together, half the per-direction bound of the plan. The stream runs on the RTL of commit ad83a83 (unchanged RTL since 3dfe889) give:

==================  ============  ============  ===========
Run                 ``h2d_gbps``  ``d2h_gbps``  Total GB/s
==================  ============  ============  ===========
``direction=h2d``   10.85         0.00          10.85
``direction=d2h``   0.00          15.53         15.53
``direction=both``  8.20          14.69         22.89
==================  ============  ============  ===========

Each direction alone stays well under the ceiling. In the H2D run the slice takes about one ownership request in five cycles (345 in 1,700 cycles), and in the D2H run the host's four snoop credits and the time to answer a forwarding snoop limit it to a beat in 3.5 cycles. Neither cause has been traced inside the slice. The workload's own figures are unchanged.

Second-review cases
-------------------

==== ==========================================================================================================
Case Directed test (run ``cases`` unless named)
==== ==========================================================================================================
C1   ``own_req``, GO after 3 cycles and data after 60, SnpInv 5 cycles after the GO; and again with data on time and ``l2_write_ready`` held low. The snoop must be answered from the granted state after the install.
C2   A half in S, a store waiting with its RdOwn out and the GO 120 cycles late, SnpInv 20 cycles after the store. The store's bytes must reach the L2 after the grant. Six more rounds send the data at once and the GO 6 cycles after the snoop, so that the snoop's invalidates and the fill meet in the L2 queue.
C3   Eight dirty lines fill a set, a store to a ninth line evicts one; the host snoops the evicted half (SnpInv, then SnpData) as soon as the eviction is seen and answers the eviction 150 cycles later. The snoop must forward the dirty data and the eviction data must have ``d2h_data_bogus`` set. Four more rounds send no snoop but a store to the evicted half as soon as the eviction is seen, with fast host answers, so that the half's new fill and the eviction's invalidates meet in the L2.
C4   A full-sector store drains, and a SnpData is sent in the cycle the L2 takes the drain, twice with the write port always ready and twice at 30%. The L2 model checks the per-sector order rules.
C5   Run ``window``: a commit under sustained ownership misses and steady store hits must end within 3,000 cycles.
C6   Eight ownership requests with GO 400 cycles late lock every way of a set; store A to a ninth line of that set, store B to an M half of the same bank behind it, and a SnpData to B's half sampled the cycle after B, and in three more rounds 20, 40 and 60 cycles after B. Three further rounds put B's half in the set that A retries on, with a buffered entry locking its way and seven ownership requests locking the others. The snoop data must hold B's bytes.
==== ==========================================================================================================

Port cases
----------

These are the cases of the ``ports`` run, each on a rule of the port contract. A case that leaves a snoop or an ``own_req`` unanswered past its bound fails, and a core reset of 40 ns then clears the slice for the next case.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Case
     - Input
     - Expected at the ports
   * - refused grant
     - A half in E is taken to S by a SnpData (two rounds) or is not held (one round). A full-sector store to it waits for a RdOwn, and the host answers GO with state I. Then a SnpInv or SnpData of the half.
     - RspIHitI
   * - snoop beside an eviction request
     - A dirty half is the only victim candidate of its set, because stores to the seven other lines wait for late grants, and a store to a ninth line evicts it. The first round in each bank measures the delay from that store to the DirtyEvict. Eight more rounds in each bank sample a SnpInv or SnpData of the half from two cycles before to one cycle after the cycle before the DirtyEvict. The host pulls only once the snoop is answered.
     - where the snoop was sampled in the cycle before the DirtyEvict, RspIFwdM or RspSFwdM and eviction data with ``d2h_data_bogus``, and each opcode lands there at least once
   * - eviction data ahead of a snoop
     - As above a half in M is evicted, and the host pulls 2 cycles after the DirtyEvict. The D2H response credits are held and twelve data-less snoops fill the response queue first, so a SnpInv or SnpData of the half sampled after the pull waits in its queue while the eviction data leaves. The eviction's L2 reads return after 2, 8 or 14 cycles, one round of each opcode for each, and the eviction takes tracker entry 8 or 9. In two more rounds, one of each opcode with returns after 2 cycles, four or three ``own_req`` grants 200 cycles late first hold more tracker entries, so that the eviction takes entry 12.
     - where the eviction data is presented three or more cycles after the snoop was sampled, ``d2h_data_bogus``, each opcode lands there at least once, and the last two evictions take tracker entry 12
   * - requests behind an eviction
     - As above a half in M is evicted. A store to it (byte enables ``0x000000ff``) is accepted in the cycle after the DirtyEvict, an ``own_req`` to it 2 to 9 cycles after the DirtyEvict (three rounds in each bank), and a SnpData of the half two cycles after the ``own_req``. The host pulls only once the snoop is answered.
     - the snoop and the ``own_req`` answered within 800 cycles
   * - stores with no byte enable
     - Window 0 is made read-only, the log is cleared, and twelve stores with no byte enable go to both banks.
     - ``ERR_COUNT[0]`` and ``FIRST_ERR`` read 0
   * - beats that no entry expects
     - A data beat with the CQID of a DirtyEvict that the host has not answered, and then a second data beat for a RdOwn whose beat has arrived and whose GO comes 100 cycles later. The log is cleared before each.
     - after each, ``ERR_COUNT`` of UNEXPECTED reads 1 and that of STALE_ID 0
   * - returns across a core reset
     - A SnpData of a dirty half whose two L2 reads are held, then a core reset of 40 ns and windows committed again. A second dirty half is snooped, and the two old returns arrive while its reads are outstanding.
     - the second snoop's data carries its own bytes, and no read tag is reused while a read with it is outstanding
   * - queue-head hang
     - After a core reset eight lines fill a set of bank 1 in E, and a SnpData takes the line in way 0 to S. The host holds the D2H request credits, and eight ownership requests in bank 0 use them up. An ``own_req`` to a ninth line then evicts the half in way 0, whose CleanEvict cannot leave, and an ``own_req`` to that half waits for the eviction in the retry list. A store to a tenth line heads the store queue, with stores to the lines in ways 1 and 7, its two victim candidates, behind it. A SnpData of the store's half and then one of the evicted half are sampled, and the credits come back 40 cycles later.
     - both snoops and the ``own_req`` answered within 1,000 cycles

On the RTL of commit 40d096f every case but the one of eviction data ahead of a snoop fails at the ports, although two of their rounds pass there, the refused grant of a half that the slice does not hold and the ``own_req`` taken 2 cycles after the DirtyEvict:

* the refused grants of halves in S are followed by RspIHitSE and RspSHitSE;
* all four snoops sampled in the cycle before a DirtyEvict (one of each opcode in each bank) are followed by eviction data without ``d2h_data_bogus``;
* the four snoops behind an ``own_req`` taken 6 to 9 cycles after the DirtyEvict are not answered within 800 cycles;
* the empty stores give ``ERR_COUNT[0]`` 12 and ``FIRST_ERR`` 0x01;
* each stray beat counts as STALE_ID and not as UNEXPECTED;
* after the core reset the new snoop reads with tags 0 and 1 again, and its data carries the old line's byte 0xa6 in place of 0xd9;
* in the queue-head case neither snoop nor the ``own_req`` is answered within 1,000 cycles, and the CleanEvict never leaves.

On the RTL of commit c098b7c every case passes. The ``ports`` round takes 21,037 cycles there, about 2.6 s in Verilator beside other runs. Without the case of eviction data ahead of a snoop it took 14,362 cycles there and 21,488 on 40d096f, where the hung cases wait out their bounds. With the model's rule for a snoop sampled in the cycle before an eviction request, the ``cases`` run, the run of random seeds 1, 2, 6 and 7 and the ``crowded`` run also fail on 40d096f, each on eviction data without ``d2h_data_bogus``. On c098b7c the whole list passes, and so does the list of the ECO build made from it.

The queue-head case builds the hang that the ``overfull`` run was written for. The snoop of the evicted half arrives while the CleanEvict waits for a credit, so the eviction must also wait for the older snoop of the store's half (*Bank pipeline*, section Eviction), and that snoop waits for the store at the queue head (section Age order). On 40d096f every pass of the store finds ways 1 and 7 holding queued stores and leaves the round-robin pointer where it is, and the retry head waits for the eviction, so nothing moves. On c098b7c the store's first blocked pass moves the pointer, and its next pass evicts the line in way 2. The case depends on the victim choice (*Bank pipeline*, section Victim choice): the pointer must be at way 0 after the core reset and the eight lines must fill ways 0 to 7 in order. With another choice the case would pass without reaching the hang. The case also runs alone as ``+test=queue_head`` (3,223 cycles on c098b7c), outside the list.

The ``retry_line``, ``retry_forms`` and ``reset_gap`` runs are rounds of the ``ports`` entry of the list. ``retry_line`` builds a second form of the queue-head hang, in which the store at the queue head writes the line of a retry entry and so may take no pass (*Bank pipeline*, section Retry list and replay). Each of its two rounds starts as the queue-head case, in set 170 of bank 1, up to the ``own_req`` that waits in the retry list for the CleanEvict of way 0.

* In round 0 a store to the other half of the evicted line heads the store queue.
* In round 1 a store to a line of set 171 is presented 2 cycles after that ``own_req``. It is picked from the store queue on the bank's next slot, before the ``own_req`` has joined the retry list, and then misses the tags and joins the list behind it. A second store to the same half heads the store queue.

A SnpData of the head store's half and then one of the evicted half are sampled, and the credits come back 40 cycles later. Both snoops and the ``own_req`` must be answered within 1,000 cycles.

On c098b7c neither round is answered and the CleanEvict never leaves, although the RdOwn of the ninth line leaves once the credits are back. The snoop of the evicted half makes the eviction wait for the older snoop of the head store's half, which waits for the store at the queue head. That store may not pass the retry entry to its line, and the retry head waits for the eviction. The forced victim of c098b7c does not break the cycle, because the retry head fails on the live eviction of its half and never on its victim candidates, so it counts no blocked pass. A build with a probe of bank 1's retry list and queue heads, kept outside the project, shows in round 1 the ``own_req`` and the store in B2 on consecutive slots of the bank and two retry entries. The snoop of the store's half then stays at the snoop queue head, held by the older queued store, while the ``own_req`` fails 253 passes on the eviction until the round ends. Round 1 depends on the pick timing. A store picked one slot later would find the list holding the ``own_req``, pass it and allocate, and the round would pass without reaching the hang. The run takes 8,741 cycles, about 1.2 s in Verilator. The bench with this run fails on the RTL of 40d096f in the same way, with the same messages in the same cycles. On 7b84178 both rounds pass, in 4,745 cycles.

``retry_forms`` builds two forms of a hang in which the retry head waits for an eviction whose pull the host holds until it has the answer of a later snoop of the evicted half. The host may do so, because it sends no pull while a snoop of the half lacks its answer (*Sector agent interface*, section H2D request). Each form starts from a core reset and runs at the ``TRACKER_ENTRIES`` of the build.

* Form B, in set 73 of bank 0. A dirty half H is evicted with DirtyEvict as in the case of a snoop beside an eviction request. An ``own_req`` to H accepted after the DirtyEvict waits for the eviction at the retry head, and 50 cycles later a store to H heads the store queue, where it may take no pass. A store to the other half L of an owned line in another set of bank 0 is queued behind it. A SnpInv of L is sampled 19 cycles after that store is accepted and a SnpData of H 4 cycles after the SnpInv.
* Form C, in set 77 of bank 1. Two halves of the set are owned in E in ways 0 and 1, and stores to new lines whose grants come 500 cycles late lock the six other ways. The D2H request credits are held with two left, so an ``own_req`` to a ninth line evicts one of the two halves (H1) with a CleanEvict that leaves. Once the ninth line is installed, an ``own_req`` to a tenth line evicts the other half (H2) with a request that cannot leave. A full-sector store to H1 goes to the retry list for its eviction, and a store to H2 accepted in the next cycle joins the list behind it, to be written into the evicted half. A SnpCur of H2 is sampled 8 cycles after that store and a SnpData of H1 10 cycles after the SnpCur, and the credits come back 40 cycles later.

Both snoops and the ``own_req`` must be answered within 1,000 cycles, and the requests must then complete. Because the hang rests on the pick timing of the bank, each form first checks at the ports that it has built its state. When the SnpData is sampled, these must hold:

* the eviction request, the ``own_req`` or store to the evicted half, the store behind it and both snoops came in that order, and the store to H came at least 30 cycles after the ``own_req`` (form B);
* the host has not answered the held eviction, and the ``own_req`` to H is still unanswered (form B);
* the eviction of H1 is a CleanEvict, the ninth line was installed before the store to H1, the store to H2 came at most 2 cycles after it, no grant of the six late lines has arrived, the slice holds no request credit and no eviction request of H2 has left (form C).

When form C completes, H2 must have left as DirtyEvict, which shows that its store met the unsent eviction. A miss of any of these fails the run. In copies of the bench outside the project, form B failed on the 30-cycle spacing with the wait before the store to H cut to one cycle. Form C failed on the credits, on the request of H2 and on its CleanEvict without the held credits, on the install without the wait for it, and on the spacing and the grants with the store to H2 five cycles later and the grants 150 cycles late. The checks cannot see whether the store to H2 was picked on the bank's next slot, which is what makes it join the retry list, but the conditions above leave no other request of the bank to come between the two stores. The wait for the install of the ninth line matters, because an install picked between the two stores lets the store to H2 be written into the evicted half at once, and the form would then pass without reaching the hang.

On c098b7c neither form is answered. A build with a probe of the retry lists and queue heads, kept outside the project, shows in form B the ``own_req`` to H as the one retry entry of bank 0, the store to H at the store queue head and the SnpInv of L at the snoop queue head, held by the older store to L. In form C it shows both stores in the retry list of bank 1, the second marked as written into the evicted half, with the SnpCur of H2 held behind it. A copy of the bench whose slice has ``TRACKER_ENTRIES`` at 48 hangs in both forms in the same cycles, with every check of the state met. The run takes 9,320 cycles, about 1.5 s in Verilator. On 7b84178 both forms pass, in 5,655 cycles.

``reset_gap`` repeats the case of returns across a core reset with an APB reset of 40 ns just before the core reset, apart from it at the pins. ``apb_rst_n`` rises at a phase after a rising edge of ``apb_clk`` (``+apb_phases``, by default 0.7, 3.2, 5.7 and 8.2 ns), and ``rst_n`` falls for 40 ns a gap after that (``+gaps``, by default 2.5, 3, 5.7, 9, 13 and 17 ns). The core reset is then alone (*Sector agent interface*, section Resets), so the record of the held reads must survive it. Every gap is run at every phase, and each pair prints a line ``GAP`` with its verdict. A gap or phase that is not a number within range fails the run. The new snoop's reads must not reuse a tag whose read is outstanding, and its data must carry its own bytes. The gaps of the list must lie beyond the window within which the specification lets a core reset count as overlapping the APB reset.

On c098b7c the pairs fail as below, each with tags 0 and 1 issued again while outstanding and the old line's byte 0xa6 in the new snoop's data. The columns are the APB phases. With a gap of 30 ns both phases tried, 0.7 and 5.7 ns, pass. The run takes 30,128 cycles, about 4.1 s in Verilator. On 7b84178 every pair passes, the gap of 2.5 ns included.

====== ======= ======= ======= =======
Gap    0.7 ns  3.2 ns  5.7 ns  8.2 ns
====== ======= ======= ======= =======
3 ns   fail    fail    fail    fail
5.7 ns fail    fail    fail    fail
9 ns   fail    fail    fail    fail
13 ns  fail    fail    fail    pass
17 ns  fail    pass    pass    pass
====== ======= ======= ======= =======

``queue_wrap`` is a round of the ``ports`` entry. It checks that two stores to the same bytes keep their order across the wrap of a bank store queue while a retry is pending (*Bank pipeline*, section Retry list and replay). From a core reset it builds the retry of the queue-head case in set 200 of bank 1, with half 1 of the line in way 3 owned in E. Ownership requests to that half fill the first slots, because a store skips an empty queue, so that 15 store-class requests of bank 1 are accepted before the two stores. These write bytes 0 to 7 of the half with different data and are accepted in consecutive cycles. The older store takes slot 7 and the younger slot 0, and the queue has offered no pass since the reset, so its offers start at slot 0. The younger store may pass only after the older one, and a SnpData of the half, sent once the credits are back and the slice has settled, must carry the younger store's bytes. The case fails when another count of requests was accepted, when the stores are not consecutive, or when at the second store the slice holds a request credit, the CleanEvict has left, or the ``own_req`` of the ninth line or that of the evicted half has been answered.

A probe build outside the project shows the two stores in slots 7 and 0 and the pass of slot 7 taken first. With ``push_older[7]`` held at 0 in the store queues of a copy of the RTL, slot 0 passes first and the round fails on the snoop data (byte 0 is 0xa4 in place of 0xb4) and on the L2 compare. In copies of the bench, the round failed on the count with a fifth ownership request before the retry and on the credits and the CleanEvict with the credits returned before the stores. On the RTL of 05d7a15 the round passes in 3,350 cycles.

``free_entries`` is a round of the ``ports`` entry. It makes the two banks allocate tracker entries in consecutive cycles while no entry is freed, so that the entries offered after a cycle of three allocations include the third free entry from the top (*Bank pipeline*, section Tracker). Three pairs of stores to new lines of full sets are accepted, each pair a store of bank 0 and one of bank 1 in the next cycle, and the host answers nothing for 400 cycles. Every victim in set 120 of bank 0 and the last one in set 121 of bank 1 has both halves owned, so each of those misses takes three entries in one cycle. The second miss of bank 1 evicts a line of set 122 that holds its lower half alone. With 32 entries the upper half of the last victim then takes the third free entry from the top, which has two free entries above it. The case fails when the stores of a pair are not consecutive, when the requests are not 6 RdOwns and 6, 4 and 1 evicted halves of the three sets, or when the last eviction leaves 400 cycles or more after the first store. The requests must then complete.

In copies of the bench the round failed on each check: with a gap between the stores of a pair, with both halves owned in set 122, and with the host answering after 20 cycles. With the term ``left[0] && right[1]`` inverted in the node of the top prefix tree over entries 25 to 28, both in a copy of the RTL and in the sign-off mutant netlist of 7b84178, the upper half of the last victim is given entry 0, which holds the RdOwn of the first store. The round then fails on a CQID reused while its request is outstanding and on a store that never gets its grant. It fails in the same way with that term inverted in every node of the top tree. With ``TRACKER_ENTRIES`` at 48 the case does not reach that node, and the copy with it inverted passes. On the RTL of 7b84178 the round passes in 2,747 cycles at 32 and at 48 entries.

``grant_retry`` is a round of the ``ports`` entry. It checks the rule of a store against a snoop (*Sector agent interface*, section Ordering rules) for two stores that wait in the retry list while snoops keep the bank's pick busy. In each of its five parts two full-sector stores A and B to sectors 0 and 1 of a half X of bank 1 are accepted in consecutive cycles and wait in the retry list, B behind A. The reason for the wait differs between the forms.

* Grant form, three parts in set 86. Eight ``own_req`` to new lines take every way and the host holds their grants, so the stores find no victim. The host then grants the line in way 0, and its install frees the way for A.
* Eviction form, two parts in set 87. X is dirty in way 0 and the seven other ways wait for grants that the host holds, so an ``own_req`` to a ninth line N evicts X with DirtyEvict. N is installed, and the stores to X are accepted while the host holds the pull. Once the eviction data of X has left, A evicts N.

A then sends the RdOwn of X, and the host answers it 3 cycles later. SnpCurs of 16 halves of other sets of bank 1, held in E, are sent as fast as the host's credits allow from the cycle in which the ``own_rsp`` of way 0 or the eviction data of X is seen. A snoop of X is sent once its GO has left, SnpCur in one part of each form, SnpData in the other, and SnpInv in the third part of the grant form. Its data must be the fill with the bytes of A and B over it, and X must get no second RdOwn before the part completes. The model judges both as well.

The stream must reach the bank after A's pass is picked and before A has left the pipeline, a window of three to four cycles, so each part checks at the ports that it has built its state. A part fails as not reached when any of these holds:

* The stores are not accepted in consecutive cycles, or a store writes the bytes that the fill of X already holds.
* Before the grant of way 0, fewer or more than 8 RdOwns of set 86 have left, a grant has been sent or a RdOwn of X has left (grant form).
* Before the pull, the DirtyEvict of X has not left, the host has pulled it, N is not installed or a RdOwn of X has left (eviction form).
* The set has evictions other than that of the line in way 0 (grant form) or those of X and N (eviction form).
* The first SnpCur of the stream is sampled in the cycle of the RdOwn of X or later, the stream leaves more than 2 cycles in a row without an outstanding SnpCur between that RdOwn and the snoop of X, or the snoop of X is sampled no later than its GO.
* A grant other than those of X and of the line whose way A takes is sent before the snoop of X is answered.

On the RTL of d510975 every part fails on the snoop data of X, which holds the fill in sector 1 where B wrote (in the SnpCur part of the grant form byte 32 is 0x51 in place of B's 0x01). B is written to the L2 only after the snoop has read X. After the SnpData and the SnpInv, B sends a second RdOwn of X, which the model reports as a RdOwn with no store or ownership request waiting. With ``TRACKER_ENTRIES`` at 48 the round fails with the same messages in the same cycles. In a copy of the RTL in which a snoop also waits behind every older retried store to its half, and not only behind one written into an evicted half, every part passes, in 12,083 cycles. In copies of the bench each part failed as not reached with the stream sent together with the grant of way 0 or the pull of X, which holds A back until the stream has been answered, and with the stream sent 3 or 4 cycles late, where B passes first and the data check passes. The grant form failed with seven ``own_req`` in set 86, and the eviction form with 5 cycles between the stores and with a pull that the host does not hold. The round takes 12,049 cycles, about 5 s in an unoptimized Verilator build. With the mark of a retry entry whose half is installed owned (*Bank pipeline*, section Retry list and replay) every part passes, in 12,083 cycles, at 32 and at 48 entries, and so does the rest of the ``ports`` entry.

The ``ports`` entry runs the round at seed 1. The grant form is reached at seeds 1 to 7, because A's pass follows the install at once. The eviction form is reached at seeds 1 and 2 only. The end of the eviction at the ports does not fix the point of A's retry loop at which its next pass comes, so at seeds 3 to 7 the stream holds A back or comes after B's pass, and both parts of the form fail as not reached. In a copy of the bench with the stream sent 1 to 7 cycles later, both parts were reached at seed 3 and one at seed 4, and none at seeds 5 to 7.

Corner cases
------------

These cases were added where the sign-off mutant check showed that no run reached a behaviour. Each is judged by the checks above.

* Review run, dirty sectors. For each bank and each of the four sectors of a line, one sector is written and drained, the other half of the line is snooped (SnpData, SnpInv or SnpCur), and a SnpData of the written half must then forward its data.
* Review run, full sets. Every way of one set in each bank gets buffered bytes with a snoop in the next cycle. Then in four sets every way is buffered at once while ``l2_write_ready`` is held low, and each way is snooped (SnpData or SnpInv) before the writes are let through.
* Review run, full merge buffer. 96 stores to 48 owned halves while the L2 takes no writes for 800 cycles.
* Review run, high tags. Stores and ownership requests to lines whose tag has every high bit set, in both banks, then SnpInv and ownership again. The tag parity count must stay zero.
* Review run, held credits. 16 snoops while the host holds every D2H response credit, and 16 ownership requests while it holds every D2H request credit. The credits then come back one every 3 cycles, so that each queue wraps while full.
* Review run, stores meeting a fill. 192 ownership requests with GO and data 12 cycles after the RdOwn, each fill beat followed by two stores to its half at random offsets of 0 to 23 cycles.
* Review run, snoops held for an install. In 48 rounds 0 to 15 stores to halves in I wait for their own RdOwns, then an ownership request or a store asks for one more half, all on lines whose tag has its top bit set. Every GO comes 40 cycles after its RdOwn and the data 20 cycles after that. A SnpInv or SnpData of the last half is sampled 0 to 4 cycles after its GO, so it is held and answered right after the install, and a SnpInv must still invalidate both L2 sectors.
* Review run, coalescing. 16 halves are owned and left idle for 600 cycles, then every sector of them gets four 8-byte stores back to back. Each sector must reach the L2 as exactly one write with every byte enabled.
* Review run, late grants. 160 stores to halves in I of both banks, with GO and data 100 to 400 cycles after each RdOwn, so that the tracker stays near its reservation limit while entries are freed in random order.
* Cases run, a held store queue. In eight rounds a dirty line of a full set is evicted and the host pulls its data 300 cycles later, while a store to the evicted half waits in the retry list and holds the bank's store queue. A store to another owned half of the bank is queued behind it, and a SnpData or SnpInv of that half is sampled 0 to 2 cycles after the store. The snoop data must hold the store's bytes, and the eviction data must not be marked bogus.
* Cases run, full sets at the tracker limit. In four rounds one set of each bank holds eight lines that are owned in both halves and dirty. Eight stores to new lines of those sets, alternating between the banks, each evict a whole line, so that each takes an ownership entry and two eviction entries. The host answers 100 to 400 cycles late and the L2 returns reads after 10 to 40 cycles, so the allocations meet in back-to-back cycles near the reservation limit. Every half of both sets is snooped meanwhile. The lines have address bit 43 set, so that the tracker entries that reach the host carry an upper-half address (window 0 covers the whole space).
* Cases run, a retry head with a passing queue head. In six rounds, five in bank 0, six stores to other sets of the bank are followed by a store to a ninth line of a set whose eight lines are owned, and then by one store to each of those lines, each with a SnpData of its half sampled one cycle after it. The ninth-line store misses with both victim candidates held by queued stores, and every queued store can take its own pass, so no line with a queued store may be evicted. Each snoop must carry the bytes of its store.
* Cases run, the only victim candidate with a store queued. In three rounds a line of bank 0 is owned in both halves, dirty and drained, and the seven other ways of its set are locked by ownership requests that the host answers 400 cycles late. A store to a ninth line of the set is followed by two to four stores to other sets of the bank and then by a store to the owned line, so that the owned line is the only candidate while its store waits in the queue. The ninth-line store must retry and evict nothing, and a SnpData of the line's other half must forward its data.
* Cases run, a snooped way stays locked. In four rounds a set of bank 0 gets eight lines, owned one at a time with one dirty half each, so that the first two sit in ways 0 and 1. The line in way 0 or way 1 is snooped (SnpInv in both ways, then SnpData in way 0 and SnpCur in way 1) while the L2 returns reads 150 cycles late, and a store to a ninth line of the set follows 10 cycles later. The snooped way stays locked while its snoop owes data (*Bank pipeline*, Victim choice), so exactly one line of the set must be evicted, and never the snooped line, even where the SnpInv left the snooped way with both halves in I.
* Cases run, a snooped way beside one candidate. In four rounds, alternating between bank 1 and bank 0, a set gets two lines in ways 0 and 1 with one dirty half each, and the six other ways are locked by ownership requests that the host answers 400 cycles late. The line in way 0 is snooped with SnpData while the L2 returns reads 150 cycles late, and a store to a ninth line follows 20 or 40 cycles later. Way 1 is then the only candidate, so exactly one eviction must occur and it must not be the snooped line.
* Cases run, a store queue behind waiting snoops. In six rounds (four in bank 1, then two in bank 0) six SnpData of dirty halves of the bank are sent while the L2 returns reads 200 cycles late, so four of them fill every data assembly slot and the other two wait before B0, older than every store that follows. Eight ownership requests and twelve stores to owned halves of the same bank then arrive together. Ownership requests take no pool slot, so only the room of that bank's store queue can hold ``st_ready`` and ``own_req_ready`` low before that queue overflows. Every ownership request must be answered and every store must reach the L2.
* Cases run, a store behind a snoop forwarded from an unsent eviction. In four rounds, alternating between bank 0 and bank 1, a half is owned in E and made dirty by two full-sector stores, the seven other ways of its set are locked by ownership requests that the host answers 100 cycles late, and the bench keeps every D2H request credit. A store to a ninth line then chooses the dirty half as its victim, and its DirtyEvict cannot leave. A SnpCur of the half is sampled 4 or 5 cycles after that store is accepted, a SnpInv of an E half in the other bank one cycle after the SnpCur, and a full-sector store to the evicted half two cycles after the SnpCur. The other bank's invalidates take the L2 queue in the cycle in which the SnpCur's reads could enter it. The SnpCur's data must not hold the store's bytes, and the credits then come back one every 3 cycles. This is the fault of random seed 367 on the RTL of bf9e4c8, where the store's drain entered the L2 queue ahead of the snoop's reads. All four rounds fail on a copy of that RTL with wrong snoop data, and pass on the RTL of 70ead9e.
* Cases run, an eviction beside snoops of the other bank. In four rounds a set holds eight lines owned in half 1 only, in the bank whose count of sampled snoops the other bank leads by at most 100 (modulo 256), and that bank is sent SnpData to absent halves of its own where the lead is larger. A store to a ninth line of the set then evicts one half 1 while the tracker is idle, so the eviction takes the third free entry, and 16 SnpData to absent halves of the other bank, whose tags share the evicted line's upper 19 bits, are sampled from 1 to 4 cycles after the store on, the first five in consecutive cycles and the rest every other cycle. No snoop of the set's bank is outstanding, so exactly one eviction of the set must reach the host before the round settles.
* Window run, bounds. All 16 windows are one 1 MiB granule each, with granules at least two bits apart, so a probe one bit away from a granule misses every window. Every window gets an ownership request and a store at its granule and an ownership request at each of its 24 one-bit neighbours, and a store at six of them. The sweep runs twice with the granule bits inverted and the writable flags swapped, so that every BASE and LIMIT bit is tested stuck either way.

Review findings
---------------

Findings 13 (reserved M7 tracks) and 15 (SRAM access time) concern the layout and the timing views and have no bench test. Every other finding is covered by the run named in the table of runs. The assertion asked by finding 7, that no way RAM sees a read and a write in one cycle, needs a view inside the slice, which the bench does not have. It stands in the RTL of each tag way wrapper, so every run of the bench checks it, and the bench itself covers finding 7 at the ports only.

Figures the bench uses
----------------------

The bench takes these figures from the documents and holds each in one constant at the top of ``tb/sector_agent_tb.sv``:

* minimum reset lengths of 40 ns for each reset alone and 80 ns for both together;
* transfers may still complete at edges 1 to 3 after ``rst_n`` falls and every core output is low after that, H2D messages are sent from edge 3 after ``rst_n`` rises, and ``st_ready`` rises at edge 256 to 259;
* APB outputs low after edge 3 of ``apb_rst_n``, and the first setup phase sampled at edge 3 after it rises;
* APB wait states of at most 5 access cycles for an APB-domain register and 13 for an idle core register;
* snoop latency limits of 6 and 4 cycles.

Status
------

From commit 18ad170 the model checks a RdOwnNoData against the stores that still wait once every snoop held for the half's last install is done. A snoop sampled at or after a GO is answered from the installed half with every waiting store accepted before it (*Sector agent interface*, Ordering rules, Snoop against grant), and the slice may then answer it and send a RdOwnNoData for an ownership request sampled after it before the snoop's data beat leaves. The model took the install only at that data beat and counted the store as still waiting, which failed random seeds 10 and 152 (and 135, 284, 293 and 296 on earlier RTL). The check now also compares against the oldest ownership request that no install has satisfied, not one already answered by the held snoop's install. With the check run before the install's stores are taken, seed 10 fails at cycle 3870, one cycle after its RdOwnNoData.

On the RTL and bench of 18ad170 seeds 10, 135, 152, 284, 293 and 296 pass alone, and ``make regress`` over random seeds 1 to 400 passes all 400 (the crowded runs were not swept). From commit 2011d68 the list's random runs take 22,000 cycles of traffic per seed, which takes the list from 470,690 to 413,242 clk cycles with every case and seed kept. ``make bench`` took 48.3 s and 50.9 s on a machine at a load of 8 to 13 and was not timed on a quiet one. Scaled by cycles from the 40.8 s of 70bc88c it takes about 35.8 s. Under that load the two random runs took 20.1 s, against 28.2 s at full length side by side. On the list of 2011d68 the sign-off bench check measured 33.0 s of simulation, and every run passes there but the crowded run. With that list less the crowded run, the sign-off coverage check gives 99.08% of lines and 97.96% of branches, with seeds 120, 129 and 135 included, and the mutant draws catch 27 of 30 over all modules and 17 of 20 in control logic. Mutant 7 of the draw over all modules and mutant 105 of the control draw are caught there.

At commit 333c904 (the victim compare of 15697fe in the RTL) seeds 10, 135, 152, 284, 293 and 296 pass alone, ``make bench`` passes every run but the crowded run in 44.5 s at a load of 4.5 with three layout jobs running, and the sign-off bench check measured 34.3 s of simulation. The random sweep and the draws were not repeated on that RTL.

With the case of the only victim candidate with a store queued (same RTL), the cases run takes 40,944 cycles instead of 36,803. ``make bench`` passed every run but the crowded run in 49.2 s on a machine at a load of about 8 with two builds running, and the sign-off bench check measured 38.4 s of simulation under a similar load.

On the RTL of commit 70bc88c, ``make bench`` took 40.8 s for the list in a clone, and every run passed but the crowded run. On the RTL of commit 6d60794 (the RTL of 986f7a5 and e38eb79), ``make bench`` took 43.0 s for the list on a loaded machine, with the cases run at 3.3 s (2.8 s before its two new corner cases), 12.3 s for seeds 1, 2, 6 and 7 and 9.1 s for seeds 120, 129 and 135, which now run their full length. The sign-off bench check (``--only lock,design,bench``) measured 32.6 s of simulation. Every run passes there but the crowded run. These runs were made in a work tree whose RTL also held uncommitted edits, and a clone at 6d60794 gave the same verdicts.

The figures below are from the bench of commit 1908881 on the frozen RTL of commit cdb3fba. Every run of the list passes in the sign-off bench check, which gives 32.9 s of simulation for the whole list in Verilator with a mutant check running beside it (29.8 s on an idle machine and the RTL of commit f1862f8).

=============================  ======  ==============================================================================
Run                            Result  Figures
=============================  ======  ==============================================================================
``workload``                   pass    ``bank_accept_rate`` 0.907, ``link_beat_rate`` 1.000, ``h2d_gbps`` 3.02, ``d2h_gbps`` 3.82
``latency``                    pass    ``snoop_rsp_cycles`` 5, ``snoop_data_cycles`` 3
``reset``                      pass
``review``                     pass
``cases``                      pass
``window``                     pass
``errors``                     pass
``parity``                     pass
``random`` seeds 1, 2, 6, 7    pass
=============================  ======  ==============================================================================

Coverage and mutants were measured by the sign-off checks ``coverage`` and ``mutants`` over all twelve runs. The draw depends on the RTL, so each column names the RTL it was drawn on.

=====================  ================================  =========================================
Measure                Bench of c2b2b7d, RTL of 3e7d8e3  This bench, RTL of cdb3fba
=====================  ================================  =========================================
RTL lines              99.0 %                            99.1 %
RTL branches           97.5 %                            97.7 %
mutants, all modules   23 of 30 caught (bar 26)          25 of 30 caught (bar 26)
mutants, control       16 of 20 caught (bar 14)          17 of 20 caught (bar 14)
=====================  ================================  =========================================

The bench of commit c2b2b7d was not run against the draw of cdb3fba. On the RTL of commit f1862f8 the same bench caught 24 of 30, because one mutant of a tag RAM read register was left undecided there, where the draw of cdb3fba sets it aside as an idle-pin change and draws another. On the mutated RTL of the draw of 3e7d8e3, the new checks and cases killed two of its seven survivors: the B1 lookup that ignores an install already picked (a SnpInv held for the install then sent no invalidates) and the merge-pressure flag of bank 0 (four 8-byte stores reached the L2 as four writes). The invalidate check was seen to fail on the first, and the coalescing check on the second. The high tags of the held-snoop case also catch a stuck top address bit in the D2H requests of tracker entry 15, which the draws have held since the RTL of b371f18. Five survivors of the draw over all modules and three of the control draw are listed in ``signoff/pending`` with what was tried for each.

The mutant check needs every run to pass with no mutant on, and coverage stops on a failing run, so both were measured in a clone at commit 6d60794 whose bench list left out the crowded run and the run of seeds 120, 129 and 135. That run passes in ``make bench`` but failed in the coverage build, where seed 135 answered a SnpData with RspSFwdM in round cycle 23024 while the model allowed only RspSHitSE.

=====================  =====================================  ===================================
Measure                Bench of 6fbf065, RTL of 6d60794       Bench of be8bedc, RTL of 6d60794
=====================  =====================================  ===================================
RTL lines              not measured                           99.07 %
RTL branches           not measured                           97.95 %
mutants, all modules   26 of 30 caught (bar 26)               26 of 30 caught (bar 26)
mutants, control       16 of 20 caught (bar 14)               18 of 20 caught (bar 14)
=====================  =====================================  ===================================

The two new cases of the cases run catch two more mutants of the control draw, an inverted second-candidate flag of the bank 0 victim choice and a bank 0 retry head that always forces its first victim candidate. On the mutated RTL of 3dfe889 the passing-queue case was seen to fail on the forced victim, with a SnpData answered without the bytes of a store accepted before it, and the full-set case on an inverted carry of the tracker's free count from the top, which reused a CQID while its request was outstanding. On the RTL of 6d60794 random seeds 1, 2, 6 and 7 catch that carry as well, so the count over all modules stays at 26. The same bench on the RTL of commit 70bc88c (the forced victim choice of 2e4646c) gives 26 of 30 and 16 of 20. The forced victim is still caught there, but the inverted second-candidate flag survives, and so does a store ready that ignores the room of bank 1's store queue, which random seed 2 caught on earlier RTL. A case that fills a held store queue with stores and ownership requests did not catch it and was not kept. Cases tried for the other survivors did not catch them and were not kept. They are listed with the survivors in ``signoff/pending``.

We applied the six survivors of the draws of 18ad170 by hand, one at a time, to copies of the RTL of 15697fe and ran the cases run on each, and the reset run as well on mutant 99. Only mutant 98 is caught, by the case of the only victim candidate with a store queued. For the other five we found no port behaviour that the mutant changes within the cases we could build, for the reasons below. The cases tried for them passed on the mutated copies and were not kept.

======  ===============================================  ==============================================================================================================
Mutant  Change                                           Result
======  ===============================================  ==============================================================================================================
2       a snoop of half 0 in bank 1 clears dirty bit 32  not caught. The bit is set only while half 1 is in M, and the state stays M, so the half still forwards on every snoop and is evicted with DirtyEvict
18      merge flag RAM written on the falling clk edge   not tried. The write lands half a cycle early, which only a read of the entry written in the same cycle could see, and such a drain reads one cycle later (*Bank pipeline*, L2 ordering)
27      tracker entry 2 ignores address [24:7] when a    not caught. The match only raises the snoop count that the new eviction request waits for, so the request can be held until enough snoops of its bank are decided, which the case below did not reach
        snoop arrives in the cycle of its allocation
95      byte 27 of data slot 1 loaded on every sector 0  not caught. The byte's merged mark still follows the flags and the L2 bytes are written after the buffered ones, so the L2 return overwrites it
        merge read
98      bank 0 second candidate found only when one      caught. The ninth line replaces a locked way with no eviction, and the SnpData of the owned line's other half is answered RspIHitI where only RspSFwdM is allowed (cycle 42974)
        way is unlocked
99      write flag toggles in an APB reset while the     not caught. The core takes the request fields within three clk cycles of a toggle change, and the flag changes only at later ``apb_clk`` edges while the toggle is held
        core is active
======  ===============================================  ==============================================================================================================

The cases tried were these. For mutant 2, one sector of half 1 was written and drained in four lines, half 0 was snooped with SnpData or SnpInv, half 1 with SnpCur, and the line was evicted by eight stores to new lines of its set. For mutant 27, ten rounds of 40 SnpData to absent halves of bank 1 sharing the evicted tags' upper bits were sent while a store to a new line of a full, dirty set of bank 0 chose its victim, and each round required the eviction request within 3,000 cycles. The mutated copy ran cycle for cycle as the clean one, so no snoop arrived in the cycle of an allocation of entry 2. For mutant 95, four rounds of eight forwarding snoops, sampled a cycle apart with L2 returns after 40 cycles, read sector 0 entries that all lacked byte 27. For mutant 99, a copy that sets the flag to 1 in the same branch while the core is inactive fails the reset run in four rounds of the APB reset at the end of a core reset, so that run reaches the branch.

The sign-off mutant check was then run on the RTL of 15697fe with the bench of 14a1555, in a clone whose bench list left out the crowded run. It catches 25 of 30 mutants over all modules, under the bar of 26, and 17 of 20 in control logic (bar 14). Mutant 98 is caught by the cases run. Mutants 7 (snoop way bit 0 of bank 0 stuck at 1) and 105 (the room of bank 1's store queue ignored by ``st_ready``), which random seeds 120, 129 and 135 caught on the RTL of 18ad170, survive on this RTL, and mutant 15 (the chip enable of the tag RAM of way 0 in bank 1 stuck at 1, so that it reads in every cycle), set aside in the draw of 18ad170, is drawn here and survives. Mutants 7 and 105 were not examined in this pass. For mutant 15, eight rounds of a SnpData of a bank 1 half with entries in both sectors, whose B3 stalls, followed 0 to 7 cycles later by stores to the line in way 0 of another set of bank 1, ran cycle for cycle as on the clean RTL and were not kept.

We then applied mutant 7 of that draw by hand to copies of the RTL of 15697fe, 11a3224 and 70ead9e. It makes a bank 0 snoop in data assembly lock the odd way next to its own, so a snooped line in an even way is not locked. The case of the snooped way catches it on every copy in two rounds: after the SnpInv of way 0 the ninth line took the snooped way with no eviction, and after the SnpData of way 0 it evicted the snooped line. The clean copy passes the case. The data of every snoop was right on every copy, so the case judges the victim choice by the eviction requests.

Mutant 105 lets ``st_ready`` and ``own_req_ready`` ignore the room of bank 1's store queue, so only the tracker reservation bounds that queue. With every tracker entry free that bound allows eight requests in flight at the decision, and a store and an ownership request accepted in the next cycle can then take the queue past its eight entries. The case of the store queue behind waiting snoops reaches this in all four rounds on mutated copies of the RTL of 11a3224 and of 70ead9e. With the queue's overflow assertion removed from the copy, so that the kill does not rest on an RTL assertion, the bench fails at the ports (an ownership response with no pending request, first at cycle 43703 on 70ead9e). With the assertion kept, the run stops on it. The clean copy passes.

For mutant 15 we argue that no port can see it. The chip enable of way 0 in bank 1 held high makes that RAM read the set on its address in every cycle in which it is not written. A bank reads its ways in its read phase, and B1 takes the words in the next cycle and registers its result at the end of it, at the same edge at which the extra read of that cycle (at the B3 set) replaces the word. The wrapper's assertion checks the read and write requests, which the mutant leaves alone. Where enable and write are both high the macro writes as on the clean RTL, so the assertion cannot fire and no read is lost. The one case where a bank stays in its write phase for a second cycle is a merge-hit stall. In an instrumented mutated copy, eight rounds of a bank 1 SnpData to a half in way 1 with buffered bytes, followed 0 to 3 cycles later by a store to a half in way 0 of another set, made a stall in every round, with the store in B1 in six of them. In each, the B1 request had already moved on when the second write-phase cycle began, so no request took the word of the extra read, and the run matched the clean copy cycle for cycle. That case was not kept.

The sign-off mutant check was then run on the RTL of 70ead9e with both new cases, every run of the list passing. It catches 24 of 30 over all modules (bar 26) and 16 of 20 in control logic (bar 14). Its draw differs from the one above, and mutants 7 and 106 (the store queue room of bank 1, 105 above) survive there, although the same changes applied by hand to the RTL fail the cases run. We did not find the cause of that difference.

These were not run or not passed:

* The mutant draw and coverage cannot be judged on the full list while the ``crowded`` run fails.
* The draw over all modules is under its bar on the RTL of 15697fe (25 of 30, bar 26), with the crowded run left out.
* Mutants 7 and 105 are caught only where applied by hand to the RTL. The sign-off mutant check with the new cases still counts them as survivors, for a reason not found.
* ``make bench`` was not timed on a quiet machine with the shorter random runs.
* ``make bench-sim`` was not repeated with the new cases, except for its reset run from random starts, which passes from starts 1 to 11. ``make bench-starts`` passes.
* The crowded runs of ``make regress`` were not swept with the model of 18ad170.

The open items are listed in ``signoff/pending``.

Open points
-----------

The sign-off draws of the frozen design (RTL of 70ead9e, bench of 974c5db) catch 26 of 30 mutants over all modules (bar 26) and 17 of 20 in control logic (bar 14). We built the bench with the two new cases of the cases run against the draw's own mutated netlist and ran the cases run with no mutant, which passes, and with each of the seven survivors. The case of an eviction beside snoops of the other bank catches mutant 27. For the others we found no case, for the reasons below. The sign-off mutant check, run alone on commit 9a00448 with the new cases (``--only mutants``, 584 s on four jobs), catches 27 of 30 over all modules (survivors 2, 15 and 18) and 17 of 20 in control logic (94, 96 and 100). With them the cases run takes 58,486 cycles instead of 56,071, and it also passes in the team simulator in four states. The rest of ``make bench-sim`` was not repeated.

======  ===============================================  ==============================================================================================================
Mutant  Change                                           Result
======  ===============================================  ==============================================================================================================
27      tracker entry 2 ignores address [24:7] for a     caught in round 0 of the case (cycle 55045, bank 1). The eviction waited for a count of the other bank's
        snoop arriving in the cycle of its allocation    snoops that its own bank never reaches, and no eviction of the set reached the host
        as an eviction entry
94      bank 1's retry-half compare ignores the second   proved unable to change any output with ``scan_en`` low (``make bench-proof``, see below)
        retry entry
96      byte 27 of data slot 1 loaded from the merge     not caught. The L2 return of sector 0 comes later and overwrites the byte, whose merged mark is right (argued)
        RAM on every sector 0 merge read
100     the write flag of the APB request toggles in an  not caught. The core takes the request fields within 3 ``clk`` cycles of a toggle change, long before the
        APB reset while the core is active               next ``apb_clk`` edge, at the clock ratio of the specification
2       a snoop of half 0 in bank 1 clears dirty bit 32  not caught. A dirty bit should be set only while its half is in M, which alone decides forwarding (argued)
15      the tag RAM of way 0 in bank 1 reads in every    not caught, argued under Status above
        cycle
18      merge flag RAM written on the falling clk edge   not caught. The write lands half a cycle early, which only a read of the same entry in the same cycle could see (below)
======  ===============================================  ==============================================================================================================

Mutant 94 matters only for a request that came from the store queue, because a retried request or a queue head that passes the retry list skips the retry-half check in B2. The queue gives B0 a request only while the retry list is empty, and the list gains at most one entry per B2 pass of its bank, so such a request reaches B1 with at most one entry in the list and the second entry cannot match. ``make bench-proof`` proves this by induction on ``tag_bank`` with bank 1's parameter, the way RAM outputs left free and ``scan_en`` held low (``tests/cases/retry_half``). It shows that no request from the store queue is in B1 while the list holds two entries, and that the registered retry-half flag of every such request equals the compare with the first entry alone. A planted variant that compares with the second entry instead must fail, and it does at step 9. The target also failed without the proof tool on the path, and with a property that is reachable (the list holding one entry). The proof covers functional mode only, because with ``scan_en`` high every register loads through its clock gate.

Mutant 96 lets byte 27 of data slot 1 load from the merge RAM on every merge read of sector 0, whether or not the entry holds that byte. The byte's merged mark still follows the entry's mask. A slot queues its L2 reads only after its last merge read, and the return of each sector loads every byte that is not marked merged, so the wrong value is always overwritten before the beat is sent. An eviction pull takes no merge read. This rests on the order of merge reads and L2 returns, which depends on the merge buffer and the L2 port as well as the slot, and it was not proved. In a scratch copy of the RTL, every slot checked that a merge read arrives only while the slot waits for that sector's buffered bytes and that an L2 return arrives only for a sector it has read. The copy passed the bench list (1,801 merge reads) and the 464 runs of ``make regress`` (96,939 merge reads) with no violation. The checks were not seen to fail on a planted fault, and the copy was not kept.

Mutant 100 toggles the request's write flag on every ``apb_clk`` edge of an APB reset while the APB side sees the core active. The toggle itself is held then. The core registers the request fields in the cycle in which its synchronized toggle first differs from its acknowledge, 2 to 3 ``clk`` cycles (at most 3.5 ns) after the toggle changes, and a new request is issued only after the last one was acknowledged, so the core is never busy at that point. With ``apb_clk`` at 100 MHz the flag cannot change before the core has taken it. The mutant is not equivalent, only out of reach at these clocks, because with an ``apb_clk`` faster than about 280 MHz an APB reset right after an issue could turn a read into a write.

Mutant 2 clears dirty bit 32 when a SnpData or SnpInv of half 0 writes the tag. A store sets a dirty bit only together with M, and every snoop that leaves M also clears the half's dirty bits, so we expect a set bit always to belong to a half in M. For such a half, M alone makes a snoop forward and the eviction a DirtyEvict, and the next store to the sector writes the bit again. The expectation is an invariant over every tag word in the RAMs, which we did not prove. In the same scratch copy, a check on every tag write of a word with a dirty bit whose half is not in M passed the bench list (22,362 tag writes with dirty bits) and the 464 runs of ``make regress`` (1,189,133) with no violation.

Mutant 18 clocks the writes of the merge flag RAM on the falling edge of ``clk``. The write takes the same address, data and mask as on the rising edge that ends the cycle, and the RAM's reads are registered on the rising edge, so only a read of the written entry in the same cycle returns a different word. The RAM is written only by a store in B3. A snoop reads it in its own B3 and in the stall cycle that follows, when no store is in B3, and a drain read waits a cycle when B3 writes its entry, so such a read does not occur. This was not proved either.

On the RTL of c098b7c the draw changes, and the survivors are 3, 15, 18 and 28, with 94, 96 and 99 in control (99 is the mutant above as 100). Mutant 3 holds bit 0 of half 1's dirty bits at 0 in the tag word that an install of bank 1 decides in B2, before B3 adds the waiting sectors. Those bits are clear already: a RdOwn is asked only for a half that is not in E or M, so by the argument for mutant 2 its dirty bits are 0. Mutant 28 disables the forwarded mark that a snoop sets on an eviction entry when it arrives. The snoop's B2 decision sets the same mark a few cycles later, so the mutant shows only when the eviction's data beat is presented in between. The port case of eviction data ahead of a snoop holds the snoop in its queue for that. With returns after 2 cycles the snoop is sampled 2 cycles after the pull, and the beat is presented 10 or 11 cycles after the snoop and 7 or 8 cycles ahead of its B2 decision, in the frozen and in the ECO build alike. The sign-off mutant disables the mark only in the loop step of tracker entry 12. The first six rounds evict through entries 8 and 9, so they catch the mutant only where it is applied by hand to every entry, and the last two rounds evict through entry 12 for that reason. On c098b7c and on the ECO build both of those rounds fail with the mark disabled for entry 12, and all eight fail with it disabled for every entry, each on eviction data without ``d2h_data_bogus`` 10 to 22 cycles after the snoop.

Random regression
-----------------

The bench list holds seven random seeds. ``make regress`` runs the bench much wider, outside CI because it takes five to ten minutes: ``random`` over seeds 1 to 400, and ``crowded`` at SnpInv shares (``+inv_pct``) of 0, 15, 30 and 60% over seeds 1 to 16 each, 464 runs in all. The runs go four side by side from one copy of the bench binary of ``make bench``, taken when the sweep starts so that a rebuild during the sweep cannot mix two builds.

=========================  ===========  =====================================================
Variable                   Default      Meaning
=========================  ===========  =====================================================
``REGRESS_SEEDS``          1 to 400     seeds of the ``random`` runs
``REGRESS_CROWDED_SEEDS``  1 to 16      seeds of the ``crowded`` runs at each share
``REGRESS_INV_PCT``        0 15 30 60   SnpInv shares of the ``crowded`` runs
``REGRESS_JOBS``           4            runs side by side
``REGRESS_TIMEOUT``        120          seconds before a run is stopped
=========================  ===========  =====================================================

A run passes only as a run of the list does: its last line before the simulator's closing lines is ``BENCH PASS`` and no line says ``BENCH FAIL``. It must also exit with status 0 within the time-out. Every other run is a miss of one of four kinds: ``fail`` (the bench reported a failure), ``timeout``, ``crash`` (killed by a signal, or a nonzero exit after ``BENCH PASS``) and ``noverdict`` (no ``BENCH PASS`` as the last line, or no result at all). The target writes one row per run (run, verdict, seconds, first error line) to ``build/regress/results.tsv`` and a summary with the failing seeds of each group to ``build/regress/summary.txt``, and fails if any run misses.

``make regress-bad`` takes seconds and needs no bench build. A stand-in for the bench plays back the planted runs of ``tests/cases/regress``, and the sweep must refuse each with the verdict that ``cases.tsv`` lists for it, pass on the two good runs alone, and fail without a bench binary or with an empty run list. With the ``fail`` verdict turned into a pass in a copy of the sweep script, ``regress-bad`` failed on the three planted bench failures.

The sweep at commit d9ffb94 took 552 s with four runs side by side on a shared machine. A ``random`` run took 4.7 s on average and the longest run 8.1 s, so no run came near the time-out. Every miss was a bench failure.

==========================  ======  ======  ====================================================================
Group                       Runs    Passed  Failing seeds by first error
==========================  ======  ======  ====================================================================
``random``                  400     389     wrong snoop data: 120, 260, 379
                                            wrong eviction data: 129, 229, 250, 266, 308
                                            RdOwnNoData sent while an older partial store waits: 135, 293, 296
``crowded``, 0% SnpInv      16      5       wrong snoop data: 1, 2, 3, 4, 6, 7, 10, 16
                                            RdOwn with no store or ownership request waiting: 8, 11, 13
``crowded``, 15% SnpInv     16      7       wrong snoop data: 1, 3, 7, 10, 12, 13, 14
                                            RdOwn with no store or ownership request waiting: 4, 15
``crowded``, 30% SnpInv     16      1       wrong snoop data: 2, 3, 5, 7, 14, 15, 16
                                            RdOwn with no store or ownership request waiting: 6, 8, 11, 12, 13
                                            wrong eviction data: 10
                                            no port activity for 5,000 cycles with snoops unanswered: 1, 4
``crowded``, 60% SnpInv     16      4       wrong snoop data: 5, 8, 9, 10, 12, 14, 16
                                            RdOwn with no store or ownership request waiting: 1, 2, 3, 7, 15
==========================  ======  ======  ====================================================================

All 58 misses are coherence faults of the slice as the bench sees them at the ports, in five kinds:

* wrong snoop data, where forwarded bytes differ from the model's line, so the host would be given stale bytes or lose a store's bytes;
* wrong eviction data, where an eviction carries bytes other than the line's;
* a RdOwnNoData sent while an older partial store to the half still waits, which needs the line's data;
* a RdOwn for a half that no store or ownership request waits for, which in ``crowded`` at 0% with seed 8 is followed by wrong snoop data of the same half;
* a hang, where no port moves for 5,000 cycles with four snoops unanswered and stores held.

Random seeds 229, 250, 260, 266, 293, 296, 308 and 379 fail in the same three kinds as the known seeds 120, 129 and 135. The ``crowded`` run misses at every SnpInv share, so its faults do not need SnpInv.

The sweep was repeated at commit d858ac2, whose RTL and bench equal those of d9ffb94. It took 313 s and gave the same 58 misses with the same first error lines. The RTL fixes for these seeds were not yet committed, so no sweep has run on them.

At commit 50284ee the sweep failed 17 of 464 runs, random seeds 10 and 152 among them. The random part alone (``REGRESS_INV_PCT=``) was run in a clone on the RTL and bench of 18ad170 and passed all 400 seeds in 403 s with four runs side by side.

With the host's pull rule in the ``random`` runs, the random part alone on the RTL of c098b7c passes 399 of 400 seeds (618 s with three runs side by side). Seed 363 fails, and it passes with the bench before the rule. Its first held pull, sent in cycle 7575 instead of 7557, moves the timing of the rest of the run. A store with byte enable ``0x00000010`` to sector 1 of half 0005dc3c840, then in M, is accepted in cycle 10111. The SnpData of the half sampled in cycle 10720 is answered RspSFwdM with data that lacks the store's byte 36 (0x30 in place of 0x91), the half's CleanEvict leaves in cycle 10725, and the slice sends a RdOwn for the half in cycle 10743, which the model rejects because no store waits. These are the symptoms of a store that meets an unsent eviction of its owned half and asks for ownership afresh (*Bank pipeline*, section Stores to an evicted half), but the cause has not been traced. The crowded part of the sweep was not run with the rule.

ECO build
---------

The merge-logic ECO (*Merge-logic ECO*) patches the model and the bench. The model keeps, for each sector of a half, the bytes of stores applied since the sector was last written to the L2, snooped or installed, the cycle of the first of them and whether one store enabled all 32 bytes. A snoop sampled while the run sets ``full_check`` records each sector whose bytes are all buffered, whose first store is less than 200 cycles old and which no single store filled. Any ``l2_read_`` of such a sector before the snoop's data fails the run and counts in ``full_sector_reads``. Where the entry may already drain (see *Sector agent interface*, section ECO build: full merge entries) the model checks nothing about the reads, and the snoop data is checked as usual.

The latency run takes 24 fresh halves after its other cases, and the opcode turns over SnpData, SnpInv and SnpCur from case to case:

* one sector filled by two partial stores, in each bank and each sector, the other sector read from the L2;
* both sectors full, in each bank and with each opcode;
* one sector full and the other partial;
* the store that fills the mask accepted in the cycle before the snoop;
* a full store followed by the snoop 0, 1 and 2 cycles later, so that its entry may drain as the snoop arrives.

The run prints ``snoop_full_cycles`` (the worst time from the snoop to the data beat with both sectors full, limit 10) and ``full_sector_reads``.

With the patches of f924170 on the RTL and bench list of 2050c7f, all 12 runs pass in 44.9 s, the crowded run included, with ``snoop_full_cycles`` 10 and ``full_sector_reads`` 0. On the RTL of 22f698d the crowded run had failed with the ordering fault of the frozen RTL.

On the RTL and bench of 70ead9e the patches apply without offsets since 2e9203e. With the patches of 2e9203e all 12 runs pass in 41.1 s, and the sweep of ``make regress`` run in the patched copy passes 464 of 464 runs (random seeds 1 to 400, random seed 367 among them, and the crowded sweep) in 369 s with four runs side by side. With the count change of e0e1df9 all 12 runs pass again in 38.1 s with ``snoop_full_cycles`` 10 and ``full_sector_reads`` 0, and the sweep passes 464 of 464 runs again in 365 s. The sign-off run of e0e1df9 in its own clone (``--only lock,design,bench,coverage,mutants``) passes the bench (16 of 16), coverage (98.9% of lines, 97.9% of branches) and the mutant draws (27 of 30, bar 26, with survivors 2, 18 and 27, and 18 of 20 in control logic, bar 14, with survivors 96 and 100). Every survivor also survives the frozen design's draw on 70ead9e, and no mutant was drawn in the lines that the ECO adds.

The ECO netlist is compared with the patched netlist by ``make eco-check``. It simulates both as the cone search does and then proves every endpoint equal, with registers paired by name and ``scan_en`` low, and fails unless all are proved. ``make eco-check-bad`` makes one AND gate of the ECO an OR gate and must fail. On the ECO of 2050c7f the first proves all 24,407 endpoints, and the second finds 16 endpoints changed, 10 of them on the simulated patterns and 6 more only by the proof. The same proof, run on the ECO netlist of 6fbf065, left unproved exactly the 29 registers that the sign-off equivalence check had found different, where the simulation alone had found none.
