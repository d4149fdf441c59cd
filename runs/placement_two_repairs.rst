Placed timing with a second setup repair
========================================

These runs placed the full netlist at the slow corner (SS, 0.63 V, 100 C) with the committed func constraints, so
the figures include the scan flops, the clock gates, 5% derates and 35 ps of setup uncertainty. Clocks are ideal.
Each run is a private clone of the named commit, from synthesis on, and only the setup repair lines of the placement
script differ between runs of one commit. The trial netlist's target is a placed WNS of -59 ps or better.

Outline
-------

The floorplan sizes the core from the scan-swapped netlist at 52% starting utilization.

=======  =======  ==============  ===============  ==================  ==================
Commit   Cells    Cell area       Macro area       Core (um)           Die (um)
=======  =======  ==============  ===============  ==================  ==================
54ee5a8  n/a      15,442.0 um2    7,171.4 um2      297.00 x 146.34     301.32 x 150.66
4e71851  91,937   15,355.0 um2    7,171.4 um2      296.46 x 146.07     300.78 x 150.39
3419b6f  92,629   15,417.0 um2    7,171.4 um2      297.00 x 146.34     301.32 x 150.66
b2327cc  92,553   15,442.5 um2    7,171.4 um2      297.00 x 146.34     301.32 x 150.66
5c4c882  93,331   15,492.7 um2    7,171.4 um2      297.54 x 146.61     301.86 x 150.93
=======  =======  ==============  ===============  ==================  ==================

Cell counts are synthesis's, before the scan swap. Once placed and repaired, utilization was 55.8 to 56.2%.

Repair settings
---------------

With one setup repair aimed at zero slack, the repair stopped about 80 ps short, on paths of 33 to 36 cells. Aiming
it past the target took the worst slack only to -64 ps at 4e71851, but it cut TNS by more than half. A second repair
after legalization, aimed 40 ps past the target, reached -33.5 ps. At 3419b6f both settings met the target, and the
gap between them (-21.2 against -25.9 ps) is within the spread we expect from one run to the next.

====================  =======  ========  ===========  =========  ==========  ==============  ============
Run                   Commit   WNS (ps)  TNS (ps)     Hold (ps)  Area (um2)  Over capacity   Place stage
====================  =======  ========  ===========  =========  ==========  ==============  ============
old flow              54ee5a8  -74.4     -1,940.5     9.7        24,254      7,203 edges     84 s
margin 0 (old flow)   4e71851  -79.7     -13,082.1    5.9        24,097      5,356 edges     61 s
margin 40             4e71851  -64.3     -8,188.6     5.9        24,171      5,594 edges     n/a
margin 80             4e71851  -63.9     -5,486.8     5.9        24,356      5,331 edges     64 s
margin 80, area price 4e71851  -63.5     -3,943.2     5.9        24,352      5,559 edges     n/a
two repairs           4e71851  -33.5     -1,966.0     5.9        24,198      5,262 edges     84 s
margin 0 (old flow)   3419b6f  -78.9     -10,356.3    6.2        24,208      6,298 edges     63 s
margin 80             3419b6f  -21.2     -296.9       6.2        24,409      6,209 edges     85 s
two repairs           3419b6f  -25.9     -403.1       6.2        24,269      6,050 edges     92 s
two repairs           b2327cc  -15.9     -140.9       6.9        24,298      4,940 edges     86 s
two repairs (CI)      5c4c882  -51.6     -3,639.4     20.5       24,312      4,516 edges     n/a
====================  =======  ========  ===========  =========  ==========  ==============  ============

"Area price" raised a setting of the team's router that trades area for slack. It is not an OpenROAD setting, so it
was not kept. "Over capacity" counts the gcell edges above their adjusted capacity at global routing, all with free
tracks left. The flow now runs the two repairs (commit d251dbe), and the b2327cc run is of the committed flow. The static drop
estimate was 1.90% on VDD and 2.12% on VSS at 3419b6f, and 2.52% and 2.24% at b2327cc.

Worst paths
-----------

``make place-paths`` lists the 20 worst paths of each group and the worst path into each group of endpoints. With
the committed flow at 3419b6f, only two groups miss:

