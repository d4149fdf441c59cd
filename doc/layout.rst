Layout flow
===========

The layout is built by the router from the synthesized netlist in ten stages, each a plain Tcl script in ``flow/`` that reads the database of the stage before it and saves its own (``build/flow/STAGE/sector_agent.odb`` and ``.def``). A stage reruns only when the content of its inputs changes: its key is a hash of its script, the shared scripts, the constraints, the settings and the key of the stage before it. The settings of the floorplan and placement are in ``flow/config.mk``, and those of the clock tree and routing in ``flow/config_route.mk``, which keys only the stages from the tree on.

=========  ==================================================================================================
Stage      Work
=========  ==================================================================================================
floorplan  die and core from the netlist area at 52% starting utilization, rows, tracks, scan flop swap
macros     tag banks at the two ends, merge row in the centre, channels and halos, all found by name
pins       host pins north, L2 and store pins south, APB, clocks, resets and scan west, by data flow
grid       taps, M1 and M2 rails, M9 stripes and via stacks, reserved M7 tracks blocked
place      global placement, scan chains stitched by location, timing-driven placement, repair, legalization
cts        clock tree, macros on the register tree, clock slew repair, port budgets read again, timing repair
grt        global route, repair on global routes at both corners, filler cells
route      detailed route, repair on extracted wires, antenna and wiring checks
close      SLVT merge-key clock gates, a second repair on extracted wires, marker rounds
final      extraction, reports at both corners, final netlist, SDC, SPEF and DEF
=========  ==================================================================================================

The GDS, the timing models and the abstract are made from the final stage (``make gds views``). ``make signoff`` builds everything from a clean checkout and then runs the sign-off command and the project's own checks.

Corners
-------

Placement is timed at the slow corner alone (SS, 0.63 V, 100 C). From the clock tree on, every stage loads the slow and the fast (FF) libraries as two corners, so that setup is repaired at the slow corner and hold at both. The SRAM macros have typical views only, and the same view stands in both corners with a derate of 10% on its arcs in the constraints.

Clock tree
----------

The tree is built for the registers first. The 26 clock pins of the 21 macros leave the net before the build. Each then gets a BUFx8 of its own beside the pin, whose input joins the leaf net within 40 um that brings the macro pin nearest the mean arrival of all registers. The tree builder would otherwise put the macros on a tree of their own and clock them early. The nearest leaf alone clocked some macros 100 ps early, because most registers sit behind clock gates and are clocked later than the ungated leaves.

The clock gates take the LVT cell of their size (ICGx1 in the wrapper) before the tree is built. The latest paths of the block end at the enables of the merge keys' gates, which come from the second bank stage, and a gate is clocked about 200 ps before the registers behind it. The LVT cell's enable setup at the slow corner is 14 to 16 ps shorter than the RVT cell's, and on a trial layout of 70ead9e the tree stage moved from -19.1 to +13.1 ps with it.

The tree uses LVT buffers (BUFx4 to BUFx12, and BUFx24 at the root). With RVT buffers the insertion delay was about 500 ps, and the 5% derates act on all of it, so paths between branches that part near the root lost up to 50 ps. With LVT buffers the insertion delay is 370 to 400 ps. The skew limit is 60 ps.

The port delays count from the mean clock arrival of the registers (``at_mean_arrival`` in the constraints), which exists only after the tree is built, so the constraints are read again before the repair.

Clock slew
----------

The constraints of both modes hold every pin of the clock network to 80 ps (``set_max_transition -clock_path``). The limit is meant for the slow corner, where the tree is slowest, and comes from these figures of the kit and the sign-off bounds:

======  =========================================================================================================
Figure  Source
======  =========================================================================================================
320 ps  max_transition of the SDFHx1 and ICGx1 clock pins and of the tree buffers' inputs (BUFx4 to BUFx24, LVT), SS
227 ps  max_transition of both macros (fakeram7_256x34, fakeregfile_64x64), also the top of their clock-pin tables
60 ps   the sign-off bound on clock-pin slew at the typical corner
1.34    least ratio of SS to TT output slew of the tree buffers at their loads (BUFx24 at 184 fF; 1.45 to 1.53 for the rest)
80 ps   the typical bound times that ratio, so the limit at the slow corner (6.8% of the core period)
======  =========================================================================================================

A sound tree sits far below it. On the routed layout of the first sign-off run the registers' clock pins had a median of 32 ps and a 90th percentile of 40 ps at the slow corner. The ratio holds where the driver sets the slew. At the end of a long wire the slew changes less between corners (ratios down to 1.07 were measured), so such a pin can meet 80 ps at the slow corner and still come near 60 ps at the typical one.

The layout of commit d9ffb94 missed the limit by far. A macro clock pin (25 fF) sat straight on a leaf net, with up to 40 um of extra wire, and that leaf's registers, clock gates and the macro pin reached 160 ps at the slow corner and 109 ps at the typical one. Two changes in the tree stage mend it:

* Every macro clock pin is driven by a BUFx8 placed beside it, and the leaf is chosen once that buffer stands, so that the arrival at the macro pin is held to the mean.
* After the tree, a tree buffer whose slowest load is over 55 ps by the placement estimate takes the next size (BUFx4 to BUFx24), and a clock gate over 45 ps does the same (ICGx1 to ICGx5), in up to four rounds. The targets lie under the limit because routed wires are slower than the estimate. The ICGx1 of the clock gate wrapper drives the root buffer of its own branch, which is why the gates take part, and a gate's output net was the one whose routed slew rose most over its estimate. In the layout of 6fbf065 with the lower gate target, 224 drivers were sized up in the first round and none after.

``make clock-slew`` measures the final layout. For each mode it loads the final database, that mode's constraints and the extracted parasitics at one corner a session (SS, TT and FF Liberty), walks the clock network from each clock source through buffers, inverters, clock gates and any other logic, and reads the slew at every pin on it. It fails on a pin over the mode's limit, on a register, clock gate or macro clock pin that no clock reaches, on a clock net without parasitics, on a pin whose slew cannot be read, and on constraints without exactly one clock-path limit that is a plain number. Reports go to ``build/laychk/clock_slew/``. ``make clock-slew-bad`` runs it on a small tree in ``tests/cases/clock_slew/`` and expects each of these faults to be refused, and the same tree to pass under the Liberty limit.

Worst clock-path slew in ps, from ``make clock-slew`` (27,469 pins before and 27,429 after, 21,081 of them register clock pins; both modes give the same figures, since they share the tree):

==========  ======  =======  ======
Layout      SS      TT       FF
==========  ======  =======  ======
d9ffb94     160.2   109.3    82.2
b31b411     66.4    60.6     58.8
6fbf065     67.5    60.5     57.8
==========  ======  =======  ======

After the change the worst pins at every corner are inputs of buffers inside gated branches, at the end of the long upper wires of those branches. At the typical corner the register, clock gate and macro clock pins stay under 51.3 ps, and one buffer input is over 60 ps (60.6 ps). The b31b411 row is a trial layout of the RTL of d9ffb94 with the tree now in the flow; no whole sign-off run has been made on it. Sign-off reads only register clock pins and found 93.4 ps at the typical corner on the layout of d9ffb94 (253 of 21,081 over 60 ps). A repair target of 45 ps instead of 55 was worse (71.6, 66.9 and 65.5 ps), because the larger leaf buffers load the upper wires more. The 6fbf065 row is a trial layout of the flow with the gate target of 45 ps and the port nets held (below), on the RTL of d9ffb94. By kind of pin its worst figures at the typical corner are 40.5 ps at register clock pins, 41.5 ps at clock gates, 24.7 ps at macro clock pins and 60.5 ps at one buffer input. The buffer inputs over 55 ps at the slow corner are the leaf buffers of the gated branch of tracker entry 30, whose root buffer (BUFx24) drives nine leaves spread over 85 by 86 um, so wire resistance sets their slew and sizing does not help. Buffers every 40 um along the tree's wires (``-distance_between_buffers``) were tried and dropped: the tree grew from 9 to 15 levels and the latest clock arrival from 400 to 557 ps.

On the RTL of 70ead9e the gated branches grew, and the worst pins moved to the nets between the levels of those branches (``runs/closure_clock_tree_70ead9e.rst``). Such a net, driven by a BUFx4 or BUFx8, carries three to six leaf buffers over 30 to 60 um. Routed, it runs up to twice its estimated length on M5 to M7, and reads 75 to 102 ps at its far loads at the slow corner. The tree stage and the global-route stage now act on them in three ways:

* The tree builder places a buffer at least every 50 um of tree (``CTS_BUFFER_DISTANCE``).
* In the size repair after the tree, a buffer that drives only other buffers takes a target of 40 ps (``CTS_TRUNK_SLEW_TARGET``), since its routed load is about twice the estimate and a BUFx4 there read 75 to 82 ps at every load.
* On the global routes, the loads of a tree net that read over 85 ps are grouped by distance (within 30 um of each other), and each group moves to a BUFx12 placed halfway between the driver and the group's centroid. One buffer at the centroid of all such loads had left a 330 um input net on an earlier trial, where the loads lay 100 um apart.

On the trial layout of the flow that the release run uses, six groups moved, 330 drivers were sized up, and the worst pin read 76.1 ps at the slow corner, 57.8 ps at the typical and 48.9 ps at the fast one. Each step alone left pins over the limit. Useful skew at the tree stage, buffers on long clock wires after the tree, a tree aimed at 50 ps and spacing rules on every tree level were tried too, and each lost 20 to 100 ps of setup on the merge-key enables or left pins at 89 to 114 ps.

