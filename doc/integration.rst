Integration notes
=================

The slice is a hard block for the GPU top level. Eight instances sit in a row along the north side of the host link controller, each abutting it with its north edge, and the L2 slices sit across the crossbar to the south. The block uses M1 to M7 for signals and M9 for its supply pins, and it leaves every third M7 track to the top level.

The outline was fixed at RTL freeze (commit cdb3fba): the die is 302.94 x 151.47 um with its origin at (0, 0), and the core 298.62 x 147.15 um, 2.16 um inside it on every side. The coordinates of every pin are those of the final layout.

The frozen design is signed off in the make of db5ca14, and the ECO is not (see the README). The views of the frozen layout are made from a layout that has passed sign-off, those of the ECO from one that has not, and the README names the run and commit of the current views.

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

Each edge is cut into regions by the data flow, and the pin placer orders the pins inside a region to shorten their wires. ``doc/pin_order.txt`` is generated from the final DEF by ``scripts/pin_order.py`` and gives for every port its edge, its position along the edge (west to east on the north and south edges, south to north on the west edge), its layer and the centre of its shape. It is the pin order for the top level, and ``make views`` writes the same list from the layout it is given. The order is not yet frozen (see Open below).

* North, from west to east: ``h2d_req_`` and ``h2d_rsp_`` over bank 0 (x = 61.0 to 67.8 um), then both 512-bit data lanes (``h2d_data_`` and ``d2h_data_``, 1,056 pins from x = 99.1 to 235.0 um) between the banks, then ``d2h_req_`` and ``d2h_rsp_`` over bank 1 (x = 235.1 to 241.8 um).
* South: every ``st_``, ``own_`` and ``l2_`` port, from x = 2.2 to 300.7 um.
* West: ``apb_p`` ports, ``clk``, ``apb_clk``, ``rst_n``, ``apb_rst_n`` and the ``scan_`` ports, from y = 2.2 to 149.2 um.

Pins are at least 0.096 um apart and keep 2.16 um from the corners. The data lanes use 0.129 um a pin on average.

Reserved M7 tracks
------------------

Every third track of the vertical M7 layer, at x = 0.016 + 0.192 k um from the block's origin (1,578 tracks), is reserved for the top level's crossbar buses from the south edge to the north edge of the block. The specification derives their number (section Reserved M7 tracks). The block has no M7 shape on them, and the top level may route minimum-width M7 wires on them across the block.

The blockages that keep the block's router off these tracks are not part of the abstract. The abstract tool merges the block's own shapes into large obstructions, which would cover the tracks again, so ``scripts/abstract_open.py`` cuts from every M7 obstruction a band of 0.048 um on each side of each reserved track (half the 0.032 um wire and one 0.032 um spacing). A wire on a reserved track then keeps the least spacing to every obstruction.

The reserved tracks line up with the top level's own M7 tracks when the block's origin is placed on a multiple of 0.064 um in x. A mirrored instance (MY) moves them, so we expect the slices to be placed unmirrored. The top level must check the alignment of any other orientation.

Supply
------

VDD and VSS are pins on the block's M9 stripes, 0.8 um wide, running north to south. Each net has a stripe every 2.688 um, and the two nets alternate 1.344 um apart (111 VDD and 112 VSS stripes). M8 carries only the pads of the block's via stacks and stays an obstruction in the abstract, so the top level connects to the M9 stripes from above and must not run M8 straps of its own across the block. The abstract's merged M9 obstruction covered the stripes, and ``scripts/abstract_open.py`` cuts the supply pins out of it, so that only the space between the stripes stays obstructed.

The specification's limit on static drop is 3% per rail, and the drops of the levels add. The last whole sign-off run (commit d9ffb94) measured the block's own drop from its M9 pins, with 1.5 mW for each tag macro and 2.5 mW for each merge macro:

======  ==============  ==================================
Rail    Block's drop    Left for the top grid and bumps
======  ==============  ==================================
VDD     2.18%           0.82%
VSS     1.56%           1.44%
======  ==============  ==================================

