Merge-logic ECO
===============

The ECO changes one thing in the merge logic. A snoop that hits a merge entry with a full byte mask takes that sector from the buffer and does not read it from the L2. Partial masks still read the sector, and the buffered bytes are laid over it as before. What is seen at the ports is specified in *Sector agent interface*, section ECO build: full merge entries.

Change
------

The snoop data slots already read the hit entries' masks and bytes before they queue their L2 reads, so the change needs no new register.

* ``snoop_unit``: each slot's byte marks (``bytes_merged``) tell which sectors are wholly buffered. When the last buffered sector of a snoop arrives and both sectors are full, the slot goes straight to sending (or to its invalidates after a SnpInv). Otherwise it asks the L2 access queue for the sectors it still needs (``read_sectors``) and waits for those returns alone.
* ``l2_port``: a read request of one sector pushes one descriptor instead of two.
* ``sector_agent``: one wire between the two.

We kept the slot choice of the access queue unchanged. A first version skipped a slot whose sectors were both full in that choice, which changed the address of every queue entry and grew the ECO to 760 endpoints and 6,247 new cells.

The access queue is written so that the ECO stays off its late paths. The read grant and the pop arrive late in the cycle on the frozen layout, and the queue's tail and count are sums behind them. The queue therefore forms the sums of a one-descriptor read ahead and only chooses them at the end, beside the frozen sums, and the entry behind a one-descriptor read still loads the unused second descriptor, so that the entry clock enables stay as they were. That entry lies past the tail and is never read. The pop is the latest of these signals, so it makes the last choice of the next count, between sums formed without it. Written as one sum with a read count of one or two, the copied cones put the grant through a five-bit adder and the ECO missed setup by 1,101 ps after routing. With the one-descriptor choice made after the pop, synthesis of the patched RTL of 70ead9e folded both into one adder behind the pop, and the ECO on the trial layout missed setup by 133.1 ps at ``u_l2.count[3]``.

Since 70ead9e a store to an evicted half waits in the retry list while a data slot has L2 reads of its half still to queue (states merge, reads and clear, compared on address bits [21:6]). The ECO needs no change there. A slot with both sectors full goes from its merge reads straight to sending, or to its invalidates after a SnpInv, so it holds such a store only while it reads the buffer or queues the invalidates, and no later drain can pass a read that it does not make. A slot that reads one sector holds the store until that one descriptor is queued, as before. A merge entry also locks its way against the victim choice, so a snoop that finds a full entry does not meet an eviction of its own half, and the hold sees such a slot only where address bits [21:6] of another line in the set are the same.

Build
-----

The frozen RTL, bench and layout scripts are not touched, so ``make gds`` still rebuilds the frozen database. The ECO runs on top of it:

====================  ======================================================================================
Target                Work
====================  ======================================================================================
``eco-copy``          copies the checkout's tracked files to ``build/eco/src`` and applies ``eco/rtl.patch`` and ``eco/bench.patch``
``eco-patch``         writes both patches again from an edited copy, so that they can be made again on a newer base
``eco-synth``         synthesis of the patched copy, by the project's own rule inside the copy
``eco-bench``         the bench of the patched copy, by the project's own rule
``eco-stage``         finds the changed cones (``eco/cones.py``) and runs ``flow/eco.tcl`` on the frozen routed database
``eco-gds``           streams the ECO's DEF as for the frozen GDS
``eco-timing``        times both modes at both corners on the frozen and on the ECO database (``flow/eco_timing.tcl``)
``eco-check``         compares the ECO netlist with the patched netlist as the cone search does, and fails unless every endpoint is proved equal
``eco-check-bad``     the same on a copy of the ECO netlist with one added AND gate made an OR gate, which must fail
``eco-eq``            the equivalence check of the ECO netlist against the patched RTL, by the copy's rule for a placed database
``eco-views``         the hand-off views of the ECO stage and their read-back checks, in ``build/views_eco``
``eco-final-checks``  the final layout checks (SLVT share, utilization and outline, reserved M7 tracks, pin order) on the ECO's DEF, in ``build/eco/laychk``
``eco-clock-slew``    the clock slew of every tree pin in both modes at the three corners, on the ECO's database and parasitics
``eco-scan-shift``    the scan shift of every chain on the ECO netlist, by the copy's rule
``eco-four-state``    the four-state reset runs on the patched RTL and on the ECO netlist, by the copy's rule
``eco-regress``       the random regression (464 runs) on the patched RTL and bench, by the copy's rule
``eco-signoff``       ``eco-bench``, ``eco`` (frozen GDS, ``eco-synth``, ``eco-gds``, ``eco-check``), ``eco-timing``, ``eco-eq``, ``eco-views``, the five checks above and the sign-off command on ``signoff/sector_agent_eco.toml``, and fails if any of them fails
====================  ======================================================================================

