The merge-logic ECO's timing on the layout of 98c5215
=====================================================

The ECO stage of 87fc477 ended at -31.2 ps setup at SS by the router's reading on the frozen layout of 98c5215, and the sign-off slack check alone read -14.6 ps on 57 endpoints. This record follows the stage's worst paths back to their cause and gives the stage's three new steps: tap buffers for new loads on slow frozen nets, the unchanged nets' wires held through the route, and SLVT launch registers for the paths that stay late. The machine was new, so the frozen layout was built again from the committed scripts first: synthesis gave the same 103,238 logic cells, and the final stage read -19.4 ps, TNS -380.0 ps and hold +3.2 ps, as in ``grant_marks_layout``. The stage runs used 4 threads.

Where the time went
-------------------

The worst path of 87fc477, ``g_bank[1].u_bank.r1[56]`` into ``g_bank[0].u_bank.r2_second_way[0]``, was timed cell by cell on the frozen database and on the ECO's, each with its own SPEF (router's timer, slow corner). None of its cells is new, and on the frozen layout the same path has +10.4 ps:

==============================  ==========================  ==========================  ========
Pin                             Frozen: load, delay         ECO: load, delay            Change
==============================  ==========================  ==========================  ========
``r1[56]/QN``                   0.6 fF, 88.6 ps             1.4 fF, 97.1 ps             +8.5 ps
``_113412_/Y`` (INVx1)          1.2 fF, 11.2 ps             5.3 fF, 29.7 ps             +18.5 ps
``rebuffer37958/Y``             12.0 fF, 22.6 ps            12.5 fF, 29.8 ps            +7.2 ps
the other 33 stages                                                                     +9.8 ps
slack                           +10.4 ps                    -33.6 ps                    -44.0 ps
==============================  ==========================  ==========================  ========

The net of ``_113412_`` had two pins in the frozen layout and three in the ECO: the copied cone reads it with a new cell 4.1 fF of wire and pin away, and that load slows the inverter, its input and the stage after it. The cone search reuses frozen nets as the inputs of the copied cones, so every such net carries the new loads' wire. Holding the unchanged nets' wires through the route alone did not help this path (-33.6 ps, the same), because the added load is on a net whose pins changed.

Tries
-----

Each try is the whole ECO stage on the same edits (61 endpoints changed, 495 cells copied, 148 removed), read by the router after extraction. The first three rows were run before the stage of 838dc64.

=================================================================  ===========  ===========  ==========================
Stage                                                              Setup (SS)   TNS          Note
=================================================================  ===========  ===========  ==========================
87fc477: unchanged nets free in the route                          -31.2 ps     -2,949 ps    5,768 nets moved aside
every unchanged net held                                           stopped                   188 pins without access
held, but nets within 1 um of a rerouted net's cells free          -33.6 ps     -3,180 ps    the r1[56] path
tap buffer on every new load over 10 um (531 buffers)              -53.2 ps     -1,157 ps    queue count through a tap
taps only under 60 ps of frozen slack (126 buffers)                -21.2 ps     -927 ps      two slew misses
the same, only M1 to M3 shapes free a net                          -21.8 ps     -1,083 ps    committed in 838dc64
taps at 5 um and 100 ps (246 buffers)                              -64.4 ps     -1,271 ps    queue count through a tap
free margin 0.5 um                                                 -22.6 ps                  after the first repair, one slew miss, stopped
threshold repair for any gain (``-all_gains``)                     -21.8 ps     -1,083 ps    no cell to swap
SLVT launch registers under -15 ps, one pass (3 registers)         -21.3 ps     -999 ps
the same in rounds (15 registers)                                  -19.8 ps     -564 ps      committed
=================================================================  ===========  ===========  ==========================

The tap buffer takes a far new load off a frozen net, but its own delay falls on the new cone's path. The queue count ``u_l2.count`` of the new cone reads a frozen net (``net10984``) with 265 ps of slack in the frozen layout, and with a tap buffer there that path fell to -53.2 ps, where without taps it had read better than the tenth worst endpoint (-23.7 ps). So a net gets a tap only when its frozen slack is under 60 ps.

Two slew misses (340.7 ps against 320 ps on ``remap49130/A``) came from a net whose pins did not change: it was free because one of its wires on an upper layer passed within 1 um of a changed cell, the router moved it, and its load grew from 7.4 to 20.1 fF. Only shapes on M1 to M3, where the pins are reached, now free a net.

With taps and held wires the worst paths were the merge-key gate enables, -21.8 ps against -17.6 ps on the frozen layout for the same path from ``g_bank[0].u_bank.r2_second_word[3]``. No net of that path changed: its launch clock came 1.8 ps later, its gate's clock 1.4 ps later, and its data 3.8 ps later in small steps of 0.1 to 1.3 ps, which points at the coupling of new wires beside the clock and data nets (not measured net by net). Every cell of the path but the launch register is already SLVT, so the threshold repair had nothing to swap. The stage's last step puts such launch registers on SLVT.

Result
------

The sign-off slack check alone (``signoff run signoff/sector_agent_eco.toml --only slack``) on the stage of 838dc64, before the launch registers: setup -2.8 ps at SS on the enable of key gate 57 and -2.4 ps on gate 59, 2 of 67,600 endpoints, 5.2 ps in all; hold +2.0 ps. Against 87fc477 (-14.6 ps, 57 endpoints, 215 ps in all), the sign-off reading gained 11.8 ps on the worst path.

