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
and ``-clock apb_clk``), after which the set_max_delay bound applies. The constraints are not ours, so the fix is left
to their owner. To get placement figures meanwhile, the later runs in this folder appended those two lines to a local
copy of the constraints. Each of them says so.

============================  ============  =============
Run                           Commit        Stage reached
============================  ============  =============
floorplan_reset_endpoints     7cffce8       floorplan
placement_first               7cffce8       place
============================  ============  =============

Not checked in this run: everything after the floorplan.
