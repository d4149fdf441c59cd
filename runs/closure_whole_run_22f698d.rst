Whole sign-off run after the ordering fixes and the tree changes
================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 22f698d beside the locked limits, with an empty build folder. The RTL is that of 50284ee (the RdOwn hold behind a finished eviction, the pointer moves of blocked retry passes, the eviction mark that no longer wraps, and finding 7's assertion in the tag way wrapper). The flow has the clock gates' sizing target of 45 ps, the data port nets held to their buffers, the pins placed from the committed order and the marker rounds of the route stage. The layout took about 10 minutes, and the route stage found no marker after its first route.

An earlier whole run of 6fbf065 was stopped by the kernel's out-of-memory killer during its sign-off part, while trial layouts and other sign-off runs shared the machine, and gave no verdict. Before it stopped, its electrical check found the ``scan_en`` port buffer again and its slack check passed, as the trial layouts of ``runs/closure_clock_ports.rst`` had shown.

Results by class
----------------

==============  =========================================  ================================================
Class           Before (run of d9ffb94)                    This run (22f698d)
==============  =========================================  ================================================
Function        bench list passed; mutants 25 of 30         the crowded run fails at RTL and gate level
                                                            (cycle 6310, RdOwn with no store waiting);
                                                            random seeds 120, 129, 135 pass; coverage and
                                                            mutants open, since a run of the list fails
Timing          setup +41.4 ps, hold +5.1 ps                setup +31.2 ps (func, SS), hold +7.4 ps (FF),
                                                            shift +4.79 ns
Electrical      pass                                        13 of 13, ``scan_en`` meets its buffer
Power grid      2.18% VDD, 1.56% VSS                        2.18% VDD, 1.56% VSS
Layout          DRC 0 on 100 windows, LVS, routing          DRC, LVS, routing, grid, placement, macros pass
Constraints     sdc, constrained, exceptions pass;          all four audits pass; clock slew 40.1 ps at TT
                clocks fails on slew (93.4 ps at TT)
==============  =========================================  ================================================

Lines from the run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2195 s
   PASS  slack        36 of 36 items passed, 2200 s
   PASS  ir           2 of 2 items passed, 2835 s
   OPEN  gatesim      22 of 24 items passed, 3356 s
   PASS  drc          3 of 3 items passed, 4564 s
           fail run/test=crowded,inv_pct=0,30: BENCH FAIL, after: ERROR cycle=6310 RdOwn for half 000352bc040
           with no store or ownership request waiting

Worst slack by mode and corner, from the sign-off timing reports (ns):

======  ========  ========  ========  =======  =======  =======
Mode    Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
======  ========  ========  ========  =======  =======  =======
func    0.0312    0.1842    0.2516    0.0281   0.0131   0.0074
shift   4.7948    4.8538    4.8869    0.0281   0.0131   0.0074
======  ========  ========  ========  =======  =======  =======

Setup lost 10 ps against the run of d9ffb94. The worst path runs from ``phase`` to the bank's ``r2_tracker`` registers, as on the trial of the tree changes, where the launch clock arrives about 60 ps after the capture clock. The static drop is unchanged, since the grid and the macro power are the same.

Constraint audits
-----------------

The four constraint audits (``clocks``, ``sdc``, ``constrained``, ``exceptions``) pass every item, after about three hours on a machine shared with other jobs. The command ended SIGNOFF OPEN: 24 checks pass, and bench, coverage, mutants and gatesim are open, each under the pending rows of the crowded run.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 10978 s
   PASS  constrained  19 of 19 items passed, 10979 s
   PASS  clocks       16 of 16 items passed, 10979 s
   PASS  sdc          21 of 21 items passed, 10981 s
   slew/func/TT: 40.136 ps (at most 60), u_tracker.pull_done[22]$_DFFE_PP_/CLK; 0 of 21293 pins over
   port_skew/func/SS/clk: 0.04199 ns (at most 0.0588); 0 of 5974 port registers over
   SIGNOFF OPEN sector_agent (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

The clock slew at register clock pins fell from 93.4 ps to 40.1 ps at the typical corner, and port skew is 42.0 ps at the slow corner against 58.8 ps. Power on the workload is 114.4 mW at TT.

Own checks after the command
----------------------------

The final checks (SLVT share 13.86%, utilization 59.31%, reserved M7 tracks, pin order), the scan shift run (17 chains, 1,578 edges) and the four-state reset runs on the RTL and the final netlist passed. The clock slew measurement failed at the slow and typical corners of both modes on one net:

.. code-block:: text

   buffer      5338 pins, worst  87.2 ps at clkbuf_leaf_8__022202_/A
   register   21293 pins, worst  59.8 ps at u_tracker.pull_done[22]$_DFFE_PP_/CLK
   FAIL buffer clkbuf_leaf_8__022202_/A at 87.2 ps is over 80 ps
   FAIL buffer clkbuf_leaf_6__022202_/A at 82.5 ps is over 80 ps
   clock slew failed: func/slow func/typical shift/slow shift/typical

The net is the root net of one gated branch (a BUFx24 driving nine leaf buffers over 154 um). Its route went down to the south edge around the crowded middle of the die and back up, 297 um of wire, and the two far leaves saw 87.2 and 82.5 ps where the next worst pin of the tree read 66.7 ps. The tree stage had estimated it under 55 ps on placement. The sign-off command's own slew check passed, since it reads register clock pins only. The fix is in the global-route stage (4a68f61): loads of a tree net that read over 85 ps on the global routes move to a buffer placed among them. A trial on this layout from the floorplan on moved five groups (nine leaf buffers) and measured a worst clock-path slew of 66.5 ps at the slow corner in both modes (59.2 ps typical, 55.8 ps fast), with the final stage at setup +30.1 ps and hold +6.7 ps.

The wide random regression, the last step, was still running when the session ended and has no result for this run.

What was not run or not judged
------------------------------

* Coverage and the mutant draw, because the crowded run of the list fails. On the list less that run: 99.08% lines and 97.96% branches (18ad170), 27 of 30 mutants and 17 of 20 in control logic.
* The RTL commit 15697fe (victim compare at the port), the model fix 18ad170 and the shorter random runs of 2011d68 came after this run and have no whole run of their own.
* The ECO's sign-off configuration, which is not yet part of ``make signoff``.
