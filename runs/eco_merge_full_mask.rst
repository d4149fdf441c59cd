Merge-logic ECO on the frozen database
======================================

The ECO runs on the frozen database of 6fbf065, whose layout came from the whole sign-off run of that commit and was copied into a clone without a rebuild (``make -n gds`` ran no stage). Its final stage reported setup +41.0 ps and hold +5.1 ps. The figures below are from the patches of f924170 and the stage and cone search of 0ee227a.

First run
---------

The first run, on the frozen database of 40f0325, placed the 452 new cells but cleared the fillers in 3 by 3 bins of 2 um around each of them. That took 75,847 fillers out and opened far more room than the cells needed, and detailed placement still moved 31 new cells over 12 rows, because cells whose mean place lay over a merge macro had to leave it. The router rerouted the 1,295 nets whose pins changed and stopped with 48 markers, mostly shorts on M6 at the pin edge of ``u_merge.u_ram.g_data[1]``. Extraction refused the layout, so no database, timing, GDS or equivalence came from it.

Cause and fix
-------------

The markers came from the fillers and from the placement, and a timing miss and an equivalence fault showed up behind them. The first three were mended in the stage and the patch, and the equivalence fault is still open.

* Fillers. Every filler now leaves for the placement of the new cells and every one that no new cell overlaps comes back under its own name. Of 627,954 fillers 1,316 were removed, and 574 new ones closed the gaps.
* Placement. A new cell first takes the mean place of the placed pins it connects to and then, for ten passes, the mean place of the other pins on its nets of up to 16 pins. The cells of a cone then lie along the way from its sources to its loads instead of in a heap at one mean place. Only 11 cells moved far, all of them off the abutted macro pairs where their mean place lay (the furthest by 12.5 um). The room on the pin side of the merge macros was never short: the channel beside ``g_data[2]`` and ``g_data[3]`` had 273.7 um2 free for 50 new cells of 4.9 um2.
* Markers. On the database of 6fbf065 with the earlier placement, rerouting only the nets that the markers named went from 58 markers to 52, 81 and 62 in three rounds. Rerouting also every net with wire near a marker took them to none in one round of 538 nets. With the placement above the first route leaves no marker, and no round runs.
* Timing. With the first patch the cones put the read grant through a five-bit adder for the queue's count, and the new cells kept the sizes that synthesis chose without wires. After routing the ECO missed setup by 1,101 ps at ``u_l2.count``. The patch now forms the one-descriptor sums ahead and picks them last (*Merge-logic ECO*, section Change), and the stage repairs slew, setup and hold with new cells only.
* Equivalence, not mended. The sign-off equivalence check finds 29 registers different (the queue's tail and count and the snoop slots' states and returns), with each register's next state compared over all states. The cone search had reused a routed net that differs from the patched one near the all-zero state, which ten new pattern groups with every bus sparse or dense now catch (``make eco-check`` found 12 slot state inputs different on that ECO and none since). We also gave the five count registers the patched netlist's names, which carry an inferred enable, taking the unpaired names for the cause. Neither cleared the 29 registers. A paired comparison of the ECO netlist with the patched netlist (the equivalence checker, registers paired by name, from the first cycle) ends NOT-EQUIVALENT and names reused frozen nets (``_074940_``, ``_029592_``, ``_039302_``) as suspects. So the cone search still reuses nets that agree with the patched ones on every simulated pattern but not on every state. Whether those states can be reached is not shown.

.. code-block:: text

   cones: 61 of 24055 endpoints changed, 302 cells to add, 110 to remove, 5 to rename
   eco placement: mean displacement 0.80 um, furthest 12.47 um, 4 cells over 12 rows
   eco repair: setup -381.0 ps, hold -1.7 ps before repair (placement estimate)
   eco repair: setup 1.9 ps, hold -1.7 ps after repair (placement estimate)
   eco fill: 626638 of 627954 start fillers kept, 1316 removed
   eco route: 0 markers after the first route
   eco: 350 cells added, 110 removed, 0 moved, 0 resized, 945 nets rerouted, 1388 nets with new wiring

