The bank accept rate of both designs, RTL of 3cb4e5a
====================================================

The merge-logic ECO's workload run gave ``bank_accept_rate`` 0.897 on seed 1 against the specification's goal of at least 0.9, and the frozen design 0.907, with 3 of 20 seeds and every 60,000-cycle window under the goal. This record gives where the cycles went, the mend of 3cb4e5a, the rates before and after it, the tries that were not kept, and the layouts and sign-off runs made on the new RTL.

All bench figures here come from Verilator builds at -O0 of the bench (``+test=workload +seed=N``, ``+steady=60000`` for the long window), of the checkout and of a copy with the ECO's two patches applied. The counts come from copies of the RTL with counters added to ``store_ingress`` and ``tag_bank`` that count only in the steady window. The counters are not committed.

Where the cycles went
---------------------

The rate counts stores accepted at the port and snoops sampled from the host. The bench keeps ``st_valid`` high through the window and sends a snoop every 10 cycles, so the rate is about 0.1 plus the share of cycles in which ``st_ready`` is high. Each bank reads its way RAMs in every other cycle, so the two banks have 6,000 read slots in the window.

Seed 1, before the mend (RTL of a68995b):

====================================================  ==============  ======
``st_ready`` low, by the first rule that fails        Frozen design   ECO
====================================================  ==============  ======
in all                                                1,157           1,216
tracker reservation, 3(F + 2)                         726             786
store data pool                                       401             409
bank queue room                                       20              10
victim choice in the cycle before                     10              11
====================================================  ==============  ======

In the frozen design the in-flight count F was 6 to 8 in 95% of the window's cycles, while 23 to 32 tracker entries were free (28 to 31 in most cycles). With 32 entries the reservation allows F = 8 at most with every entry free, and F = 7 with two to four live, so the reservation, not the tracker's use, held the port.

The read slots, mean of seeds 1 to 20:

=====================================================  ==============  ======
Slot                                                   Frozen design   ECO
=====================================================  ==============  ======
stores and ownership requests                          4,903           4,874
snoops                                                 599             599
installs                                               332             332
empty: no store queued or at the port, no snoop        143             162
snoop first in order but not allowed to enter          18              28
=====================================================  ==============  ======

Of the held snoops, 13 in the frozen design and 22 in the ECO waited for their half's install after its GO (``snoop_hold``), and 4 and 6 for a data assembly slot. The ECO's loss of about 29 store slots a window is in these held snoops and in the empty slots that follow them while the queues and the pool back up behind the held bank. The ECO's snoop data and L2 queue changes answer snoops whose sectors the merge buffer holds without L2 reads, which changes when the host model answers and grants the same halves, and so how often a snoop meets a half between its GO and its install. The rules of the bank pipeline are the same in both designs.

Mend
----

Two rules of ``store_ingress`` reserved more than the next cycle can add (*Bank pipeline*, sections Store data pool and Reservations):

* ``st_ready`` asked for 3(F + 2) free tracker entries, room for a store and an ownership request accepted in the next cycle, even in the cycles in which ``own_req_ready`` would not rise. ``own_req_ready`` keeps 3(F + 2), and ``st_ready`` now asks for 3(F + 1). When ``own_req_ready`` rises its own rule covers both requests, so the sum of the next cycle's requests stays reserved. The RTL assertion ``room_limits`` checks both rules, and ``enough_entries`` in the tracker checks every allocation in B2.
* The slot that B3 frees in a cycle became a write candidate a cycle later. B3 reads it in that cycle, and the earliest store that takes it is written at the end of the next, so it is now offered at once.

Rates
-----

================================================  ==================  ==================
Run                                               Frozen design       ECO
================================================  ==================  ==================
seed 1, before (a68995b)                          0.907               0.897 (5,384)
seed 1, after (3cb4e5a)                           0.909               0.914
seeds 1 to 20 before: lowest, mean, highest       0.896, 0.907, 0.913 0.888, 0.902, 0.912
seeds 1 to 20 after: lowest, mean, highest        0.904, 0.913, 0.921 0.891, 0.910, 0.924
seeds under 0.9, of 20: before, after             3, 0                5, 2 (17: 0.898, 18: 0.891)
60,000 cycles, seeds 1 to 3: before               0.892 to 0.894      0.889 to 0.898
60,000 cycles, seeds 1 to 3: after                0.901 to 0.904      0.901 to 0.905
================================================  ==================  ==================

