History of the open items
=========================

This record holds the earlier rounds of each open item of ``signoff/pending``, with the longer traces behind the current rows, as the list stood at commit 40d096f.

``bench_random_order_faults``
-----------------------------

The earlier failing seeds of the random runs are closed:

* Seeds 10 and 152 (and 135, 284, 293 and 296) were the reference model's RdOwnNoData fault, fixed in 18ad170.
* Seeds 129, 229, 250, 266 and 308 were closed by the RdOwn hold.
* Seeds 120, 260 and 379 pass since the store path into the evicted half (11a3224).

Seed 367 failed on bf9e4c8 against the rule Store against snoop. SnpCur UQID 329 to 5e13c440, sampled in cycle 13169 and forwarded from the unsent DirtyEvict of its M half, carried the bytes of a full-sector store accepted in cycle 13171. The store was written into the evicted half, and its drain entered the L2 queue in cycle 13176, ahead of the snoop's reads, which its data slot could queue only in cycle 13177. The store came six cycles after the victim choice, so the fault was in the store path of 11a3224 and the timing of bf9e4c8 only exposed it. Since 70ead9e such a store waits in the retry list while a data slot has unqueued reads of its half (*Bank pipeline*, section Stores to an evicted half).

Since c4c3456 the cases run holds a directed case for it, a store behind a snoop forwarded from an unsent eviction. A SnpCur of a dirty half, whose DirtyEvict the held D2H request credits keep unsent, is followed one cycle later by a SnpInv of an E half of the other bank and two cycles after the SnpCur by a full-sector store to the evicted half. Its four rounds fail on a copy of the RTL of bf9e4c8 with the store's bytes in the SnpCur data (cases run cycles 53737, 54043, 54346 and 54664, in both banks) and pass on the RTL of 70ead9e, so the bench list reaches the case.

The wider sweep (random seeds 401 to 1000, crowded seeds 17 to 48 at the four shares, 728 runs) gives the same verdicts on the RTL of bf9e4c8 and of 70ead9e with the model of 663be6a. Only random seed 535 fails, with a DirtyEvict of clean half 5e13c440 at cycle 20763, and it is the model's fault against the rule Snoop against grant. A SnpInv sampled at cycle 19532, after the GO at 19478, is held, and a store accepted at 19534 writes byte 2 of sector 1 with the value the fill already holds. The slice leaves the store out of the snoop's data, answers RspIFwdM at 19760, asks with RdOwn at 19763 for the store and writes it after that install (L2 write at 20023), so the DirtyEvict is right. The data beat comes at 19800, after the RdOwn. The model then marks the store undecided and waits for a later RdOwn as proof, so it installs the half without the store.

``bench_crowded_set``
---------------------

With the reference model before 663be6a, 6 crowded runs failed on the RTL of 11a3224 (seed 9 at all four shares, seed 15 at 0% and seed 13 at 15%) and 1 on bf9e4c8 (seed 5 at 60%), all of them model faults. The 15 crowded runs that failed on the RTL of 15697fe still fail with the new model, with the same errors.

``bench_mutant_survivors``
--------------------------

The draw over all modules on the RTL and bench of 18ad170 (bench list less the crowded run) left mutants 2, 18 and 27, and none of them was caught on mutated copies of the RTL of 15697fe with the bench of 14a1555.

* Mutant 2 (a snoop of half 0 in bank 1 clears dirty bit 32) survives because the bit is set only while half 1 is in M, and the mutant keeps M, so the half still forwards and is evicted with DirtyEvict. One sector of half 1 was written and drained in four lines, then came a SnpData or SnpInv of half 0, a SnpCur of half 1 and an eviction by eight stores to new lines. This passed on the copy, and on 3dfe889 so did full-sector stores with a SnpData or SnpInv of the other half.
* Mutant 18 (the merge flag RAM written on the falling clk edge) could be seen only by a read of the entry written in the same cycle, and such a drain reads one cycle later (*Bank pipeline*, section L2 ordering). It was not tried further.
* Mutant 27 (tracker entry 2 ignores address [24:7] for a snoop arriving in the cycle of its allocation as an eviction entry) survives because the false match raises the snoop count that the eviction request waits for, taken from the snoop's bank, so the request can be held until enough snoops of its own bank are decided. It was not shown equivalent. Ten rounds of 40 SnpData to absent halves of bank 1 sharing the evicted tags' upper bits, around a store that evicts a dirty line of bank 0, with the eviction request required within 3,000 cycles, ran cycle for cycle as the clean copy (no snoop met an allocation of entry 2) and were not kept. On 3dfe889 the held-queue case with the eviction entries on tracker entries 1 to 3, and evictions held by withheld D2H request credits, did not catch it either.

