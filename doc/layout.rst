Layout flow
===========

The layout is built by the router from the synthesized netlist in nine stages, each a plain Tcl script in ``flow/`` that reads the database of the stage before it and saves its own (``build/flow/STAGE/sector_agent.odb`` and ``.def``). A stage reruns only when the content of its inputs changes: its key is a hash of its script, the shared scripts, the constraints, the settings and the key of the stage before it. The settings of the floorplan and placement are in ``flow/config.mk``, and those of the clock tree and routing in ``flow/config_route.mk``, which keys only the stages from the tree on.

=========  ==================================================================================================
Stage      Work
=========  ==================================================================================================
floorplan  die and core from the netlist area at 52% starting utilization, rows, tracks, scan flop swap
macros     tag banks at the two ends, merge row in the centre, channels and halos, all found by name
pins       host pins north, L2 and store pins south, APB, clocks, resets and scan west, by data flow
grid       taps, M1 and M2 rails, M9 stripes and via stacks, reserved M7 tracks blocked
place      global placement, scan chains stitched by location, timing-driven placement, repair, legalization
cts        clock tree, macros on the register tree, port budgets read again, setup and hold repair
grt        global route, repair on global routes at both corners, filler cells
route      detailed route, repair on extracted wires, antenna and wiring checks
final      extraction, reports at both corners, final netlist, SDC, SPEF and DEF
=========  ==================================================================================================

The GDS, the timing models and the abstract are made from the final stage (``make gds views``). ``make signoff`` builds everything from a clean checkout and then runs the sign-off command and the project's own checks.

Corners
-------

Placement is timed at the slow corner alone (SS, 0.63 V, 100 C). From the clock tree on, every stage loads the slow and the fast (FF) libraries as two corners, so that setup is repaired at the slow corner and hold at both. The SRAM macros have typical views only, and the same view stands in both corners with a derate of 10% on its arcs in the constraints.

Clock tree
----------

The tree is built for the registers first. The 26 clock pins of the 21 macros leave the net before the build, and each then joins the leaf net within 40 um whose registers are clocked nearest the mean arrival of all registers. The tree builder would otherwise put the macros on a tree of their own and clock them early. The nearest leaf alone clocked some macros 100 ps early, because most registers sit behind clock gates and are clocked later than the ungated leaves.

The tree uses LVT buffers (BUFx4 to BUFx12, and BUFx24 at the root). With RVT buffers the insertion delay was about 500 ps, and the 5% derates act on all of it, so paths between branches that part near the root lost up to 50 ps. With LVT buffers the insertion delay is 370 to 400 ps. The skew limit is 60 ps.

The port delays count from the mean clock arrival of the registers (``at_mean_arrival`` in the constraints), which exists only after the tree is built, so the constraints are read again before the repair.

Clock slew
----------

Sign-off holds every clock pin to 60 ps of slew at the typical corner. On the trial tree below the slow corner's clock slews are 1.10 times the typical ones, so 60 ps at the typical corner is about 66 ps at the slow one. The constraints of both modes give the clock path a limit of 80 ps, which the tree meets at the slow corner with margin. The tree stage aims under the sign-off bar by its own repair target, and that target, not the constraint, is what must hold the typical corner.

==========================================  =========  ==============================================================
Item                                        Slew       From
==========================================  =========  ==============================================================
Sign-off limit at the typical corner        60 ps      the specification's clock slew bar
Same limit read at the slow corner          66 ps      60 ps times the measured slow-to-typical ratio of 1.10
Clock-path limit in both modes (SDC)        80 ps      a bound the tree meets at the slow corner with margin
Repair target before routing, slow corner   55 ps      66 ps less the gap from estimated to routed leaf wires
==========================================  =========  ==============================================================

