Merge-logic ECO on the frozen database
======================================

The ECO was built on the frozen database of 2050c7f, the layout that the whole sign-off run of that commit wrote. It was copied into a clone of 0f5e083, whose RTL, bench, constraints and layout scripts are those of 2050c7f, and ``make -n gds`` ran no stage (every stage key matched). Its final stage reported setup +17.3 ps and hold +5.1 ps. The patches are those of f924170, written again on 11a3224 and 50d5073, and the cone search and stage are those of 2dc9883. The whole ECO ran from ``make eco-signoff``, with the sign-off command limited to the groups listed under Checks.

Two earlier runs found the faults mended here. On 6fbf065 the layout was clean but the netlist was not equivalent and 17 nets had no parasitics. On 22f698d both were mended and every sign-off group run passed.

Cause and fix
-------------

* Equivalence. On 6fbf065 the sign-off equivalence check found the next states of 29 registers different (the access queue's tail and count, the snoop slots' states and returns). The cone search had reused a routed net wherever it carried the patched net's value on every simulated pattern, and kept an endpoint's routed cone wherever the patterns showed no difference. Some of those nets differ on states that the patterns do not reach. Every kept endpoint and every reused net is now proved equal, with registers paired by name and ``scan_en`` held low (``eco/prove.py``). A reused net that is not proved is refused and its cone is copied from the patched netlist. Run on the ECO netlist of 6fbf065 against its patched netlist, the proof left exactly those 29 registers unproved, where the simulation had found none.
* Parasitics. On 6fbf065 the sign-off parasitics check found 17 nets with no or partial parasitics. They were the nets on the five queue count registers that the stage renames. The netlist reader stores a name such as ``u_l2.count\[0\]$_SDFF_PP0_`` with its brackets escaped, and the rename gave the new name bare brackets. The extractor then wrote SPEF pins that timing could not find:

  .. code-block:: text

     [WARNING STA-1648] SS.spef line 1985317, instance u_l2.count\[0\]$_SDFFE_PP0P_:QN not found.
     [WARNING STA-1650] SS.spef line 1568380, net u_l2.count\[0\]$_SDFFE_PP0P_ not found.

  The new name now takes the escaped brackets of the name it replaces.
* Setup. The first run on 2050c7f missed setup by 44.0 ps (TNS -59.2 ps) at ``u_l2.count[4]`` and ``u_l2.count[3]``. The last gate of the count cone (``eco_109``, an AO331) had been placed at the mean place of its pins, 41 um from the register and from its late input, which the frozen logic delivers beside the register. The two long wires and the repair's buffers on them cost about 75 ps behind the frozen sum. A new cell that drives the data pin of a start register is now placed at that register, and the stage reads setup +17.0 ps.

  .. code-block:: text

     Fanout    Cap   Slew  Delay   Time   Description
          1    8.6   21.0   21.1 1436.5 ^ rebuffer79137/Y (BUFx6f_ASAP7_75t_SL)
          1    1.3   26.7   36.2 1472.7 ^ eco_109/Y (AO331x1_ASAP7_75t_SL)
          1   10.1   24.6   22.4 1495.0 ^ rebuffer79143/Y (BUFx6f_ASAP7_75t_SL)
                    31.3    6.9 1502.0 ^ u_l2.count[4]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)

Run
---

.. code-block:: text

   cones: round 1, 212 routed nets reused, 4 of them not proved equal
   cones: round 2, 212 routed nets reused, 2 of them not proved equal
   cones: round 3, 211 routed nets reused, 1 of them not proved equal
   cones: round 4, 210 routed nets reused, 0 of them not proved equal
   cones: 61 of 24407 endpoints changed, 338 cells to add, 148 to remove, 5 to rename
   cones: 59 endpoints differ on the patterns and 2 more are not proved equal; 210 routed nets reused, each proved equal, 7 refused in 4 rounds
   eco placement: 61 new cells drive a start register and stay beside it
   eco placement: mean displacement 0.59 um, furthest 10.98 um, 3 cells over 12 rows
   eco repair: setup -341.2 ps, hold 3.8 ps before repair (placement estimate)
   eco repair: setup -4.9 ps, hold 3.8 ps after repair (placement estimate)
   eco fill: 607570 of 608990 start fillers kept, 1420 removed
   eco route: 0 markers after the first route
   eco: 374 cells added, 148 removed, 0 moved, 0 resized, 1060 nets rerouted, 1526 nets with new wiring