The top level's share on VDD is small. If the top grid and bumps cannot meet 0.82%, the block's M9 grid must be made denser, which changes the abstract.

Clocks and timing
-----------------

``clk`` (850 MHz, 1,176 ps) and ``apb_clk`` (100 MHz) are asynchronous to each other, and both enter on the west edge. In mode ``shift`` both run at 10 ns with ``scan_en`` high.

The port budgets count from the mean clock arrival of the block's registers, not from the ``clk`` pin. The constraints name a reference register whose arrival stands for that mean (``at_mean_arrival`` in the mode's SDC), and the top level must balance its own tree so that the registers that talk to the slice are clocked at that arrival. The model session writes the figures for each corner beside the model (``sector_agent_CORNER.clocks``). On the layout of commit 6fbf065 they are, in ps from the clock pin:

=======  ==============================  ==================================
Corner   ``clk`` mean (early, late)      ``apb_clk`` mean (early, late)
=======  ==============================  ==================================
slow     350.2 (324.1, 376.4)            55.9 (51.5, 60.2)
typical  265.3 (247.0, 283.7)            42.6 (39.3, 45.9)
fast     216.5 (201.3, 231.8)            35.2 (32.6, 37.8)
=======  ==============================  ==================================

The SDC of mode ``func`` assumes these outside delays, for inputs and outputs alike, with a least delay of 0:

===============================  ==============  ====================================================================
Ports                            Outside delay   What the neighbour must meet
===============================  ==============  ====================================================================
``h2d_``, ``d2h_``               470 ps          the link controller, which abuts the north edge, launches and captures its side of each channel within 470 ps of the mean arrival
``st_``, ``own_``, ``l2_``       590 ps          the crossbar carries each signal between the slice's pin and a register in the L2 slice or the requester within 590 ps
``apb_p``                        5 ns            the APB bridge
``scan_``                        590 ps          the test controller; only the shift mode matters in test
===============================  ==============  ====================================================================

Every port is registered inside the block, so no combinational path crosses it. The inputs are timed with a BUFx2 driver and the outputs with a load of 4 fF. The slacks that remain at the ports, from the flat block without clock reconvergence credit (``make views-check`` on the layout of 6fbf065), are below. Sign-off's reading, with that credit, is the same at the inputs and 13.6 to 24.6 ps better at the outputs.

==============  ============  ============  ============  ============
Ports           Setup, slow   Hold, slow    Setup, fast   Hold, fast
==============  ============  ============  ============  ============
host inputs     41.9 ps       13.0 ps       316.2 ps      11.2 ps
host outputs    101.5 ps      82.4 ps       386.2 ps      28.2 ps
device inputs   45.4 ps       33.4 ps       265.6 ps      9.2 ps
device outputs  81.4 ps       87.2 ps       321.6 ps      33.4 ps
APB inputs      4,858.9 ps    28.2 ps       4,910.8 ps    6.7 ps
APB outputs     4,776.7 ps    109.6 ps      4,877.6 ps    46.2 ps
==============  ============  ============  ============  ============

The hold slack of the inputs at the fast corner is 6.7 to 11.2 ps. Any skew at the top level between a launching register and the block's mean arrival comes out of it, so the top level must hold that skew under those figures or add delay on its side.

Reset sequencing
----------------

``rst_n`` resets the core and this slice's side of the host channels, and the link controller must reset its side of the same six channels with it. Both clocks must run while either reset is low. The rules are in the port contract, section Resets. For the integrator they mean:

* At power-up both resets go low together for at least 8 ``apb_clk`` cycles (80 ns). Afterwards either can be pulsed alone, for at least 4 ``apb_clk`` cycles (40 ns), and resets that overlap need no more than that each, within the L2 rule below.
* The link controller presents no H2D message to be sampled before the third ``clk`` edge after ``rst_n`` rises. It then starts with its initial credits, and the slice starts with its own.
* The APB master presents no setup phase to be sampled before the third ``apb_clk`` edge after ``apb_rst_n`` rises.
* A core reset loses everything that the slice had accepted, including transfers completed in the synchronizer's cycles after ``rst_n`` falls. The link controller drops what it has outstanding toward this slice, and the requesters on ``own_req_`` drop their outstanding ownership requests, which get no answer.
* The two resets are low together only when the L2 has no read of this slice outstanding, as at power-up with the L2 in reset, because the slice then clears its record of the read tags still out. Resets that are less than two ``clk`` cycles apart at the pins count as low together. A core reset alone needs nothing from the L2.
* The stores and ownership ports become ready when the tag sweep ends, no later than 259 ``clk`` cycles after ``rst_n`` rises. Software reads STATUS.READY in the register map to see it.
* A core reset clears the address windows, so software writes, validates and commits them again before stores can hit them.
* An APB reset alone leaves the core running.

Both resets are bounded in the constraints (one period of their own clock from the mean arrival) and reach only their synchronizers and the register resets behind them. Recovering the host's view of the lines that the slice owned before a core reset is outside the slice. After the reset every half answers snoops as I.

Scan and test mode
------------------

Every flip-flop is on one of 17 chains, each inside one clock domain, so no lockup latch is needed between them.

=========  ============  ======  ========================================
Chain      Clock         Flops   Ports
=========  ============  ======  ========================================
0 to 14    ``clk``       1,329   ``scan_in[0:14]``, ``scan_out[0:14]``
15         ``clk``       1,327   ``scan_in[15]``, ``scan_out[15]``
16         ``apb_clk``   156     ``scan_in[16]``, ``scan_out[16]``
=========  ============  ======  ========================================

The lengths are traced from the final netlist of c098b7c by ``sim/trace_chains.py``. Each of the core chains 0 to 15 passes an odd number of inverting scan flops, so its output is the inverse of the bit shifted in, and chain 16 is not inverted. At 100 MHz a load of the core chains takes 1,329 shifts (13.3 us).

``scan_en`` is the shift enable of the 21,418 scan flops and the test enable of every clock gate. In mode ``func`` it is bounded to half a shift period, so the top level must hold it low in functional operation and change it only while the clocks run at the shift rate. ``scan_mode`` is kept at the boundary for the top level's test controller and is not read inside the slice. The reset synchronizers are scanned, so test patterns drive both resets through them.

SRAM views and estimates
------------------------

The 16 tag ways are ``fakeram7_256x34`` and the five merge macros ``fakeregfile_64x64``, both from the kit. Each has a typical Liberty view only, which stands at every corner with a derate of 10% on its arcs, and a LEF abstract. The kit has no layout for them, so their cells in the block's GDS are empty, as in the kit's own example blocks. These figures rest on those views and are estimates:

* every timing path that starts or ends at a macro, and so the timing models' arcs where such a path sets them,
* the power of the macros and the IR drop, which take 1.5 mW for a tag macro and 2.5 mW for a merge macro,
* the DRC and LVS of the GDS, which cannot see inside the macros.

Views
-----

``make views`` writes every view of one layout to ``build/views`` with a ``MANIFEST`` that lists each file, its size, the start of its SHA-1 sum and how it was made, and names the source database and the commit of the work tree. By default the source is the final stage. Another database with the same five files (odb, DEF, netlist, SPEF and GDS) is taken with ``VIEWS_SOURCE``, as for the ECO stage: ``make views views-check VIEWS_SOURCE=build/eco/stage VIEWS_DIR=build/views_eco``.

