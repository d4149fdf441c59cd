Integration notes
=================

The slice is a hard block for the GPU top level. Eight instances sit in a row along the north side of the host link controller, each abutting it with its north edge, and the L2 slices sit across the crossbar to the south. The block uses M1 to M7 for signals and M8 and M9 for its supply mesh, and it leaves every third M7 track to the top level.

The figures below are planning figures from the specification. The outline is fixed at RTL freeze, and the coordinates of every pin are then those of the LEF abstract built from the final layout. No layout has been built yet.

Views
-----

The hand-off views are built by the Makefile from the signed-off layout.

=====================  ==============================================================================
View                   Content
=====================  ==============================================================================
GDS                    the full layout, with the kit's cells and the macros merged in
LEF abstract           outline, signal pins, M8 and M9 supply pins, obstructions by layer
Liberty timing model   the block's port timing at the SS, TT and FF corners, in mode ``func``
Netlist                the final scan-inserted Verilog netlist, with the macros as instances
SPEF                   parasitics extracted from the final layout
SDC                    one file for each mode, ``func`` and ``shift``
=====================  ==============================================================================

None of these has been built or checked yet. Until the block is signed off, a view handed over is marked with the run that made it.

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

On the planned 254.88 x 127.44 um die, the north edge has room for its 1,199 pins at a 0.192 um pitch (four M5 tracks), which takes 230 um. The south edge takes 198 um at the same pitch. The west pins are spread over the edge on M4.

The groups follow each other in this order, and within a group the ports keep the order of the top module. A bus runs with bit 0 at the west end on the north and south edges, and at the south end on the west edge.

* North, from west to east: ``h2d_req_``, ``d2h_rsp_`` (the snoop channels, toward bank 0), ``h2d_data_``, ``d2h_data_`` (the data lanes, in the middle), ``d2h_req_``, ``h2d_rsp_`` (the ownership channels, toward bank 1).
* South, from west to east: ``st_``, ``own_req_`` and ``own_rsp_``, ``l2_read_``, ``l2_return_``, ``l2_write_``.
* West, from south to north: ``apb_clk``, ``apb_rst_n`` and the ``apb_p`` ports, then ``clk`` and ``rst_n`` at the middle of the edge, then the ``scan_`` ports.

Reserved M7 tracks
------------------

Every third track of the vertical M7 layer, at x = 0.016 + 0.192 k um from the block's origin, is reserved for the top level's crossbar buses from the south edge to the north edge of the block. The specification derives their number (section Reserved M7 tracks). The block has no M7 shape on them, and the top level may route minimum-width M7 wires on them across the block.

The blockages that keep the block's router off these tracks are not part of the abstract. The abstract's M7 obstructions cover only the space between reserved tracks, so the top-level router sees the reserved tracks as free.

The reserved tracks line up with the top level's own M7 tracks when the block's origin is placed on a multiple of 0.064 um in x. A mirrored instance (MY) moves them, so we expect the slices to be placed unmirrored. The top level must check the alignment of any other orientation.

Supply
------

VDD and VSS are pins on the block's M8 and M9 mesh, with the M9 stripes running north to south on a 10.752 um pitch. The top-level grid connects to the M9 stripes from above. The block's drop limit of 3% is counted from these pins, so the drop in the top-level grid above them is the top level's share and must be budgeted there. The macro loads used for the block's drop are 1.5 mW for each tag macro and 2.5 mW for each merge macro.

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
