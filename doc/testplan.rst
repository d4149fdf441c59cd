Sector agent test plan
======================

The slice is verified by one self-checking testbench at its top level, ``sector_agent_tb`` in ``tb/sector_agent_tb.sv``. It was written from the port contract (*Sector agent interface*), the bank pipeline description (*Bank pipeline*, for the reset timing and the choices it records) and the register map (*Sector agent registers*), and not from the RTL. The bench instantiates the slice once, unchanged, and sees it only at its ports.

Structure
---------

The bench is built around a transaction-level reference model, the package ``sector_agent_ref`` in ``tb/sector_agent_ref.sv``. Around the slice sit models of its neighbours, each driven from a queue that the runs fill:

* a host model that sends snoops, answers RdOwn with GO and data in either order and after random delays, answers evictions with GO_WritePull or GO_WritePull_Drop, and returns D2H credits after a random delay;
* an L2 model that holds sector contents, takes reads and writes with random ready, applies every access in acceptance order across both channels, and returns read data in any order after a random delay;
* a store source and an ownership requester, which hold a valid until the slice takes it;
* an APB3 master on ``apb_clk``.

A monitor on every ``clk`` edge reads the ports as the slice samples them and passes each transfer to the model in the order the ordering rules give: outputs of the slice first, then accepted stores, ownership requests, H2D responses, snoops and H2D data. APB inputs change on the falling edge of ``apb_clk`` and the monitor ends each access, so that no input is seen at the edge that drives it.

The host model behaves as a home agent that keeps one transaction per line in flight. It grants a line (the first of GO and data) only when no snoop of that line is unanswered or owes data, and only once the data of its eviction of that line has come back. It takes the fill data from its own copy when the beat leaves, grants RdOwnNoData only E, and sends no data with a refused grant. Without these rules a legal slice could be shown stale data or be held in a deadlock that the contract does not allow.

The model keeps, for every host line it has seen, the state that the slice must hold, the 64 bytes that a forwarding snoop must return, the stores that wait for ownership, the live RdOwn and the outstanding eviction. It also keeps the host's copy of every line, which is the source of fill data, so that data moves between host, slice and L2 as a closed system.

Checks
------

Each check below fails the run with a line naming the cycle and what was expected and seen.

=============================  ==================================================================================
Area                           Check
=============================  ==================================================================================
Snoop response                 opcode within the snoop table for the model's state of the half
Snoop data                     every known byte equals the model's line, poison as expected, bogus low
Eviction                       only a half the slice holds, CleanEvict or DirtyEvict by its dirty state, data equal to the line, bogus set exactly when a snoop forwarded the half meanwhile
RdOwn                          one per half at a time, only with a store or ownership request waiting, never for an owned half or during its eviction
Ownership response             after GO and data (GO alone for RdOwnNoData), error flag as expected, joined requests in acceptance order
L2 contents                    after a final SnpData to every held half, every known byte of every held half in the L2 equals the model
L2 protocol                    valid and payload stable until ready, no read and write of one sector in a cycle, read tags unique, return space
Credits                        no D2H message without a credit, no H2D credit returned beyond the host's four, all credits back at the end
Resets                         every core valid, ready and credit output low from edge 3 of a core reset until the sweep ends, ready no later than edge 259, APB outputs low in an APB reset
Four-state                     no control output and no header of a valid message is unknown after reset
APB                            ``apb_prdata`` zero outside ``apb_pready``, ``apb_pready`` only in an access phase, wait states within the register map's bounds plus two
Completion                     every snoop and ownership request answered, every waiting store granted, every eviction completed
=============================  ==================================================================================

Every run has two watchdogs: a limit on its length in ``clk`` cycles, and a failure when no port moves for 5,000 cycles while work is outstanding.

Where the documents leave an outcome free, the model accepts each allowed one:

* A half in M without dirty sectors may answer a snoop as a clean half or forward its data.
* A snoop held behind a GO may see the granted line alone, or the line with an oldest-first run of the stores that waited for the grant, because the port contract says waiting stores are never part of snoop data, while *Bank pipeline* turns waiting entries into ordinary ones at the install.
* A store accepted up to 48 cycles before an eviction leaves may be in the eviction data, or wait for a new RdOwn. The first data seen for the half settles which.
* Eviction data of a half that a snoop invalidated without forwarding, or that SnpCur forwarded, may have ``d2h_data_bogus`` either way.
* A snoop's data beat may leave before, with or after its response.
* A store accepted before an eviction left may have waited behind a retried store, so it may be in the eviction data or wait for a new RdOwn, and a snoop during the eviction may be answered with or without it. Where the store wrote bytes that the line already held, the data cannot tell, and a later RdOwn decides. A snoop sampled up to 48 cycles before an eviction left may have met the line before or after the victim choice, and a snoop sampled up to 64 cycles after an eviction ended may still be answered from the evicted state, because the contract does not order a snoop against the end of an eviction.
* A RdOwn may follow GO_WritePull before the eviction data has left, because the GO completes the eviction for the host.

