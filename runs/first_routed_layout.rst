First clock tree and routed layout
==================================

These runs took the trial netlist (RTL of e7dc719) from placement to a routed layout and a GDS for the first time, in a private clone with the flow's work tree of the time. Each run is one pass of the stages after ``place`` with four threads (eight for detailed routing). Timing is the router's, at the slow corner for setup and at both corners for hold, from estimates before routing and from the kit's extraction rules after it.

Clock tree
----------

The first tree used RVT buffers and the router's aim at the sign-off reading. Its insertion delay was 468 to 515 ps in ten levels with 2,642 buffers, and the repair began from 28,000 failing endpoints:

.. code-block:: text

   [INFO CTS-0901]  Latency 467.5 - 515.2 ps, skew 47.8 ps, largest slew at a register 45.4 ps, wire 90183 um
   [WARNING CTS-0927] clk reaches a clock gate or divider 224.6 ps before its last register.
        0 |   ... | -535.643 | -5819955.3 |  28473 | g_bank\[0\].u_bank.g_way\[5\].u_way.u_ram/addr_in
    final |   ... | -371.160 | -1588682.8 |  16555 | g_bank\[1\].u_bank.g_way\[0\].u_way.u_ram/addr_in[4]

Three causes were found in the paths:

* The worst paths started at ``rst_n``. Its input delay counts from the mean clock arrival, but its bound ignored the clock latency, so the tree's 530 ps were charged to the reset's wire. The bound now counts from the same edge as the input delay.
* A path from the tracker to the L2 port was launched at 611 ps and captured at 470 ps, on two gated branches. The derates act on the whole insertion delay. LVT buffers took it to 370 to 400 ps.
* The aim at the sign-off reading added about 4% to every late stage and the effect of switching neighbours. Read with and without it on the same database, TNS was -2,400,972 ps and -96,118 ps. It is left off in this pass, and the sign-off run is to show which reading is right.

The macros were first joined to the nearest leaf, which clocked them 100 ps before most registers, because the registers behind clock gates come later than the ungated leaves. They now join the leaf within 40 um whose registers are nearest the mean arrival (302 to 448 ps against a mean of 371 ps).

========================================  ========  ============  =========  ============
Tree                                      WNS (ps)  TNS (ps)      Hold (ps)  Hold buffers
========================================  ========  ============  =========  ============
RVT, aim on, hold margin 15 ps            -371.2    -1,588,683    n/a        n/a
RVT, aim off, hold margin 15 ps           -129.3    -87,643       +0.9       17,867
LVT, aim off, hold margin 5 ps            +6.4      0             +5.3       8,746
LVT, aim off, wide M9 stripes             +12.1     0             +5.1       9,493
========================================  ========  ============  =========  ============

With the aim on, 24,000 endpoints missed hold after the setup repair, and the run was stopped there. The -129 ps of the second row was the path from ``scan_en`` to the APB registers' scan enables. The scan enable is static in functional operation, so its setup was first left to the shift mode. The sign-off command's constraint check then found the enable timed in no mode (the shift mode holds it at 1), so it is now bounded to half a shift period in the functional mode.

Routing
-------

The first detailed route closed the signal nets in six rounds (12,510 markers to 0 in under a minute), but left 20,496 violations on M8 and V8, all on the supply:

.. code-block:: text

   Violations left: 7315 Short on M8, 7114 Cut Spacing on V8, 4848 Cut Short on V8, 675 Metal Spacing on M8,
   544 Min Step on M8.

The M8 straps had been built as a grid of their own, and M8 runs along the rails, so a strap of one net lay over the via stacks of the other net's rails. The straps were dropped and the M9 stripes widened from 0.096 to 1.6 um. The next route left two spacing markers on M4 inside the router and none after its own repair of markers:

.. code-block:: text

   [WARNING DRT-9910] 2 violations are left after 13 rounds; this layout does not close.
   [INFO RCX-0910] Routed: setup slack 21.063, total 0.000, hold slack 2.078, pins at or over limits 18.
   router markers left: 0
   wiring faults: 0

==========================  ========  ========  =========  =============================  ================
Stage                       WNS (ps)  TNS (ps)  Hold (ps)  Over adjusted capacity         Violations
==========================  ========  ========  =========  =============================  ================
place                       +46.5     0         +9.7       4,473 edges                    not routed
cts                         +12.1     0         +5.1       n/a                            not routed
grt, before repair          -44.4     -191.1    -7.1       5,596 edges                    not routed
grt, after repair           -38.7     -3,605.7  +5.5       5,762 edges                    not routed
route (router's repair)     +21.1     0         +2.1       n/a                            2 (M4 spacing)
final (extracted)           +21.1     0         +5.7       n/a                            n/a
==========================  ========  ========  =========  =============================  ================

Every gcell edge over the adjusted capacity still had free tracks, since global routing holds back 30% of each layer. Cell area was 26,082 um2 at 60% utilization. The hold repair on the global routes cost setup (TNS from -191 to -3,606 ps), and the routed repair won it back.

Not checked in these runs: the sign-off command's own timing, the drop and the DRC deck, which the first whole sign-off run gives.