The hold figure of -1.7 ps under placement estimates lies on a frozen path into ``g_data[1]`` (``wdata_in[20]``), which the repair may not touch. It reads +5.1 ps after extraction.

Before and after
----------------

==================================  ====================  =========================
Figure                              First run (40f0325)   This run (6fbf065)
==================================  ====================  =========================
endpoints changed                   77                    61
cells added (copy and repair)       452                   302 and 48
cells removed                       130                   110
registers renamed                   0                     5
start cells moved or resized        0                     0
fillers removed, added              75,847, 74,723        1,316, 574
nets rerouted                       1,295                 945
nets moved aside by the router      not counted           443
router markers left                 48                    0
extraction                          refused               accepted
stage time                          not recorded          77 s
setup, func, slow corner            not timed             +13.5 ps (frozen +41.0)
hold, func, fast corner             not timed             +5.1 ps (frozen +5.1)
==================================  ====================  =========================

``make eco-timing`` gives the shift mode as well: setup +4,779.9 ps at the slow corner and hold +5.1 ps at the fast one, on both databases. The worst ECO paths end at ``u_l2.count[4]`` (+13.5 ps) and ``u_l2.count[2]`` (+16.5 ps).

Checks
------

The patched copy synthesized to 93,831 logic cells and its bench ran all 12 runs in 44.0 s. The latency run gave ``snoop_full_cycles`` 10 and ``full_sector_reads`` 0. The crowded run failed with the same first error as the frozen bench of 6fbf065 (cycle 2403, snoop data UQID 03d, byte 16), which is the ordering fault that the pending list names. Random seeds 120, 129 and 135 passed on the ECO build although they fail on the frozen RTL.

The patched synthesis was proved equal to the patched RTL (``eq-synth`` in the copy, exit 0, 43 s). ``make eco-check`` finds no endpoint of the ECO netlist different from the patched netlist.

``make eco-eq`` (the ECO netlist against the patched RTL) ended without an answer after 1,013 s of its search, twice, once before the renames and once after them. Its diagnosis named cells far from the ECO, the APB read registers the first time and the write enable of the merge flags the second. The same rule proved the frozen final netlist of 6fbf065 equal to the frozen RTL (exit 0, in about three minutes), so the ECO netlist against the patched RTL stays unproved.

``signoff run signoff/sector_agent_eco.toml --only lock,design,bench,equiv,frozen,corners,parasitics,slack,clocks,electrical,routing,antenna,goals`` on this layout:

The groups ran in three runs of our own on this layout, because the first was stopped by the machine's memory limit while the lead's whole run shared it (``--out build/eco_so_3``, ``eco_so_4`` and ``eco_so_5``).

===========  =======  ================================================================================
Check        Result   Note
===========  =======  ================================================================================
lock         N/A      nothing to compare in the clone
design       PASS     14 of 14
bench        FAIL     15 of 16, the crowded run, with the frozen RTL's first error (ordering fault)
frozen       PASS     6 of 6, with the five renamed count registers under ``except``
equiv        FAIL     29 of 21,081 registers' next states differ (see Cause and fix)
slack        PASS     36 of 36
corners      PASS     11 of 11
parasitics   FAIL     17 of 131,325 loaded nets have no or partial parasitics, at each corner
electrical   FAIL     12 of 13, no port buffer on ``scan_en``, a finding of the frozen layout of 6fbf065
routing      PASS     6 of 6
clocks       open     still running when this record was written
antenna      N/A      the kit has no antenna rules
goals        not run  stopped with the first run
===========  =======  ================================================================================

The 17 nets without full parasitics (``_010477_``, ``_017885_``, ``_019368_`` and others) include nets that the ECO rerouted, although the stage's own extraction accepted the layout, its wiring check found no fault and the sign-off routing check passed. Their cause is not found yet.

The constraint audits (``sdc``, ``constrained``, ``exceptions``), ``drc``, ``lvs``, ``mutants``, ``coverage``, ``gatesim``, ``power``, ``ir``, ``crossings`` and the other layout checks were not run on the ECO.