``eco-signoff`` runs the bench first, because each copy of the checkout starts afresh and would remove the patched netlist that the later steps read. The sign-off run writes to ``build/signoff/sector_agent_eco`` and takes ``ECO_SIGNOFF_ARGS`` (``--only`` while working).

``eco/cones.py`` simulates the routed netlist and the patched netlist on the same random values of every register, macro output and input port, 12,288 patterns in 96 groups, where each register bus draws its own bias in each group, and ten more groups in which every bus is sparse, or every bus dense, at once. An endpoint (register or clock gate input, macro input, output port) whose value differs has changed. For a register behind a clock gate only the cycles in which the gate is open count.

Simulation only finds the candidates. Every other endpoint is then proved equal (``eco/prove.py``): both cones are written as one miter over the register states, paired by name, the macro outputs and the input ports, with ``scan_en`` held low as in the sign-off equivalence check, and ABC's SAT sweeping must reduce the endpoint's output to a constant 0. An endpoint that is not proved, whether it differs or the sweep gives up on it, has changed as well.

The new cones are copied from the patched netlist. The copy stops at registers, ports and macro pins, and at any routed net that carries the same value on every pattern (at least 64 ones and 64 zeros) and is proved equal to the patched net in the same way. A pair that is not proved is refused and the copy is made again without it, until every reused net is proved. Routed cells left without a load are removed. A routed register that the patched synthesis names with another suffix (an inferred enable, for one) takes the patched name, because the equivalence checks pair registers by their full names.

Stage
-----

``flow/eco.tcl`` reads the frozen database and changes it in this order:

