Merge-logic ECO on the frozen database
======================================

The ECO was rebuilt on the frozen database of 22f698d (RTL of 50284ee), whose layout came from the whole sign-off run of that commit and was copied into a clone without a rebuild. Its final stage reported setup +16.1 ps and hold +7.6 ps, and the sign-off run of that commit read +31.2 ps and +7.4 ps. The patches are those of f924170, and the cone search and stage those of dc0001b. The run before it, on the frozen database of 6fbf065, placed and routed cleanly but was not fit to sign off for two faults, described below.

Cause and fix
-------------

* Equivalence. On 6fbf065 the sign-off equivalence check found the next states of 29 registers different (the access queue's tail and count, the snoop slots' states and returns). The cone search had reused a routed net wherever it carried the patched net's value on every simulated pattern, and kept an endpoint's routed cone wherever the patterns showed no difference. Some of those nets differ on states that the patterns do not reach. Every kept endpoint and every reused net is now proved equal, with registers paired by name and ``scan_en`` held low (``eco/prove.py``). A reused net that is not proved is refused and its cone is copied from the patched netlist. Run on the ECO netlist of 6fbf065 against its patched netlist, the proof left exactly those 29 registers unproved, where the simulation had found none.
* Parasitics. On 6fbf065 the sign-off parasitics check found 17 nets with no or partial parasitics. They were the nets on the five queue count registers that the stage renames. The netlist reader stores a name such as ``u_l2.count\[0\]$_SDFF_PP0_`` with its brackets escaped, and the rename gave the new name bare brackets. The extractor then wrote SPEF pins that timing could not find:

  .. code-block:: text

     [WARNING STA-1648] SS.spef line 1985317, instance u_l2.count\[0\]$_SDFFE_PP0P_:QN not found.
     [WARNING STA-1650] SS.spef line 1568380, net u_l2.count\[0\]$_SDFFE_PP0P_ not found.

  The new name now takes the escaped brackets of the name it replaces.

Run
---

.. code-block:: text

   cones: round 1, 209 routed nets reused, 4 of them not proved equal
   cones: round 2, 209 routed nets reused, 2 of them not proved equal
   cones: round 3, 207 routed nets reused, 0 of them not proved equal
   cones: 61 of 24267 endpoints changed, 316 cells to add, 126 to remove, 5 to rename
   cones: 59 endpoints differ on the patterns and 2 more are not proved equal; 207 routed nets reused, each proved equal, 6 refused in 3 rounds
   eco placement: mean displacement 0.51 um, furthest 12.50 um, 1 cells over 12 rows
   eco repair: setup -305.7 ps, hold 7.6 ps before repair (placement estimate)
   eco repair: setup -4.4 ps, hold 7.6 ps after repair (placement estimate)
   eco fill: 616963 of 618438 start fillers kept, 1475 removed
   eco route: 0 markers after the first route
   eco: 399 cells added, 126 removed, 0 moved, 0 resized, 1040 nets rerouted, 1354 nets with new wiring

The cone search with its proofs took about 4 minutes and the stage 121 s.

Before and after
----------------

==================================  =========================  =========================
Figure                              Run on 6fbf065             Run on 22f698d
==================================  =========================  =========================
endpoints changed                   61                         61 (2 found by the proof)
routed nets reused                  not counted, not proved    207, each proved
cells added (copy and repair)       302 and 48                 316 and 83
cells removed                       110                        126
registers renamed                   5                          5
start cells moved or resized        0                          0
fillers removed, added              1,316, 574                 1,475, 654
nets rerouted                       945                        1,040
nets moved aside by the router      443                        314
router markers left                 0                          0
stage time                          77 s                       121 s
setup, func, slow corner            +13.5 ps (frozen +41.0)    +5.9 ps (frozen +16.1)
hold, func, fast corner             +5.1 ps (frozen +5.1)      +7.6 ps (frozen +7.6)
sign-off equivalence                29 registers differ        6 of 6 passed
sign-off parasitics                 17 nets without            3 of 3 passed
==================================  =========================  =========================

``make eco-timing`` on 22f698d, frozen and ECO: func setup +246.0 and +242.5 ps at the fast corner, func hold +28.6 ps at the slow corner on both, shift setup +4,786.1 ps at the slow corner and hold +7.6 ps at the fast corner on both.

Checks
------

* ``make eco-check`` proves all 24,267 endpoints of the ECO netlist equal to the patched netlist. ``make eco-check-bad``, where one added AND gate is an OR gate, finds 32 endpoints changed and fails as it should.
* ``make eco-eq`` proves the ECO netlist equal to the patched RTL (exit 0, 3.6 minutes with the writing of its inputs), where it had ended without an answer after about 1,010 s on 6fbf065.
* ``make eco-bench`` on the patched RTL of 22f698d passes 11 of 12 runs in 48.1 s, with ``snoop_full_cycles`` 10 and ``full_sector_reads`` 0. The crowded run fails at cycle 6310 (RdOwn for half 000352bc040 with no store or ownership request waiting), which is the ordering fault of the frozen RTL in the pending list.

``signoff run signoff/sector_agent_eco.toml`` on this layout, in two runs (``--only lock,design,equiv`` and ``--only frozen,parasitics,slack,corners,electrical``):

===========  =======  ================================================================================
Check        Result   Note
===========  =======  ================================================================================
lock         N/A      nothing to compare in the clone
design       PASS     14 of 14
equiv        PASS     6 of 6, compared with ``scan_en`` low
frozen       PASS     6 of 6, with the five renamed count registers under ``except``
parasitics   PASS     3 of 3
slack        PASS     36 of 36, setup +23.9 ps and hold +7.4 ps
corners      PASS     11 of 11
electrical   PASS     13 of 13
===========  =======  ================================================================================

Bench, routing, power, crossings, the constraint audits, ``drc``, ``lvs``, ``mutants``, ``coverage``, ``gatesim`` and ``ir`` were not run on this layout.
