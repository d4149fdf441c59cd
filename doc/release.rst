Release 1.0.4
=============

Release 1.0.4 of the sector agent slice is release 1.0.3 with the mend of the bank accept rate, which the merge-logic ECO missed with 0.897 against the goal of 0.9 (``runs/accept_rate_3cb4e5a.rst``). It has the RTL of 3cb4e5a, where ``st_ready`` keeps tracker room for a store alone when ``own_req_ready`` cannot rise and the pool slot that B3 frees is offered at once, the bench of 3cb4e5a, whose workload run fails under the goal, the layout flow of release 1.0 with the close stage of 9874ea3, and the ECO patches of release 1.0.2 with the ECO stage of f4653b8, which puts the RVT and LVT cells of paths that stay late on SLVT. The frozen design was laid out again from the committed scripts in the 1.0 floorplan, with the outline, pins, pin order, macro placement and reserved M7 tracks kept, and the ECO made again on it.

The release is not signed off. The frozen design's whole sign-off run on the layout of 3cb4e5a gave SIGNOFF PASS with 28 checks, and its figures are recorded. The ECO's whole run was not made on the stage of f4653b8, whose sign-off slack check alone passes; its regression fails random seed 61 on the reference model's DirtyEvict fault. No single ``make signoff`` has given both verdicts, and no ``--release`` run has been made on this layout.

Sign-off
--------

==========================  ==========================================================================================
Configuration               Verdict
==========================  ==========================================================================================
``sector_agent``            SIGNOFF PASS, 28 checks passed, on the layout of 3cb4e5a (started at 9b0e78c; setup +44.6 ps, hold +2.0 ps, IR drop 2.17%, mutants 28 of 30 and 18 of 20, 115.8 mW), figures recorded
``sector_agent_eco``        whole run not made on the stage of f4653b8; ``--only slack`` passes alone (setup +21.2 ps at SS, hold +2.6 ps at FF); the whole run on the stage before the late-path step failed ``slack`` at -5.0 ps and was stopped
==========================  ==========================================================================================

Own checks
----------

============  ======================================================  ======================================================
Check         Frozen design (working build of 3cb4e5a)                ECO (stage of f4653b8)
============  ======================================================  ======================================================
views         ``make views-check`` and ``views-bad`` pass             ``make views-check`` passes (``eco-views``)
final checks  SLVT 17.79%, utilization 62.03%, reserved tracks, pins  SLVT 17.88%, utilization 62.13%, reserved tracks, pins
clock slew    57.6 ps at SS, 43.8 at TT, 41.8 at FF (limit 80)        57.6 ps at SS, 43.9 at TT, 41.9 at FF
scan shift    17 chains                                               17 chains (the ECO adds no register)
four-state    RTL and netlist                                         patched RTL and ECO netlist
regression    464 of 464 (Verilator at -O0)                           463 of 464 on the patched RTL and bench: random seed 61 fails on the model's DirtyEvict fault
bench         the list passes; workload 0.909                         the patched list passes; workload 0.914
proofs        CI's equivalence of the placed netlist passes           ``eco-check`` (every endpoint) and ``eco-eq`` pass
timing        router +21.7 ps setup at SS, +5.0 ps hold               router -0.5 ps setup at SS, +5.0 ps hold
============  ======================================================  ======================================================

Open items
----------

