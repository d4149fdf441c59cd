Whole sign-off run on the halved grid
=====================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit d9ffb94 beside the locked limits, with an empty build folder. The RTL is that of 3dfe889 (frozen at cdb3fba), the M9 stripes stand at the halved pitch of 3e46d62, ``scan_en`` has its 5 ns bound in the functional mode, and the command has three times its default patience. The layout took about 8 minutes and the sign-off command 8,921 s on four cores, 9,506 s in all. The verdict is SIGNOFF FAIL, and every failure is one of two kinds: three pending rows under which nothing failed any more, and the clock slew.

Results by class
----------------

==============  =========================================  ================================================
Class           Before (run of 1013626)                    This run (d9ffb94)
==============  =========================================  ================================================
Constraints     clocks, sdc, constrained and exceptions     sdc, constrained and exceptions pass every item
                ran past their hour, no result              (111,927 timed endpoints, 16 exceptions, 0
                                                            unconstrained); clocks fails only on slew
Power grid      IR drop 4.37% VSS, 4.27% VDD (at most 3%)   2.18% VDD, 1.56% VSS, both at the merge macros
Timing          setup +53.6 ps, hold +8.0 ps                setup +41.4 ps (func, SS), hold +5.1 ps (FF),
                                                            shift +4.79 ns
Clock tree      no result (audit time-out)                 port skew 38 ps at SS (at most 58.8); clock slew
                                                            93.4 ps at TT against 60 ps, 253 of 21,081 pins
Layout          DRC 0 on 100 windows, LVS by trace          DRC 0 on 100 of 496 windows, LVS, routing pass
Function        mutants 24 of 30                            mutants 25 of 30 (bar 26), control 17 of 20;
                                                            bench, coverage (99.06%, 97.94%), gatesim pass
Own checks      pin order failed (stale order)              SLVT 15.93%, utilization 59.34%, reserved tracks,
                                                            pin order, scan shift (17 chains), four-state pass
==============  =========================================  ================================================

Lines from the run:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2515 s
   FAIL  exceptions   3 of 4 items passed, 8918 s
           fail pending/*: nothing fails under the pending row sector_agent:exceptions: remove the row
   OPEN  clocks       14 of 16 items passed, 8919 s
           fail slew/func/TT: 93.432 ps (at most 60), u_tracker.snoop_arrivals[9]$_SDFF_PP0_/CLK; 253 of 21081 pins over
   FAIL  constrained  19 of 20 items passed, 8919 s
   FAIL  sdc          21 of 22 items passed, 8921 s
   SIGNOFF FAIL sector_agent (not signed off): 23 passed; failed: sdc, constrained, exceptions; open: mutants, clocks

Constraint audits
-----------------

The audit of each mode writes one line per data pin (63,243 in the functional mode), then checks each of the 2,351 port bits for setup and hold budgets, at about 1.3 bits a second on this layout. The functional and shift audits ran side by side and took about 100 minutes, so the default time-out of one hour could not be met and three times that was enough. Nothing failed, so the four pending rows went; the rows of sdc, constrained and exceptions were still in the list of this run, which is what failed them.

Power grid
----------

The halved M9 pitch (2.688 um, 0.8 um stripes) puts one or two stripes of each net across every merge macro, and the worst drop fell from 4.37% to 2.18% (15.2 mV at ``u_merge.u_ram.g_data[0].u_data``). The row went with the last run, and this is the first whole run that shows it.

Clock slew
----------

The command judges the clock slew at the typical corner against 60 ps. The tree had no clock-path transition limit, and its leaf buffers (BUFx4 to BUFx12 in LVT) drove up to 24 sinks over a 40 um cluster, with the macro clock pins hung straight on a leaf. A trial layout with ``set_max_transition -clock_path 80`` in both modes, a buffer of its own for each macro clock pin and a size-up of every tree driver whose loads were over 55 ps at the slow corner (157 drivers in the first round) gave 66.4 ps at the slow, 60.6 ps at the typical and 58.8 ps at the fast corner by ``make clock-slew``, with setup +41.0 ps and hold +5.1 ps at the final stage. The typical corner is still 0.6 ps over, and the row ``sector_agent:clocks:slew/*`` stands. The change went into the flow afterwards (b31b411), as the best tree found, and a repair target of 45 ps was worse (66.9 ps).

Not run
-------

The wide random regression and the clock slew measurement joined ``make signoff`` after this run. The regression was run on its own at d9ffb94 and d858ac2 (58 of 464 runs fail, see the test plan, section Random regression).