1. Every filler is recorded and removed. The fillers stand exactly on the free sites, so their area gives the room beside each merge macro that the log reports.
2. The edits are applied. A new cell that drives the data pin of a start register is placed at that register, because it is the last gate of its cone and its late input often comes from frozen logic beside the register. Every other new cell starts at the mean place of the placed pins it connects to, and then, for ten passes, at the mean place of the other pins on its nets of up to 16 pins, new cells included, so that a chain of new cells spreads along the way from its sources to its loads.
3. A copied cone often reads a frozen net far from that net's driver. Where a new load lies more than 10 um from the start cell that drives the net, and the net's setup slack in the frozen layout is under 60 ps, a new buffer (``BUFx2_ASAP7_75t_SL``) beside the driver takes all the new loads, so that the frozen paths through the driver see one small pin more instead of a long wire. The slacks come from ``build/eco/stage/frozen_slack.txt``, which ``flow/eco_slack.tcl`` writes from the frozen database and its SPEF. The limit of 60 ps keeps the buffers off nets with slack to spare, where the buffer's own delay would fall on the new cone's path: on the layout of 98c5215, 126 nets get a buffer. With the limits at 5 um and 100 ps (246 buffers) the queue count ``u_l2.count`` of the new cone read -64.4 ps.
4. Detailed placement moves only the new cells, with every start cell locked, and the statuses go back afterwards.
5. Slew, load, setup and hold are repaired on placement estimates. Every start cell and every net whose pins did not change is held, so only new cells are resized or moved and only buffers are added.
6. Each start filler that no new cell overlaps comes back under its own name.
7. Only the nets whose pins changed lose their wires, and the router routes them again in its incremental mode. Every other net keeps its wires through that route (``flow/hold.tcl``): its wire is detached and its shapes stand as special wiring, which the detailed router takes as fixed, and after the route each net gets its own wire back. A net with a shape on M1 to M3 within 1 um of a cell whose pins are on a rerouted net stays free, so that the router can reach those pins; holding every net left 188 pins without an access point.
8. The router repairs setup once more on extracted wires, changing only the threshold of new and start cells. The footprint stays, so no cell moves, and every unchanged net is held. The copied cones pass through start cells that the frozen design sized for its own paths, and their routed wires run longer than the placement estimate.
9. Any marker left is routed again from scratch, with every signal net that has wire within a square around it, growing by 0.25 um a round, for up to six rounds. The stage stops if a marker or an antenna violation is left.
10. New fillers close the gaps, the renamed registers take their new names, and the stage extracts the layout. A new name keeps the escaped brackets of the name it replaces (``u_l2.count\[0\]$_SDFFE_PP0P_``), as the netlist reader stores them. With bare brackets the extracted SPEF names pins that timing cannot find, and the 17 nets on the five renamed registers had no parasitics in the sign-off check.
11. A register that launches a path under -15 ps at the slow corner by the router's reading takes the SLVT cell of its footprint (``SDFHx1_ASAP7_75t_R`` becomes ``SDFHx1_ASAP7_75t_SL``), in rounds until no late path starts at an RVT or LVT register, unless a path from it then has under 5 ps of hold slack at the fast corner. The late paths into the merge-key gate enables run through SLVT cells alone but for their RVT launch registers, and the ECO's new wires beside them cost them about 4 ps. No wire changes. On the layout of 98c5215 15 registers changed, 14 of them bank 0's B2 words, and none was kept back for hold. On the layout of 3cb4e5a no register changes, since the late path starts at a register that is already SLVT.
12. A path that is still under 0 ps at the slow corner (``ECO_PATH_SLACK``) has each of its RVT and LVT cells, its capture register among them, put on the SLVT cell of the same footprint, unless the worst hold slack at the fast corner then falls under 5 ps, when the swap is taken back. Each cell is tried once, in rounds over the late paths until none changes. On the layout of 3cb4e5a the new cone into the L2 queue count runs through two RVT inverters, an LVT AND4 and an LVT XNOR2 of the frozen design and ends at RVT registers, and the routed repair had left them, since each swap gains a few picoseconds. 14 cells change and 2 capture registers of the queue entries are kept back for hold, and the router's reading goes from -19.8 ps to -0.5 ps. No wire changes. The stage then times both corners and writes its database, DEF, netlist, SPEF, reports and ``changes.txt`` to ``build/eco/stage``.

``changes.txt`` counts the cells added (by the cone copy and by the repair), removed, moved and resized, the fillers removed and added, the nets whose pins changed, the nets rerouted, and the nets whose wiring differs from the start although their pins did not change (those the router moved aside).

Sign-off configuration
----------------------

``signoff/sector_agent_eco.toml`` includes the same limits, takes the patched copy's design file and netlist, the ECO's DEF and GDS, and holds ports, pins, pin order, outline, the clock tree and the placement of every macro and cell to the frozen final DEF. Its own goals are ``bench_snoop_full_cycles`` at most 10 and ``bench_full_sector_reads`` at 0. The bench prints both from the latency run, whose full-entry cases are listed in *Sector agent test plan*, section ECO build. The frozen table excepts only the cells that the stage removes (133 on the layout of c098b7c), a list that ``eco/frozen_except.py`` writes from the stage's edits and that must be written again whenever the frozen layout changes. Since e0e1df9 the patched netlist keeps the frozen names of every register, so the stage renames none.

Figures
-------