Runs
----

Each run is one entry of the bench list in ``design.json`` and ends with a line ``SUMMARY ...`` and then ``BENCH PASS`` or ``BENCH FAIL``. ``make bench`` builds the bench in Verilator and runs the list, ``make bench-starts`` repeats the reset run from three random start states, and ``make bench-sim`` runs the list in the team simulator in four states, with the reset run repeated from three random start states of the slice (the tool bindings are in ``tools/``).

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Content
     - Covers
   * - ``workload``
     - 256 owned halves, then a steady window of 6,000 cycles with one store stream per bank (four 8-byte stores per sector, 6% to new lines in four crowded sets), a snoop every 10 cycles, an ownership request every 97. Then a D2H burst (credits withheld until the data queue fills) and an H2D burst of four beats. Prints ``bank_accept_rate``, ``link_beat_rate``, ``h2d_gbps`` and ``d2h_gbps``, and gives the activity for power.
     - finding 9
   * - ``latency``
     - Uncontended snoops of every opcode to E, S and untracked halves, and forwarding snoops to dirty halves with and without buffered bytes. Prints ``snoop_rsp_cycles`` and ``snoop_data_cycles`` and fails above 6 and 4.
     - the specification's latency targets
   * - ``reset``
     - Core reset alone in mid-traffic with a RdOwn outstanding and a snoop queued, with a store and an ownership request waiting through it and a snoop on edge 4. APB reset alone in mid-traffic and across a shadow write, then an access in its first cycle. Both resets together at 80 ns. An APB read of a core register cut by a core reset at every second core-cycle offset (0 to 148). APB accesses while the core is in reset.
     - findings 2, 3, 16
   * - ``review``
     - Directed cases of the first review: 65 stores to halves in S with every GO 200 cycles late and one snoop; GO 30 cycles before the data with a store and a snoop in the gap; store, SnpData or SnpInv, store to the same sector; two stores and an ``own_req`` to one half in S; a merge-hit snoop with same-set stores behind it; entry reuse by partial stores to other sectors; a store at n and a snoop at n+1, then a store and a snoop both at n, in both phases.
     - findings 1, 4, 5, 6, 7, 8, 10
   * - ``cases``
     - The six cases of the second review, C1 to C6, as listed below.
     - C1, C2, C3, C4, C6
   * - ``window``
     - Register map edges, a store and an ownership request outside every window, a store to a read-only window, validation failures and a refused COMMIT, shadow writes and commands at each of 12 cycle offsets during a held commit, a commit under sustained ownership misses and store hits, and an abort followed by the same commit.
     - findings 11, 14, C5
   * - ``errors``
     - A poisoned fill, a refused grant, a GO and a data beat with a stale CQID, the reserved snoop opcode, and a poisoned L2 return under snoop data, with the error counters read back.
     - finding 12
   * - ``parity``
     - Run with ``+flip_bit=40``, which inverts one stored bit in every merge RAM at the first write of entry 0. A full-sector store is then snooped, and the data must carry poison.
     - finding 12
   * - ``random``
     - Four seeds (1, 2, 6, 7) of 30,000 cycles. Stores, snoops and ownership requests over a pool that overfills six sets, so that evictions and locked sets occur, with random host delays, grants in E or M, L2 ready and return delays, credit delays and store gaps. Ends with a SnpData to every held half and the L2 comparison. Seeds 6 and 7 were added because they failed on earlier RTL (see Status).
     - findings 1, 5, 6, 9, 10 under random timing

Second-review cases
-------------------

==== ==========================================================================================================
Case Directed test (run ``cases`` unless named)
==== ==========================================================================================================
C1   ``own_req``, GO after 3 cycles and data after 60, SnpInv 5 cycles after the GO; and again with data on time and ``l2_write_ready`` held low. The snoop must be answered from the granted state after the install.
C2   A half in S, a store waiting with its RdOwn out and the GO 120 cycles late, SnpInv 20 cycles after the store. The store's bytes must reach the L2 after the grant. Six more rounds send the data at once and the GO 6 cycles after the snoop, so that the snoop's invalidates and the fill meet in the L2 queue.
C3   Eight dirty lines fill a set, a store to a ninth line evicts one; the host snoops the evicted half (SnpInv, then SnpData) as soon as the eviction is seen and answers the eviction 150 cycles later. The snoop must forward the dirty data and the eviction data must have ``d2h_data_bogus`` set. Four more rounds send no snoop but a store to the evicted half as soon as the eviction is seen, with fast host answers, so that the half's new fill and the eviction's invalidates meet in the L2.
C4   A full-sector store drains, and a SnpData is sent in the cycle the L2 takes the drain, twice with the write port always ready and twice at 30%. The L2 model checks the per-sector order rules.
C5   Run ``window``: a commit under sustained ownership misses and steady store hits must end within 3,000 cycles.
C6   Eight ownership requests with GO 400 cycles late lock every way of a set; store A to a ninth line of that set, store B to an M half of the same bank behind it, and a SnpData to B's half sampled the cycle after B, and in three more rounds 20, 40 and 60 cycles after B. Three further rounds put B's half in the set that A retries on, with a buffered entry locking its way and seven ownership requests locking the others. The snoop data must hold B's bytes.
==== ==========================================================================================================

