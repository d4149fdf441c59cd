Whole ECO run of f419201
========================

``make eco-signoff ECO_SIGNOFF_THREADS=6 ECO_SIGNOFF_ARGS=--record`` started at 15:22 UTC in a fresh clone of commit f419201 with an empty build folder and nothing else running on the machine. It rebuilt the frozen design to the GDS, built and checked the ECO and ran the ECO's sign-off configuration, and ended at 18:52 UTC after 12,625 s with ``eco-signoff: every step passed``. Beside it ran trials of the ECO's own checks on the build of db5ca14, a partial run of the frozen configuration that held the sign-off lock until 16:06 (below), and from 17:03 a whole frozen run. Commit f419201 has the RTL and layout flow of db5ca14 and the ECO patches of e0e1df9, with the bench cases of c4c3456 and the make changes of b03a492 and c69bc56.

The builds repeat the release build of db5ca14 exactly. The frozen final database, DEF, netlist and SPEF and the ECO stage's DEF have the same checksums in both builds, and the ECO stage reports the same changes (660 cells added, 131 removed, none moved or resized, 1,345 nets rerouted, all 24,407 endpoints proved, equivalence to the patched RTL passes).

ECO sign-off
------------

The ECO has its first whole sign-off run, and it passes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2456 s
   PASS  slack        36 of 36 items passed, 2501 s
   PASS  ir           2 of 2 items passed, 2598 s
   PASS  rtl          7 of 7 items passed, 2818 s
   PASS  routing      6 of 6 items passed, 9587 s
   PASS  constrained  19 of 19 items passed, 9791 s
   PASS  clocks       16 of 16 items passed, 9792 s
   PASS  exceptions   3 of 3 items passed, 9792 s
   PASS  sdc          21 of 21 items passed, 9793 s
   PASS  goals        12 of 12 items passed, 0 s
   figures: ... bench_snoop_full_cycles=10 bench_full_sector_reads=0 synth_cells=99896 ... power_mw=114.69 setup_slack_ns=0.003165 hold_slack_ns=0.005224
   SIGNOFF PASS sector_agent_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

==============================  ==================  ==================
Figure                          Frozen (db5ca14)    ECO (f419201)
==============================  ==================  ==================
Setup slack, ``func`` at SS     +4.9 ps             +3.2 ps
Hold slack                      +5.2 ps             +5.2 ps
Static IR drop, VDD and VSS     2.18%, 1.56%        2.18%, 1.56%
Clock slew at TT                48.3 ps             48.4 ps
Port skew of ``clk`` at SS      26.1 ps             25.8 ps
Power on the workload           114.77 mW           114.69 mW
Mutants, all and control        26 of 30, 17 of 20  28 of 30, 18 of 20
Snoop response for a full hit   not built           10 cycles (goal 10)
L2 reads of a full sector       not built           0 (goal 0)
==============================  ==================  ==================

The worst setup path is the frozen design's, from the store address port to the host request credits (``st_addr[11]`` to ``u_host_tx.req_credits[3]``), at +3.2 ps against +4.9 ps. Its cells and their delays are those of the frozen path. The input delay counts from the port registers' mean clock arrival, whose reference register is 2.2 ps later on the ECO's layout, while the capture clock is only 0.4 ps later. The router read the ECO at -3.4 ps against -2.5 ps for the frozen layout. The mutant survivors are 2 and 18, and 96 and 100 in control. Mutant 27 of the earlier ECO draws is caught by the cases of c4c3456. ``runs/signoff.csv`` holds the ECO's figures from this run.

The ``lock`` group was not applicable because the clone lay where the command finds no lock to compare against. ``signoff run --only lock`` of both configurations in the working checkout at 3f78b50, whose limit files equal those of f419201, passes (1 of 1 items for the ECO, 2 of 2 for the frozen design).

Own checks on the ECO
---------------------

The make of f419201 does not yet run the project's own checks on the ECO. 3f78b50 adds them to ``make eco-signoff``, and we ran the same commands in this build while the sign-off run went on:

==================  ==========================================================================================
Step                Result
==================  ==========================================================================================
eco-views           GDS, netlist, abstract, Liberty at three corners, SPEF, SDC and pin order built, every read-back check passes (in the make)
eco-final-checks    SLVT share 13.81% (18,579 of 134,499 cells), utilization 60.12%, reserved tracks and pin order pass
eco-clock-slew      76.1 ps at SS, 57.8 ps at TT, 48.9 ps at FF in both modes (limit 80 ps), 28,021 pins
eco-scan-shift      all 17 chains shift their pattern, the chains of the frozen netlist (the ECO adds no register)
eco-four-state      no control output unknown after reset, on the patched RTL and on the ECO netlist
eco-regress         464 of 464 on the patched RTL and bench, 354 s on four jobs
==================  ==========================================================================================

The same checks then ran as make steps in a fresh clone of bd3c6dc (``make eco-bench eco eco-final-checks eco-clock-slew eco-scan-shift eco-four-state eco-regress``, 2,376 s from an empty build folder): the ECO stage came out the same (660 cells added, 131 removed, router reading -3.4 ps), and every step passed with the figures above (regression 464 of 464 in 325 s).

Frozen design in the same build
-------------------------------

The frozen design's own steps all passed in this build: views in 61 s, views-check, views-bad, final checks (SLVT 13.68%, 18,325 of 133,970 cells, utilization 59.99%), clock slew 76.1/57.8/48.9 ps, scan shift, four-state and the regression (464 of 464 in 339 s).

Before the ECO's run took the lock, ``signoff run --only bench,coverage,mutants,gatesim`` of the frozen configuration passed in 962 s: bench 16 of 16 (27.1 s of simulation), coverage, gate runs 24 of 24 and mutants 27 of 30 and 17 of 20 (survivors 2, 15, 18 and 94, 96, 100). These are the groups that the bench changes since db5ca14 can move.

A whole run of the frozen configuration then started at 17:03 UTC on four jobs beside the ECO's constraint audits, marked to be ended first by the kernel. It passed size, structure, design, equiv, bench, placement, coverage, grid, lvs, crossings, gatesim, electrical, parasitics, slack, corners, macros, power, drc, rtl and mutants, and the kernel ended it after 5,675 s, when memory ran out as the ECO's routing check started beside the four constraint audit jobs. It had not reached ir, routing, the four audits and goals. We ended its two orphaned audit jobs. Those groups passed in the make of db5ca14 on the same layout, byte for byte.

What failed or went unchecked
-----------------------------

* No single ``make signoff`` has given both verdicts. The frozen design's whole run is the one of db5ca14, and the ECO's is this one.
* The frozen design's run in this build was ended by memory (above).
* The ECO's own checks ran as commands in this build, not as steps of this make. As make steps they passed in a fresh clone of bd3c6dc, without a sign-off run.
* ``signoff run --release`` was not run.
* Memory in this build peaked at 45.5 GB of 47 GB with both sign-off commands and four audit jobs. The ECO's command held 15 GB and each audit job 4.5 GB.
