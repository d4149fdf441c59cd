Whole sign-off of the layout of 7b84178
=======================================

We ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record`` in a fresh clone of a5f9abb beside the checkout, with its build folder seeded from the working build's layout stages. Synthesis gave the same netlist, so every layout stage was unchanged and the GDS was streamed again. The make started at 06:50 UTC. The frozen design's sign-off run held the lock from 06:55 to 10:58, while the ECO was built and its own steps ran beside it. The ECO's sign-off run then took the lock, and the frozen design's own steps ran beside it.

Frozen design
-------------

The frozen design passes:

::

   PASS  bench        16 of 16 items passed, 550 s
   PASS  lvs          7 of 7 items passed, 764 s
   PASS  crossings    6 of 6 items passed, 1752 s
   PASS  gatesim      24 of 24 items passed, 3248 s
   PASS  drc          3 of 3 items passed, 3727 s
   PASS  slack        36 of 36 items passed, 3998 s
   PASS  mutants      2 of 2 items passed, 4200 s
   PASS  rtl          7 of 7 items passed, 4672 s
   PASS  ir           2 of 2 items passed, 13781 s
   PASS  sdc          21 of 21 items passed, 14111 s
   PASS  routing      6 of 6 items passed, 14575 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS sector_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures went to ``runs/signoff.csv``.

==========================  ==============================  ==============================
Figure                      layout of c098b7c (ba65c79)     layout of 7b84178 (a5f9abb)
==========================  ==============================  ==============================
setup slack, SS             +15.8 ps                        +20.1 ps
hold slack, FF              +5.0 ps                         +5.5 ps
port skew, clk at SS        21.3 ps                         27.3 ps
clock slew at TT            36.8 ps                         37.4 ps
IR drop, VDD and VSS        2.17%                           2.18% and 1.56%
power, workload at TT       115.4 mW                        116.5 mW
cell area                   19,313 um2                      20,190 um2
wire length                 1.430 m                         1.515 m
mutants, draw and control   26 of 30, 17 of 20              26 of 30, 17 of 20
==========================  ==============================  ==============================

The mutant draw's survivors were 0, 3, 15 and 18, and 94, 96 and 99 in control. The analysis that sets mutant 15 aside did not finish in this run, so 15 counts as a survivor here. Mutant 0 is the one node of the tracker's free-entry prefix tree that the ``free_entries`` round of 6d070ab now catches, and CI's mutant check of 6d070ab caught 28 of 30 (survivors 3 and 18, 15 set aside) and 17 of 20. The bench check noted 45 s of simulation, over the 40 s mark (``bench_list_time``).

The four constraint audits took most of the run. Both modes' audits started about 65 minutes in and ran side by side for about 2 h 50 min, and the run ended 8 minutes after them, at 14,575 s. The audits' port census is the cause (``signoff_audit_time``).

The frozen design's own steps of the make all passed beside the ECO's sign-off run: the views and ``views-check``, ``views-bad`` (each of the eleven planted faults found or stopped), the final checks, clock slew (60.5 ps at SS, 51.2 at TT, 47.1 at FF against 80), scan shift (17 chains, 256 of 256 bits each), four-state on the RTL and the netlist, and the regression (464 of 464).

ECO
---

The ECO's own steps all passed beside the frozen run: the patched bench, the ECO stage, the timing sessions, ``eco-eq``, the views and their checks, the final checks, clock slew, scan shift, four-state and the regression (464 of 464). Its sign-off run started at 10:58 UTC and had not ended at the landing of this record.

Not run
-------

``signoff run --release`` follows a recorded run and was not run for either configuration.
