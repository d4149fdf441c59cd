Release 1.0
===========

Release 1.0 of the sector agent slice is commit db5ca14: the RTL of 70ead9e, the layout flow of 941d83a and the merge-logic ECO of e0e1df9 and d3bd987. Its figures come from ``make signoff`` in a fresh clone of that commit (``runs/closure_whole_run_db5ca14.rst``). In that make the frozen design passes its whole sign-off run and every own check. The ECO's sign-off run was ended by the machine's memory, so the release is not signed off as a whole.

Commits after db5ca14 change the testbench, the make and the documents, not the design: the bench leaves the slice's assertions off until each reset has reached it at power-up (556d101), the two sign-off runs of ``make signoff`` run one after the other (b03a492), and the cases run holds two more cases with a proof for control mutant 94 (c4c3456, 6fdb676). The release run did not include them.

Sign-off
--------

==========================  ==========================================================================================
Configuration               Verdict
==========================  ==========================================================================================
``sector_agent``            SIGNOFF PASS, 28 checks passed, in ``make signoff`` of the release (setup +4.9 ps, hold +5.2 ps, IR drop 2.18% VDD)
``sector_agent_eco``        no verdict: its sign-off run in the make, and two more in the same build, were ended by the machine's memory
==========================  ==========================================================================================

``signoff run --release`` was not run. Items stay open in ``signoff/pending`` for both configurations, the ECO's whole run among them, and the release bars fail on any open item.

Hand-off views
--------------

Both layouts have their views, written by ``make views`` with a ``MANIFEST`` each (*Integration notes*, section Views):

=================================  ===================================================  =======================
Views                              Source                                               Checks
=================================  ===================================================  =======================
``build/views``                    the frozen final stage                               ``make views-check`` and ``views-bad`` pass
``build/views_eco``                the ECO stage (``make eco-views``)                   ``make views-check`` passes
=================================  ===================================================  =======================

Each set holds the GDS, the scan-inserted netlist, the LEF abstract with the reserved M7 tracks open and the supply on M9, Liberty timing models at SS, TT and FF, SPEF, the SDC of ``func`` and ``shift``, and the pin order of every edge. The checks read the abstract and netlist back into the placer, the timing models into the timer against the flat block at the ports (within 1.0 ps at every corner for the ECO), the SPEF, the SDC and the pin order. The figures that rest on the macros' typical-only views are estimates.

Open items
----------

Frozen design: every check passed, the four constraint audits, routing and IR drop among them.

ECO, checks passed on the release layout in the runs of 974c5db and db5ca14: lock, size, structure, design, frozen, bench (16 of 16, ``snoop_full_cycles`` 10, ``full_sector_reads`` 0), lvs, equiv, coverage, crossings, power, grid, placement, mutants (27 of 30, 18 of 20), electrical, parasitics, slack, corners and ir, and gatesim, drc, macros and rtl in a whole run of the ECO that was still going at landing. No result yet: routing, the four constraint audits and the die goals.

Own checks on the frozen layout pass in the make: views and their checks, final checks, the clock slew of every tree pin (76.1 ps at SS against 80 ps), scan shift, four-state reset runs and the wide regression (464 of 464).

The rows of ``signoff/pending`` stand open with their figures, among them:

* ``signoff_whole_run`` and ``eco_rebuild``: no make has given a verdict for both configurations, and the ECO has no whole sign-off run.
* ``bench_mutant_survivors`` and ``bench_mutant_control_survivors``: survivors at the bar in the release run (26 of 30, 17 of 20); with the later cases the sign-off mutant check on 9a00448 catches 27 of 30 and 17 of 20.
* ``bench_sustained_host_data``: 10.85 GB/s H2D and 15.53 GB/s D2H at saturation, against the plan's 27.2 GB/s per direction.
* ``bench_list_time``: the bench list's time under load.
* ``bench_random_order_faults``: the reference model's fault on random seed 535.
* ``four_state_rtl_optimism``: the RTL four-state run's optimism.

The timing of the frozen layout has little margin: the router reads -2.5 ps and the sign-off timing +4.9 ps on the enables of two merge-key clock gates, and the ECO adds 0.9 ps by the router's reading.
