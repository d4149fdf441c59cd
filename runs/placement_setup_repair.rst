Placement of the full netlist and setup repair
==============================================

These runs placed the full synthesized netlist at the slow corner (SS, 0.63 V, 100 C) with the func constraints,
5% derates and 35 ps of setup uncertainty. The clocks are ideal, so the hold figures mean little yet. The first
three added input delays on ``rst_n`` and ``apb_rst_n`` to a local copy of the constraints, as the record "Floorplan
stopped on the reset inputs" explains.

At 1127eb2 the netlist had 96,848 cells and 22,709 flops, twice the 48,000 cells that the plan counted on. The floorplan sizes the
outline from the netlist, so the die came out at 305.64 x 152.82 um (core 301.32 x 148.50 um) instead of the plan's
250 x 125 um core, at 52.0% starting utilization after the scan swap.

First placement
---------------

Timing-driven global placement, port buffers, repair_design and legalization left the design 388 ps short. The
worst paths are logic depth, not wire:

- ``g_bank[0].u_bank.r1[73]`` to ``g_bank[1].u_bank.r2_victim_word[0]``, 37 cells, the victim choice across banks
- ``g_bank[0].u_bank.r2[79]`` to ``u_merge.free_entry[0]``, the merge allocation
- ``u_l2.count[1]`` to ``u_tracker.free_index[2][0]``, the tracker allocation

Setup repair after placement
----------------------------

We added ``repair_timing -setup`` between repair_design and legalization. On the same netlist (commit 7cffce8, with
the line added to a local copy of the placement script) this
took the worst slack from -387.8 to -134.5 ps. The stage took 40 s longer and cell area grew by 148 um2. At commit
1127eb2, with newer RTL, the stage reached -178.9 ps. Its worst paths all end in the window table:

.. code-block:: text

   Startpoint: u_tracker.addr[3][28]$_DFFE_PP_
   Endpoint: u_windows.own_window_writable$_DFF_P_
                             1277.3   data arrival time
                             -178.9   slack (VIOLATED)

That path has about 48 cells. The same start reaches ``store_window_writable`` and both ``window_index`` buses. The
window check compares an address against 16 windows and picks one in a single cycle. The trial netlist's -59 ps will take
an RTL change there (a register stage or a narrower compare), since placement has no more to give on these paths.

=============================  =======  ========  ===========  =========  ============  ===========
Run                            Commit   WNS (ps)  TNS (ps)     Hold (ps)  Area (um2)    Place stage
=============================  =======  ========  ===========  =========  ============  ===========
placement_first                7cffce8  -387.8    -193,285.9   9.6        24,775        48 s
placement_setup_repair_trial   7cffce8  -134.5    -6,065.4     20.4       24,923        88 s
placement_setup_repair         1127eb2  -178.9    -11,210.9    19.9       24,883        77 s
placement_clean                5a27fab  -109.2    -5,884.1     9.1        26,684        93 s
=============================  =======  ========  ===========  =========  ============  ===========

The other stages took 3 to 5 s each. At 1127eb2 the placed utilization was 55.7%. Global routing left 4,119 gcell
edges above their adjusted capacity (M2 to M7 at 0.3 adjustment), all with free tracks left. The static drop
estimate, fed from the M9 pins with 1.5 mW per tag macro and 2.5 mW per merge macro, was 1.92% on VDD and 1.74% on
VSS. The layout check passed: 17 chains held all 22,709 scan flops, and no supply shape lay on a reserved M7 track.

The run at 5a27fab used the committed constraints alone, which by then gave the resets their input delays. The
netlist had grown to 111,716 cells and 23,590 flops, so the die grew to 315.90 x 157.95 um (core 311.58 x 153.63 um)
at 52.0% starting utilization and 55.9% once placed. The window check still leads, now from the host request
register (``u_host_rx.req_addr_q[38]`` to ``u_windows.own_window_writable``, 48 cells, -109.2 ps), followed by
``g_bank[1].u_bank.r2[14]`` to ``u_merge.full[4]`` (-90.5 ps) and the tracker's free-entry choice (-89.2 ps). The drop
estimate was 1.90% on VDD and 1.98% on VSS, worst at the merge macros, and the layout check passed.

The placement picture in this folder is now of a later run (record "Placed timing with a second setup repair", commit b2327cc).

Not checked: routing, the clock tree, hold at the fast corner and the shift mode. The drop estimate uses the
placer's default switching activity.
