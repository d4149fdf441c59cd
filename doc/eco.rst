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
``eco-eq``         the equivalence check of the ECO netlist against the patched RTL, by the copy's rule for a placed database
=================  ======================================================================================

``eco/cones.py`` simulates the routed netlist and the patched netlist on the same random values of every register, macro output and input port, 12,288 patterns in 96 groups, where each register bus draws its own bias in each group. An endpoint (register or clock gate input, macro input, output port) whose value differs has changed. For a register behind a clock gate only the cycles in which the gate is open count. A change found in one copy of a register (the same name but for the indices ahead of the last) takes its other copies along, because random values reach a rare condition in some copies and miss it in others. The new cones are copied from the patched netlist. The copy stops at registers, ports and macro pins, and at any routed net that carries the same value (at least 64 ones and 64 zeros), and routed cells left without a load are removed. The comparison is a search by simulation, not a proof, so the equivalence check of the result is what shows it complete.

``flow/eco.tcl`` reads the frozen database, applies the edits, starts each new cell at the mean place of its placed neighbours, removes the fillers within 2 um of it, and places the new cells with every start cell locked. Only nets whose pins changed lose their wires, and the router routes them again in its incremental mode. The stage writes its database, DEF, netlist, SPEF, timing reports at both corners and ``changes.txt`` (cells added, removed, moved, resized, nets rerouted) to ``build/eco/stage``.

Sign-off configuration
----------------------

``signoff/sector_agent_eco.toml`` includes the same limits, takes the patched copy's design file and netlist, the ECO's DEF and GDS, and holds ports, pins, pin order, outline and the clock tree to the frozen final DEF. Its own goals are ``bench_snoop_full_cycles`` at most 10 and ``bench_full_sector_reads`` at 0. The bench prints both from the latency run, whose full-entry cases are listed in *Sector agent test plan*, section ECO build.

Figures
-------

These come from the run recorded in ``runs/eco_merge_full_mask.rst`` (frozen database of 40f0325).

=====================================  =========
Figure                                 Value
=====================================  =========
endpoints changed                      77 of 24,055
cells added by the cone copy           452
cells removed                          130
``snoop_full_cycles``                  10
``full_sector_reads``                  0
=====================================  =========

The stage added the 452 cells, removed the 130, moved and resized no start cell and rerouted 1,295 nets, but the route ended with 48 router markers and shorts on new nets, and extraction refused it. Timing after the ECO, the equivalence check and the sign-off groups were therefore not run (see the run record).