These come from ``make eco-gds ECO_THREADS=4`` of f4653b8 in an empty build folder, after ``make gds THREADS=8`` had laid out the frozen design of the RTL of 3cb4e5a (``runs/accept_rate_3cb4e5a.rst``).

=====================================  ==================================
Figure                                 Value
=====================================  ==================================
endpoints changed                      61 of 24,676
endpoints found only by the proof      2 (59 differ on the patterns)
routed nets reused, each proved        361 (6 refused, in 4 rounds)
cells added by the cone copy           443
tap buffers                            6
cells added by the repair              129
new cells resized by the repair        211
cells removed                          131
start cells moved                      0
start registers put on SLVT            0
cells of late paths put on SLVT        14 (2 kept back for hold)
start fillers removed                  2,106
fillers added in the gaps              788
nets whose pins changed                1,352
unchanged nets held through the route  109,859 (34,425 left free)
nets moved aside by the router         1,077
router markers after the first route   0
stage time                             169 s, after 3 minutes of cone search and proof
=====================================  ==================================

Timing after extraction, as the final stage reads it (``make eco-timing``), beside the frozen database:

======  ======  =====  ===========  ===========
Mode    Corner  Check  Frozen       ECO
======  ======  =====  ===========  ===========
func    slow    setup  +21.7 ps     -0.5 ps
func    fast    hold   +5.0 ps      +5.0 ps
func    slow    hold   +20.1 ps     +18.8 ps
func    fast    setup  +251.6 ps    +250.8 ps
shift   slow    setup  +4,784.6 ps  +4,784.6 ps
shift   fast    hold   +5.0 ps      +5.0 ps
======  ======  =====  ===========  ===========

The router's worst ECO path runs from ``u_host_rx.data_read_pointer[0]`` through the new cone to the L2 queue entries, at -0.5 ps after the late-path step (Stage, step 12). The sign-off slack check alone (``signoff run signoff/sector_agent_eco.toml --only slack``) reads setup +21.2 ps at SS and hold +2.6 ps at FF on the ECO. Before that step the ECO's whole run read -5.0 ps at SS on three endpoints of the same cone, from that register to ``u_l2.count[4]``, where the router read -19.8 ps.

``make eco-check`` proves the whole ECO netlist against the patched netlist with up to 5,000,000 conflicts per endpoint, because on an earlier layout one bit of the merge buffer's waiting count stayed undecided at 100,000 after the repair. It proves all 24,676 endpoints, and ``make eco-eq`` proves the ECO netlist equal to the patched RTL (exit 0).

The proof of ``eco/prove.py``, run on the ECO netlist of 6fbf065 against its patched netlist, leaves unproved exactly the 29 registers that the sign-off check had found different there, where the simulation had found none.

Dry runs on trial layouts of 70ead9e
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO was built on two trial layouts of the RTL of 70ead9e to see it before the release layout exists. These figures belong to those dry runs and not to the release, and the run record gives the layouts and the runs. The first trial missed setup by 41.8 ps itself and showed the count miss that e0e1df9 mends. The table gives the ECO of e0e1df9 on trial 9 of 941d83a.

=====================================  ==================================
Figure                                 Value
=====================================  ==================================
endpoints changed                      66 of 24,407
endpoints found only by the proof      7 (59 differ on the patterns)
routed nets reused, each proved        274 (14 refused, in 4 rounds)
cells added by the cone copy           484
cells added by the repair              176
cells removed                          131
registers renamed                      0
start cells moved or resized           0
nets rerouted                          1,345
router markers after the first route   0
setup, func, slow corner               -3.4 ps (trial -2.5 ps)
TNS, func, slow corner                 -9.0 ps (trial -4.2 ps)
hold, func, fast corner                +5.1 ps (trial +5.1 ps)
worst path through new cells           -0.1 ps, into ``u_l2.g_entry[4].word[6]``
=====================================  ==================================

``make eco-check`` proves all 24,407 endpoints equal to the patched netlist, and ``make eco-eq`` proves the ECO netlist equal to the patched RTL (exit 0), on both trials.