The rows of ``signoff/pending`` stand open with their figures: the whole runs and the single make (``signoff_whole_run``), the ECO's regression seed 61 and the model's other weaknesses (``bench_random_order_faults``, ``bench_crowded_set``), the accept rate's margin over seeds and long windows (``bench_accept_rate_margin``), the ECO's hold margin (``eco_timing``), the constraint audits' time in the command (``signoff_audit_time``), the random run that does not reach the queue-head hang (``bench_overfull_hang``), the random runs' held pulls that rarely meet a snoop (``bench_host_pull_rule``), the mutant survivors, sustained host data (10.85 GB/s H2D and 15.53 GB/s D2H at saturation against the plan's 27.2 GB/s per direction), the bench list's time under load and the RTL four-state run's optimism.

Release 1.0.3
-------------


Release 1.0.3 of the sector agent slice is release 1.0.2 with the mend of a snoop after a grant that overtook a store waiting in the retry list (*Design review*, P10). It has the RTL of 98c5215, the bench of 6ea1467 with the ``grant_retry`` round in its ``ports`` run, the layout flow of release 1.0 with the close stage of 9874ea3, and the ECO patches of release 1.0.2 with the ECO stage of 1945f24 (tap buffers for new loads on slow frozen nets, held wires through the route, a repair on extracted wires and SLVT launch registers for late paths). The frozen design was laid out again from the committed scripts in the 1.0 floorplan, with the outline, pins, pin order, macro placement and reserved M7 tracks kept, and the merge-logic ECO was made again on that layout. ``runs/grant_marks_98c5215.rst`` records the fault, the layout and the runs, and ``runs/eco_held_wires_98c5215.rst`` the ECO stage's timing.

The release is not signed off. The frozen design's whole sign-off run gave SIGNOFF PASS in a fresh clone of 9874ea3, and every own step of both configurations passed. The ECO's whole sign-off run, built from an empty build folder at 7a0bc64, gave SIGNOFF OPEN: 28 checks pass and ``goals`` is open on the bank accept rate, 0.897 against the goal of 0.9, which is listed as a miss. No single ``make signoff`` has given both verdicts, and no ``--release`` run has been made on this layout.

Sign-off
~~~~~~~~

==========================  ==========================================================================================
Configuration               Verdict
==========================  ==========================================================================================
``sector_agent``            SIGNOFF PASS, 28 checks passed, in a fresh clone of 9874ea3 (setup +0.6 ps, hold +4.5 ps, IR drop 2.18%, clock slew 37.4 ps at TT, port skew 29.8 ps, mutants 28 of 30 and 18 of 20, 116.6 mW), figures recorded
``sector_agent_eco``        SIGNOFF OPEN, 28 checks passed, ``goals`` open on the bank accept rate (0.897, goal 0.9), stage of 1945f24 built at 7a0bc64 (setup +3.1 ps, hold +2.0 ps, IR drop 2.18%, port skew 30.3 ps, mutants 27 of 30 and 18 of 20, 116.6 mW), figures recorded
==========================  ==========================================================================================

Own checks
~~~~~~~~~~

============  ======================================================  ======================================================
Check         Frozen design (working build of 9874ea3)                ECO (stage of 1945f24)
============  ======================================================  ======================================================
views         ``make views-check`` and ``views-bad`` pass             ``make views-check`` passes (``eco-views``)
final checks  SLVT 17.55%, utilization 62.60%, reserved tracks, pins  SLVT 17.75%, utilization 62.77%, reserved tracks, pins
clock slew    71.8 ps at SS, 58.4 at TT, 52.9 at FF (limit 80)        71.9 ps at SS, 58.4 at TT, 52.5 at FF
scan shift    17 chains                                               17 chains (the ECO adds no register)
four-state    RTL and netlist                                         patched RTL and ECO netlist
regression    464 of 464 with the host's pull rule                    464 of 464 on the patched RTL and bench (87fc477)
bench         the list passes, in the sign-off run                    the patched list passes, and in the whole run
proofs        ``make bench-proof`` passes, planted variant rejected   ``eco-check`` (every endpoint) and ``eco-eq`` pass
timing        router -19.4 ps setup at SS, +3.2 ps hold               router -19.8 ps setup at SS, +2.6 ps hold
============  ======================================================  ======================================================

Open items
~~~~~~~~~~

The rows of ``signoff/pending`` stand open with their figures. Besides the ECO's bank accept rate (``sector_agent_eco:goals:bench_bank_accept_rate``), its margins of a few picoseconds (``eco_timing``) and the single make, they are the constraint audits' time in the command (``signoff_audit_time``), the random run that does not reach the queue-head hang (``bench_overfull_hang``), the random runs' held pulls that rarely meet a snoop (``bench_host_pull_rule``), the mutant survivors, sustained host data (10.85 GB/s H2D and 15.53 GB/s D2H at saturation against the plan's 27.2 GB/s per direction), the bench list's time under load, the reference model's weaknesses and the RTL four-state run's optimism.

Release 1.0.2
-------------