==============================  ==============================================================================
File                            Content
==============================  ==============================================================================
``sector_agent.gds``            the full layout with the kit's cells; the SRAM macros are empty cells
``sector_agent.v``              the final scan-inserted netlist, with the macros as instances
``sector_agent.lef``            outline, signal pins, M9 supply pins, obstructions by layer with the reserved M7 tracks and the supply pins cut out
``sector_agent_CORNER.lib``     timing model at the slow (SS), typical (TT) and fast (FF) corner, in mode ``func``
``sector_agent_CORNER.clocks``  the reference register of each clock and its early, late and mean arrival at that corner
``sector_agent_CORNER.spef``    parasitics of the source layout, one file for each corner name
``sector_agent_MODE.sdc``       the constraints of mode ``func`` and ``shift``, written on the layout with the reference registers named
``sector_agent.pins``           the pin order of every edge, as ``doc/pin_order.txt``
==============================  ==============================================================================

Each timing model is written in a session of its own with only that corner's libraries, because with several corners loaded the fast model took the slow clock-to-output. The models are written from the ``func`` constraints without their driving cells, because the model would count the clock port's driver into every arc. ASAP7 has one set of extraction rules, so the three SPEF files hold the same parasitics. The SDC files need no helper script, unlike those in ``flow/sdc/``.

Using the timing model
~~~~~~~~~~~~~~~~~~~~~~

The model's checks and clock-to-output arcs already include the block's clock insertion delay, and the timer propagates the top level's clock to the block's ``clk`` pin. The top level's own 5% derates act on the model's arcs as on any cell, which is how the comparison below was made. These points differ from timing the block flat:

