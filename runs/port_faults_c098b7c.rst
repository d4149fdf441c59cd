Port faults of release 1.0 and the new layout of c098b7c
========================================================

Six faults were found at the ports of release 1.0 (frozen RTL of 70ead9e with the merge-logic ECO). Commit c098b7c mends all of them in the RTL, and the frozen design was laid out again from the committed scripts in the 1.0 floorplan, with the ECO made again on the result. This record gives the causes, the bench cases, the new layout and the runs on it.

Faults and mends
----------------

======  ==========================================================  =====================================================================
Fault   Seen at the ports on 40d096f                                Cause and mend (c098b7c)
======  ==========================================================  =====================================================================
P1      after GO with state I, a SnpInv answered RspIHitSE          ``tag_bank``: a refused install wrote no tag word. It now writes the half as I with its dirty bits cleared and is left out of the M promotion of waiting sectors.
P2      eviction data without ``d2h_data_bogus`` after a snoop       ``own_tracker``: the after-the-request test and the forwarded mark used ``sent_early``, registered a cycle after the request left. Both use ``request_pending`` now, and ``sent_early`` is gone.
        sampled one cycle before the DirtyEvict
P3      a SnpData behind a queued ``own_req`` to a half whose         ``own_tracker``: the eviction search behind ``head_evicting`` left out every eviction of an owned half. It leaves out only those whose request is still pending.
        DirtyEvict had left was never answered
P4      a hang among stores, ``own_req`` and snoops to one set        ``tag_bank``: the first victim candidate was forced only for the retry head. A queue head's blocked passes now count and force it too.
P5      late L2 returns after a 40 ns core reset taken as the data   ``l2_port``, ``snoop_unit``: a record of reads accepted and not returned, kept through a core reset and cleared only while both resets are low (a new synchronizer of the APB reset into the core). A data slot whose tags are out is not allocated, and its late returns are dropped.
        of a new snoop's reads
P6      empty stores outside the windows logged; a beat for a live   ``tag_bank``: the no-byte case is decided before the window test. ``own_tracker``: a beat whose CQID names a live entry that expects no data counts as UNEXPECTED.
        eviction counted STALE_ID
======  ==========================================================  =====================================================================

The ``ports`` run of the bench (ff73fe1) has one case for each of P1, P2, P3, P5 and P6. On the RTL of 40d096f it ends with 26 errors (for example ``refused grant: SnpInv of 0007d00a040 after GO with state I answered RspIHitSE, expected RspIHitI`` and ``snoop data of 00092ead800 after a core reset: byte 0 is a6, expected d9``), and on c098b7c it passes in 14,362 cycles. P4 had no failing test then, since the ``overfull`` run of sixteen lines of one set found no hang on 40d096f in 260 runs. The directed case of c4fb69f below is one. With the bench of 40d096f the list passes 12 of 12 on c098b7c and ``make regress`` 464 of 464.

New layout
----------

Synthesis of c098b7c gives 97,341 logic cells and 21,418 registers (97,743 and 21,433 on 70ead9e), with an estimate of +3 ps. The stages ran at eight threads in the working build and again from an empty build in a fresh clone of ba65c79 (``make signoff THREADS=8``), with the same DEF and netlist:

=============  =========  =====================================================
Stage          Time       Result
=============  =========  =====================================================
place          137 s
cts            117-152 s
grt            181-231 s  repair ends at -5.6 ps (``r2_second_word`` to a merge-key gate enable)
route          214 s      0 router markers, 0 antenna violations
final          18-22 s    WNS +15.8 ps, TNS 0, hold +5.1 ps (router reading)
=============  =========  =====================================================

The worst path of the final stage runs from ``g_bank[1].u_bank.r2_first_word[14]`` to the enable of the clock gate of merge key 44, where 1.0 read -2.5 ps. Utilization is 60.69%, the SLVT share 16.51% of cells, the worst clock-path slew 57.7 ps at SS (76.1 ps on 1.0), and the scan chains hold 15 x 1,329, 1,327 and 156 flops.

The ECO on the new layout
-------------------------

The cone search of the ECO found 71 of 24,392 endpoints changed (59 differ on the patterns, 12 not proved at 100,000 conflicts), and the stage added 805 cells (591 copied, 214 from the repair), removed 133 and moved none, with 1,502 nets rerouted. Ten of the twelve open endpoints are bits 1 to 5 of the merge buffer's used and waiting counts, sums of 64 bits that the patches do not touch. Their copies hold the router's worst ECO path, ``u_merge.waiting[0]`` to ``u_merge.waiting_count[5]`` at -6.1 ps. The sign-off slack group on this ECO (``signoff run --only slack`` in the working build, same DEF as the clone) passes with setup +21.4 ps and hold +5.0 ps.

``make eco-check`` first failed: ``u_merge.waiting_count[0]/D`` stayed undecided at 100,000 conflicts in the proof of the whole ECO netlist, with no pattern differing. At 5,000,000 conflicts every endpoint was proved in 9 minutes, and the check now uses that limit (e03dc10, kept in 7742dca). Raising the cone search to the same limit (f7fb1ba) ran past the 30-minute time-out of its first sweep and was taken back. A BDD of each open output, tried in a scratch copy of the prover, proved bits 1 and 2 of both counts and could not collapse bits 3 to 5 within 1,000,000 nodes.