The patched copy synthesized to 96,703 logic cells. The cone search with its proofs took about 3 minutes and the stage 101 s.

Before and after
----------------

==================================  =========================  =========================  =========================
Figure                              6fbf065                    22f698d                    2050c7f
==================================  =========================  =========================  =========================
endpoints changed                   61                         61 (2 found by the proof)  61 (2 found by the proof)
routed nets reused                  not counted, not proved    207, each proved           210, each proved
cells added (copy and repair)       302 and 48                 316 and 83                 338 and 36
new cells resized by the repair     165                        147                        170
cells removed                       110                        126                        148
registers renamed                   5                          5                          5
start cells moved or resized        0                          0                          0
fillers removed, added              1,316, 574                 1,475, 654                 1,420, 724
nets rerouted                       945                        1,040                      1,060
nets moved aside by the router      443                        314                        466
router markers left                 0                          0                          0
stage time                          77 s                       121 s                      101 s
setup, func, slow corner            +13.5 ps (frozen +41.0)    +5.9 ps (frozen +16.1)     +17.0 ps (frozen +17.3)
hold, func, fast corner             +5.1 ps (frozen +5.1)      +7.6 ps (frozen +7.6)      +5.1 ps (frozen +5.1)
sign-off equivalence                29 registers differ        6 of 6 passed              6 of 6 passed
sign-off parasitics                 17 nets without            3 of 3 passed              3 of 3 passed
==================================  =========================  =========================  =========================

``make eco-timing`` on 2050c7f, frozen and then ECO:

======  ======  =====  ===========  ===========
Mode    Corner  Check  Frozen       ECO
======  ======  =====  ===========  ===========
func    slow    setup  +17.3 ps     +17.0 ps
func    fast    hold   +5.1 ps      +5.1 ps
func    slow    hold   +13.4 ps     +13.4 ps
func    fast    setup  +256.8 ps    +248.0 ps
shift   slow    setup  +4,793.7 ps  +4,793.7 ps
shift   fast    hold   +5.1 ps      +5.1 ps
======  ======  =====  ===========  ===========

Checks
------

* ``make eco-bench`` passes all 12 runs of the patched bench in 44.9 s, the crowded run included, with ``snoop_full_cycles`` 10 and ``full_sector_reads`` 0.
* ``make eco-check`` proves all 24,407 endpoints of the ECO netlist equal to the patched netlist (3 minutes). ``make eco-check-bad`` finds 16 endpoints changed by the AND gate made an OR gate, 10 on the simulated patterns and 6 more only by the proof, and so fails as it should (32 endpoints on the ECO of 22f698d).
* ``make eco-eq`` proves the ECO netlist equal to the patched RTL (exit 0, 3.9 minutes with the writing of its inputs), where it had ended without an answer after about 1,010 s on 6fbf065.

``make eco-signoff`` ran every step, and its sign-off run (``--only lock,design,bench,equiv,frozen,corners,parasitics,slack,electrical,routing,power,crossings,goals -j 2``) was ended after about 7 minutes by the machine's memory guard, while another whole sign-off run shared the machine, with only ``design`` and ``crossings`` passed. The groups were then run again in three smaller runs (``--out build/so_rel3_a``, ``so_rel3_b`` and ``so_rel3_c``):

===========  =======  ================================================================================
Check        Result   Note
===========  =======  ================================================================================
lock         N/A      nothing to compare in the clone
design       PASS     14 of 14
crossings    PASS     6 of 6
bench        PASS     16 of 16, the crowded run included
equiv        PASS     6 of 6, compared with ``scan_en`` low
frozen       PASS     6 of 6, with the five renamed count registers under ``except``
goals        ERROR    6 of 9: ``snoop_full_cycles`` 10 (at most 10) and ``full_sector_reads`` 0 pass, the three die goals have no figure without the placement group
power        PASS     4 of 4, 114.76 mW
electrical   PASS     13 of 13
parasitics   PASS     3 of 3
slack        PASS     36 of 36, setup +35.7 ps and hold +4.6 ps
corners      PASS     11 of 11
routing      PASS     6 of 6
===========  =======  ================================================================================