After the mend ``st_ready`` is still low in about 1,090 cycles of seed 1's window, now mostly on the tracker rule at F = 8 to 9 and on the queue room, and the slots are about 4,940 stores, 600 snoops, 336 installs, 102 empty and 19 held (frozen design, mean of 20 seeds). With every install taking a read slot and the snoops taking theirs, the stores can have at most about 5,050 of the 6,000 slots, so the workload's rate cannot pass about 0.94 in this pipeline.

Tried and not kept
------------------

=====================================================================  ==========================================================
Try (runtime switches in the probed copies, seeds 1 to 10)             Result
=====================================================================  ==========================================================
12 or 16 pool slots, with the tracker rule of 3cb4e5a                  frozen mean 0.912, ECO 0.914: no gain over offering the freed slot at once with 8
pool slot offered at once, tracker rule unchanged                      frozen mean 0.908, ECO 0.910
48 tracker entries, rules unchanged                                    frozen mean 0.906: the pool and the queues then hold the port
48 entries and queues of 12                                            every run hung (the queue counts are four bits wide)
the same split for the queue room (a store alone needs room for one)   seeds 1 to 20: frozen 0.903 to 0.920, ECO 0.899 on seed 4; 60,000 cycles 0.898 (frozen, seed 2) and 0.899 (ECO, seed 1)
a younger store to another line takes the slot of a held snoop         wrong snoop data in the ECO at seed 13, and in 60,000-cycle windows of both designs
=====================================================================  ==========================================================

Test
----

The workload run now fails when the rate is under the goal of 0.9, and when its window counts no cycle (*Test plan*, section Runs). On the RTL of a68995b with the ECO's patches it fails: ``bank accept rate 0.897 (5384 accepts in 6000 cycles) is under the goal of 0.9``. On the RTL of 3cb4e5a it passes on both designs. The frozen design's run of a68995b passes it with 0.907.

On the RTL of 3cb4e5a the bench list passes on both designs, with ``snoop_rsp_cycles`` 5, ``snoop_data_cycles`` 3, ``link_beat_rate`` 1.000 and the stream figures unchanged (10.85, 15.53, and 8.20 plus 14.69 GB/s). The regression (``random`` seeds 1 to 400 and ``crowded`` seeds 1 to 16 at four SnpInv shares, 464 runs, ``scripts/regress.sh`` on the -O0 build) passes 464 of 464 on the frozen design.

Layout of the frozen design
---------------------------

``make gds THREADS=8`` laid the frozen design of 3cb4e5a out again from the committed scripts in the 1.0 floorplan, in an empty build folder, with the outline, pins, pin order and macro placement kept (11 minutes). Synthesis gave 103,423 logic cells and 21,702 registers (103,238 and 21,702 on 98c5215). The router reads setup +21.7 ps at SS and hold +5.0 ps at FF after the close stage, and 0 markers; the final checks pass (SLVT 17.79%, utilization 62.03%), clock slew is 57.6 ps at SS at every clock pin, and the views, their checks and their bad inputs, scan shift and four-state pass. The sign-off slack check alone (``signoff run signoff/sector_agent.toml --only slack,electrical -j 4``) passes: setup +44.6 ps at SS and hold +2.0 ps at FF. ``--only bench,goals`` passes the bench (16 of 16) and the bank accept rate goal with 0.909, and its goals check fails only on the die figures, which that run does not measure.

The ECO on that layout
----------------------

``make eco-synth`` and ``make eco-gds ECO_THREADS=4`` made the ECO stage of 1945f24 on the new frozen layout: 61 endpoints changed, 443 cells copied, 6 tap buffers, 129 cells added by the repair, 131 removed, none moved, router reading -19.8 ps at SS (TNS -87.2 ps) and hold +5.0 ps at FF. ``eco/frozen_except.py`` wrote the 131 removed cells into the ECO's sign-off configuration. Every own step of the ECO passed on that stage: ``eco-check`` (0 of 24,676 endpoints differ), ``eco-eq``, ``eco-timing``, ``eco-views``, final checks (SLVT 17.87%, utilization 62.13%), clock slew (57.6 ps at SS), scan shift and four-state.