Runs
----

Own checks from the fresh clone (``make signoff`` of ba65c79 for the frozen design, ``make eco-signoff`` of efdd324 for the ECO, same layouts):

============  =============================================  =======================================================
Check         Frozen design                                  ECO
============  =============================================  =======================================================
views         built, ``views-check`` and ``views-bad`` pass  built, ``views-check`` passes
final checks  SLVT 16.51%, utilization 60.69%                SLVT 16.57%, utilization 60.88%
clock slew    57.7 ps SS, 39.3 TT, 33.5 FF                   the same
scan shift    17 chains                                      17 chains
four-state    RTL and netlist                                patched RTL and ECO netlist
regression    464 of 464                                     464 of 464
proofs        equivalence in the sign-off run                ``eco-check`` (5,000,000 conflicts) and ``eco-eq`` pass
============  =============================================  =======================================================

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS="--release --record" ECO_SIGNOFF_ARGS="--release --record"`` started at 13:50 UTC in a fresh clone of ba65c79 under the working checkout's folder, with an empty build. Its sign-off step stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, and the step failed on that verdict as 72a8ac4 makes it. The other steps of the make ran on (9 passed, 2 failed: the sign-off step and the ECO's run, which we ended to change the ECO's proof limits). ``make signoff-run SIGNOFF_ARGS=--record`` in the same clone then gave the frozen design's verdict:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 183 s
   PASS  gatesim      24 of 24 items passed, 1864 s
   PASS  slack        36 of 36 items passed, 2755 s
   PASS  mutants      2 of 2 items passed, 3020 s
   PASS  ir           2 of 2 items passed, 10723 s
   PASS  constrained  19 of 19 items passed, 11184 s
   PASS  sdc          21 of 21 items passed, 11188 s
   PASS  routing      6 of 6 items passed, 11616 s
   figures: ... synth_cells=97625 ... power_mw=115.4 period_ns=1.176 setup_slack_ns=0.015752 hold_slack_ns=0.00496 timed_endpoints=1.1361e+05 exceptions=16
   SIGNOFF PASS sector_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==================  ==================
Figure                          1.0 (db5ca14)       c098b7c (ba65c79)
==============================  ==================  ==================
Setup slack, ``func`` at SS     +4.9 ps             +15.8 ps
Hold slack                      +5.2 ps             +5.0 ps
Static IR drop                  2.18%               2.17%
Clock slew at TT                48.3 ps             36.8 ps
Port skew of ``clk`` at SS      26.1 ps             21.3 ps
Power on the workload           114.77 mW           115.40 mW
Mutants, all and control        26 of 30, 17 of 20  26 of 30, 17 of 20
Coverage, lines and branches    pass                98.8%, 97.5%
==============================  ==================  ==================

The run used the bench of ba65c79, which has no ports cases. ``signoff run --only bench,coverage,mutants,gatesim`` with the bench of ff73fe1, in the working build of c0ea8c9 on the same layout, passes too: bench 16 of 16 (39.1 s of simulation), 98.9% lines and 97.8% branches, gate runs 24 of 24, mutants 26 of 30 (survivors 3, 15, 18 and 28) and 17 of 20 (94, 96 and 99), the same draw as the whole run. Survivors 3 and 28 lie in the new logic: 3 clears the dirty bits of a refused half, which are already clear by the invariant that a dirty bit is set only in M, and 28 disables the forwarded mark that a snoop sets at arrival, which no run of the draw needed before the snoop's B2 decision set it again. The ports case of eviction data ahead of a snoop (5aa9798) catches 28 on a copy of c098b7c with the mutant applied by hand, in all six rounds; the sign-off mutant check has not been run with it.

The port census of the constraint audits took most of the run. The ``func`` audit wrote its census after exceptions from 14:58 to about 17:15 UTC, at 20 to 30 ports a minute with the ``l2_return_data`` bits the slowest, and the ``shift`` audit ended about 17:00.

The ECO's whole run (``make eco-signoff ECO_SIGNOFF_ARGS=--record`` of efdd324 in the same clone) passed every step before its sign-off run, whose start waits for the lock that the frozen run held until 17:25. It ran from 17:25 UTC and was stopped at the end of the session, after lock, size, structure, design, bench, grid, placement, coverage, equiv, frozen, lvs, crossings, gatesim, macros, drc, parasitics, electrical, slack, corners, power and mutants (27 of 30 with survivors 3, 18 and 28, and 17 of 20) had passed; rtl, ir, routing, the four constraint audits and goals had not ended. The mutant draw of the ECO set 15 aside by rule and redrew it, and its survivors are those of the frozen draw without 15.

ECO sign-off
------------