On the RTL of 15697fe with the bench of 14a1555 (list less the crowded run) the draw catches 25 of 30, and mutants 7 and 15 survive as well.

* Mutant 7 (snoop way bit 0 of bank 0 stuck at 1) makes a bank 0 snoop in data assembly lock the odd way next to its own. The snooped-way case of the cases run catches it on mutated copies of 15697fe, 11a3224 and 70ead9e. A ninth line of the set took the way of a SnpInv'd line with no eviction, and after a SnpData it evicted the snooped line. The sign-off check on 70ead9e with the case still counted it as a survivor.
* Mutant 15 (the chip enable of the tag RAM of way 0 in bank 1 stuck at 1, so that it reads in every cycle) was set aside on 18ad170. Eight rounds of a SnpData of a bank 1 half with entries in both sectors (a B3 stall), followed 0 to 7 cycles later by stores to both halves of the line in way 0 of another set of bank 1, ran cycle for cycle as the clean copy and were not kept.

We argue mutant 15 equivalent at the ports (*Sector agent test plan*, section Status). B1 registers the way words at the end of the cycle after the read, and the extra read lands at that same edge. A write with the enable high is still a write, so the wrapper's read-and-write assertion cannot fire. In an instrumented mutated copy, every merge-hit stall of a bank 1 SnpData to way 1 with a store to way 0 of another set behind it found the B1 request already moved on in the second write-phase cycle, cycle for cycle as the clean copy.

The sign-off draw on the RTL of 70ead9e with the bench of f3faecb catches 26 of 30 (bar 26), with survivors 2, 15, 18 and 27. On the draw's netlist of 2050c7f the cases run of cf9e30e catches 7 (the snooped-way case in bank 1) and 20 (address bit 43 of tracker entry 15, the full-sets case in the upper half). Mutants 2, 18 and 27 remain as above.

The whole runs of 974c5db and db5ca14, before the cases of c4c3456, catch 26 of 30 with survivors 2, 15, 18 and 27. With the cases of c4c3456, the cases run on that draw's own mutated netlist catches 27 and passes with no mutant. The case is an eviction beside snoops of the other bank. A stream of SnpData of the other bank, whose tags share the evicted line's upper bits, meets the allocation of tracker entry 2, so the eviction waits for its own bank to reach the other bank's snoop count and never reaches the host (round 0 at cycle 55045). The sign-off mutant check had not yet been run with these cases at that point. Run later on 9a00448 (RTL of 70ead9e, bench with the cases of c4c3456), it catches 27 of 30 (bar 26) with survivors 2, 15 and 18.

For mutant 2 we expect a dirty bit to be set only while its half is in M, and M alone decides forwarding and DirtyEvict. That invariant over every tag word was not proved. A scratch copy of the RTL that checked it on every tag write passed the bench list and the 464 runs of ``make regress`` (1,189,133 tag writes with dirty bits) with no violation.

``bench_sustained_host_data``
-----------------------------

Over a 1,500-cycle steady window of the fill-only run, the bench presented ``own_req_valid`` in every cycle and ``own_req_ready`` was low in 1,200 of them. Of these, 1,052 came from the response-list reservation rule (``own_list_free > own_pending + 1`` in ``store_ingress``) and 300 from the every-other-cycle rule. Tracker room, D2H request credits, H2D response credits and the L2 write queue held nothing back, and 298 of 299 fills were exactly 5 cycles apart.

The rate stays at 10.9 GB/s for host GO and data delays of 1 to 12 cycles and falls to 9.32 GB/s at 16 to 20, where the window of about 7 requests binds.

``bench_list_time``
-------------------

