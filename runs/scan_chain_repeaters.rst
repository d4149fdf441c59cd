Scan chain 15 broken by a clock inverter
========================================

The layout check failed in CI at commit 54ee5a8 with chain 15 broken and its flops counted as on no chain. A
private ``make place`` of the same commit gave the same two findings. The floorplan and placement logs showed all 17 chains stitched in full (16 core chains of 1,327 to 1,332
flops and one APB chain of 156), so the netlist was whole and the check had lost the chain:

.. code-block:: text

   FAIL scan chain 15 breaks after 0 flops
   FAIL 1327 of 21463 scan flops are on no chain

Cause
-----

Setup repair buffered the ``scan_in[15]`` input with a buffer and two inverters, and the middle one was a clock
inverter:

.. code-block:: text

   scan_in[15] -> rebuffer101 (BUFx6f) -> rebuffer102 (CKINVDCx20) -> rebuffer103 (INVx2) -> u_host_rx.data_payload_q[138] SI

The check followed only cells whose names begin with BUF or INV, so it stopped at the clock inverter. The clock gates
and the flops behind them were not involved. Every gated flop traces back to ``clk`` and was on a core chain.

Fix
---

The check now takes any cell with one signal input and one output in its LEF as a link of the chain, whatever its
name. It also checks three rules that it did not check before:

- every chain is clocked from one port (``clk`` for chains 0 to 15, ``apb_clk`` for chain 16), traced through
  repeaters and clock gates
- no chain ends on a synchronizer's first stage
- ``scan_en`` reaches every SE pin (flops and clock gates) through repeaters, and no net of its tree drives more than
  ``SCAN_ENABLE_FANOUT_MAX`` (100) pins

The new bad case ``tests/cases/layout_bad/scan_chains.def`` has a chain across both clocks, a chain through a clock
inverter that ends on a synchronizer stage, and an SE pin tied low. ``make layout-check-bad`` passes only if each of
the three faults is reported and the chain through the clock inverter is not reported as broken. The fanout rule is
tried on the same case with its limit lowered to 3, against a net of 4 enable pins.

The stitching script kept its order and domains. It now leaves a scan output port alone when the chain's last flop
is the same in both passes, because the old clean-up would then have deleted the chain's last net, and it stops if a
chain holds only synchronizer stages.

==========  =======  =================================  ==================================================
Run         Commit   Flow                               Layout check
==========  =======  =================================  ==================================================
reproduced  54ee5a8  before the fix                     failed, chain 15 broken, 1,327 flops on no chain
recheck     54ee5a8  same DEF, fixed check              passed, 17 chains hold all 21,463 scan flops
recheck     4e71851  fixed check                        passed, 17 chains hold all 20,938 scan flops
placement   3419b6f  fixed check and flow               passed, 17 chains, 20,938 flops, widest enable net 64
==========  =======  =================================  ==================================================

In the 3419b6f run the enable tree reached 21,478 SE pins (20,938 flops and 540 clock gates).

CI after the fix
----------------

We ran ``.ci/run`` in fresh clones with an empty HOME, one check at a time as ``make ci`` runs them.

=======  ======  ========  ===================================================================
Commit   Time    Result    Note
=======  ======  ========  ===================================================================
d251dbe  851 s   10 of 10  the bench's listed C6 miss counted as open
a8246d6  783 s   9 of 10   ci-function failed: the RTL of b2327cc now passes the C6 case, and
                           sign-off fails a pending row under which nothing fails
3704be0  838 s   9 of 10   the same bench row, on the RTL of 5c4c882
08a4c23  916 s   10 of 10  the bench's owners had removed the row, and the bench passed
=======  ======  ========  ===================================================================

The layout check, its two bad cases, both equivalence proofs and the bad netlist passed in all four runs. The bad
netlist took about 4 minutes to be found different, against under a minute at 54ee5a8. 