``make eco-signoff THREADS=8 ECO_SIGNOFF_ARGS=--record`` ran in the same clone at 848b420, whose ``[frozen]`` table also keeps placement with the 133 removed cells listed under ``except``. The layout stages reported their inputs unchanged, the copy's synthesis, the cone search and the ECO stage ran again and wrote the same DEF as before (same SHA-1 as the working build's), and every own step passed again (views, final checks, clock slew, scan shift, four-state, regression 464 of 464 with the bench of 848b420). The sign-off run took 3 h 9 min on six jobs, from 20:28 to 23:37 UTC:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 702 s
           note: placement: frozen.except allows 133 changes
   PASS  mutants      2 of 2 items passed, 3178 s
   PASS  ir           2 of 2 items passed
   PASS  constrained  19 of 19 items passed, 10810 s
   PASS  sdc          21 of 21 items passed, 10814 s
   PASS  routing      6 of 6 items passed, 11472 s
   PASS  goals        12 of 12 items passed, 0 s
   figures: ... synth_cells=97943 ... cell_area_um2=19394 wire_length_um=1.4422e+06 power_mw=115.33 period_ns=1.176 setup_slack_ns=0.021413 hold_slack_ns=0.004961 ...
   SIGNOFF PASS sector_agent_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ==================  ==================
Figure                          ECO of 1.0          ECO of c098b7c
                                (f419201)           (848b420)
==============================  ==================  ==================
Setup slack, ``func`` at SS     +3.2 ps             +21.4 ps
Hold slack                      +5.2 ps             +5.0 ps
Static IR drop                  2.18%               2.17%
Power on the workload           114.69 mW           115.33 mW
Mutants, all and control        28 of 30, 18 of 20  27 of 30, 17 of 20
Coverage, lines and branches    pass                98.9%, 98.0%
==============================  ==================  ==================

The mutant draw of the ECO set 15 aside by rule and left 3, 18 and 28, with 94, 96 and 99 in control. Mutant 28 survived although the bench of 848b420 has the case of eviction data ahead of a snoop: the sign-off mutant disables the arrival-time mark only in the loop step of tracker entry 12, and the case evicted through entries 8 and 9. Two more rounds that evict through entry 12 (3183347) fail with the mark disabled for that entry on the frozen RTL and on the ECO copy, in builds with the mutant switched in by hand. The sign-off mutant check has not run with them.

The figures are recorded in ``runs/signoff.csv``. Not run: ``signoff run --release`` on either configuration, and one ``make signoff`` that gives both verdicts.

Failing case of the queue-head hang
-----------------------------------

The ``overfull`` run never reached P4, so the ``ports`` run got a directed case that builds the traced cycle on purpose (c4fb69f). From a core reset, so that the victim pointer is at way 0, eight lines fill a set of bank 1, the host holds the D2H request credits, an ``own_req`` to a ninth line evicts the half in way 0, whose CleanEvict cannot leave, and an ``own_req`` to that half waits for it in the retry list. A store to a tenth line heads the store queue, with stores to the lines of both victim candidates behind it, and a SnpData of the store's half and then one of the evicted half are sampled. On 40d096f, with and without the ECO patch, neither snoop nor the ``own_req`` is answered within 1,000 cycles (``queue-head hang: not answered within 1000 cycles``) and the CleanEvict never leaves. On c098b7c the store's first blocked pass moves the pointer, its next pass evicts way 2, and the case passes in 3,223 cycles. The ``ports`` round now takes 19,898 cycles.

A second form
-------------

While the case was built, the RTL showed a second form of the cycle that the mend of c098b7c does not reach: the queue head may take no pass while it writes the line of a retry entry (``head_same_line`` in ``tag_bank``). The ``retry_line`` run (9b190b3) builds it in two rounds, with the queue head writing the other half of the retry head's line, and with it writing the line of a store that missed the tags and joined the list right behind the retry head. Both rounds hang on c098b7c and on 40d096f:

.. code-block:: text

   ERROR cycle=3554 store to the line of retry entry 0: not answered within 1000 cycles: snoop UQID 001 to 000a2855440 ...
   ERROR cycle=7111 store to the line of retry entry 1: not answered within 1000 cycles: snoop UQID 004 to 000a2d55c00 ...
   SUMMARY test=retry_line seed=1 cycles=8741 ... evictions=0 forwards=0 errors=2

A probe of bank 1, kept outside the project, showed in round 1 the ``own_req`` and the store in B2 on consecutive slots and two retry entries. From then on the snoop of the queue head's half stays at the snoop queue head, held by the older queued store, while the ``own_req`` fails 253 passes on the live eviction. The forced victim does not help, because the retry head fails on the eviction and counts no blocked pass. The run stays outside the list, ``make bench-open`` runs it and fails, and ``signoff/pending`` lists it as ``bench_retry_line_hang``. No mend was tried in this round. Letting the queue head pass could give one line two ways, since a head that misses would allocate the line that the retry entry will allocate too. Two candidates are a snoop that passes older queued stores to a line which a retry entry found missing from the tags (no store to that line can be in its data until that entry allocates it), and a queue head to another half of a retry entry's line that may pass but not allocate. Either changes the age order, so it goes through the pipeline model before the RTL.
