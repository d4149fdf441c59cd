Snoops after a grant, and the layout of 98c5215
===============================================

On the RTL of d510975 a snoop sampled after a GO could overtake a store that waited in the retry list behind the store that asked for the grant (P10 of *Design review*). Commit 98c5215 mends it. The frozen design was laid out again from the committed scripts in the 1.0 floorplan, with the outline, pins, pin order, macro placement and reserved M7 tracks kept, and the merge-logic ECO was made again on that layout with the same patches.

The fault
---------

Stores A and B to one half wait in the retry list, B behind A, either for a free way or for the eviction of their own half. B writes the head's half, so it takes no pass of its own while A is the head. A's pass sends the RdOwn and A leaves the list. B is then picked only in a B0 slot in which no snoop can be picked, and a stream of snoops to other halves of the bank fills every such slot. The snoop of the half sampled after the GO is held until the install is picked, and it was then picked ahead of B and answered from the fill without B's bytes. After SnpData or SnpInv, B asked for ownership again.

The mend marks a retry entry when B0 picks an install of its half with an owned grant, and a snoop younger than a marked entry to its half is not picked until the entry's next pass. That pass completes on the owned half, and a failed pass clears the mark, so a snoop never waits for an entry that waits for an eviction.

==============================  ===========================================  ===========================================
Run                             RTL of d510975                               RTL of 98c5215
==============================  ===========================================  ===========================================
``grant_retry`` (5 parts)       every part fails on the snoop data of X,     pass, 12,083 cycles, at 32 and 48 entries
                                the SnpData and SnpInv parts also on a
                                second RdOwn, at 32 and 48 entries
``ports`` entry at 48 entries   pass without the round                       pass with the round
bench list                      12 of 12                                     12 of 12, the round in ``ports``
``make regress``                464 of 464                                   464 of 464
pipeline model, retry config    ``FROZEN_GRANT_PASS`` stops after 21 cycles  no error, 4,380,643 states
==============================  ===========================================  ===========================================

Layout
------

Synthesis of 98c5215 gave 103,238 logic cells and 21,702 registers (102,107 and 21,698 on 7b84178), with 16.1% SLVT and an estimate of +32 ps. The same netlist came from 4 and from 8 synthesis threads. The first, wirelength-driven placement ended at an HPWL of 1.114 m against 1.016 m on 7b84178, and the timing-driven one at 1.327 m against 1.254 m, so the routed wire grew from 1.515 m to 1.604 m. A run of the placement without ``-skip_initial_place`` gave the same HPWL to the micrometre, so the start of the first placement is not the cause. The clock tree's latency at the slow corner rose with the wire (registers 498.7 to 529.7 ps mean in the tracker, 502.6 to 534.4 ps in bank 0), and the path from the root to bank 0's B2 clock gate gained one level.

==========================  ==================  ==================
Router reading, SS          7b84178             98c5215
==========================  ==================  ==================
placed                      +3.8 ps             -40.5 ps
clock tree                  +10.3 ps            +1.7 ps
global route, repaired      -45.3 ps            -236.2 ps
routed, repaired            +1.1 ps             -27.2 ps
close stage                 (none)              -19.4 ps
==========================  ==================  ==================

After the route stage the sign-off slack check (``signoff run signoff/sector_agent.toml --only slack``) failed:

::

   FAIL  slack        35 of 36 items passed, 1403 s
           fail setup/func/SS: -0.009602 ns (at least 0), g_bank[0].u_bank.r2_second_word[11]$_DFF_P_/QN to u_merge.g_key[59].u_key_gate.u_icg/ENA; 16 of 67600 endpoints miss, by 0.06065 ns in all

Every endpoint that missed was the enable of a merge-key clock gate, launched from bank 0's B2 registers at 532 ps and captured at the gate at 329 ps. The new close stage puts the 64 merge-key gates on the SLVT cell of their size (the same footprint, enable setup about 8 ps shorter at SS) and repairs once more on extracted wires. The swap alone took the router's reading from -27.2 to -19.6 ps, and the repair to -17.9 ps on the key gates. In the final stage's extraction the worst path is the output ``own_rsp_id[7]`` at -19.4 ps, through repeaters that the repair added. The check then passed:

::

   PASS  slack        36 of 36 items passed, 1488 s
   figures: period_ns=1.176 setup_slack_ns=0.000597 hold_slack_ns=0.004507

Two other changes were tried and not kept. All 540 clock gates on SLVT cells in the tree stage gave +20.6 ps after the tree but -47.4 ps routed, because the B2 groups were then clocked earlier. With the B2 gates of both banks swapped after routing as well as the key gates, the worst paths moved into the B2 registers (-19.0 ps at the router). A third trial, the key gates on SLVT cells already in the tree stage, was stopped in its route stage when the close stage had passed the slack check.

The setup slack of +0.6 ps meets the limit with nothing to spare for the top level, as on the key-gate paths of release 1.0 (*Design review*, item 30).

Own checks of the frozen layout
-------------------------------

