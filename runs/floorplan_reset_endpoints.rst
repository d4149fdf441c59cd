Floorplan stopped on the reset inputs
=====================================

The first run of the full netlist (commit 7cffce8, synthesized from a clean checkout by ``make place``) stopped in
the floorplan stage, as it must, on two unconstrained endpoints:

.. code-block:: text

   Warning: There are 2 unconstrained endpoints.
     u_apb_reset_sync.first_stage$_DFF_P_/D
     u_core_reset_sync.first_stage$_DFF_P_/D
   ERROR: check_setup is not clean

Cause
-----

The constraints bound ``rst_n`` and ``apb_rst_n`` with ``set_max_delay -ignore_clock_latency`` but give them no
input delay. A port without an arrival starts no path, so the bound applies to nothing and the first stage of each
reset synchronizer is left untimed.

Fix
---

The constraints need an input delay on both resets against their own clock (``set_input_delay 0`` with ``-clock clk``
and ``-clock apb_clk``), after which the set_max_delay bound applies. The func constraints took both input delays in commit
e39b3d6, and the run at 5a27fab passed the floorplan with the committed constraints alone. Before that, the later runs in this folder appended those two lines to a local
copy of the constraints. Each of them says so.

Sign-off's early check reads the bound differently. Run on the placed DEF of the 1127eb2 run with the committed
constraints, it passed its constraint checks and noted the resets as bounded:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 496 s
           note: timed by set_max_delay alone, with no port budget: apb_rst_n, rst_n, scan_mode
   PASS  sdc          21 of 21 items passed, 497 s

So sign-off accepts the constraints as they stand, while the layout's timer leaves both first stages untimed and the
flow stops. The input delays satisfy both. The early check passed the same way with them, and the tap rule passed on
all 116,292 placed cells.

============================  ============  =============
Run                           Commit        Stage reached
============================  ============  =============
floorplan_reset_endpoints     7cffce8       floorplan
placement_first               7cffce8       place
early sign-off, placed DEF    1127eb2       placement
placement_clean               5a27fab       place
============================  ============  =============

Not checked in this run: everything after the floorplan.
