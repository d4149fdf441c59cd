Release 1.0
===========

Release 1.0 of the sector agent slice is commit f419201: the RTL of 70ead9e, the layout flow of 941d83a and the merge-logic ECO of e0e1df9 and d3bd987. The frozen design's figures come from ``make signoff`` in a fresh clone of db5ca14 (``runs/closure_whole_run_db5ca14.rst``), and the ECO's from ``make eco-signoff`` in a fresh clone of f419201 (``runs/eco_whole_run_f419201.rst``). The two builds wrote the same frozen and ECO layouts byte for byte. Between the two commits only the bench (556d101, c4c3456), the make (b03a492, c69bc56) and the documents changed, and the frozen design's bench, coverage, gate runs and mutants pass with the bench of f419201 in the ECO's build.

Each configuration has passed a whole sign-off run from a clean checkout, with every own check. No single ``make signoff`` has yet given both verdicts, which is what the specification asks before the block counts as signed off.

Commits after f419201 add the own checks on the ECO to ``make eco-signoff`` (3f78b50, run as commands in the ECO's build and as make steps in a fresh clone of bd3c6dc), give the cause of the fill throughput shortfall (b6b3afe) and record these runs.

Sign-off
--------

==========================  ==========================================================================================
Configuration               Verdict
==========================  ==========================================================================================
``sector_agent``            SIGNOFF PASS, 28 checks passed, in ``make signoff`` of db5ca14 (setup +4.9 ps, hold +5.2 ps, IR drop 2.18% VDD)
``sector_agent_eco``        SIGNOFF PASS, 28 checks passed, in ``make eco-signoff`` of f419201 (setup +3.2 ps, hold +5.2 ps, IR drop 2.18% VDD, full-mask snoop response 10 cycles, no L2 read of a full sector)
==========================  ==========================================================================================

The ECO's run took its ``lock`` group as not applicable, because the clone lay where the command finds no lock. ``signoff run --only lock`` of both configurations in the working checkout, with the same limit files, passes.

``signoff run --release`` was not run. The rows of ``signoff/pending`` stay open for both configurations (below), and the release bars allow no open item.

Hand-off views
--------------

Both layouts have their views, written by ``make views`` with a ``MANIFEST`` each (*Integration notes*, section Views):

=================================  ===================================================  =======================
Views                              Source                                               Checks
=================================  ===================================================  =======================
``build/views``                    the frozen final stage                               ``make views-check`` and ``views-bad`` pass
``build/views_eco``                the ECO stage (``make eco-views``)                   ``make views-check`` passes
=================================  ===================================================  =======================

Each set holds the GDS, the scan-inserted netlist, the LEF abstract with the reserved M7 tracks open and the supply on M9, Liberty timing models at SS, TT and FF, SPEF, the SDC of ``func`` and ``shift``, and the pin order of every edge. The checks read the abstract and netlist back into the placer, the timing models into the timer against the flat block at the ports (within 1.0 ps at every corner for the ECO), the SPEF, the SDC and the pin order. Both sets were built and checked again in the build of f419201. The figures that rest on the macros' typical-only views are estimates.

Own checks
----------

============  ======================================================  ======================================================
Check         Frozen design (make of db5ca14, and build of f419201)   ECO (build of f419201)
============  ======================================================  ======================================================
final checks  SLVT 13.68%, utilization 59.99%, reserved tracks, pins  SLVT 13.81%, utilization 60.12%, reserved tracks, pins
clock slew    76.1 ps at SS, 57.8 at TT, 48.9 at FF (limit 80)        the same
scan shift    17 chains                                               17 chains (the ECO adds no register)
four-state    RTL and netlist                                         patched RTL and ECO netlist
regression    464 of 464                                              464 of 464 on the patched RTL and bench
============  ======================================================  ======================================================

Open items
----------

The rows of ``signoff/pending`` stand open with their figures:

* ``signoff_whole_run``: no single make has given both verdicts. With the two sign-off runs one after the other a make takes about 6 hours.
* ``bench_mutant_survivors`` and ``bench_mutant_control_survivors``: the frozen design's survivors are 2, 15 and 18 (27 of 30) and 94, 96 and 100 (17 of 20), the ECO's 2 and 18 (28 of 30) and 96 and 100 (18 of 20). 94 is proved unable to change an output with ``scan_en`` low, and the others are argued.
* ``bench_sustained_host_data``: 10.85 GB/s H2D and 15.53 GB/s D2H at saturation, against the plan's 27.2 GB/s per direction. Fills alone are held to one in five cycles by the tracker's fill path.
* ``bench_list_time``: the bench list's time under load (27.1 s and 28.8 s of simulation in the runs of f419201).
* ``bench_random_order_faults`` and ``bench_crowded_set``: the reference model's fault on random seed 535 and its remaining weaknesses.
* ``four_state_rtl_optimism``: the RTL four-state run's optimism.

The timing has little margin. In the sign-off timing the worst setup path of both layouts runs from the store address port to the host request credits (``st_addr[11]`` to ``u_host_tx.req_credits[3]``), at +4.9 ps frozen and +3.2 ps on the ECO, and the router reads -2.5 ps and -3.4 ps on the enables of two merge-key clock gates.