Release 1.0.2 of the sector agent slice is release 1.0.1 with the mends of the faults found at its ports and in its bench (*Design review*, section Faults found at the ports of release 1.0, P7 to P9). It has the RTL of 7b84178, the bench of 6d070ab with the ``retry_line``, ``retry_forms``, ``reset_gap``, ``queue_wrap`` and ``free_entries`` rounds of its ``ports`` run and a pull rule in its random runs, the func constraints of 48a4332, the layout flow of release 1.0, and the ECO patches of release 1.0.1, which apply to the new RTL unchanged. The frozen design was laid out again from the committed scripts in the 1.0 floorplan, with the outline, pins, pin order, macro placement and reserved M7 tracks kept, and the merge-logic ECO was made again on that layout by the same scripts. ``runs/retry_passes_7b84178.rst`` records the faults, the layout and the runs.

The release is not signed off. In one ``make signoff`` of a5f9abb in a fresh clone beside the checkout, the frozen design's sign-off run gave SIGNOFF PASS and every own step of the ECO passed, but the ECO's sign-off run had not ended at the release commit, so the make has no summary line. No ``--release`` run has been made on this layout. ``runs/whole_signoff_7b84178.rst`` records the make.

Sign-off
~~~~~~~~

==========================  ==========================================================================================
Configuration               Verdict
==========================  ==========================================================================================
``sector_agent``            SIGNOFF PASS, 28 checks passed, in ``make signoff`` of a5f9abb in a fresh clone (setup +20.1 ps, hold +5.5 ps, IR drop 2.18%, clock slew 37.4 ps at TT, port skew 27.3 ps, mutants 26 of 30 and 17 of 20, 116.5 mW), figures recorded
``sector_agent_eco``        whole run of the same make not ended at the release commit; ``--only slack`` passed alone (setup +18.7 ps, hold +5.5 ps)
==========================  ==========================================================================================

Own checks
~~~~~~~~~~

============  ======================================================  ======================================================
Check         Frozen design (make signoff of a5f9abb)                 ECO (make eco-signoff within it)
============  ======================================================  ======================================================
views         ``make views-check`` and ``views-bad`` pass             ``make views-check`` passes (``eco-views``)
final checks  SLVT 19.09%, utilization 62.69%, reserved tracks, pins  SLVT 19.13%, utilization 62.74%, reserved tracks, pins
clock slew    60.5 ps at SS, 51.2 at TT, 47.1 at FF (limit 80)        the same
scan shift    17 chains                                               17 chains (the ECO adds no register)
four-state    RTL and netlist                                         patched RTL and ECO netlist
regression    464 of 464 with the host's pull rule                    464 of 464 on the patched RTL and bench (87fc477)
proofs        ``make bench-proof`` passes                              ``eco-check`` (every endpoint) and ``eco-eq`` pass
============  ======================================================  ======================================================

Open items
~~~~~~~~~~

The rows of ``signoff/pending`` stand open with their figures. Besides the ECO's whole run and the single make, they are the constraint audits' time in the command (``signoff_audit_time``), the random run that does not reach the queue-head hang (``bench_overfull_hang``), the random runs' held pulls that rarely meet a snoop (``bench_host_pull_rule``), the mutant survivors, sustained host data (10.85 GB/s H2D and 15.53 GB/s D2H at saturation against the plan's 27.2 GB/s per direction), the bench list's time under load, the reference model's weaknesses and the RTL four-state run's optimism.

Release 1.0.1
-------------

Release 1.0.1 of the sector agent slice is release 1.0 with the mends of six faults found at its ports (*Design review*, section Faults found at the ports of release 1.0). It has the RTL of c098b7c, the bench of 3183347 with its ``ports`` run and the open-fault run ``retry_line``, the layout flow of release 1.0, and the ECO patches of release 1.0 written again against the new RTL (the same changes, at new line numbers). The frozen design was laid out again from the committed scripts in the 1.0 floorplan, with the outline, pins, pin order, macro placement and reserved M7 tracks kept, and the merge-logic ECO was made again on that layout by the same scripts. ``runs/port_faults_c098b7c.rst`` records the faults, the layout and the runs.

The release is not signed off. The frozen design and the ECO each have SIGNOFF PASS from a whole sign-off run in one fresh clone, but the RTL still hangs in a second form of the queue-head hang (*Design review*, P7), whose directed ``retry_line`` run fails, and the two verdicts come from two runs, not from one ``make signoff``.