============================================  =========  ======  ==========================================
Endpoint group                                WNS (ps)   Ends    Worst start
============================================  =========  ======  ==========================================
``g_bank[*].u_bank.g_way[*].u_way.u_ram``     -25.9      35      ``u_host_rx.req_addr_q[32]``
address pins
``g_bank[*].u_bank.r2_tracker[*]``            -7.9       2       ``phase``
============================================  =========  ======  ==========================================

The tag address path is 35 cells from the host request register to a tag way's address pin. Of its 1,117 ps
arrival, about 1,014 ps is in cells and about 103 ps in wire. The macro's setup takes 50 ps of the period. The path
runs through two OR4 levels, a select that drives 26 loads and an XOR compare before the address reaches the ways.
On a path of the same start to way 5 of bank 1, the last four inverters carry the address across the die and
cost about 140 ps, with wire.

.. code-block:: text

   Startpoint: u_host_rx.req_addr_q[32]$_DFF_P_
   Endpoint: g_bank[1].u_bank.g_way[7].u_way.u_ram
                            -50.0 1091.0   library setup time
                            -25.9   slack (VIOLATED)

At b2327cc, the latest commit placed, the committed flow reached -15.9 ps. The same tag address group led
(-15.9 ps, 11 ends), now from ``u_tracker.live[31]`` over 30 cells with about 78 ps of wire, followed by
``u_tracker.early_snoops`` (-10.4 ps, 9 ends, 32 cells from a snoop queue read pointer) and
``u_tracker.free_index`` (-3.5 ps, 5 ends).

The CI run of commit 3704be0 placed the RTL of 5c4c882 at -51.6 ps, which meets the target by only 7 ps. The
tracker led again: ``u_tracker.early_snoops`` (-51.6 ps, 50 ends, from a snoop queue read pointer),
``u_tracker.free_index`` (-46.2 ps, 15 ends), then the tag address pins (-40.3 ps, 51 ends), the bank word select
``r2_first_word`` (-38.3 ps) and ``u_ingress.own_req_ready`` (-37.9 ps). The same flow has moved by 30 to 40 ps
between neighbouring commits, so these groups are the ones to fix in the RTL before the clock tree is built.

With the single repair aimed at zero, commit 3419b6f missed in many more groups. We read the two worst in full,
and both are long logic paths with little wire. The others are listed by their worst slack only.

=====================================  =========  ======  ================================================
Endpoint group (3419b6f, margin 0)     WNS (ps)   Ends    Path and what would fix it
=====================================  =========  ======  ================================================
``u_tracker.free_index``               -78.9      15      free-entry search over ``live``, about 35 cells
                                                          and 12 ps of wire: split the search over two
                                                          cycles or search a registered free mask
``u_tracker.early_snoops``             -78.9      92      compare of the host request address against
                                                          every entry: register the compare result first
tag way address pins                   -57.1      115     as with two repairs, below
``g_bank[*].u_bank.r2_first_word``     -53.1      36      starts at ``phase``, not read
``u_host_tx.d2h_req_addr``             -44.4      16      starts at a store ingress queue count, not read
``u_ingress.own_req_ready``            -42.9      1       starts at itself, not read
=====================================  =========  ======  ================================================

At 4e71851, with two repairs, ``u_tracker.early_snoops`` (-33.5 ps, 61 ends) and ``u_host_tx.d2h_req_addr``
(-30.4 ps) led. The ``u_tracker.free_index`` search, which led at -79.7 ps with one repair, was at -8.3 ps.

What the RTL and floorplan should do
------------------------------------

- The tag address select should come from registered compare results. It is the worst path at 3419b6f in every
  setting, and it gains nothing from the floorplan beyond the last 140 ps of repeaters.
- The tracker's free-entry search and its early-snoop compare are at the limit of what repair can give. They move
  by about 30 ps from run to run, so they need a register stage or a narrower compare before the slack is safe.
- The banks stand at the west and east edges and the request register near the north edge, so the address crosses
  half the die. Moving the banks is a floorplan change that the layout check holds fixed, and we did not try it.

The placement picture in this folder, ``sector_agent_placed.png``, is of the two-repair run at b2327cc, drawn by
``make layout-picture``.

Not checked
-----------

Routing, the clock tree, hold at the fast corner, the shift mode and equivalence of these private runs. The scan
check and the outline check passed on every run at 3419b6f and 4e71851. The spread between runs was judged from
the two commits only, with no runs of other seeds.
