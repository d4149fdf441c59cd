Release 1.0
===========

Release 1.0 of the sector agent slice is commit 974c5db: the RTL of 70ead9e, the layout flow of 941d83a and the merge-logic ECO of e0e1df9 and d3bd987. Its figures come from the build of ``make signoff`` in a fresh clone of that commit (``runs/closure_whole_run_974c5db.rst``). The make itself was ended by the machine's memory about 75 minutes in, so the steps after it ran one by one in the same build folder. The frozen design passes its own whole sign-off run; the ECO has no verdict, so the release is not signed off as a whole.

Sign-off
--------

==========================  ==========================================================================================
Configuration               Verdict
==========================  ==========================================================================================
``sector_agent``            SIGNOFF PASS, 28 checks passed, in a whole sign-off run of its own in the build of the release (setup +4.9 ps, hold +5.2 ps, IR drop 2.18% VDD)
``sector_agent_eco``        no verdict: its sign-off run ended with the make; checks passed in it and in runs with ``--only`` are listed below
==========================  ==========================================================================================

``signoff run --release`` was not run. The frozen design's run came after a ``make signoff`` that memory ended, not from the make itself, and items stay open in ``signoff/pending`` for both configurations, and the release bars fail on any open item.

Hand-off views
--------------

Both layouts have their views, written by ``make views`` with a ``MANIFEST`` each (*Integration notes*, section Views):

=================================  ===================================================  =======================
Views                              Source                                               Checks
=================================  ===================================================  =======================
``build/views``                    the frozen final stage                               ``make views-check`` and ``views-bad`` pass
``build/views_eco``                the ECO stage (``VIEWS_SOURCE=build/eco/stage``)     ``make views-check`` passes
=================================  ===================================================  =======================

Each set holds the GDS, the scan-inserted netlist, the LEF abstract with the reserved M7 tracks open and the supply on M9, Liberty timing models at SS, TT and FF, SPEF, the SDC of ``func`` and ``shift``, and the pin order of every edge. The checks read the abstract and netlist back into the placer, the timing models into the timer against the flat block at the ports (within 1.0 ps at every corner for the ECO), the SPEF, the SDC and the pin order. The figures that rest on the macros' typical-only views are estimates.

Open items
----------

Frozen design: every check passed, the four constraint audits, routing and IR drop among them.

ECO, checks passed: lock, size, structure, design, frozen, bench (16 of 16, ``snoop_full_cycles`` 10, ``full_sector_reads`` 0), lvs, equiv, coverage, crossings, power, grid, placement and mutants (27 of 30, 18 of 20). Not yet passed on the release layout: slack, corners, parasitics, electrical, routing, drc, ir, macros, rtl, gatesim, the four constraint audits and the die goals.

Own checks on the frozen layout pass: final checks, the clock slew of every tree pin (76.1 ps at SS against 80 ps), scan shift, four-state reset runs and the wide regression (464 of 464).

The rows of ``signoff/pending`` stand open with their figures, among them:

* ``signoff_whole_run``: no ``make signoff`` has given a verdict for both configurations, because two sign-off runs side by side need most of the machine's memory.
* ``eco_rebuild``: the ECO's sign-off groups on the release layout, above.
* ``bench_mutant_survivors`` and ``bench_mutant_control_survivors``: survivors at the bar.
* ``bench_sustained_host_data``: 10.85 GB/s H2D and 15.53 GB/s D2H at saturation, against the plan's 27.2 GB/s per direction.
* ``bench_list_time``: the bench list's time under load.
* ``bench_random_order_faults``: the reference model's fault on random seed 535.
* ``bench_sim_random_start`` and ``four_state_rtl_optimism``: the random-start reset run in the team simulator, and the RTL four-state run's optimism.

The timing of the frozen layout has little margin: the router reads -2.5 ps and the sign-off timing +4.9 ps (trial 9) on the enables of two merge-key clock gates, and the ECO adds up to 0.9 ps by the router's reading.