Sign-off
~~~~~~~~

==========================  ==========================================================================================
Configuration               Verdict
==========================  ==========================================================================================
``sector_agent``            SIGNOFF PASS, 28 checks passed, in a fresh clone of ba65c79 (setup +15.8 ps, hold +5.0 ps, IR drop 2.17%, clock slew 36.8 ps at TT, port skew 21.3 ps, mutants 26 of 30 and 17 of 20, 115.4 mW); bench, coverage, mutants and gate runs pass again with the bench of ff73fe1
``sector_agent_eco``        SIGNOFF PASS, 29 checks passed, in ``make eco-signoff`` of 848b420 in the same clone (setup +21.4 ps, hold +5.0 ps, IR drop 2.17%, clock slew 36.8 ps at TT, port skew 21.4 ps, mutants 27 of 30 and 17 of 20, 115.3 mW; ``frozen`` holds placement with the 133 removed cells excepted)
==========================  ==========================================================================================

Both runs recorded their figures in ``runs/signoff.csv`` (``--record``). The command refuses ``--release`` together with ``--record``, because a release run compares the figures with the record, so ``signoff run --release`` needs a run of its own after the record and was not run.

Hand-off views
~~~~~~~~~~~~~~

Both layouts have their views, written by ``make views`` with a ``MANIFEST`` each (*Integration notes*, section Views), built and checked in the fresh clone:

=================================  ===================================================  =======================
Views                              Source                                               Checks
=================================  ===================================================  =======================
``build/views``                    the frozen final stage                               ``make views-check`` and ``views-bad`` pass
``build/views_eco``                the ECO stage (``make eco-views``)                   ``make views-check`` passes
=================================  ===================================================  =======================

Each set holds the GDS, the scan-inserted netlist, the LEF abstract with the reserved M7 tracks open and the supply on M9, Liberty timing models at SS, TT and FF, SPEF, the SDC of ``func`` and ``shift``, and the pin order of every edge. The checks read the abstract and netlist back into the placer, the timing models into the timer against the flat block at the ports (within 1.0 ps at every corner on the ECO), the SPEF, the SDC and the pin order. The figures that rest on the macros' typical-only views are estimates.

Own checks
~~~~~~~~~~

============  ======================================================  ======================================================
Check         Frozen design (``make signoff`` of ba65c79)              ECO (``make eco-signoff`` of 848b420)
============  ======================================================  ======================================================
final checks  SLVT 16.51%, utilization 60.69%, reserved tracks, pins  SLVT 16.57%, utilization 60.88%, reserved tracks, pins
clock slew    57.7 ps at SS, 39.3 at TT, 33.5 at FF (limit 80)        the same
scan shift    17 chains                                               17 chains (the ECO adds no register)
four-state    RTL and netlist                                         patched RTL and ECO netlist
regression    464 of 464                                              464 of 464 on the patched RTL and bench
proofs        equivalence in the sign-off run                         ``eco-check`` (every endpoint) and ``eco-eq`` pass
============  ======================================================  ======================================================

Open items
~~~~~~~~~~

The rows of ``signoff/pending`` stand open with their figures. Besides the single make, they are the retry-line hang (``bench_retry_line_hang``), the random run that does not reach the queue-head hang (``bench_overfull_hang``), the host's pull rule kept only in two bench cases (``bench_host_pull_rule``), the mutant survivors, sustained host data (10.85 GB/s H2D and 15.53 GB/s D2H at saturation against the plan's 27.2 GB/s per direction), the bench list's time under load, the reference model's weaknesses and the RTL four-state run's optimism.

Release 1.0
-----------

Release 1.0 is commit f419201: the RTL of 70ead9e and the ECO patches of e0e1df9 and d3bd987. Its frozen design gave SIGNOFF PASS with 28 checks in ``make signoff`` of db5ca14 (setup +4.9 ps, hold +5.2 ps), and its ECO SIGNOFF PASS with 28 checks in ``make eco-signoff`` of f419201 (setup +3.2 ps, hold +5.2 ps), on layouts that the two builds wrote byte for byte alike (``runs/closure_whole_run_db5ca14.rst``, ``runs/eco_whole_run_f419201.rst``). It carries the six port faults that 1.0.1 mends.
