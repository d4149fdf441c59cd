Sector agent specification
==========================

The sector agent slice keeps host coherence for the GPU lines that live in one of the chip's eight address-interleaved L2 slices. It holds no line data of its own. It tracks a tag, two 64-byte host-line states and four sector-dirty bits for each of 4,096 device lines, coalesces device stores before they reach the L2, answers host snoops and requests ownership from the host.

The block is built in ASAP7 at 850 MHz (1.176 ns) and signed off as one flat level, ``sector_agent``, whose top module has the same name. We chose a flat block because it is small (about 95,000 logic cells and 21 macros) and because a partition boundary would cut the one-cycle merge match, whose registered hit stalls both banks.

What is seen at the ports is fixed in the port contract (*Sector agent interface*). The bank pipeline is described in *Bank pipeline*, the registers in the register map (*Sector agent registers*), the protocol models in *Protocol models* and the testbench in *Sector agent test plan*. This document gives the structure, the sizes and the budgets, and derives them.

Address map
-----------

The fields of a 44-bit byte address follow from the sizes of the slice.

========  =================  ==================================================================
Bits      Field              Derived from
========  =================  ==================================================================
[4:0]     byte in sector     32-byte sectors
[6:5]     sector             four sectors in a 128-byte device line, bit 6 selects the host line
[9:7]     slice interleave   eight slices, fixed by the GPU top and not checked here
[10]      bank               two tag banks
[18:11]   set                256 sets, the depth of one way RAM
[43:19]   tag                44 - 19 = 25 bits
========  =================  ==================================================================

Two banks of 256 sets and eight ways give the 4,096 lines of a slice. A tag word is 25 tag bits, one odd parity bit over the tag, two 2-bit host states and four dirty bits, which is 34 bits and exactly the width of the tag macro. Host states are I, S, E and M. The bit layout of the tag word is given in *Bank pipeline*, section Tag word.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 50

   * - Unit
     - Module
     - Clock
     - Content
   * - Top
     - ``sector_agent``
     - both
     - instances, reset synchronizers
   * - Host receive
     - ``host_rx``
     - clk
     - H2D port registers, per-bank snoop queues, response queue, data buffer, credit return
   * - Host transmit
     - ``host_tx``
     - clk
     - D2H port registers, snoop response queue, credit counters
   * - Store ingress
     - ``store_ingress``
     - clk
     - store and ownership port registers, per-bank store queues, age counts, ready
   * - Tag bank (two)
     - ``tag_bank``
     - clk
     - eight way RAMs, B0 to B3, compare, snoop and store decisions, state update, write bypass
   * - Merge buffer
     - ``merge_buffer``
     - clk
     - 64 keys in flops, one-cycle match, allocation, drains, data and mask RAMs
   * - Snoop data
     - ``snoop_unit``
     - clk
     - snoop and eviction data assembly, buffered bytes laid over the L2 sectors
   * - Ownership tracker
     - ``own_tracker``
     - clk
     - ``TRACKER_ENTRIES`` entries, CQIDs with generations, D2H requests, fills, ownership responses
   * - L2 port
     - ``l2_port``
     - clk
     - L2 access queue, write, read and return port registers
   * - Window table
     - ``window_table``
     - clk
     - 16 windows in shadow and active copies, commit drain, error log, core end of the APB handshake
   * - APB registers
     - ``apb_regs``
     - apb_clk
     - APB slave, request end of the handshake
   * - Queue
     - ``request_queue``
     - clk
     - first-in first-out queue with clock-gated storage
   * - Wrappers
     - ``tag_ram``, ``merge_ram``, ``clock_gate``, ``sync_cell``
     -
     - the only modules that name kit cells

``TRACKER_ENTRIES`` is the one sizing parameter. It is 32 in the plan, and any value from 24 to 48 is accepted. It stays at 32. At 24 the design would have 84,000 logic cells, but the sustained workload's ``bank_accept_rate`` falls to 0.896 to 0.907 over seeds 1 to 5, under its 0.9 goal on seed 1, because every store-class request in flight holds an entry (*Bank pipeline*, section Size). The CQID is 12 bits, with the entry index in the low bits and a generation count above it (7 bits at 32 entries, 6 bits at 48).

Memories
--------

