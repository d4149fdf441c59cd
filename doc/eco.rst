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

The access queue is written so that the ECO stays off its late paths. The read grant and the pop arrive late in the cycle on the frozen layout, and the queue's tail and count are sums behind them. The queue therefore forms the sums of a one-descriptor read ahead and only chooses them at the end, beside the frozen sums, and the entry behind a one-descriptor read still loads the unused second descriptor, so that the entry clock enables stay as they were. That entry lies past the tail and is never read. Written as one sum with a read count of one or two, the copied cones put the grant through a five-bit adder and the ECO missed setup by 1,101 ps after routing.

Build
-----

The frozen RTL, bench and layout scripts are not touched, so ``make gds`` still rebuilds the frozen database. The ECO runs on top of it:

=================  ======================================================================================
Target             Work
=================  ======================================================================================
``eco-copy``       copies the checkout's tracked files to ``build/eco/src`` and applies ``eco/rtl.patch`` and ``eco/bench.patch``
``eco-patch``      writes both patches again from an edited copy, so that they can be made again on a newer base
``eco-synth``      synthesis of the patched copy, by the project's own rule inside the copy
``eco-bench``      the bench of the patched copy, by the project's own rule
``eco-stage``      finds the changed cones (``eco/cones.py``) and runs ``flow/eco.tcl`` on the frozen routed database
``eco-gds``        streams the ECO's DEF as for the frozen GDS
``eco-timing``     times both modes at both corners on the frozen and on the ECO database (``flow/eco_timing.tcl``)
``eco-check``      simulates the ECO netlist against the patched netlist as the cone search does, and fails on any endpoint that differs
``eco-eq``         the equivalence check of the ECO netlist against the patched RTL, by the copy's rule for a placed database
=================  ======================================================================================

``eco/cones.py`` simulates the routed netlist and the patched netlist on the same random values of every register, macro output and input port, 12,288 patterns in 96 groups, where each register bus draws its own bias in each group. An endpoint (register or clock gate input, macro input, output port) whose value differs has changed. For a register behind a clock gate only the cycles in which the gate is open count. A change found in one copy of a register (the same name but for the indices ahead of the last) takes its other copies along, because random values reach a rare condition in some copies and miss it in others. The new cones are copied from the patched netlist. Ten more groups draw every bus sparse, or every bus dense, at once, because the bus groups alone had passed a routed net for a patched one that differs near the all-zero state. The copy stops at registers, ports and macro pins, and at any routed net that carries the same value (at least 64 ones and 64 zeros), and routed cells left without a load are removed. A routed register that the patched synthesis names with another suffix (an inferred enable, for one) takes the patched name, because the equivalence checks pair registers by their full names. The comparison is a search by simulation, not a proof, so the equivalence check of the result is what shows it complete.

Stage
-----

``flow/eco.tcl`` reads the frozen database and changes it in this order:

1. Every filler is recorded and removed. The fillers stand exactly on the free sites, so their area gives the room beside each merge macro that the log reports.
2. The edits are applied. A new cell starts at the mean place of the placed pins it connects to, and then, for ten passes, at the mean place of the other pins on its nets of up to 16 pins, new cells included, so that a chain of new cells spreads along the way from its sources to its loads.
3. Detailed placement moves only the new cells, with every start cell locked, and the statuses go back afterwards.
4. Slew, load, setup and hold are repaired on placement estimates. Every start cell and every net whose pins did not change is held, so only new cells are resized or moved and only buffers are added.
5. Each start filler that no new cell overlaps comes back under its own name.
6. Only the nets whose pins changed lose their wires, and the router routes them again in its incremental mode.
7. Any marker left is routed again from scratch, with every signal net that has wire within a square around it, growing by 0.25 um a round, for up to six rounds. The stage stops if a marker or an antenna violation is left.
8. New fillers close the gaps, the renamed registers take their new names, and the stage extracts, times both corners and writes its database, DEF, netlist, SPEF, reports and ``changes.txt`` to ``build/eco/stage``.

``changes.txt`` counts the cells added (by the cone copy and by the repair), removed, moved and resized, the fillers removed and added, the nets whose pins changed, the nets rerouted, and the nets whose wiring differs from the start although their pins did not change (those the router moved aside).

Sign-off configuration
----------------------

``signoff/sector_agent_eco.toml`` includes the same limits, takes the patched copy's design file and netlist, the ECO's DEF and GDS, and holds ports, pins, pin order, outline and the clock tree to the frozen final DEF. Its own goals are ``bench_snoop_full_cycles`` at most 10 and ``bench_full_sector_reads`` at 0. The bench prints both from the latency run, whose full-entry cases are listed in *Sector agent test plan*, section ECO build.

Figures
-------

These come from the run recorded in ``runs/eco_merge_full_mask.rst``, on the frozen database of 6fbf065, with the patches of f924170 and the stage and cone search of 0ee227a.

=====================================  ==================================
Figure                                 Value
=====================================  ==================================
endpoints changed                      61 of 24,055
cells added by the cone copy           302
cells added by the repair              48
new cells resized by the repair        165
cells removed                          110
registers renamed                      5
start cells moved or resized           0
start fillers removed                  1,316 of 627,954
fillers added in the gaps              574
nets whose pins changed                945
nets moved aside by the router         443
router markers after the first route   0
stage time                             77 s, after about 50 s of cone search
``snoop_full_cycles``                  10
``full_sector_reads``                  0
=====================================  ==================================

Timing after extraction, as the final stage reads it, beside the frozen database:

======  ======  =====  ===========  ===========
Mode    Corner  Check  Frozen       ECO
======  ======  =====  ===========  ===========
func    slow    setup  +41.0 ps     +13.5 ps
func    fast    hold   +5.1 ps      +5.1 ps
func    slow    hold   +6.0 ps      +6.6 ps
func    fast    setup  +252.9 ps    +251.8 ps
shift   slow    setup  +4,779.9 ps  +4,779.9 ps
shift   fast    hold   +5.1 ps      +5.1 ps
======  ======  =====  ===========  ===========

The worst ECO paths end at the access queue's count and tail, where the frozen logic arrives late and the chosen sums follow it.

The ECO netlist is not yet equivalent to the patched netlist register by register. The sign-off equivalence check finds the next states of 29 registers different (the queue's tail and count, the snoop slots' states and returns), and a paired comparison names reused frozen nets as suspects. The cone search reuses a routed net that agrees with a patched one on every simulated pattern, and some such nets differ on states that the patterns do not reach. ``make eco-check``, which uses the same simulation, finds nothing, so it cannot stand in for the proof. ``make eco-eq`` (the ECO netlist against the patched RTL, over reachable states) ended without an answer after 1,013 s, where the same rule proved the frozen final netlist equal to the frozen RTL in about three minutes. The patched synthesis is proved equal to the patched RTL (``make -C build/eco/src eq-synth``, 43 s). Until the reused nets are proved, the ECO layout is not fit to sign off. The sign-off groups run on the ECO are listed in the run record.