The tree of the whole run of d9ffb94 had no limit, and its leaves drove up to 24 sinks over 40 um clusters with the macro clock pins hung straight on a leaf: 93.4 ps at the typical corner at ``u_tracker.snoop_arrivals[9]``, with 253 of 21,081 register pins over 60 ps. The tree stage now gives each macro clock pin a BUFx8 of its own beside the macro, and sizes up every tree buffer or clock gate whose slowest load is over the repair target at the slow corner, in up to three rounds. On a trial layout of the same RTL the first round sized 157 drivers, and ``make clock-slew`` then read 66.4 ps at the slow, 60.6 ps at the typical and 58.8 ps at the fast corner, with setup +41.0 ps and hold +5.1 ps at the final stage. The worst pin is the input of a leaf buffer, whose driver is a level above the ones that are sized, so the typical corner is still 0.6 ps over. A repair target of 45 ps made it worse (66.9 ps at the typical corner), because the larger leaf buffers loaded that level more.

``make clock-slew`` reads every pin of the clock network (tree buffers, clock gates, register and macro clock pins) in each mode at the three corners, one session each, against the mode's clock-path limit, and fails on a pin over it, an unreached clock pin, a clock net without parasitics or a limit it cannot read. ``make clock-slew-bad`` shows each of these refused on a small case tree.

Repair
------

Setup is repaired with a margin of 20 ps and hold with a margin of 5 ps, after the tree and again on the global routes, where the routes of the cells that the repair adds are made again. After detailed routing the router repairs once more on extracted wires, and takes back any round that loses. A hold margin of 15 ps put 17,900 hold buffers into the tree stage (5.8% of the area), most of them on the scan paths between flops of different gated branches. With 5 ps and the LVT tree, 9,500 went in (3.1%).

The router's aim at the sign-off reading is left off in this pass. With it, the tree stage began 535 ps short with 28,000 failing endpoints, its setup repair ended 371 ps short, and 24,000 endpoints then missed hold. Without it the same stage ended 129 ps short on one scan enable path, which the constraints now bound to half a shift period, since the enable is static in functional operation. The sign-off run shows how far apart the two readings are.

Routing
-------

Signals route on M2 to M7. Every third M7 track is blocked over the whole die for the top level, and the router keeps off the blockages. Global routing reserves 30% of every layer's tracks for the detailed router. Filler cells of all three thresholds fill the rows before detailed routing. Detailed routing has a time limit of 80 minutes, after which the layout is saved with its violations rather than left running.

Supply grid
-----------

The first routed layout showed 7,315 shorts and 11,962 cut faults on M8 and V8. The M8 straps were built as a grid of their own over the rails' grid, and M8 runs along the rails, so a strap of one net lay over the via stacks of the other net's rails. The M8 straps were dropped and the M9 stripes widened from 0.096 um to 1.6 um, at the same 5.376 um pitch and centred between two reserved M7 tracks as before. M8 now carries only the pads of the via stacks. The stacks stay one cut wide, so that their M7 pads fit between the reserved tracks.

The first sign-off run then found a static drop of 4.27% on VDD and 4.37% on VSS against the limit of 3%. Every point over 1% lay at the merge macros: the standard cells dropped at most 0.55%, and the worst merge macro 4.27%. A merge macro is 8.36 um wide, and a stripe of each net came only every 10.752 um, so a macro was crossed by one stripe of a net at most and fed through the one-cut stacks on its M4 pins under that stripe. Halving the pitch to 2.688 um, with stripes 0.8 um wide, crosses every macro with one or two stripes of each net and doubles the rails' stacks. Stripes 1.0 um wide at that pitch stood too close for the long-wire spacing of M9 (0.5 um), and the grid builder then left 828 pieces of the rails without stacks. With 0.8 um the sign-off drop check gave 2.18%, and the routed layout met timing as before (+23.7 ps setup, +5.1 ps hold by the router's extraction, on the RTL of the first sign-off run).

GDS and views
-------------

``scripts/def2gds.py`` streams the final DEF with KLayout and merges the kit's cell layouts for the three thresholds. The SRAM macros have no layout in the kit, so their cells stay empty, as in the kit's own example blocks. ``make views`` writes a timing model for each corner from the final database and the extracted parasitics, each in a session of its own, from constraints without the driving cells, and an abstract without the reserved M7 blockages, which belong to the top level.