=========================================  =====  =====================  ===============  ==========
Use                                        Count  Kit macro              Size (um)        Area (um2)
=========================================  =====  =====================  ===============  ==========
Tag ways, eight per bank                   16     ``fakeram7_256x34``    8.93 x 42.0      6,001
Merge data, 8 bytes of a sector per macro  4      ``fakeregfile_64x64``  8.36 x 28.0      936
Merge byte-valid mask and byte parity      1      ``fakeregfile_64x64``  8.36 x 28.0      234
Total                                      21                                             7,171
=========================================  =====  =====================  ===============  ==========

Sizes are taken from the kit's LEF. The tag macro is single-port. The register file has one read port and one masked write port.

* When a merge entry is allocated, the whole mask word is written (valid bits equal to the store's byte enables, even parity of those bytes, zeros elsewhere). A store that merges into a live entry does a masked write of ones under its byte enables, so no read-modify-write is needed.
* The parity half of the mask word is checked on every drain and snoop read. A parity error forwards the data with poison set and is logged.
* A full flag per entry is kept in flops and set by a store with all 32 enables. A sector filled by several partial stores is found full only when its mask is read.
* The register file model shipped with the kit has the wrong ports, so we write our own model from the Liberty pin list.
* Both macros have a typical view only (218 ps clock to output, 50 ps setup and hold). Sign-off derates them by 10%, and every figure that rests on them is an estimate.

Pipeline
--------

Each bank reads its ways in one cycle and writes them in the next, so a bank starts a request every other cycle. A phase register makes bank 0 read while bank 1 writes and the reverse. Only one bank is in B2 in any cycle, so the merge buffer needs one match port, and with work for both banks the slice accepts one store or snoop per cycle.

=====  ===============================================================================
Stage  Work
=====  ===============================================================================
B0     pick a request (install first, then the older of the snoop and store heads), way reads
B1     parity, eight 25-bit compares, bypass, victim choice, tracker lookup, window result
B2     merge match on {bank, set, way, sector} against 64 entries, decision
B3     tag write, merge RAM access, response, tracker and L2 requests
=====  ===============================================================================

The only stall is the cycle after a snoop's registered merge hit, in which both banks and the phase register hold. Stores that lack merge or tracker entries wait at the port (``st_ready`` low) instead of stalling the banks. The stages, tables, age order, bypass, stall rules, reservations, retry and replay, victim choice and the reset sweep are specified in *Bank pipeline*.

Flows
-----

Normal operation has six flows. The outcomes that a testbench checks are in the port contract, sections Snoops and Ordering rules.

* Store. A store to a half in E or M is merged into the buffer, and B3 sets the half to M and the sector's dirty bit. A store to a half in I or S is held in a merge entry marked waiting, and the tracker requests ownership. A store outside every writable window is dropped and logged.
* Ownership request. The address is checked against the window table, a way is allocated (with evictions if the set is full) and a tracker entry is issued. A half in E or M is granted at once.
* Joining. The tracker holds one entry per host line. A store or ``own_req`` to a half with a live entry joins it, so a half never has two RdOwns outstanding.
* Grant. The half is installed in E or M only after the GO and the data have both arrived and both fill sectors have been accepted by the L2. The install sets M and the dirty bits of the sectors that have waiting entries and clears their waiting marks. The waiting entries then drain over the fill.
* Snoop. A half in I, or in S or E without dirty sectors, gets a data-less response. A half with dirty sectors has its hit entries read first and its missing bytes read from the L2, and the merged 64 bytes go out as one D2H data beat. Only the snooped half changes state, so a device line can hold one half in M and the other in I.
* Drain. A full entry, an old entry, or any entry above the fill watermark is written to the L2 with its byte mask. The sector's dirty bit stays set.

Special cases:

* Every entry that a snoop hits leaves the match in the snoop's B3. If the half is left in S or M the entry drains ahead of any later access to its sector. If the half is left in I the entry is dropped and the half's L2 sectors are invalidated.
* Waiting entries never match a snoop.
* A half under eviction keeps its address and state in the tracker until the host completes the eviction. A snoop to it is answered from that state, and the later eviction data is marked bogus.
* After a core reset both banks write {tag 0, odd parity, I, I, clean} to all 256 sets, one set per cycle, before any port is ready.

Window table
------------

The table holds sixteen windows of {valid, writable, base[43:20], limit[43:20]}, so a window covers whole 1 MiB granules. It follows the double-buffered route table of "UCIe Module 24, Future Architectures", sections 9 to 12. Both copies sit in the core domain. Lookups read only the active copy, and APB writes reach only the shadow copy, through the request and acknowledge handshake.

Software writes the shadow copy, has it validated and then commits it. The commit takes the set of affected windows when it is accepted and holds the store and ownership ports while the requests of those windows drain. It then replaces the whole active copy in one ``clk`` edge and increments the window epoch once. Every tracker entry records the window index and epoch that it was issued under. A pending commit can be aborted.

We chose to drain only the affected windows rather than the whole slice, so a commit that changes one window does not wait for ownership misses elsewhere. Snoops are not counted, because a snoop never allocates a tracker entry. The register layout, the commands, the refusals and the drain rules of the core are given in the register map, sections Windows, Commit and Core side of the commit.

Clocks, resets and modes
------------------------

=============  =============  ===========  ====================================================
Clock          Port           Period       Use
=============  =============  ===========  ====================================================
``clk``        ``clk``        1.176 ns     core, every macro and all logic but the APB slave
``apb_clk``    ``apb_clk``    10 ns        APB slave, asynchronous to ``clk``
shift          both           10 ns each   mode ``shift``, with ``scan_en`` high
=============  =============  ===========  ====================================================

The modes are ``func`` and ``shift``. Each domain has its own active-low reset (``rst_n``, ``apb_rst_n``), taken through a two-flop synchronizer in that domain. All other flip-flops reset synchronously, because no ASAP7 scan flip-flop has an asynchronous reset. What each reset does at the ports, its minimum length and the ready time after the tag sweep are given in the port contract, section Resets.

``rst_n`` is also the reset of this slice's host channels. The link controller resets its side with it, so no message crosses a core reset, both sides restart their credits, and the tracker generations restart at zero.

The only crossings between the domains are the two reset synchronizers, the request and acknowledge handshake between ``apb_regs`` and the core registers, and the core-in-reset status that the APB side samples. Handshake data is held stable from request to acknowledge and sampled two cycles after its toggle, so its paths carry maximum-delay bounds instead of false paths. The bounds are given in the register map, section Handshake.

Every flip-flop is scanned. The chains stay inside one clock domain (16 core chains and one APB chain, as ``scan_in`` and ``scan_out`` give), so no lockup latch is needed, and no chain ends on a synchronizer's first stage. The reset synchronizers are scanned, so test patterns drive both resets through them, and ``scan_mode`` is not read inside the slice. A bypass of the synchronizers in test mode, as first built, was merged by synthesis into the reset logic, so the raw ``rst_n`` reached 2,275 register inputs and clock gate enables in functional mode too, which the crossings check of the first sign-off run found. Clock gates come from the ``clock_gate`` wrapper around the kit's ICGx1, with its test enable on ``scan_en``, and are placed on every wide register group with an enable.

Floorplan and clocking
----------------------

The outline is a 2:1 rectangle, because the eight slices sit in a row along the link controller. It is sized for 52% starting utilization, counted as cell and macro area over core area after scan insertion, and it is fixed at RTL freeze.

Our planning estimate is 48,000 cells at about 0.19 um2 each after scan, which is 9,120 um2, plus 7,171 um2 of macros. That is 16,291 um2 and a core of 31,330 um2 at 52%. With the die twice as wide as high and a 2.16 um core margin, the core height is 124.1 um, which rounds to 123.12 um (57 steps of 2.16 um, which keeps rows and the macros' M4 pin tracks aligned). The core is then 250.56 x 123.12 um, the die 254.88 x 127.44 um, and the starting utilization 52.8%. The outline is recomputed in the same way from the synthesized and scan-swapped netlist, and it is fixed at RTL freeze.

The planned size is corrected to 95,000 logic cells, the count that synthesis of the full RTL gives at ``TRACKER_ENTRIES`` = 32. Our first estimate of 48,000 cells assumed an average cell of twice the real size and left out the tracker's search logic. The first synthesis of the full RTL gave 96,848 cells with 22,709 flip-flops (run record "Placement of the full netlist and setup repair", commit 1127eb2), the frozen RTL gave 94,106 logic cells (94,516 with buffers and ties) and 21,081 registers, and the RTL of 2050c7f gives 97,168 logic cells (97,621 with buffers and ties) and 21,433 registers. The sign-off limit is twice the corrected plan, 190,050 logic cells. The outline was fixed at RTL freeze from the frozen netlist (die 302.94 x 151.47 um, core 298.62 x 147.15 um), and the figures below that depend on the die are given for the planned die, with the frozen die noted where it changes them.

The table gives the logic cells (buffers and ties left out) and registers of each unit. It comes from a second synthesis that keeps each module as a group of cells but optimizes across the borders as the flat run does, so its totals equal the flat count (``make synth-units``, which writes the table with ``scripts/unit_cells.py``; run on the RTL of 2050c7f, which adds the store path into the evicted half of *Bank pipeline* to the tracker, the banks and the top level). The top level holds the top module's own logic (bank routing, the sweep, response selection) and logic that synthesis moved across unit borders.

=================  =============  ===========  =========  ======
Instance           Module         Logic cells  Registers  Macros
=================  =============  ===========  =========  ======
u_tracker          own_tracker    22880        3922       0
u_merge            merge_buffer   10188        3192       5
u_windows          window_table   8221         1942       0
u_snoop            snoop_unit     7586         2564       0
u_l2               l2_port        7190         1415       0
g_bank[1].u_bank   tag_bank       3939         597        8
g_bank[0].u_bank   tag_bank       3931         597        8
u_ingress          store_ingress  3926         3425       0
u_host_rx          host_rx        3106         2922       0
u_host_tx          host_tx        2690         679        0
u_apb              apb_regs       413          154        0
u_apb_reset_sync   sync_cell      3            2          0
u_core_reset_sync  sync_cell      3            2          0
(top level)        sector_agent   23092        20         0
total                             97168        21433      21
=================  =============  ===========  =========  ======

* Tag bank 0 sits at the west end and bank 1 at the east end, each as two rows of four ways. Ways face each other in pairs across a 15 um channel (R0 and MY, so that the M4 pins of both face the channel), and the pairs are placed back to back. A bank row is 2 x (8.93 + 15 + 8.93) = 65.7 um wide. Bank 0 is flush with the west core edge and bank 1 with the east, with one row on the bottom core edge and one on the top, because a row shorter than 14 um beside a macro gets no tap cells. On the planned core the two 42 um rows leave 123.1 - 84 = 39.1 um of standard-cell rows between them (62.3 um on the measured core).
* The five merge macros sit in one row at the centre, in facing pairs across 15 um channels and the last one facing east, with the key flops and match logic beside them. The row is 5 x 8.36 + 3 x 15 = 86.8 um wide, and the two banks leave 250.6 - 2 x 65.7 = 119.1 um for it (165.6 um on the measured core). Strips 12 um wide on both sides of the row are kept at 40% density, to leave room for the late change to the merge logic.
* The north centre holds the host queues, the D2H arbiter and the 512-bit assembly registers. The south centre holds store ingress, the window table, the tracker's fill path and the L2 port. The snoop unit sits between the merge macros and the north edge.
* Host pins are spread along the north edge, with the data lanes in the middle and the request and response channels toward the banks. L2 and store pins are on the south edge. APB, clocks, resets and scan are on the west edge. The pin order for each edge is given in the integration notes.
* Signals route on M1 to M7 (M2 to M7 for the router).

The clock enters on the west edge. The tree is built for the registers first, and the macros' clock pins join it afterwards. Port registers are balanced to the mean clock arrival, because the port budgets count from it.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

M7 runs vertically in ASAP7 with a 0.064 um pitch (0.032 um wire and space). Every third M7 track across the whole block is left to the top level for the crossbar buses that cross the slice, so reserved tracks are 3 x 0.064 = 0.192 um apart. The kit's tracks lie at x = 0.016 + 0.064 n um, and the reserved ones are those with n a multiple of three. Across the planned 254.88 um die that is 3,982 tracks, of which 1,328 are reserved and 2,654 are left to the block. The measured die of 301.32 um has 4,708 tracks, of which 1,570 are reserved. These tracks are blocked for the router, and the blockages are left out of the abstract. No block shape on M7 (pin, wire or via pad) may lie on a reserved track.

Between two reserved wires of minimum width the clear space is 0.192 - 0.032 = 0.160 um. Keeping 0.032 um spacing to each of them leaves 0.160 - 2 x 0.032 = 0.096 um, so a block M7 shape between reserved tracks is at most 0.096 um wide. Each power via stack's M7 pad must fit within that width.

Power grid
----------

The supply grid is a set of M9 stripes that also forms the block's supply pins, with M1 and M2 rails under the cell rows and via stacks from the rails and from the macros' M4 supply pins up to M9. The stripes are 0.8 um wide, and a VDD and a VSS stripe stand in every 2.688 um, so each net repeats every 5.376 um. Each stripe is centred between two reserved tracks, and 1.344 um, the distance from one stripe to the next, is 7 steps of 0.192 um, so every stack's M7 pad falls at the same place midway between two reserved tracks. The stacks are one cut wide (the kit's V6 and V7 cuts are 0.032 um square), so that each M7 pad stays within the 0.096 um derived above. The check of the final DEF for shapes on reserved tracks (``make final-checks``) shows it. The plan had M8 straps as well, but M8 runs along the rails, and a strap of one net lay over the stacks of the other net's rails (layout flow notes, section Supply grid), so M8 carries only the stacks' pads. With stripes 1.6 um wide at twice this pitch, the first sign-off run found 4.27% of drop on VDD and 4.37% on VSS, all of it at the merge macros, whose 8.36 um width was crossed by at most one stripe of each net. The cell rows dropped at most 0.55%. At the present pitch every macro is crossed by one or two stripes of each net, and the drop was 2.18% (layout flow notes, section Supply grid).

The drop limit is 3% per rail. The drop is checked at the typical corner (0.70 V), so the budget is 21 mV on VDD and 21 mV on VSS, counted from the block's supply pins.

=====================  ======  =========  ===========  ==========
Load                   Count   mW each    mA each      mA total
=====================  ======  =========  ===========  ==========
Tag macro              16      1.5        2.14         34.3
Merge macro            5       2.5        3.57         17.9
Macros                 21                              52.1
=====================  ======  =========  ===========  ==========

The macros draw 36.5 mW. Each bank draws 17.1 mA through its eight tag macros, concentrated in a 65.7 x 84 um area at one end of the block, and the merge row draws 17.9 mA at the centre. The cell logic adds its own current, which the power analysis of the routed design gives with the sustained workload's activity. That run has not been made yet, so the grid pitch is planned from the macro loads and confirmed by the drop check of the sign-off run. The estimate on the placed design of run record "Placement of the full netlist and setup repair" (commit 1127eb2), with these macro loads and the placer's default activity, was 1.92% on VDD and 1.74% on VSS.

Budgets
-------

Port budgets
~~~~~~~~~~~~

Every host, device and APB port is registered at the boundary, and the port budgets count from the mean clock arrival at the registers.

================================  =============  ======  ============  ==================  ==================
Ports                             Outside delay  Inside  After 35 ps   Input, pin to flop  Output, flop to pin
================================  =============  ======  ============  ==================  ==================
``h2d_``, ``d2h_``                470 ps         706 ps  671 ps        631 ps              574 ps
``st_``, ``own_``, ``l2_``        590 ps         586 ps  551 ps        511 ps              454 ps
``apb_p``                         5 ns           5 ns    4,965 ps      not critical        not critical
================================  =============  ======  ============  ==================  ==================

The inside figure is the 1.176 ns period less the outside delay, and the uncertainty of 35 ps comes off it. An input then loses the port flop's setup and an output its clock-to-output time. We take these from the SDFHx1 scan flop in the kit's SS Liberty, which has about 40 ps of setup and about 97 ps from clock to output at 20 ps clock slew and 5.8 fF. Any skew of a port register from the mean arrival comes out of the last two columns too, and the derate takes 5% of what is left.

Stage budgets
~~~~~~~~~~~~~

A core stage has 1,176 - 35 = 1,141 ps. The 5% late derate leaves 1,141 / 1.05 = 1,087 ps of delay before derating. We plan the way RAMs at 1.5 times their typical figures (330 ps access, 75 ps setup), because their only view is typical and the kit's flops slow by about 1.5 times from TT to SS.

=====================  =====================  ===================  ====================  =====================
Path                   Launch                 Capture              Launch + capture      Left for logic, wire
=====================  =====================  ===================  ====================  =====================
B0 way read            flop, 100 ps           RAM setup, 75 ps     175 ps                912 ps
B1 compare             RAM access, 330 ps     flop setup, 40 ps    370 ps                717 ps
B2 merge match         flop, 100 ps           flop setup, 40 ps    140 ps                947 ps
B3 tag write           flop, 100 ps           RAM setup, 75 ps     175 ps                912 ps
Stall to RAM enables   flop, 100 ps           RAM setup, 75 ps     175 ps                912 ps
=====================  =====================  ===================  ====================  =====================

* The merge match compares a 14-bit key with 64 keys and registers the hit, about 500 ps at SS with the wire across the macro row. It cannot be pipelined, because a partial-sector snoop must see a store accepted the cycle before.
* The stall goes from the registered hit to the way RAM enables and stage enables of both banks, across about 120 um from the centre to the outer way pairs.
* The placed design of run record "Placement of the full netlist and setup repair" (run placement_clean, commit 5a27fab, slow corner, ideal clocks) has a worst setup slack of -109.2 ps. Its worst paths end in the window lookup, which compares an address with 16 windows and picks one in a single cycle, with about 48 cells on the path. The window lookup needs an RTL change to fit its stage.
* The B1 paths are read in the placed timing report against 330 ps of RAM access. The placed and routed timing runs give the real figures, and they are estimates while they rest on the macros' typical view.
* The macros need 50 ps of hold (55 ps with the derate). Short paths into them, such as the write data from the B3 registers, get hold buffers at the fast corner.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Budget
     - How it is met
   * - Data-less snoop response
     - 6 cycles from ``h2d_req_valid`` sampled to ``d2h_rsp_valid``
     - port register, phase wait, B0 to B2, output register, counted in *Bank pipeline*, section Snoops
   * - Merged snoop data
     - 4 cycles from the last L2 return sampled to ``d2h_data_valid``
     - buffered bytes are read before the L2 returns
   * - Bank throughput
     - one store or snoop per cycle over both banks
     - each bank starts a request every other cycle
   * - Host channel rate
     - one 64-byte beat per cycle on each host data channel
     - four-beat H2D data buffer, four-beat D2H data queue
   * - Sustained host data
     - 27.2 GB/s per direction
     - bounded by the 256-bit sector port
   * - SLVT
     - at most 32% of cells
     - counted on the routed netlist

A host data channel moves 64 bytes per 1.176 ns cycle, which is 64 x 0.85 = 54.4 GB/s. This is the channel rate, and it holds with no bubble over bursts of four or more beats while data and credits exist. The sustained rate is lower, because every host beat is two sectors at the L2. The L2 port moves one 32-byte sector per cycle on each channel, which is 27.2 GB/s. Snoop and eviction data need two reads per beat on ``l2_read_``, and fills need two writes per beat on ``l2_write_``, which drains share.

Note that *Bank pipeline* (section L2 ordering) issues every L2 access from the head of one queue, one access per cycle. While fills and snoop or eviction data are both busy, the two directions then share 27.2 GB/s between them, with drains and invalidates taking their part of it. The workload run reports each direction against the 27.2 GB/s bound. The ceiling of the slice is therefore about 27.2 GB/s over both directions together.

The bench's saturating runs (``+test=stream`` with ``+direction=h2d``, ``d2h`` or ``both``) load the slice as follows:

* Fills (``h2d`` and ``both``). ``own_req_valid`` stays high with a RdOwn to a half that the slice does not hold, and the bench keeps four more requests waiting behind the one presented. The number outstanding at the slice is therefore set by the slice itself (six to eight in these runs). The host grants every RdOwn in E. GO and the data beat are each sampled at random 5 to 9 cycles after the RdOwn leaves on ``d2h_req``, and later only when their channel is busy or has no credit.
* Snoops (``d2h`` and ``both``). Before the load starts, the bench takes 950 halves in E and writes one full sector of each (sector 0 of the first eight halves, sector 1 of the next eight, and so on), and every store drains to the L2. The host then sends a SnpData to one of these halves whenever it holds an H2D request credit, and the bench keeps four more waiting. The slice returns that credit when the snoop leaves its receive queue, and six to eight snoops are outstanding at the slice. Each is answered RspSFwdM with one beat, which is read from the L2 as two sectors.
* Consecutive halves alternate between the banks and move to the next set every second half, and the other half of each line comes 512 halves later. Fills and snoops use different tags, and no request evicts.
* The L2 is always ready, and the return of each read is due 3 or 4 cycles (at random) after the L2 accepts it. It returns at most one sector per cycle, picked at random among those due, so returns can come out of order and some come one to three cycles late.
* The host returns every D2H credit 2 cycles after the message that used it.
* The figures count the host data beats in a window of 1,500 cycles that opens 200 cycles after the load starts, at seed 1.

On the RTL of 7b84178 the runs give 10.85 GB/s for fills alone (``h2d``), 15.53 GB/s for forwarded snoop data alone (``d2h``) and 8.20 plus 14.69 GB/s with both loaded (``both``), under the plan's 27.2 GB/s per direction. Fills alone are held to one fill in five cycles. The tracker writes one fill at a time from the head of the H2D data buffer and pops that beat only after the L2 has accepted both of its sectors (``fill_pushed`` and ``fill_count`` in ``own_tracker``), so fills never overlap: push, the first sector leaving the L2 queue, the two sector writes and the pop take five cycles for 64 bytes, which is 10.88 GB/s, while ``l2_write_`` is busy in 40% of cycles. The ownership response list then fills behind the waiting data, and its reservation rule (more free places than unanswered requests plus one, *Bank pipeline*, section Reservations) holds ``own_req_ready`` to about one request in five cycles. The rate stays at 10.9 GB/s for host GO and data delays from 1 to 12 cycles and falls only when the delay exceeds that. A scratch copy of the RTL that overlapped the fills reached 14.2 GB/s, where the response list becomes the limit. Reaching 27.2 GB/s for fills would need overlapped fills and about 14 ownership requests in flight.

Sign-off names
--------------

=================  ==============================================================================
Item               Name
=================  ==============================================================================
Level and top      ``sector_agent``
Modes              ``func``, ``shift``
Clocks             ``clk``, ``apb_clk``
Port prefixes      ``h2d_``, ``d2h_``, ``st_``, ``own_``, ``l2_``, ``apb_p``, ``scan_``
=================  ==============================================================================

The testbench prints these figures, and sign-off reads them as goals under the same names with the prefix ``bench_``.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Figure
     - Meaning
     - Target
   * - ``snoop_rsp_cycles``
     - worst data-less snoop latency over the uncontended latency run
     - at most 6
   * - ``snoop_data_cycles``
     - worst merged snoop data latency over the same run
     - at most 4
   * - ``bank_accept_rate``
     - stores and snoops accepted per cycle over the workload's steady window
     - at least 0.9
   * - ``link_beat_rate``
     - beats per cycle on each host data channel over bursts of four or more beats, the lower of the two
     - at least 0.99
   * - ``h2d_gbps``
     - sustained H2D data over the workload's steady window
     - recorded against 27.2 GB/s
   * - ``d2h_gbps``
     - sustained D2H data over the workload's steady window
     - recorded against 27.2 GB/s

Open questions
--------------

* A half installed in M by a GO with state M and no waiting stores has no dirty sector, and the port contract leaves the answer to a snoop of it free. We propose that such an install sets both sectors' dirty bits, so that the half forwards its data like any M half.
* The single L2 access queue of *Bank pipeline* lets both host directions together reach only the 27.2 GB/s of one.
* A half granted E to RdOwnNoData has no valid data in the L2 until the requester writes it. If it is evicted first and the host pulls the data, the eviction data comes from sectors that were never filled. The contract does not yet say what such a beat must carry.

Status
------

The RTL was frozen at commit cdb3fba, and the outline with it (die 302.94 x 151.47 um, 45,886 um2, core 298.62 x 147.15 um). The first whole sign-off run (``make signoff`` at commit 1013626, run record "First whole sign-off run") met setup by 53.6 ps and hold by 8.0 ps at every corner in both modes, and gave 0.907 for the bank accept rate, 5 and 3 cycles for the snoop latencies, 114 mW of power on the workload and 4.37% of static drop on the grid of that commit. The drop on the present grid is 2.18% (run record "First whole sign-off run", section Failures). The planning figures above are kept as the derivation of the budgets; where a measured figure differs, the run record gives it.
