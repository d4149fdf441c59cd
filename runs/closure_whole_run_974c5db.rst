Whole sign-off run of the RTL of 70ead9e
========================================

``make signoff SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record SIGNOFF_THREADS=6 ECO_THREADS=4`` started at 05:19 UTC in a fresh clone of commit 974c5db with an empty build folder. The RTL is that of 70ead9e (a store to an evicted half waits in the retry list while a data slot has unqueued L2 reads of that half), and the flow is that of trial 9 of ``runs/closure_clock_tree_70ead9e.rst``. The layout repeated the trial exactly: tree stage +9.3 ps, six far-load buffers, global-route repair -177.6 ps, final stage -2.5 ps setup (TNS -4.2 ps) and +5.1 ps hold by the router's reading. From this commit ``make signoff`` runs the ECO's whole run (``make eco-signoff``) beside the frozen design's steps once the frozen GDS stands.

The run did not end. About 75 minutes in, with both sign-off runs and a third sign-off run of another clone on the machine (about 10, 13 to 18 and 10 GB for the three sign-off processes alone, of 47 GB), memory ran out. The kernel ended the third run, and a memory guard meant for other jobs on the machine ended the shell that had started the make, which took the make and both sign-off runs down. No verdict of either configuration came from it. Two whole sign-off runs side by side do not fit in this machine's memory with anything else beside them.

What had passed by then
-----------------------

Before the make ended, the frozen design's sign-off run had passed lock, size, structure, design, bench, coverage, equiv, crossings, lvs, gatesim (24 of 24), grid, macros, mutants (26 of 30, survivors 2, 15, 18 and 27), power and rtl, and the ECO's had passed lock, size, structure, design, frozen, bench, lvs, equiv, coverage, crossings and power. The frozen views and their checks (``make views views-check views-bad``) had passed, and the ECO stage, its proof, its timing by mode and its equivalence check had ended:

.. code-block:: text

   eco: 660 cells added, 131 removed, 0 moved, 0 resized, 1345 nets rerouted, 2862 nets with new wiring
   eco: WNS -3.4 ps, TNS -9.0 ps, hold 5.1 ps
   cones: 0 of 24407 endpoints changed, 0 cells to add, 0 to remove, 0 to rename
   timing frozen func slow: setup -2.5 ps, TNS -4.2 ps, hold 20.3 ps
   timing eco func slow: setup -3.4 ps, TNS -9.0 ps, hold 20.3 ps
   Verdict: EQUIVALENT (exit 0)

What ran after it
-----------------

In the same build folder, nothing rebuilt:

* ``make signoff-run SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``: a whole sign-off run of the frozen configuration, alone, from the start.
* the ECO's sign-off groups that had not passed, in runs with ``--only`` beside it, marked to be the first that the kernel ends when memory runs out (``build/signoff/sector_agent_eco_audits`` for mutants and the four constraint audits; ``sector_agent_eco_rest``, which passed grid, placement and power and was then ended that way; ``sector_agent_eco_rest2`` for the rest). The ECO therefore has no verdict of its own.
* ``make final-checks clock-slew scan-shift four-state regress`` one by one, and ``make views views-check VIEWS_SOURCE=build/eco/stage VIEWS_DIR=build/views_eco`` for the ECO's views.

Results
-------

Own checks on the frozen layout, each a make target of its own in the same build:

================  ===========================================================================
Check             Result
================  ===========================================================================
final-checks      SLVT share, utilization, reserved tracks and pin order pass
clock-slew        pass: 76.1 ps at SS, 57.8 ps at TT, 48.9 ps at FF (limit 80 ps), 28,021 pins
scan-shift        pass
four-state        pass at RTL and gate level
regress           464 of 464 (random seeds 1 to 400, crowded seeds 1 to 16 at four shares), 347 s
views-check       frozen views pass, and ``views-bad`` finds each planted fault; the ECO's views pass
================  ===========================================================================

The frozen design's own sign-off run (``build/signoff/sector_agent``) had passed, at the time of writing, every check but routing, ir, the four constraint audits, levels, goals and faults, which were still running: bench 16 of 16, coverage, equiv, crossings, lvs, grid, gatesim 24 of 24, drc, mutants (26 of 30, survivors 2, 15, 18 and 27; control 17 of 20, survivors 94, 96 and 100), parasitics, electrical, placement, slack, corners, power, macros and rtl. A run of the slack group alone on trial 9, whose layout this one repeats, read setup +4.9 ps and hold +5.2 ps.

The ECO's mutant draw passes at 27 of 30 (survivors 2, 18 and 27) and 18 of 20 in control (96 and 100).

The frozen design's own sign-off run ended **SIGNOFF PASS** after 2 h 42 min on eight jobs, with 28 checks passing and frozen, antenna, rebuilt, levels, faults and record not applicable:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2042 s
   PASS  ir           2 of 2 items passed, 8992 s
   PASS  constrained  19 of 19 items passed, 9348 s
   PASS  clocks       16 of 16 items passed, 9348 s
   PASS  sdc          21 of 21 items passed, 9350 s
   PASS  routing      6 of 6 items passed, 9736 s
   figures: ... power_mw=114.77 period_ns=1.176 setup_slack_ns=0.004915 hold_slack_ns=0.005222 timed_endpoints=1.1369e+05 exceptions=16
   SIGNOFF PASS sector_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static IR drop 2.18% on VDD and 1.56% on VSS, clock slew 48.3 ps at TT on the register pins, port skew 26.1 ps at SS. ``runs/signoff.csv`` holds the run's figures.

The ECO's runs of the remaining groups (slack, corners, parasitics, electrical, routing, drc, ir, macros, rtl, gatesim and the die goals) were ended twice by the kernel when memory ran out, as they were marked to be, so that the frozen run went on; a third and the ECO's four constraint audits were still going at landing and gave no result.

What failed or went unchecked
-----------------------------

* No verdict from ``make signoff`` itself, none for the ECO, and no ``signoff run --release``.
* The ECO's timing, IR drop, DRC, gate runs and constraint audits on the release layout. Its router reading is -3.4 ps, 0.9 ps below the frozen layout's, and the dry run on trial 9 showed the same.
* CI ran once after the sign-off run had passed its audits, in a fresh clone of 7e36a6b with an empty HOME: 17 passed, 0 failed in 1,328 s. The build of this record made every stage from a clean clone of 974c5db.
