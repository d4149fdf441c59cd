Window table area and lookup timing
===================================

The placed slow-corner timing at 5a27fab had its worst path (-109 ps) from ``u_host_rx.req_addr_q[38]`` through the
core's B0 pick multiplexer into both window lookups and on to ``store_window_writable``. The window table was also
the largest unit for its function, at about 14,400 cells with 1,886 flip-flops.

We measured the unit alone with ``scripts/window_timing.sh``, which maps it with Yosys and ABC (``abc -D 1100``) on
the ASAP7 RVT slow-corner Liberty and times the lookup path with OpenSTA at 1176 ps. The lookup addresses arrive at
time zero, the clock is ideal and there are no wire loads, so the figures compare RTL structures and do not predict
placed timing. The before column is ``rtl/window_table.sv`` of c487767, the after column that of a612fe0.

Cause
-----

- Every enabled register had a hold multiplexer, and both window copies had a reset gate on each bit.
- The affected set compared all sixteen shadow windows with their active copies in parallel, 16 comparators of 50 bits.
- Validation read two shadow windows per cycle through two 16-way multiplexers of 50 bits, beside a third for the
  active copy.
- Each lookup found the lowest matching index through a priority chain and then picked the writable flag through a
  multiplexer on that index.

Fix
---

- Each shadow base and limit, the active copy, the held window of the check, the captured request fields, the
  answer data, the affected sets and each error counter are clocked through ``clock_gate``. The shared write data
  carries the reset, and only the active valid bits take it directly.
- Validation checks each unordered pair once against a held copy of the outer window, through the register read
  multiplexer, in 152 cycles. The affected set is taken in the same pass, because neither copy can change between a
  passing check and the commit that it allows.
- The active copy only ever takes a validated shadow, so at most one window matches. The index, the hit and the
  writable flag are ORs of the match bits, decoded in parallel, and each compare is a balanced tree.

Results
-------

==============================  ============  ===========
Figure                          c487767       a612fe0
==============================  ============  ===========
cells                           14,383        8,736
flip-flops                      1,886         1,942
clock gates                     0             46
cells, both lookups on one net  12,424        7,005
lookup arrival                  898.4 ps      696.4 ps
lookup setup                    9.3 ps        9.7 ps
cells on the lookup path        17            16
share of the 1176 ps cycle      77%           60%
==============================  ============  ===========

The worst lookup path of both ends at ``store_window_writable``. After the change it reads:

.. code-block:: text

    41  125.2  125.2 ^ _07283_/Y (INVx1_ASAP7_75t_R)
     3   38.9  516.2 v _10645_/Y (AOI211xp5_ASAP7_75t_R)
     1   59.5  676.6 ^ _13342_/Y (AND5x1_ASAP7_75t_R)
     1   19.8  696.4 v _13343_/Y (AOI31xp33_ASAP7_75t_R)

The input inverter drives 41 loads without buffering, and the last three cells are an OR of sixteen match bits that
ABC builds for area, since the path is well inside its 1100 ps target. Small RTL variants of the same structure
measured between 625 and 780 ps, so a figure here is good to about 50 ps.

The top connects both lookups to one address. A flat synthesis of the top then shares their comparators, which the
row with both lookups on one net shows.

With the team's synthesis
-------------------------

We also synthesized the unit alone with the team's synthesis (slow-corner RVT cells with DFFHQx4 barred, registers
kept in their RTL polarity), with a 1176 ps clock and an input delay on both lookup addresses that leaves
the window table the rest of the cycle. Its estimate includes wires, the clock tree and port buffers. Synthesis
trades spare time for area, so every build met the clock by a few picoseconds, and the cell count shows what each
structure costs at that budget.

=====================  ======================  ======================
Lookup input delay     c487767                 a612fe0
=====================  ======================  ======================
470 ps (706 ps left)   11,466 cells, met       9,390 cells, met
600 ps (576 ps left)   11,515 cells, met       9,229 cells, met
700 ps (476 ps left)   11,569 cells, met       9,099 cells, met
=====================  ======================  ======================

Before the change the latest path of every build ran from a lookup address to a writable flag. After it, at 470 and
600 ps the latest path is inside the validation check, and synthesis estimated that a build for speed would leave
about 370 ps to spare at 470 ps. The netlist of a612fe0 synthesized without constraints was proved equivalent to the
RTL. These builds and the proof ran in the build folder and are not part of ``make``. The flow bars more cells than
these builds did, so its counts for the unit will differ.

What was checked
----------------

- The handshake proof passed at 32 steps with the clock gates modelled, and it still fails on its two bad inputs.
- A private unit bench of the APB slave and the window table passed in Verilator and in the simulator. A
  differential bench runs the old and new window tables side by side over about 20,000 random accesses per seed,
  with hundreds of passing checks and commits each, and found no difference in six seeds in Verilator and one in
  the simulator. It found every one of three planted faults. Neither bench is committed.
- Six runs of the slice's bench (``workload``, ``latency``, ``reset``, ``review``, ``window`` and ``errors``) passed
  in Verilator, and ``window`` passed in the simulator apart from the assertions of other units that are already
  listed as open.
- Sign-off's ``design`` group passed and its ``bench`` group failed only on the open C6 case of ``test=cases``.

Sign-off's ``coverage`` check gave no figure, because it stops on the same failing ``test=cases`` run. The full design
was not synthesized again, so the slice's cell count, equivalence, clock-domain crossings and placed timing after
this change are not measured here.
