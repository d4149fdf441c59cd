Retry-head hangs, the reset gap, and the layout of 7b84178
==========================================================

Three faults remained on the RTL of c098b7c after the mends of the first port faults. Commit 7b84178 mends the snoop hangs behind the retry list (P7 and P8 of *Design review*) and 4eb2d40 the reset gap (P9). The frozen design was laid out again from the committed scripts in the 1.0 floorplan, with the outline, pins and macro placement kept, and the merge-logic ECO was made again on the result with the same patches. This record gives the causes, the runs that show them, the layout and the sign-off runs on it.

Snoops behind the retry list
----------------------------

A snoop waits at its bank's snoop queue head for every older queued store to its half, and for an older retry entry that is to be written into its evicted half. On c098b7c those stores waited behind the retry head, since only the retry head and, after each failed pass of it, the store-queue head could take a pass, and the queue head only when it wrote another tag line than every retry entry. The retry head can wait for an eviction, and the eviction needs a snoop of the same bank queue (its request waits for the bank's snoops sampled up to the last one to its half) or the host's pull, which the host may hold until a snoop to the half is answered. Three forms of the cycle hang the slice:

* ``retry_line`` (P7): the queue head writes the other half of the retry head's evicted line and holds a snoop to its own half.
* ``retry_forms`` form B (P8): the queue head writes the retry head's half, a store to an owned line L is queued behind it, and a SnpInv of L waits for that store.
* ``retry_forms`` form C (P8): the second retry entry is a store to be written into another evicted owned half, and a SnpCur of that half waits for it.

The mend keeps the order of store-class requests only within a half while a retry is pending. The retry head, the second entry when it writes another half, and one queued request offered by the store queue take passes in turn. The queue offers a request that is older than the snoop head and writes a half of no retry entry and of no older queued request, round robin from the slot after the last pick, registered one cycle ahead with a copy of its record. A completed pass empties its queue slot, and the read pointer steps over an emptied head slot one cycle later. A snoop is then held only by older requests to its half, and the oldest of those is offered within three passes of each source. Its pass completes unless the half waits for its eviction to finish, when stores to the half no longer hold the snoop, or no victim is free, which the forced victim after eight blocked passes ends.

The first build of the mend had no rule for the emptied head slot. Crowded seed 1 at 0% SnpInv failed at cycle 5487 with ``RdOwn for half 000355bc000 with no store or ownership request waiting``, after ``snoop data UQID 13b for 000355bc000 differs from the model: byte 29 expected a8 seen a4``. Outside a retry B0 takes the snoop head when the store head is younger, and with the head slot empty it took the snoop past an older store queued behind that slot. B0 now takes neither the snoop nor a store in that cycle.

The pipeline model's retry configuration (7240c85) checks the new rule and finds the old one's hang (``FROZEN_HEAD_PASS``, request waits forever after 31 cycles). Without the forced victim the new rule also hung in the model, after 22 cycles, so the forced victim is part of the rule.

Reset gap
---------

The record of outstanding L2 reads is cleared while both resets are low. The APB reset reached the core through the APB synchronizer and a second synchronizer in the core domain, so in the core it stayed low for up to two ``apb_clk`` and two ``clk`` cycles after ``apb_rst_n`` rose, and a core reset that began in that time cleared the record. The core now samples ``apb_rst_n`` through a two-stage ``clk`` synchronizer of its own, of the same length as that of ``rst_n``, and the port contract states that resets two ``clk`` cycles apart are alone. The timing model of the new layout then kept a hold check of ``apb_rst_n`` against ``clk`` that the clock-level hold exception does not reach, and ``make views-check`` failed on it (model -226.0 ps, flat +16.5 ps at FF). The func constraints now name the port, which left the netlist and every layout stage byte for byte the same.

Bench
-----

================================  ========================================  ========================================
Run                               RTL of c098b7c                            RTL of 7b84178
================================  ========================================  ========================================
``retry_line`` (2 rounds)         neither answered                          pass, 4,745 cycles
``retry_forms`` (forms B and C)   neither answered within 1,000 cycles      pass, 5,655 cycles
``reset_gap`` (6 gaps, 4 phases)  16 of 20 pairs fail (gaps 3 to 17 ns)     24 of 24 pass, 2.5 ns included
bench list                        12 of 12                                  12 of 12, the three runs as rounds of ``ports``
``make regress``                  464 of 464 (bench without the pull rule)  464 of 464 (bench with the pull rule)
``make bench-proof``              pass                                      pass, planted variant rejected
================================  ========================================  ========================================