In the working build of 9874ea3: ``views``, ``views-check``, ``views-bad``, ``final-checks`` (SLVT 17.55% of cells), ``clock-slew`` (71.8 ps at SS, 58.4 at TT and 52.9 at FF, at a leaf buffer's input inside a gated branch, against 80 ps; 60.5, 51.2 and 47.1 on 7b84178), ``scan-shift`` and ``four-state`` pass.

Whole sign-off run of the frozen design
---------------------------------------

We ran ``make signoff-run THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of 9874ea3 beside the checkout, with its build folder seeded from the working build's layout stages. Synthesis gave the same netlist and every layout stage was unchanged. The run took 2 h 41 min, from 17:10 UTC, beside CI, the ECO's stage and its own steps:

::

   PASS  bench        16 of 16 items passed, 1083 s
   PASS  ir           2 of 2 items passed, 2178 s
   PASS  drc          3 of 3 items passed, 2225 s
   PASS  mutants      2 of 2 items passed, 2497 s
   PASS  slack        36 of 36 items passed, 2574 s
   PASS  rtl          7 of 7 items passed, 2632 s
   PASS  constrained  19 of 19 items passed, 8639 s
   PASS  exceptions   3 of 3 items passed, 8639 s
   PASS  clocks       16 of 16 items passed, 8640 s
   PASS  sdc          21 of 21 items passed, 8642 s
   PASS  routing      6 of 6 items passed, 9484 s
   SIGNOFF PASS sector_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==============================  ==============================
Figure                      layout of 7b84178 (a5f9abb)     layout of 98c5215 (9874ea3)
==========================  ==============================  ==============================
setup slack, SS             +20.1 ps                        +0.6 ps
hold slack, FF              +5.5 ps                         +4.5 ps
port skew, clk at SS        27.3 ps                         29.8 ps
clock slew at TT            37.4 ps                         37.4 ps
IR drop, VDD and VSS        2.18% and 1.56%                 2.18% and 1.56%
power, workload at TT       116.5 mW                        116.6 mW
cell area                   20,190 um2                      20,150 um2
wire length                 1.515 m                         1.604 m
mutants, draw and control   26 of 30, 17 of 20              28 of 30, 18 of 20
bench simulation            45 s                            30.0 s
==========================  ==============================  ==============================

The mutant survivors were 3 and 18, with 15 set aside by rule and redrawn, and 96 and 99 in control, with 94 set aside. The figures went to ``runs/signoff.csv``. The four constraint audits ended 8,640 s into the run, about 1 h 40 min after they started, against about 2 h 50 min in the run of a5f9abb on a busier machine.

ECO
---

The patches applied to the new RTL unchanged, and the cone search found 61 of 24,676 endpoints changed (59 on the patterns and 2 more not proved equal), with 495 cells to copy, 148 to remove and 437 routed nets reused, each proved equal. With the repair on placement estimates alone, as on the earlier layouts, the ECO stage ended at -66.2 ps setup at SS by the router's reading, against -6.8 ps on the layout of 7b84178. The worst paths ran from ``phase`` through the copied cones into the L2 access queue's entries, through start cells of R and L threshold and new cells that drove long routed wires.

The stage now repairs twice more on extracted wires after its route, with every start cell locked and every unchanged net held. Six variants were run, each alone on the same edits:

======================================================  =============  ====================  ==========================
Repair after the route                                  Router, SS     Start cells moved     Kept
======================================================  =============  ====================  ==========================
none (placement estimate only)                          -66.2 ps       0                     no
new cells, start cells not locked                       -36.8 ps       7 (by 1 to 3 sites)   no, placement is held
any cell resized within its footprint                   -21.0 ps       36, 61 resized        no, placement is held
threshold swaps alone                                   -43.3 ps (*)   0                     no
new cells with start cells locked, then thresholds      -31.2 ps       0                     yes
the same with unchanged nets free for buffers           -32.5 ps       0                     no
kept variant, placement-estimate repair aimed 20 ps on   -42.6 ps       0                     no
======================================================  =============  ====================  ==========================

The figure marked (*) is the repair's own reading of its last kept round, since that run's final report was overwritten; the others are the final extraction's. In the kept variant the first repair took the routed reading from -66.9 to -29.8 ps, and the threshold round gained too little and was taken back, so no start cell changed. The final extraction reads -31.2 ps, TNS -2,949 ps, hold +3.1 ps. One earlier run of the same scripts ended at -41.9 ps with 25 threshold swaps, but a second ECO stage had been started in the same folder while it ran, and the clean run alone gave -31.2 ps twice. The worst paths now run from bank 1's B1 registers into the B2 victim registers of both banks, through frozen cells and nets that the ECO changed or rerouted. The worst endpoint, ``g_bank[0].u_bank.r2_second_way[0]``, reads -3.4 ps in the frozen layout and -31.2 ps in the ECO, and the router moved 5,768 nets aside, against 1,980 on the layout of c098b7c. The merge-key gate enables follow. ``eco-check`` proves the ECO netlist equal to the patched netlist at every endpoint.

The sign-off slack check alone on the ECO fails:

::

   FAIL  slack        35 of 36 items passed, 1435 s
           fail setup/func/SS: -0.014609 ns (at least 0), g_bank[1].u_bank.r1[56]$_DFF_P_/QN to g_bank[0].u_bank.r2_second_way[0]$_DFF_P_/D; 57 of 67600 endpoints miss, by 0.2151 ns in all
   figures: period_ns=1.176 setup_slack_ns=-0.014609 hold_slack_ns=0.003722

The sign-off reading lies 16.6 ps above the router's here, as it lay 17.6 to 20.0 ps above it on the frozen layout. The ECO's whole run was not made.

The ECO's own steps all pass in the working build of 87fc477: the patched bench list (with ``grant_retry``, 49.3 s beside other runs, ``bench_snoop_full_cycles`` 10 and ``bench_full_sector_reads`` 0), ``eco-check``, ``eco-timing``, ``eco-eq``, the views and their checks, the final checks (SLVT 17.74%, utilization 62.77%), clock slew (72.6 ps at SS, 59.2 at TT, 53.0 at FF), scan shift, four-state, and the regression on the patched RTL and bench (464 of 464).