Placement, the constraint audits (``sdc``, ``constrained``, ``exceptions``), ``clocks``, ``drc``, ``lvs``, ``mutants``, ``coverage``, ``gatesim``, ``rtl``, ``structure`` and ``ir`` were not run on this layout. ``make views-check`` was not run on the ECO either.

First dry run, on an early trial layout of 70ead9e
--------------------------------------------------

This run tried the ECO on a trial layout of the RTL of 70ead9e before the release layout exists. The figures are those of a dry run and say nothing of the release. The trial layout was built in another clone of 4f42646 with two changes to the clock tree settings that were not committed (``flow/cts.tcl`` and ``flow/config_route.mk``). Its final stage reported setup -41.8 ps (TNS -3,785.3 ps) and hold +5.1 ps, so it does not meet the clock itself. We copied its flow folder into a clone of the ECO commits, with the same two files in the work tree, and ``make gds`` then found every stage key unchanged and only streamed the GDS. The synthesized netlist was given a new time stamp first, because its inputs are the same files as in the trial's clone but newer on disk.

Cause and fix
~~~~~~~~~~~~~

The patches of 2e9203e (those of f924170 written again on 70ead9e, with no change but the hunk positions) missed setup by 133.1 ps after routing, at the access queue's count registers:

.. code-block:: text

     3    3.1  115.0  138.3 1458.9 v _169515_/SN (FAx1_ASAP7_75t_L)
     1    1.0   40.1   23.8 1482.8 ^ _169517_/Y (INVx1_ASAP7_75t_SL)
     2    3.3   27.3   40.6 1523.4 ^ remap43175/Y (MAJx2_ASAP7_75t_L)
     2    3.6   94.3   36.2 1559.6 v eco_117/CON (FAx1_ASAP7_75t_SL)
     1    1.0   78.8   50.3 1609.9 ^ eco_116/SN (FAx1_ASAP7_75t_SL)
     1    0.7   20.7   43.2 1653.0 ^ eco_115/Y (AO332x1_ASAP7_75t_SL)
                20.7    0.0 1653.1 ^ u_l2.count[3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                           -133.1   slack (VIOLATED)

The path starts at ``l2_write_ready`` and reaches the pop at about 1,320 ps. On this RTL, synthesis of the patched copy folded the one-descriptor choice, which was made after the pop, into one adder with the frozen sum, so two new full adders followed the frozen carry. On 2050c7f the same RTL text had given a choice at the end of the cone. In e0e1df9 the pop chooses last between sums formed without it, and the count registers leave the worst paths (``u_l2.count[4]`` +11.5 ps against -10.8 ps on the trial layout itself). The worst path through new cells now ends at ``u_l2.tail[2]`` with +1.1 ps. The patched netlist of e0e1df9 keeps the frozen names of the count registers, so no register is renamed and d3bd987 drops the exception for them from the ECO's frozen table.

Run
~~~

The cone search, stage, check, timing and equivalence steps ran from ``make eco eco-timing eco-eq ECO_THREADS=4`` on the patches of e0e1df9:

.. code-block:: text

   cones: 66 of 24407 endpoints changed, 484 cells to add, 132 to remove, 0 to rename
   cones: 59 endpoints differ on the patterns and 7 more are not proved equal; 274 routed nets reused, each proved equal, 14 refused in 4 rounds
   eco placement: mean displacement 1.59 um, furthest 12.81 um, 18 cells over 12 rows
   eco repair: setup -1033.8 ps, hold 6.2 ps before repair (placement estimate)
   eco repair: setup -54.1 ps, hold 6.2 ps after repair (placement estimate)
   eco fill: 592029 of 594739 start fillers kept, 2710 removed
   eco route: 0 markers, 0 antenna violations
   eco: 662 cells added, 132 removed, 0 moved, 0 resized, 1350 nets rerouted, 3380 nets with new wiring

Before and after
~~~~~~~~~~~~~~~~

==================================  =========================  =========================
Figure                              2e9203e                    e0e1df9
==================================  =========================  =========================
endpoints changed                   61 (2 found by the proof)  66 (7 found by the proof)
routed nets reused                  221, each proved           274, each proved
cells added (copy and repair)       319 and 33                 484 and 178
new cells resized by the repair     191                        228
cells removed                       133                        132
registers renamed                   5                          0
start cells moved or resized        0                          0
fillers removed, added              1,328, 657                 2,710, 759
nets rerouted                       1,025                      1,350
nets moved aside by the router      1,514                      2,030
router markers left                 0                          0
stage time                          84 s                       86 s
setup, func, slow corner            -133.1 ps (trial -41.8)    -43.6 ps (trial -41.8)
TNS, func, slow corner              -5,609.9 ps (-3,785.3)     -4,307.3 ps (-3,785.3)
setup, func, fast corner            +165.3 ps (trial +219.3)   +218.7 ps (trial +219.3)
hold, func, fast corner             +5.0 ps (trial +5.1)       +4.4 ps (trial +5.1)
==================================  =========================  =========================

The shift mode is unchanged by both (setup +4,781.4 ps at the slow corner, hold equal to func). On e0e1df9 the worst path of the ECO database is a frozen one, into the clock gate of merge key 45 (-43.6 ps, -41.8 ps on the trial layout), and no path through new cells is among the 25 worst at the slow corner.

Checks
~~~~~~

* ``make eco-check`` proves all 24,407 endpoints of the ECO netlist equal to the patched netlist, on both versions.
* ``make eco-eq`` proves the ECO netlist equal to the patched RTL (exit 0), on both versions.
* The sign-off frozen check passes 5 of 5 on the ECO of e0e1df9 without the count register exception (a configuration in the clone that differed from d3bd987 in nothing else).

The sign-off command ran on the ECO of e0e1df9 with the configuration of d3bd987 (``--only lock,design,bench,equiv,frozen,corners,slack,parasitics,electrical,routing,power,crossings -j 4``). The four constraint audits of the timing group were left out, because they may not run beside the release run. Slack fails at the slow corner on a path that holds no new cell:

.. code-block:: text

   fail setup/func/SS: -0.030055 ns (at least 0), l2_write_ready to u_l2.l2_read_valid$_SDFFE_PP0P_/D; 111 of 66793 endpoints miss, by 1.088 ns in all

No sign-off timing of this trial layout without the ECO was run, so the share of the ECO in that miss is not known. The trial layout itself misses by 41.8 ps in the final stage's timing.

===========  =======  ================================================================================
Check        Result   Note
===========  =======  ================================================================================
lock         N/A      nothing to compare in the clone
design       PASS     14 of 14
bench        PASS     16 of 16, with ``snoop_full_cycles`` 10 and ``full_sector_reads`` 0
crossings    PASS     6 of 6
equiv        PASS     6 of 6, compared with ``scan_en`` low
frozen       PASS     5 of 5, with no exception
electrical   PASS     13 of 13
parasitics   PASS     3 of 3
slack        FAIL     35 of 36, setup -30.1 ps (func, slow corner), hold +2.9 ps
corners      PASS     11 of 11
power        PASS     4 of 4, 114.94 mW
routing      PASS     6 of 6
===========  =======  ================================================================================

``make eco-check-bad``, ``make views-check``, the die goals and the groups clocks, sdc, constrained, exceptions, placement, antenna, ir, drc, lvs, gatesim, rtl and structure were not run on this layout.

Second dry run, on trial 9 of 941d83a
-------------------------------------

Trial 9 is the layout of the RTL of 70ead9e that 941d83a describes. Its final stage reported setup -2.5 ps (TNS -4.2 ps) and hold +5.1 ps. We copied its flow folder into the clone at 974c5db. ``make gds`` reran the stages from cts to final, because the cts stage key differed from the trial's, and the rebuilt final DEF and netlist are byte for byte those of trial 9. The clone in which the trial was built had been removed, so the input that changed the key was not found. The ECO of e0e1df9 then ran from ``make eco eco-timing eco-eq ECO_THREADS=4``. These figures, too, are those of a dry run.

.. code-block:: text

   cones: 66 of 24407 endpoints changed, 484 cells to add, 131 to remove, 0 to rename
   cones: 59 endpoints differ on the patterns and 7 more are not proved equal; 274 routed nets reused, each proved equal, 14 refused in 4 rounds
   eco placement: mean displacement 1.48 um, furthest 13.93 um, 11 cells over 12 rows
   eco repair: setup -995.3 ps, hold 5.3 ps before repair (placement estimate)
   eco repair: setup -62.6 ps, hold 5.3 ps after repair (placement estimate)
   eco fill: 606053 of 608745 start fillers kept, 2692 removed
   eco route: 0 markers, 0 antenna violations
   eco: 660 cells added, 131 removed, 0 moved, 0 resized, 1345 nets rerouted, 2862 nets with new wiring

======  ======  =====  ===========  ===========
Mode    Corner  Check  Trial 9      ECO
======  ======  =====  ===========  ===========
func    slow    setup  -2.5 ps      -3.4 ps
func    slow    TNS    -4.2 ps      -9.0 ps
func    fast    hold   +5.1 ps      +5.1 ps
func    slow    hold   +20.3 ps     +20.3 ps
func    fast    setup  +229.9 ps    +229.6 ps
shift   slow    setup  +4,779.1 ps  +4,779.1 ps
shift   fast    hold   +5.1 ps      +5.1 ps
======  ======  =====  ===========  ===========

The worst path of the ECO database is the frozen one of the trial, into the clock gate of merge key 45 (-3.4 ps against -2.5 ps). The worst path through new cells runs from a bank's retry entry through nine new cells into ``u_l2.g_entry[4].word[6]`` and misses by 0.1 ps, and ``u_l2.g_entry[4].word[14]`` misses by 0.5 ps on frozen cells whose wires the router moved aside. The ECO therefore adds small setup misses of its own on this layout, and the patches could no longer change after the release run took them.

``make eco-check`` proves all 24,407 endpoints equal to the patched netlist, and ``make eco-eq`` proves the ECO netlist equal to the patched RTL (exit 0).

A sign-off run on this ECO (``--only equiv,frozen,corners,slack,parasitics,electrical,routing -j 1``) passed equiv (6 of 6) and was then ended by the machine's memory guard while the release run held most of the memory. It was not started again, so the other groups, ``make eco-check-bad`` and ``make views-check`` have not run on this layout.

Release builds
--------------

The make of 974c5db and that of db5ca14 built the ECO on the release layout with the figures above (660 cells added, 131 removed, none moved, none resized, 1,345 nets rerouted; all 24,407 endpoints proved; equivalence passes; router reading -3.4 ps setup and +5.1 ps hold). Its sign-off run was ended by the machine's memory in both makes, and in runs beside the frozen design's in the same builds. The groups that have passed on this layout are lock, size, structure, design, frozen, bench, lvs, equiv, coverage, crossings, power, grid, placement, mutants (27 of 30 and 18 of 20), electrical, parasitics, slack, corners and ir, and in a whole run still going at landing gatesim, drc, macros and rtl. Routing, the four constraint audits and the die goals have given no result on it (``runs/closure_whole_run_db5ca14.rst``).

``make eco-signoff`` in a fresh clone of f419201 built the same ECO stage byte for byte and ran the ECO's sign-off run alone: **SIGNOFF PASS** with 28 checks, setup +3.2 ps, hold +5.2 ps, IR drop 2.18% and 1.56%, mutants 28 of 30 and 18 of 20, the full-mask snoop response in 10 cycles and no L2 read of a full sector. The own checks on the ECO (final checks, clock slew, scan shift, four-state and the regression of 464 runs) pass in the same build (``runs/eco_whole_run_f419201.rst``).
