Clock tree slew and port buffers
================================

The tree of b31b411 (a BUFx8 for each macro clock pin, size-up of tree drivers over 55 ps at the slow corner) left two findings on its trial layout: one tree buffer input at 60.6 ps at the typical corner by ``make clock-slew``, and the sign-off electrical check's ``port_buffers`` item, which the layout of d9ffb94 passed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Port buffers
------------

We followed ``scan_en`` through the stage databases of the trial. After placement the port drove five ``rebuffer`` cells and no port buffer, since setup repair had rebuilt the buffering from the port itself. After the tree stage the port net also carried 11 scan flops' SE pins, hung there by the stage's repair. On the layout of the same flow without any change, 10 data ports had an inverter or a flop on the port net, though sign-off named only ``scan_en``.

Every data port net (all but ``clk`` and ``apb_clk``) is now marked do-not-touch right after ``buffer_ports``, so that no repair can move a load onto it or take the buffer away, and the final stage takes the mark off so that later edits of the database can connect to these nets. On the trial layout all 2,351 data ports meet only their buffer, and the sign-off electrical check found nothing under the pending row:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1213 s
         fail pending/port_buffers: nothing fails under the pending row sector_agent:electrical:port_buffers: remove the row
   PASS  slack        36 of 36 items passed, 1215 s
   figures: period_ns=1.176 setup_slack_ns=0.035767 hold_slack_ns=0.004754

Clock slew
----------

``make clock-slew`` now prints the worst pin of each kind. On the trial the register, clock gate and macro clock pins are far under 60 ps at the typical corner, and the worst pins at every corner are leaf buffer inputs of the gated branch of tracker entry 30. Its BUFx24 root drives nine leaves spread over 85 by 86 um, so wire resistance sets their slew, which changes little between corners (67.5, 60.5 and 57.8 ps). Clock gates now size at 45 ps instead of 55, up to ICGx5, since a gate's output net had risen most over its estimate after routing. Buffers every 40 um along the tree's wires were tried and dropped: the tree grew from 9 to 15 levels and the latest clock arrival from 400 to 557 ps.

Figures
-------

Trial layouts on the RTL of d9ffb94, 4 threads (8 for detailed routing), ``make gds`` from the saved grid stage.

=================================  ===============  ===============================
Figure                             b31b411 trial    818c6a0 trial (gates at 45 ps,
                                                    port nets held)
=================================  ===============  ===============================
drivers sized up (rounds)          157, 2, 1        224, 1, 0
clock slew SS / TT / FF, all pins  66.4 / 60.6 /    67.5 / 60.5 / 57.8 ps
                                   58.8 ps
register clock pins, TT            51.3 ps or less  40.5 ps
clock gate pins, TT                51.3 ps or less  41.5 ps
macro clock pins, TT               51.3 ps or less  24.7 ps
ports with logic on the port net   10               0
sign-off port_buffers              fail (scan_en)   pass
setup, router's extraction         +41.0 ps         +19.4 ps
setup, sign-off (func, SS)         +45.8 ps         +35.8 ps
hold, sign-off (FF)                +4.9 ps          +4.8 ps
=================================  ===============  ===============================

The trial of 818c6a0 was not run through the sign-off clocks audit, which alone reads clock-pin slew against its typical bound, so that item waits for the next whole run. The setup margin fell by 10 ps at sign-off. The worst path of the trial runs from ``phase`` to ``g_bank[1].u_bank.r2_tracker[11]``, with its launch clock 59 ps later than its capture clock.
