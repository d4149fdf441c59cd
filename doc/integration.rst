Integration notes
=================

The slice is a hard block for the GPU top level. Eight instances sit in a row along the north side of the host link controller, each abutting it with its north edge, and the L2 slices sit across the crossbar to the south. The block uses M1 to M7 for signals and M9 for its supply pins, and it leaves every third M7 track to the top level.

The outline is fixed at RTL freeze (see the README), and the coordinates of every pin are those of the final layout.

Views
-----

The hand-off views are built by the Makefile from the final layout (``make gds views``).

=====================  ==============================================================================
View                   Content
=====================  ==============================================================================
GDS                    the full layout with the kit's cells; the SRAM macros are empty cells, as the kit has no layout for them
LEF abstract           outline, signal pins, M9 supply pins, obstructions by layer, no reserved-track blockages
Liberty timing model   the block's port timing at the SS and FF corners, in mode ``func``, one file a corner
Netlist                the final scan-inserted Verilog netlist, with the macros as instances
SPEF                   parasitics extracted from the final layout with the kit's rules
SDC                    one file for each mode, ``func`` and ``shift`` (``flow/sdc/``)
Pin list               the order, layer and coordinates of every pin along its edge (``doc/pin_order.txt``)
=====================  ==============================================================================

Until the block is signed off, a view handed over is marked with the run that made it. The README names the run and commit of the current views.

Edges and pin order
-------------------

=======  ======  =====  ==============================================================
Edge     Layer   Pins   Content
=======  ======  =====  ==============================================================
north    M5      1,199  the six host channels (``h2d_``, ``d2h_``)
south    M5      1,031  stores, ownership requests and the L2 port (``st_``, ``own_``, ``l2_``)
west     M4      121    APB, both clocks, both resets and scan
east     none    0
=======  ======  =====  ==============================================================

Each edge is cut into regions by the data flow, and the pin placer orders the pins inside a region to shorten their wires. The layout then writes the pin list (``sector_agent.pins.csv``, and ``doc/pin_order.txt`` generated from the final DEF), which gives for every port its edge, its position along the edge (west to east on the north and south edges, south to north on the west edge), its layer and its coordinates. The pin list is handed over with the views and is the pin order for the top level.

* North, from west to east: ``h2d_req_`` and ``h2d_rsp_`` over bank 0, then both 512-bit data lanes (``h2d_data_`` and ``d2h_data_``) between the banks, then ``d2h_req_`` and ``d2h_rsp_`` over bank 1.
* South: every ``st_``, ``own_`` and ``l2_`` port, over the whole edge.
* West: ``apb_p`` ports, ``clk``, ``apb_clk``, ``rst_n``, ``apb_rst_n`` and the ``scan_`` ports, over the whole edge.

Pins are at least 0.096 um apart and keep 2.16 um from the corners. The bank regions of the north edge are 67.9 um wide each. On the planned die that leaves 119.1 um for the 1,056 pins of the two data lanes, or 0.113 um a pin, and on the die of commit 3419b6f (301.32 um) it leaves 165.6 um, or 0.157 um a pin.

Reserved M7 tracks
------------------

Every third track of the vertical M7 layer, at x = 0.016 + 0.192 k um from the block's origin, is reserved for the top level's crossbar buses from the south edge to the north edge of the block. The specification derives their number (section Reserved M7 tracks). The block has no M7 shape on them, and the top level may route minimum-width M7 wires on them across the block.

The blockages that keep the block's router off these tracks are not part of the abstract. The abstract's M7 obstructions cover only the space between reserved tracks, so the top-level router sees the reserved tracks as free.

The reserved tracks line up with the top level's own M7 tracks when the block's origin is placed on a multiple of 0.064 um in x. A mirrored instance (MY) moves them, so we expect the slices to be placed unmirrored. The top level must check the alignment of any other orientation.

Supply
------