The ECO's whole sign-off run on that stage (``make eco-signoff-run ECO_SIGNOFF_ARGS=--record``) first failed ``frozen`` on the list of removed cells of the earlier stage (148 names), then, with the new list, passed lock, size, structure, design, bench (16 of 16), placement, equiv, crossings, frozen, coverage, lvs, grid, gatesim, electrical, corners, drc, sdc, constrained and exceptions, and failed ``slack``: setup -5.0 ps at SS on 3 endpoints, from ``u_host_rx.data_read_pointer[0]`` through the new cone to ``u_l2.count[4]``. The run was stopped there, so that the frozen design's whole run could have the machine; it wrote no verdict and no figures.

The launch register of that path is already SLVT, and the routed repair, which may only swap thresholds, undid its rounds for too little gain. Weighing period at 20 times the default against area in that repair changed nothing (the same -19.8 ps). The path still held four frozen cells on RVT or LVT and the RVT capture registers of the queue count. The stage's new step (f4653b8, *Merge-logic ECO*, section Stage) swaps such cells of every path under 0 ps to SLVT of the same footprint while the worst hold slack stays at 5 ps or more: 14 cells, with 2 capture registers of the L2 queue entries kept back for hold. The router then reads -0.5 ps (TNS -0.5 ps) and hold +5.0 ps, SLVT 17.88%.

On the stage of f4653b8 every own step of the ECO passes again: ``eco-check`` (0 of 24,676 endpoints differ), ``eco-eq``, ``eco-timing``, ``eco-views``, final checks (SLVT 17.88%, utilization 62.13%), clock slew (57.6 ps at SS, 43.9 at TT, 41.9 at FF), scan shift and four-state. ``eco/frozen_except.py`` wrote the same 131 removed cells. The sign-off slack check alone (``signoff run signoff/sector_agent_eco.toml --only slack -j 1``, beside the frozen design's whole run, 61 minutes) passes 36 of 36 items: setup +21.2 ps at SS and hold +2.6 ps at FF in ``func``, and +4,788 ps setup in ``shift``. The ECO's whole run was not made on this stage: with the two whole runs one after the other, it would have ended after the session.

Regression of the ECO
---------------------

The regression on the ECO's patched RTL and bench of 3cb4e5a (``scripts/regress.sh`` on a Verilator build at -O0, 464 runs) passes 463: random seed 61 fails with ``DirtyEvict of clean half 0005de3c440`` at cycle 7329. The trace shows the reference model's known fault (*Sector agent test plan*; ``bench_random_order_faults``): a SnpData of the half at cycle 6173 waited for the half's install after its GO; a store accepted at cycle 6362 wrote byte 2 of sector 1 with 0x9c, the value that the fill already held there; the snoop left the half in S, so the slice asked for it again with RdOwn (cycle 6468), and the snoop's data beat left at cycle 6470, after that RdOwn; the slice wrote the store after the second install and sent DirtyEvict, which is right. The model marked the store undecided and installed the half without it. Seed 61 passes on the ECO of a68995b and on the frozen design of 3cb4e5a, whose timing differs. The model was not changed.

Whole sign-off run of the frozen design
---------------------------------------

``make signoff-run SIGNOFF_ARGS=--record`` on the frozen layout of 3cb4e5a (started at 9b0e78c, 6 threads, with the ECO's slack check beside it for an hour) gave **SIGNOFF PASS sector_agent: 28 passed** in 12,167 s: setup +44.6 ps at SS, hold +2.0 ps at FF, IR drop 2.17%, power 115.8 mW, cell area 19,903 um2, 17 exceptions on 22,826 endpoints, bank accept rate 0.909, mutants 28 of 30 (survivors 3 and 18, 15 set aside) and 18 of 20 (survivors 96 and 99, 94 set aside). It wrote 19 figures to ``runs/signoff.csv``.

CI (``.ci/run`` with an empty HOME in fresh clones) printed ``17 passed, 0 failed`` at 9b0e78c (1,431 s) and at f4653b8 (1,406 s).