From 18ad170 on, the random runs of the list take 22,000 cycles of traffic per seed, and the cases of 14a1555, of the snooped way and of the store queue behind waiting snoops take the cases run from 36,803 to 48,750 cycles. The list on the RTL of 11a3224 measured 40.3 s of simulation at a load of 10 to 14, with the note that over 40 s makes gatesim and mutants slow. On the RTL of 70ead9e with both new cases, ``make bench`` took 42.6 s at a load of about 15, and the sign-off bench check measured 28.4 s of simulation at a load of 12 to 15.

With the cases of cf9e30e the cases run takes 56,071 cycles. The sign-off bench check measured 30.1 s of simulation (16 of 16), and ``make bench`` took 46.1 s at a load of about 12 to 15.

A first form of the two cases of c4c3456, with a padding of up to 255 snoops, took the cases run to 60,272 cycles, and the sign-off bench check then measured 40.1 s once, so the cases were shortened. With them the cases run takes 58,486 cycles. The sign-off bench check measured 35.4, 34.5, 40.7 and 42.0 s of simulation in four runs (16 of 16 each) at a load of 5 to 9, the last two with the note above. The random run of seeds 1, 2, 6 and 7 alone took 7.4 s in the first and 9.7 s in the last. ``make bench`` took 50.5 to 56.9 s with builds running beside it. The two cases add about 2,400 cycles, some 0.3 s, so the spread comes from the load.

``bench_mutant_control_survivors``
----------------------------------

The control draw on the RTL and bench of 18ad170 (bench list less the crowded run) catches 17 of 20 (bar 14), with survivors 95, 98 and 99.

* Mutant 98 (``next_found`` inverted in the bank 0 second victim candidate) is caught on a mutated copy of the RTL of 15697fe by the case of 14a1555 (the only victim candidate with a store queued). The new line replaces a locked way with no eviction, and a SnpData of the owned line's other half is answered RspIHitI where only RspSFwdM is allowed.
* Mutant 95 (byte 27 of data slot 1 loaded from the merge RAM on every sector 0 merge read) survives because the byte's merged mark still follows the flags, and the L2 return, which comes after the buffered bytes, overwrites it. Four rounds of eight forwarding snoops of sector 0 entries without byte 27, sampled a cycle apart with L2 returns after 40 cycles, passed on the copy and were not kept.
* Mutant 99 (``apb_req_write`` inverted on the hold path of the APB reset branch, so the flag toggles in an APB reset while the core is active) survives because the core takes the request fields within three clk cycles of a toggle change, and the flag moves only at later ``apb_clk`` edges while the toggle is held, so no port sees it. A copy that sets the flag to 1 while the core is inactive fails the reset run in four rounds, so the run reaches the branch.

Mutant 105 (``bank_room[1]`` stuck at 1 in the store ready logic) survived on 70bc88c and was caught on 18ad170 by random seeds 120, 129 and 135. It survives on the RTL of 15697fe with the bench of 14a1555 (17 of 20 there, with 98 caught). It is caught on mutated copies of 11a3224 and 70ead9e by the cases-run case of the store queue behind waiting snoops, which overflows bank 1's queue. With the queue's overflow assertion removed, the bench fails at the ports (``own_rsp`` with no pending request, cycle 43703 on 70ead9e), and with it the run stops on the assertion. The sign-off check on 70ead9e with the case still counted it as a survivor.

On the draw's netlist of 2050c7f the cases run of cf9e30e catches 106 (the bank 0 rounds of the store queue case). Mutants 94, 96 and 100 were not examined in that round.

The sign-off control draw of the frozen design of 974c5db and db5ca14 catches 17 of 20 (bar 14), with survivors 94, 96 and 100, and so does the mutant check on 9a00448 with the later cases. Mutant 94 is proved by ``make bench-proof`` from 6fdb676 on. It shows by induction on ``tag_bank`` that no request from the store queue is in B1 while the retry list holds two entries, and that the retry-half flag of every such request equals the compare with the first entry alone. Mutants 96 (the old 95) and 100 (the old 99) stay unreachable for the reasons given above for 95 and 99. For 96 a scratch copy of the RTL checked in every data slot that merge reads come only while the slot waits for buffered bytes and L2 returns only for sectors it has read. It passed the bench list and the 464 runs of ``make regress`` with 96,939 merge reads, which is not a proof. The cases run of c4c3456 on the draw's netlist passes with each of 96 and 100, as it does with 2, 15 and 18.

``four_state_rtl_optimism``
---------------------------

This item has no earlier rounds.