* The model gets no clock reconvergence credit for the clock path that an output's register shares with the reference register. On the layout of 6fbf065 that credit is 13.6 to 24.6 ps at every output at the slow corner, and none at the inputs, so the model is that much pessimistic at the outputs.
* The bound on ``scan_en`` ignores clock latency, and the model has already taken the latency off its setup arc, so the model reads that bound 648 ps too well at the slow corner. It must be judged on the flat block, where it has 1,282 ps of slack at the slow corner.
* The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` give the insertion delay for tree balancing. With the clock propagated in the wrapper, raising both by 20 ps left every slack unchanged, so the timer used here does not add them to the model's arcs. A top level whose timer does add them would count the insertion twice, and should check this once on its own timer.

View checks
-----------

``make views-check`` reads each view back with the tool that a top level would read it with, and ``make views-bad`` shows each check refusing a broken copy. Both need the views of ``make views``. ``make views-checks-bad`` runs the abstract, pin order and timing comparisons on the small cases in ``tests/cases/views/small`` and needs no layout, so it can run in CI.

* Abstract: the abstract and a wrapper netlist, which instantiates the block once, are linked in the placer. The abstract's size must equal the die of the source DEF, its signal pins must equal the ports of the final netlist and of the synthesized netlist (the RTL's port list) by name and direction, every M7 shape must keep 0.048 um from each reserved track, and the supply pins must lie on M8 or M9 with none under an obstruction.
* Netlist: the final netlist is linked with the kit's LEF and Liberty. A cell without Liberty is accepted only if it has no signal pin (taps and fillers).
* Timing models: at each corner the flat block with its SPEF and the model in a wrapper are timed with the same constraints, and the worst setup and hold slack at every port must agree within 5 ps.
* Parasitics: each SPEF is read onto the final netlist, and the net of every driver must be annotated. Outputs that drive no net, or a net without a load, are counted apart.
* Constraints: each mode's SDC is read onto the final netlist without a warning.
* Pin order: the abstract's pins and the written pin list must give ``doc/pin_order.txt`` in order, layer and place.

On the layout of 6fbf065 every check passed, in 47 s on four threads:

===============  ==================================================================================
Check            Result on the layout of 6fbf065
===============  ==================================================================================
abstract         302.940 x 151.470 um, 2,351 signal pins linked, 166,735 M7 shapes clear of the 1,578 reserved tracks, VDD on 111 and VSS on 112 M9 stripes with none covered
netlist          763,021 instances, 21 of them macros, 2,351 ports
timing models    4,667 slacks a corner, within 3.2 ps at the slow, typical and fast corner
parasitics       131,356 nets annotated at each corner
constraints      both modes read without a warning
pin order        2,351 pins in order, layer and place
===============  ==================================================================================

In the timing comparison both sides read one copy of the ``func`` constraints, with no driver on the clock ports, and both are timed without clock reconvergence credit, which the model cannot carry. The wrapper's ports are clocked by a virtual copy of each clock whose source latency is the reference register's early and late arrival from the ``.clocks`` file. The clock ports are left out, and so is the setup of ``scan_en``, for the reasons above.

``make views-bad`` refuses these copies: an abstract with a renamed pin (not linked, and found missing against both port lists), one 1 um wider than the die, one with an M7 obstruction over reserved tracks and an M9 obstruction over the supply pins, a slow model with every clock-to-output 20 ps longer, the typical model timed at the slow corner, a missing model, a SPEF without the net of ``h2d_req_valid``, an SDC that names a port the block lacks, a netlist with a cell that no library has, and a pin order with two pins swapped.

The final netlist has 272 output pins that drive no net or a net without a load: 255 unused carry outputs of adder cells and 17 buffers on a tie-low net whose outputs go nowhere. The parasitics check counts them apart.

Open
----

* Each configuration has passed a whole sign-off run from a clean checkout (the frozen design in ``make signoff`` of db5ca14, the ECO in ``make eco-signoff`` of f419201, on the same layouts), but no single ``make signoff`` has yet given both verdicts (see the README and the pending list).
* The pin order was not frozen before commit 6d60794. The pin placer ordered the pins inside each region by the netlist, and a rebuild of the layout with the RTL of 986f7a5 put 1,062 of 1,199 north pins, 1,024 of 1,031 south pins and 112 of 121 west pins in other places than ``doc/pin_order.txt`` (``make views-check``, pin order failed, every other check passed). Since 6d60794 the pins stage places every pin from the committed order. A rebuild at commit 0f289e0 kept all 2,351 pins in that order on the routed DEF, but its final stage stopped at extraction (26 router markers left, 46 layout faults). A rebuild at 22f698d, after the route stage's marker rounds, reached the final stage, and ``make views views-check views-bad`` passed there: every pin in the committed order, the models within 1.0 ps of the flat block at each corner, and all twelve broken copies refused.
* The views of the ECO database pass every check in the builds of 974c5db and db5ca14, with the timing models within 1.0 ps of the flat block at each corner (974c5db). An earlier ECO (421 cells added, 112 removed, setup -73.5 ps at the slow corner) had models that read ``l2_read_ready`` and ``l2_write_ready`` 8.4 to 16.3 ps better than the flat block, through the adder cells of the L2 port's count and the ECO's new cells. The cause was not found, and the count logic of the ECO was reordered since (e0e1df9).
* The typical-only SRAM views make every macro path an estimate.
* The top level's share of the IR drop on VDD is 0.82% of the specification's 3%.
* The models hold the ``func`` mode only. The ``shift`` mode is given by its SDC, for flat timing of the block.
* ``make views-bad`` breaks copies of the real views, so it needs the final layout and cannot run in CI, which stops at placement. The read-back sessions of the router (linking, parasitics and constraints) are refused only there.

Host link ordering
------------------

The link controller must keep two orders of the host across the separate H2D channels, because the slice orders its answers by the cycle in which it samples each message:

* It never presents a snoop to a half in an earlier cycle than a GO for that half that the host sent before the snoop.
* The host grants RdOwnNoData only E, or refuses it with I.

The slice's data also depends on these rules of CXL.cache that the host keeps:

* The host keeps at most one snoop pending for a host line, and it sends the next snoop to that line only once it has the response and any data of the last.
* It sends no GO_WritePull for an eviction while a snoop to that half still lacks its answer.
* It sends no second GO for a RdOwn, and no GO_WritePull or GO_WritePull_Drop for an eviction before it has seen the eviction request. The slice does not check for these.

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