With the launch registers of 1945f24 (15 registers on SLVT, 14 of them bank 0's B2 words, and the tracker's ``own_rsp_id[7]`` and ``own_rsp_error``; none kept back for hold at 5 ps), the router reads -19.8 ps (TNS -564 ps, hold +2.6 ps), and the sign-off slack check alone reads setup **+3.1 ps** at SS and hold +2.0 ps. The sign-off check of the frozen table alone (``--only frozen``) passes on that stage: the swapped registers keep their places and the clock tree's cells, and the 148 removed cells are the listed exceptions. Both checks ran in a clone whose stage script differs from 1945f24 only in the two lines that add the register counts to ``changes.txt``.

The ECO's own steps on that stage: ``eco-check`` proves all 24,676 endpoints equal to the patched netlist, ``eco-eq`` exits 0, ``eco-timing`` gives -19.8 ps setup and +2.6 ps hold in ``func`` (+4,766.0 ps and +2.6 ps in ``shift``), the views and their checks pass, the final checks pass (SLVT 17.75%, utilization 62.77%), clock slew is 71.9 ps at SS, 58.4 ps at TT and 52.5 ps at FF, and scan shift and four-state pass. The patched bench list passes on the patched RTL; ``eco-regress`` was not run again, since its RTL and bench are those of the earlier ECO (464 of 464).

Bank accept rate
----------------

The patched bench's workload run gives ``bank_accept_rate`` 0.897 and ``h2d_gbps`` 2.76 (seed 1), against 0.907 and 3.02 on the frozen design. Both lie close to the goal of 0.9 and move with the seed and the window:

=======================================  ===============  ===============
Workload run                             Frozen design    ECO
=======================================  ===============  ===============
seed 1, 6,000-cycle window (the bench's) 0.907            0.897
seeds 1 to 10, lowest and highest        0.896, 0.912     0.897, 0.912
seeds 1 to 10, mean                      0.907            0.903
seeds 1 to 3, 60,000-cycle window        0.892 to 0.894   0.889 to 0.898
=======================================  ===============  ===============

The runs used Verilator builds at -O0 of the checkout and of the patched copy (``+test=workload +seed=N``, and ``+steady=60000`` for the long window). By the bank pipeline's rules an install, and each retry pass of a waiting store, takes a B0 slot that a store or snoop from the ports could otherwise take, and the workload's missing streams and its snoops cause both; how many slots each took was not counted, and the ECO's lower mean was not traced. The miss is listed as ``sector_agent_eco:goals:bench_bank_accept_rate``, and the frozen design's narrow margin as ``bench_accept_rate_margin``.

Whole sign-off run of the ECO
-----------------------------

The machine was new again, so ``make gds THREADS=8`` and ``make eco-synth`` built the frozen layout and the patched netlist in an empty build folder at 7a0bc64 (the stage of 1945f24 and the open items without the setup row), and ``make eco-gds ECO_THREADS=4`` made the ECO stage: the same 61 changed endpoints, 927 cells added, 148 removed, 15 registers on SLVT, router -19.8 ps, TNS -563.5 ps and hold +2.6 ps, as in the clone. ``make eco-signoff-run ECO_SIGNOFF_ARGS=--record`` then ran the whole sign-off command on that stage, with 6 jobs, in 11,947 s (3 h 19 min); CI's run in a fresh clone of 7a0bc64 ran beside it for 26 minutes during the constraint audits. The verdict lines, shortened::

   PASS  slack        36 of 36 items passed, 2807 s
   PASS  mutants      2 of 2 items passed, 3073 s
   PASS  ir           2 of 2 items passed, 10501 s
   PASS  sdc          21 of 21 items passed, 10797 s
   PASS  routing      6 of 6 items passed, 11947 s
   OPEN  goals        11 of 12 items passed, 0 s
           fail bench_bank_accept_rate: 0.897 (at least 0.9) [open: ...]
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sector_agent_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check but ``goals`` passed: lock, size, structure, design, crossings, equiv, bench, coverage, frozen, lvs, grid, gatesim, placement, macros, drc, electrical, parasitics, slack, corners, power, mutants, rtl, ir, exceptions, clocks, constrained, sdc and routing.

==========================  ==============================
Figure                      ECO, stage of 1945f24
==========================  ==============================
setup slack, SS             +3.1 ps
hold slack, FF              +2.0 ps
port skew, clk              30.3 ps
clock slew at TT            37.4 ps
IR drop, VDD and VSS        2.18% and 1.56%
power, workload at TT       116.6 mW
cell area                   20,225 um2
wire length                 1.627 m
exceptions                  17, on 22,826 endpoints
mutants, draw and control   27 of 30, 18 of 20
bench simulation            46 s
bank accept rate            0.897 (goal 0.9)
H2D and D2H, workload       2.76 and 3.88 GB/s
==========================  ==============================

The mutant survivors were 3, 15 and 18 in the draw, and 96 and 99 in control with 94 set aside by rule. The figures went to ``runs/signoff.csv`` in place of those of the ECO's run on the layout of c098b7c (setup +21.4 ps, cell area 19,394 um2, 16 exceptions on 22,540 endpoints, H2D 2.83 GB/s), so the record check of a later run compares with this stage. Own steps run again on this build: ``eco-check`` (exit 0), ``eco-eq`` (exit 0), ``eco-final-checks`` (SLVT 17.75%), ``eco-clock-slew`` (71.9, 58.4 and 52.5 ps) and ``eco-timing`` (the figures above); the views, scan shift, four-state and the patched bench list were run on the clone's identical stage and not again here.