On the b31b411 trial layout the sign-off command's electrical check found ``scan_en`` meeting logic with no buffer between. The port buffer was gone after placement, where setup repair drove a chain of new buffers from the port itself, and the hold repair of the tree stage then hung 11 scan flops' SE pins on the port net. Every data port net (all but ``clk`` and ``apb_clk``) is now marked do-not-touch right after the ports are buffered, so that no repair moves a load onto it, and the mark is taken off in the final stage. On the 6fbf065 trial every one of the 2,351 data ports meets only its buffer, against 10 ports with an inverter or a scan flop on the port net in the layout of the same flow without the mark. The placed slack moved from -7.2 to -10.1 ps, and the routed layout ended at +19.4 ps setup and +5.0 ps hold by the router's extraction, against +41.0 ps and +5.1 ps without the mark and the gate target.

Repair
------

Setup is repaired with a margin of 20 ps and hold with a margin of 5 ps, after the tree and again on the global routes, where the routes of the cells that the repair adds are made again. After detailed routing the router repairs once more on extracted wires, and takes back any round that loses. A hold margin of 15 ps put 17,900 hold buffers into the tree stage (5.8% of the area), most of them on the scan paths between flops of different gated branches. With 5 ps and the LVT tree, 9,500 went in (3.1%).

The enables of the 64 merge-key clock gates start at the B2 registers of the banks, which sit about 200 ps later in the tree than the gates, and they end the latest paths of the block after the routed repair. The close stage therefore puts each of these gates on the SLVT cell of its size, which has the same footprint and pins and an enable setup about 8 ps shorter at the slow corner, and repairs once more on extracted wires. The other clock gates stay LVT, because a faster gate in front of a B2 group clocks it earlier and moved the worst paths into those registers. On the layout of the retry-entry mark the router read -27.2 ps before the stage and -19.4 ps after it, and the sign-off slack check -9.6 ps (16 endpoints, all merge-key gate enables) and +0.6 ps.

The router's aim at the sign-off reading is left off in this pass. With it, the tree stage began 535 ps short with 28,000 failing endpoints, its setup repair ended 371 ps short, and 24,000 endpoints then missed hold. Without it the same stage ended 129 ps short on one scan enable path, which the constraints now bound to half a shift period, since the enable is static in functional operation. The sign-off run shows how far apart the two readings are.

Routing
-------

Signals route on M2 to M7. Every third M7 track is blocked over the whole die for the top level, and the router keeps off the blockages. Global routing reserves 30% of every layer's tracks for the detailed router. Filler cells of all three thresholds fill the rows before detailed routing. Detailed routing has a time limit of 80 minutes, after which the layout is saved with its violations rather than left running.

The middle of the die, where the tracker's lookup logic sits (x from 100 to 140 um, y from 40 to 120 um), leaves the global route with overflow on every layout so far: about 6,000 over the adjusted capacity on the RTL of d9ffb94 and 9,900 on that of 0f289e0, whose detailed route then ended with 26 markers there. The route stage therefore counts the markers after its own clean-up and routes those spots again, in up to four rounds: every net that a marker names and every signal net with wire within 0.5 um per round of it loses its wires and is routed again with a new seed. On the layout of 0f289e0 the first round routed 487 nets again and left none. The overflow itself has not been removed, and it is the first place to look if a later RTL change leaves markers that these rounds do not clear.

Supply grid
-----------

The first routed layout showed 7,315 shorts and 11,962 cut faults on M8 and V8. The M8 straps were built as a grid of their own over the rails' grid, and M8 runs along the rails, so a strap of one net lay over the via stacks of the other net's rails. The M8 straps were dropped and the M9 stripes widened from 0.096 um to 1.6 um, at the same 5.376 um pitch and centred between two reserved M7 tracks as before. M8 now carries only the pads of the via stacks. The stacks stay one cut wide, so that their M7 pads fit between the reserved tracks.

The first sign-off run then found a static drop of 4.27% on VDD and 4.37% on VSS against the limit of 3%. Every point over 1% lay at the merge macros: the standard cells dropped at most 0.55%, and the worst merge macro 4.27%. A merge macro is 8.36 um wide, and a stripe of each net came only every 10.752 um, so a macro was crossed by one stripe of a net at most and fed through the one-cut stacks on its M4 pins under that stripe. Halving the pitch to 2.688 um, with stripes 0.8 um wide, crosses every macro with one or two stripes of each net and doubles the rails' stacks. Stripes 1.0 um wide at that pitch stood too close for the long-wire spacing of M9 (0.5 um), and the grid builder then left 828 pieces of the rails without stacks. With 0.8 um the sign-off drop check gave 2.18%, and the routed layout met timing as before (+23.7 ps setup, +5.1 ps hold by the router's extraction, on the RTL of the first sign-off run).

GDS and views
-------------

``scripts/def2gds.py`` streams the final DEF with KLayout and merges the kit's cell layouts for the three thresholds. The SRAM macros have no layout in the kit, so their cells stay empty, as in the kit's own example blocks. ``make views`` writes the hand-off views (netlist, abstract, timing models at three corners, SPEF, the SDC of each mode and the pin list) to ``build/views`` with a manifest, and ``make views-check`` reads each back. Both are described in *Integration notes*, section Views.