VDD and VSS are pins on the block's M9 stripes, 0.8 um wide, running north to south with a VDD and a VSS stripe in every 2.688 um. M8 carries only the pads of the block's via stacks, so the top level can connect to the M9 stripes from above but must not run M8 straps of its own across the block. The block's drop limit of 3% is counted from these pins, so the drop in the top-level grid above them is the top level's share and must be budgeted there. The macro loads used for the block's drop are 1.5 mW for each tag macro and 2.5 mW for each merge macro.

Clocks and timing
-----------------

``clk`` (850 MHz) and ``apb_clk`` (100 MHz) are asynchronous to each other, and both enter on the west edge. In mode ``shift`` both run at 10 ns with ``scan_en`` high. The port registers are balanced to the mean clock arrival, and the Liberty model carries the block's clock latency, so the top level balances the block's ``clk`` pin to that figure.

The SDC of mode ``func`` assumes the outside delays that the top level must meet.

===============================  ==============
Ports                            Outside delay
===============================  ==============
``h2d_``, ``d2h_``               470 ps
``st_``, ``own_``, ``l2_``       590 ps
``apb_p``                        5 ns
===============================  ==============

Every port is registered inside the block, so no combinational path crosses it.

Reset sequencing
----------------

``rst_n`` resets the core and this slice's side of the host channels, and the link controller must reset its side of the same six channels with it. Both clocks must run while either reset is low. The rules are in the port contract, section Resets. For the integrator they mean:

* At power-up both resets go low together for at least the contract's combined length. Afterwards either can be pulsed alone.
* The link controller presents no H2D message to be sampled before the third ``clk`` edge after ``rst_n`` rises. It then starts with its initial credits, and the slice starts with its own.
* A core reset loses everything that the slice had accepted, including transfers completed in the synchronizer's cycles after ``rst_n`` falls. The link controller drops what it has outstanding toward this slice, and the requesters on ``own_req_`` drop their outstanding ownership requests, which get no answer.
* ``rst_n`` is held low until the L2 has returned every read that the slice issued, because returns during the reset are discarded.
* The stores and ownership ports become ready when the tag sweep ends, within the ready time given in the contract. Software reads STATUS.READY in the register map to see it.
* A core reset clears the address windows, so software writes, validates and commits them again before stores can hit them.
* An APB reset alone leaves the core running.

Recovering the host's view of the lines that the slice owned before a core reset is outside the slice. After the reset every half answers snoops as I.

Host link ordering
------------------

The link controller must keep two orders of the host across the separate H2D channels, because the slice orders its answers by the cycle in which it samples each message:

* It never presents a snoop to a half in an earlier cycle than a GO for that half that the host sent before the snoop.
* The host grants RdOwnNoData only E, or refuses it with I.

Credits
-------

=============  ==========================  ================
Channel        Credits held at reset end   Holder
=============  ==========================  ================
H2D request    4                           link controller
H2D response   4                           link controller
H2D data       4 (one per buffer beat)     link controller
D2H request    8                           slice
D2H response   8                           slice
D2H data       8                           slice
=============  ==========================  ================

Credits return one per cycle on each channel, as a one-cycle pulse on the channel's credit port. Credit returns are not tied to the order of messages. The slice returns H2D credits only when a message leaves its queue, and fill data waits in the H2D data buffer until its GO has arrived, so a burst of fill data ahead of its GOs can hold the data credits for a while.

L2 contract
-----------

The L2 slice must meet these rules of the port contract (section L2 port), on which the slice's coherence depends:

* It serves the reads, writes and invalidates of one sector in the order in which it accepted them, across the read and write channels.
* It returns read data with the read's tag, in any order and after any delay. The slice takes every return at once, because it reserved room for it when the read issued.
* It writes only the bytes under ``l2_write_mask`` and keeps ``l2_write_poison`` with the written bytes, so a later read returns the poison.

In return, the slice never presents a read and a write of the same sector in one cycle, presents an access to a sector only after every older access to that sector has been accepted, and keeps within the contract's limit of outstanding reads.

Ownership requests
------------------

Each accepted ``own_req`` gets exactly one ``own_rsp`` with its ID, except across a core reset. Requests that join one host line are answered in acceptance order. ``own_rsp_valid`` has no ready, so the requester must always take it.
