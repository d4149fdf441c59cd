Whole sign-off run of db5ca14
=============================

``make signoff SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record SIGNOFF_THREADS=6 ECO_THREADS=4`` started at 09:53 UTC in a fresh clone of commit db5ca14 with an empty build folder and nothing else running on the machine at its start. The design, the flow and the ECO are those of the run of 974c5db (RTL of 70ead9e, flow of 941d83a, ECO patches of e0e1df9). The one change is in the make: the frozen design's sign-off run now comes first among its steps, so that its memory peak would pass while the ECO was still being built.

The layout repeated the run of 974c5db exactly (router reading -2.5 ps setup, TNS -4.2 ps, +5.1 ps hold; the same timing reports), and so did the ECO stage (660 cells added, 131 removed, none moved, 1,345 nets rerouted, all 24,407 endpoints proved, equivalence to the patched RTL passes, router reading -3.4 ps). The stages from synthesis to GDS took 15 minutes.

Frozen design
-------------

The frozen design's sign-off run inside the make gave **SIGNOFF PASS** with 28 checks, in 3 h 45 min on six jobs:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2386 s
   PASS  slack        36 of 36 items passed, 3277 s
   PASS  mutants      2 of 2 items passed, 3812 s
   PASS  ir           2 of 2 items passed, 12850 s
   PASS  constrained  19 of 19 items passed, 13133 s
   PASS  sdc          21 of 21 items passed, 13136 s
   PASS  routing      6 of 6 items passed, 13486 s
   figures: ... synth_cells=98218 power_mw=114.77 period_ns=1.176 setup_slack_ns=0.004915 hold_slack_ns=0.005222 timed_endpoints=1.1369e+05 exceptions=16
   SIGNOFF PASS sector_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals that of the run of 974c5db: setup +4.9 ps and hold +5.2 ps, static IR drop 2.18% on VDD and 1.56% on VSS, 114.77 mW, mutants 26 of 30 (survivors 2, 15, 18 and 27) and 17 of 20 in control (94, 96 and 100). ``runs/signoff.csv`` holds the figures. The two constraint audits took 2 h 30 min to 2 h 45 min here against 2 h in the earlier run, because the ECO's runs, bench simulations and a CI run shared the machine with them.

The project's own steps then ran in the make, and all passed:

==============  ==========================================================================================
Step            Result
==============  ==========================================================================================
views           GDS, netlist, abstract, Liberty at three corners, SPEF, SDC and pin order built
views-check     every view read back passes
views-bad       each of the planted faults is found
final-checks    SLVT share (18,325 of 133,970 cells), utilization, reserved tracks and pin order pass
clock-slew      76.1 ps at SS, 57.8 ps at TT, 48.9 ps at FF in both modes (limit 80 ps), 28,021 pins
scan-shift      every chain shifts its pattern
four-state      no control output unknown after reset, at RTL and on the final netlist
regress         464 of 464 (random seeds 1 to 400, crowded seeds 1 to 16 at four shares), 366 s
==============  ==========================================================================================

ECO
---

The ECO's sign-off run did not end. It started about 40 minutes after the frozen design's run, while that run still had most of its groups going, and the kernel ended it at 10:58 UTC at 15 GB, when memory ran out. It had passed lock, design, size, structure, placement and crossings. The make's summary therefore counts ``eco-signoff`` as failed:

.. code-block:: text

   make[2]: *** [flow/eco.mk:140: eco-signoff-run] Error 137
   eco-signoff: failed: eco-signoff-run
   === 15454 s
   failed: eco-signoff
   10 passed, 1 failed

In the same build we started the ECO's whole run twice more beside the frozen run's last groups, each marked to be ended first by the kernel. The run at two jobs passed lock, size, structure, placement, design, frozen, lvs, equiv, grid, crossings, bench, power, coverage, parasitics, electrical, ir, slack and corners, and was ended at 12:44 UTC at 15 GB. The run at four jobs passed lock, size, structure, design, bench, placement and equiv and was stopped at 13:40 UTC, because it could no longer end before landing and it held memory that the frozen run's audits needed. A command of the ECO's sign-off takes 15 to 22 GB, against 11 to 12 GB for the frozen design's, since it holds the frozen layout as well.

After the make, ``make views views-check VIEWS_SOURCE=build/eco/stage VIEWS_DIR=build/views_eco`` built the ECO's hand-off views in the same build, and every read-back check passed (abstract, netlist, timing models at three corners, SPEF, SDC of both modes, pin order of every edge). Since c69bc56 ``make eco-signoff`` runs these as its step ``eco-views``.

What this changes
-----------------

Two sign-off runs of this design do not fit side by side in 47 GB, whichever comes first. From b03a492 both runs of ``make signoff`` take one lock, so the ECO's run starts when the frozen design's has ended, while the ECO is still built beside it. A whole ``make signoff`` then takes about 6 hours: 15 minutes to the GDS, and two sign-off runs of about 2 h 45 min each, most of which is the two constraint audits.

What failed or went unchecked
-----------------------------

* ``make signoff`` ended with ``eco-signoff`` failed, so the block as a whole has no verdict from one make. The frozen design's verdict is from the make itself.
* The ECO has no whole sign-off run. Across the runs of 974c5db and db5ca14, each with ``--only`` or ended early, its groups lock, size, structure, design, frozen, bench, lvs, equiv, coverage, crossings, power, grid, placement, mutants (27 of 30 and 18 of 20), electrical, parasitics, slack, corners and ir have passed on this layout. Routing, the four constraint audits and the goals have given no result on it.
* A fourth whole run of the ECO, alone on the machine at eight jobs in the same build, started at 14:01 UTC and could not end before landing. By 15:01 it had passed every group of the others and also gatesim (24 of 24), drc, macros and rtl.
* ``signoff run --release`` was not run.
* CI ran in fresh clones with an empty HOME, beside sign-off runs: ``17 passed, 0 failed`` after 1,115 s on b26382a and after 1,265 s on 53dffbb.
