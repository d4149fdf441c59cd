Whole sign-off run after the store path into the evicted half
=============================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=6`` ran in a fresh clone of commit 2050c7f beside the locked limits, with an empty build folder. The RTL is that of bf9e4c8: a store that meets the unsent eviction of its owned half is written into that half in the L2 and the eviction turns DirtyEvict (11a3224), the compare of the victim candidates at the ports is gone, and a store at the port withdraws an owned eviction's request after the pick (bf9e4c8). The flow adds the far-load clock buffers of the global-route stage (4a68f61), the detailed route through the hook file, and routing on four threads, so that the run repeats the trial layout of the same RTL. It did: placed -22.6 ps, clock tree +13.2 ps, final stage +17.3 ps, as in the trial. The sign-off command ended SIGNOFF FAIL after 2 h 58 min with 27 checks passing and only the mutant draw failing.

Why the RTL changed again before the run
----------------------------------------

The store path alone passed the bench list, crowded run included, but its first layout missed by 323 ps on ``st_addr`` to ``u_merge.r_store_entry``: the port compare of 15697fe, which no earlier layout had seen, put the 590 ps input budget in front of the victim choice. Without it, a second layout missed by 85.6 ps on ``st_addr`` to the tracker's ``nodata`` registers, because the store at the port masked ``request_ready`` ahead of the 32-entry pick. bf9e4c8 withdraws the picked request instead, and the trial then met the clock.

Results by class
----------------

==============  =========================================  ================================================
Class           Before (run of 22f698d)                    This run (2050c7f)
==============  =========================================  ================================================
Function        crowded run fails (RTL, gates); coverage   bench 16 of 16 with the crowded run; gatesim 24
                and mutants not judged                     of 24; coverage 99.0% lines, 97.9% branches;
                                                           mutants 25 of 30 against 26 (fail)
Timing          setup +31.2 ps, hold +7.4 ps               setup +35.9 ps (func, SS), hold +4.6 ps (FF),
                                                           shift +4.80 ns
Power grid      2.18% VDD, 1.56% VSS                       2.17% VDD
Layout          DRC, LVS, routing, grid, placement pass    DRC, LVS, routing, grid, placement, macros pass
Constraints     all four audits pass                       all four audits pass; clock slew 37.4 ps at TT
                                                           (40.1 before), port skew 26.8 ps at SS (42.0)
Own checks      clock slew 87.2 ps (fail)                  final checks, clock slew (78.5 ps at SS), scan
                                                           shift and four-state pass
==============  =========================================  ================================================

Lines from the run:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 312 s
   PASS  gatesim      24 of 24 items passed, 2035 s
   FAIL  mutants      1 of 2 items passed, 3349 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  slack        36 of 36 items passed, 3399 s
   PASS  ir           2 of 2 items passed, 3558 s
   PASS  routing      6 of 6 items passed, 10479 s
   PASS  clocks       16 of 16 items passed, 10677 s
   PASS  sdc          21 of 21 items passed, 10679 s
   slew/func/TT 37.394 ps (at most 60), u_host_rx.g_data_slot[3].word[386]$_DFF_P_/CLK; 0 of 21433 pins over
   port_skew/func/SS/clk 0.026763 ns (at most 0.0588); 0 of 6171 port registers over
   SIGNOFF FAIL sector_agent (not signed off): 27 passed; failed: mutants

Worst slack by mode and corner, from the sign-off timing reports (ns):

======  ========  ========  ========  =======  =======  =======
Mode    Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
======  ========  ========  ========  =======  =======  =======
func    0.0359    0.1799    0.2553    0.0162   0.0102   0.0046
shift   4.7976    4.8560    4.8883    0.0162   0.0102   0.0046
======  ========  ========  ========  =======  =======  =======

Mutants
-------

The draw over all modules catches 25 of 30 and the bar is 26. Survivors: 2 (dirty bit of a bank 1 tag write), 7 (the snoop unit's copy of a bank 0 snoop's way, bit 0 stuck at 1), 18 (the merge flag RAM on the falling edge), 20 (address bit 43 of tracker entry 15 in the D2H request), 27 (the eviction query of tracker entry 2 without the line address); 15 was set aside by the command. Control logic: 17 of 20 (bar 14). The case of 50d5073 for mutant 7 kills a hand-made copy of the mutant but not the draw's form, which changes only the snoop unit's copy of the way, so the victim choice picks another unlocked way. No run of the list used an address with bit 43 set, so 20 could not show. In the draw's netlist the first element of the two-element bank arrays belongs to bank 1, so mutant 7 changes bank 1 snoops only. The cases of cf9e30e cover both banks and upper addresses, and ``signoff run --only design,bench,mutants`` on f3faecb (RTL of 70ead9e) then catches 26 of 30 over all modules (survivors 2, 15, 18, 27) and 17 of 20 in control logic. That run is not a whole run.

Own checks
----------

Run on a copy of this run's layout, at the same commit, while the command's constraint audits went on: final checks (SLVT share 15.24%, utilization 59.99%, reserved tracks, pin order), clock slew in both modes at the three corners (worst 78.5 ps at the input of the far buffer ``clkfar_1`` at the slow corner, 80 ps limit), the scan shift run and the four-state reset runs pass. The margin of the clock slew is small and rests on this layout: a trial of the later RTL of 70ead9e measured 190.4 ps (signoff/pending, ``clock_tree_wide_branches``).

What was not run or not judged
------------------------------

* The project's own checks that ``make signoff`` runs after the command were still running in the run itself when this record was written; their results above come from the copy of the layout.
* The wide random regression at this commit, run on the same copy, passes 462 of 464 runs (376 s with four side by side). Random seed 367 is an RTL fault (a store written into the evicted half ahead of an earlier snoop's L2 reads), closed in 70ead9e, which has no layout that meets the clock yet (final stage -12.2 ps on a trial). Crowded 60% seed 5 is a fault of this commit's reference model, closed in 663be6a.
* The ECO was not part of ``make signoff`` at this commit; it was built on this run's layout by ``make eco-signoff`` with its groups run separately (``runs/eco_merge_full_mask.rst``).
