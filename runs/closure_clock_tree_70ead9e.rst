Clock tree of the RTL of 70ead9e
================================

The RTL of 70ead9e holds a store to an evicted half in the retry list while a data slot has unqueued L2 reads of that half. Its first trial layout, with the flow of the whole run of 2050c7f, missed setup by 12.2 ps at the final stage and read 190.4 ps of clock-path slew at a far-load buffer of the global-route stage. Two faults were behind it, and the trials below look at them apart. All trials start from the same placed database and route on four threads, so each one repeats exactly.

Latest paths
------------

Every trial ends on the same paths: the second word of bank 1's B2 stage, through the merge buffer's match and the store's entry choice, to the enable of a merge key's clock gate (``u_merge.g_key[N].u_key_gate.u_icg``). The launching register sits behind a gated branch and is clocked at about 510 ps, and the gate at about 306 ps, because the tree behind the gate comes after it. The RVT gate's setup at the slow corner was 67.5 ps of the path.

.. code-block:: text

   Startpoint: g_bank[1].u_bank.r2_second_word[12]$_DFF_P_
   Endpoint: u_merge.g_key[41].u_key_gate.u_icg
     509.7  clock network delay (propagated)
    1407.5  data arrival time
     306.2  clock network delay (propagated)
     -67.5  library setup time
      -3.7  slack (VIOLATED)

The gates now take the LVT cell of their size before the tree is built (14 to 16 ps less setup). This moved the tree stage from -19.1 to +13.1 ps and the final stage from -41.8 to +0.9 ps between trials 1 and 2.

Clock-path slew
---------------

The pins over the limit are the inputs of leaf buffers in gated branches. The nets that drive them come from a BUFx4 or BUFx8 and carry three to six leaf buffers over 30 to 60 um. Routed, such a net ran 137 um on M5 to M7 where its span was 29 by 43 um, with 25 fF of wire and 2.6 kOhm along it, and read 98.3 ps at its far load. Some of these nets are limited by the driver (a BUFx4 with 20 fF read 75 to 82 ps at every load), and some by the wire (65 ps at the near loads, 96 ps at the far one). The spacing rules of the ASAP7 kit allow on M5 no width between 24 nm and 120 nm, so wider clock wires were not tried.

Trials
------

Figures of the flow's own reading at the slow corner (setup WNS and TNS at the final stage, hold at the fast corner) and the worst clock-path pin of ``make clock-slew`` at the slow corner.

====  ======================================================  =======  =======  ========  =====  ======
No.   Change from the flow of 2050c7f                         Tree     Final    TNS       Hold   Slew
====  ======================================================  =======  =======  ========  =====  ======
0     none (far-load step at 85 ps)                           n/a      -12.2    n/a       n/a    190.4
--    buffers every 80 um, far-load step off                  -5.7     -3.7     n/a       n/a    91.0
1     buffers every 50 um, far-load step off                  -19.1    -41.8    -3785.3   5.1    98.3
2     1 and LVT clock gates                                   +13.1    +0.9     0.0       6.9    96.3
3     1 and the router's useful skew at the tree stage        -19.1    -41.8    -3785.3   5.1    98.3
4     2 with 80 um and buffers on clock wires over 40 um      -104.9   stopped
5     2 and the tree aimed at 50 ps                           +19.8    -29.0    -1128.8   6.9    88.7
6     5 with 80 um                                            +12.1    -3.0     -4.7      6.8    102.0
7     2 and spacing rules on every tree level                 +16.9    -69.6    -31444.5  5.2    114.2
8     2 and the far-load step at 85 ps, grouped, halfway      +13.1    -45.2    -1538.7   5.1    83.4
9     8 and a 40 ps target for buffers that drive buffers     +9.3     -2.5     -4.2      5.1    76.1
10    2 and that target, far-load step off                    +9.3     -25.2    -589.2    6.9    102.6
12    9 and a routed repair margin of 10 ps                   +9.3     -3.8     -10.2     5.0    75.6
====  ======================================================  =======  =======  ========  =====  ======

Trial 3 built the same tree as trial 1: the useful skew needs room under the skew limit of 60 ps, and the tree builder keeps 65 ps of it for its own reserve. In trial 4, 425 buffers on long clock wires after the tree unbalanced it, and the tree stage began 105 ps short, so the run was stopped. Trials 5 and 6 sharpened the edges at the registers (49.9 ps by the tree builder's estimate) but not between the levels of the gated branches. Trial 8 moved six groups of loads and passed every pin but two, at 83.4 ps, and lost 46 ps on the merge-key enables. Only the three steps together (trial 9) meet the limit at every corner: 76.1 ps at the slow corner, 57.8 ps at the typical and 48.9 ps at the fast one.

A setup margin of 10 ps in the repair on extracted wires (trial 12, and with six rounds the same) ended 1.3 ps worse, so it was not kept. The release run uses the flow of trial 9. Its final stage reads -2.5 ps on two merge-key enables (``g_key[45]`` and ``g_key[46]``); the sign-off reading of the run decides. The spread of -69.6 to +0.9 ps between trials that differ only in the clock tree shows that these paths have no margin of their own, and a change to the tree or the merge logic moves them by tens of picoseconds.
