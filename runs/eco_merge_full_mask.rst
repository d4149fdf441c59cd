Merge-logic ECO on the frozen database
======================================

We built the frozen design of 40f0325 in a fresh clone (``make gds THREADS=4``; place 192 s, tree 147 s, global route 72 s, route 109 s). The final stage reported WNS +18.3 ps, TNS 0 and hold +5.0 ps. Note that the route stage ran on the 8 threads that ``ROUTE_THREADS`` sets.

The patched copy synthesized to 93,357 logic cells, and its bench passed all 12 runs of the list of 40f0325 in 35.7 s, with ``snoop_rsp_cycles`` 5, ``snoop_data_cycles`` 3, ``snoop_full_cycles`` 10 and ``full_sector_reads`` 0.

First patch
-----------

The first RTL patch kept a slot with both sectors full out of the access queue's slot choice. The cone search then found 760 changed endpoints, 708 of them queue entry words, and 6,247 cells to copy:

.. code-block:: text

   cones: 760 of 24055 endpoints changed, 6247 cells to add, 2631 to remove

The slot choice feeds the address of every queue entry, so the change reached all of them. We moved the decision to the cycle in which the last buffered sector arrives, so the slot never enters the read state and the choice stays as it was. The same search then gave 77 endpoints and 452 cells:

.. code-block:: text

   cones: 77 of 24055 endpoints changed, 452 cells to add, 130 to remove

=====================================  ===========  ============
Figure                                 First patch  Second patch
=====================================  ===========  ============
endpoints changed                      760          77
cells added                            6,247        452
cells removed                          2,631        130
=====================================  ===========  ============

Two faults of the search were mended on the way. Comparing the support of each cone as well as its value marked 1,895 endpoints, because the two syntheses keep different redundant inputs, so only values are compared. Even random values missed rare conditions (a wide AND of one register bus), so each bus now draws its own bias in each group of patterns, and a change in one copy of a register takes the others along.

ECO stage
---------

The stage applied the edits and placed the new cells with every start cell locked. Detailed placement moved 31 new cells more than 12 rows from their start, the furthest (``eco_447``) by 15 um, because the fillers were cleared only within 2 um:

.. code-block:: text

   [WARNING DPL-9537] On the routed layout 31 cell(s) moved over 12 rows, eco_447 by 15.0 um, since no place was free nearer.

The router rerouted the 1,295 nets whose pins changed and then stopped with violations left, and the extraction refused the layout because of shorts on new nets:

.. code-block:: text

   [WARNING DRT-9910] 54 violations are left after 4 rounds; this call does not close the route.
   router markers left: 48
   eco: 452 cells added, 130 removed, 0 moved, 0 resized, 1295 nets rerouted
   [WARNING RCX-0572] Net eco_net_91 touches metal of another net.
   [ERROR RCX-0577] 83 faults of the layout; no parasitics are kept.

==========================  =======
Change (``changes.txt``)    Count
==========================  =======
cells added                 452
cells removed               130
start cells moved           0
start cells resized         0
nets removed                134
nets rerouted               1,295
fillers removed             75,847
fillers added               74,723
==========================  =======

The filler count shows a fault of the stage. Fillers are binned by the 2 um room and cleared in the 3 by 3 bins around each new cell, so far more space was opened than the new cells need, and the rerouted nets are many because every filler's neighbourhood was taken apart with them. The stage stopped at extraction, so it wrote no database, DEF, netlist, SPEF or timing after the ECO.

The patched bench run on the frozen RTL fails as it should: its latency run printed ``full_sector_reads`` 27 and ``snoop_full_cycles`` 26 and ended BENCH FAIL. ``signoff run signoff/sector_agent_eco.toml --only lock,design,bench`` on the patched copy of 40f0325 passed design (14 of 14) and bench (16 of 16, 74 s), with ``bench_snoop_full_cycles`` 10 and ``bench_full_sector_reads`` 0. The lock check had nothing to compare in that clone.

Not run in this session: timing after the ECO, the equivalence check (``make eco-eq``), the GDS of the ECO and the sign-off run of ``signoff/sector_agent_eco.toml`` (``--only lock,design,bench,equiv,frozen,timing``). The next steps are to clear fillers only where a new cell lands, place the new cells nearer their start (31 moved over 12 rows), and route the remaining markers again, as the closing notes for DRT faults after an ECO describe.