Review findings
---------------

Findings 13 (reserved M7 tracks) and 15 (SRAM access time) concern the layout and the timing views and have no bench test. Every other finding is covered by the run named in the table of runs. The assertion asked by finding 7, that no way RAM sees a read and a write in one cycle, needs a view inside the slice, which the bench does not have, so finding 7 is covered at the ports only.

Figures the bench uses
----------------------

The bench takes these figures from the documents and holds each in one constant at the top of ``tb/sector_agent_tb.sv``:

* minimum reset lengths of 40 ns for each reset alone and 80 ns for both together;
* transfers may still complete at edges 1 to 3 after ``rst_n`` falls and every core output is low after that, H2D messages are sent from edge 3 after ``rst_n`` rises, and ``st_ready`` rises at edge 256 to 259;
* APB outputs low after edge 3 of ``apb_rst_n``, and the first setup phase sampled at edge 3 after it rises;
* APB wait states of at most 5 access cycles for an APB-domain register and 13 for an idle core register;
* snoop latency limits of 6 and 4 cycles.

Status
------

The table below is from the bench of commit dda736a on the RTL of commit 7486866, in Verilator. The whole list runs in about 6 s.

=========================  ======  ==============================================================================
Run                        Result  Figures or first failure
=========================  ======  ==============================================================================
``workload``               pass    ``bank_accept_rate`` 0.908, ``link_beat_rate`` 1.000, ``h2d_gbps`` 2.92, ``d2h_gbps`` 3.90
``latency``                pass    ``snoop_rsp_cycles`` 5, ``snoop_data_cycles`` 3
``reset``                  pass
``review``                 pass
``cases``                  fail    C6 in the retried set: SnpData sampled 2 cycles after store B lacks B's bytes
``window``                 pass    commit under miss traffic took 187 cycles
``errors``                 pass
``parity``                 pass
``random`` seeds 1, 2, 6, 7  pass
=========================  ======  ==============================================================================

The ``cases`` failure is an ordering fault of the RTL against the port contract. A store that hits an M half, accepted while an older store of its bank and set waits in the retry slot, is held behind that store and overtaken by a later snoop, and the slice then requests ownership afresh for it. A sweep of random seeds 3 to 30 on the RTL of commit c487767 shows it once more (seed 15, behind a GO). Seeds 6 and 7 were added to the list because they failed on earlier commits, seed 6 on this fault and seed 7 on the invalidates of a snoop ordered before a GO reaching the L2 after the fill.

Earlier RTL commits also failed the bench on faults that have since been fixed: a SnpInv of a dirty half invalidated the L2 sectors before reading them, a snoop sampled before a GO (or in its cycle) was answered from the wrong state, ownership responses stopped after about 16 requests, an ownership request to a valid read-only window was refused, and evictions took lines with stores not yet in B0.

These were not run or not passed:

* The bench in the team simulator (``make bench-sim``) on commit c72da89: every run of the list passes, exit status included, but ``cases``, which fails on the C6 fault. The reset run from random two-state starts of the slice fires RTL assertions at the first ``clk`` edge, although the bench's own checks pass there.
* A sweep of random seeds 1 to 40 in Verilator on commit c72da89 fails in seeds 5, 11, 22, 33 and 39, among them the invalidates of a SnpInv ordered before a GO reaching the L2 after the fill (seed 11), and stops with ownership requests unanswered in seed 15. These seeds are not in the list.
* The sign-off mutant check stops before drawing mutants, because with no mutant on the workload run fails on the RTL as the mutant build reads it (snoop data byte 1 reads zero). The bench has therefore not yet been measured against mutants.
* The runs of ``make bench`` start from zeros. ``make bench-starts`` runs the reset run from three random start states of every variable, in a build that leaves them unknown, and all three passed on commit 7486866 (with the same results, since nothing unknown reaches the ports after the sweep).

The open items are listed in ``tb/pending``.