The random runs now hold the pull of half of the evictions until every snoop of the half has its answer. With that rule, random seed 363 failed on c098b7c (a SnpData answered without the byte of a store accepted 609 cycles earlier, then a RdOwn with no store waiting) and passes on 7b84178. Its cause on c098b7c was not traced. The regression with the pull rule ran on an unoptimized build of the bench (1,395 s with five runs side by side).

Layout
------

Synthesis of 7b84178 gives 102,107 logic cells and 21,698 registers (97,341 and 21,418 on c098b7c), with an estimate of +4 ps on a path of the tracker lookup. The stages ran at eight threads: place 183 s, clock tree 166 s, global route 97 s, detailed route 236 s. A fresh clone gave the same netlist and every stage unchanged.

==============================  =========================  =========================
Figure                          c098b7c                    7b84178
==============================  =========================  =========================
router reading, setup (SS)      +15.8 ps                   +1.1 ps
router reading, hold (FF)       +5.1 ps                    +5.1 ps
router violations               0                          0
utilization                     60.69%                     63%
==============================  =========================  =========================

The worst setup path of the router reading runs from a merge data RAM through the byte parity of a snoop read into ``u_snoop.slot_poison[0]``, whose RAM is clocked 121 ps later than the capturing register. The pass logic is not on it.

The ECO stage on this layout found 61 of 24,672 endpoints changed and added 397 cells, removed 142 and moved none. ``eco-check`` proves every endpoint of the ECO netlist equal to the patched one. The router reads the ECO at -6.8 ps, on a path from ``u_host_rx.data_read_pointer`` through the ECO's cells into ``u_l2.count``, and the sign-off command's slack check of the ECO alone (``--only slack``) gives +18.7 ps setup and +5.5 ps hold. The two readings differ on the ECO as they did on c098b7c, and the cause was not traced. eco/frozen_except.py wrote the 142 removed cells into the ECO's ``[frozen]`` exceptions.

Sign-off runs
-------------

The frozen design's whole run was made in a fresh clone of f9f8d6b beside the checkout (``make signoff-run THREADS=8 SIGNOFF_ARGS=--record``), whose synthesis gave the same netlist and whose stages were all unchanged. It started at 02:45 UTC. By the landing these checks had passed:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 384 s
   PASS  crossings    6 of 6 items passed, 602 s
   PASS  lvs          7 of 7 items passed, 871 s
   PASS  gatesim      24 of 24 items passed, 2831 s
   PASS  drc          3 of 3 items passed, 3330 s
   PASS  slack        36 of 36 items passed, 3507 s
   PASS  mutants      2 of 2 items passed, 3762 s
   PASS  rtl          7 of 7 items passed, 3924 s

with size, design, structure, placement, equiv, coverage, power, grid, electrical, parasitics and corners as well. The worst slacks were +20.1 ps setup at SS and +5.5 ps hold at FF, both in ``func``. The mutant draw caught 26 of 30 (survivors 0, 3, 10 and 18, 15 set aside by rule and redrawn) and 17 of 20 in control (94, 96 and 99). The first attempt of this run, on edc3d86, was stopped after nine minutes, because its configuration still named the crossing from the APB side's synchronized reset into the core, which 4eb2d40 removed. The constraint audits had written their census after exceptions for 939 (func) and 1,079 (shift) of 2,336 ports after two hours, at about 18 ports a minute, and did not end before the landing, so ir, routing, the four audit checks and the goals have no result and the run has no verdict. The cause of the audits' time is in the command (``signoff_audit_time`` in ``signoff/pending``).

The ECO had the slack check alone (``signoff run signoff/sector_agent_eco.toml --only slack``, 38 minutes): 36 of 36 items, setup +18.7 ps at SS and hold +5.5 ps at FF. Its whole run was not made.

With the bench of a9090cc, CI's mutant draw on 05d7a15 caught 25 of 30, because the analysis that set mutant 15 aside did not finish there and mutant 10 survived. The ``queue_wrap`` round catches mutant 10 on a copy of the RTL with the mutant applied by hand, and CI's mutant check on dbdbceb caught 27 of 30 (survivors 0, 3 and 18, 15 set aside) and 17 of 20 in control.
