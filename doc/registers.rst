Sector agent registers
======================

The slice has one APB3 slave on ``apb_clk``. A few registers live in the APB domain and answer at once. Every other register lives in the core domain, beside the window table, and is reached through a request and acknowledge handshake across the two clocks. The core registers hold the sixteen address windows, the commit control and status, and the error log.

Every register is 32 bits wide at a byte address aligned to four (``apb_paddr[1:0]`` is zero). Bits that a table does not name read as zero and are ignored on a write. Reset values are those after the reset of the register's own domain.

Access timing
-------------

The slave registers every APB input and drives ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` from flip-flops, so every access has wait states. ``apb_pready`` is high for exactly one cycle per access, and ``apb_prdata`` is zero in every other cycle. The slave only starts an access that it has seen begin with a setup phase (``apb_psel`` high, ``apb_penable`` low).

====================================  ==========================================================
Access                                ``apb_pready`` high in access-phase cycle
====================================  ==========================================================
APB-domain register                   3 (two wait states)
core register, core idle              9 to 11
``COMMAND`` with ``VALIDATE``         core register time plus 152 ``clk`` cycles (about 18 more)
====================================  ==========================================================

Cycles are ``apb_clk`` cycles at 100 MHz with ``clk`` at 850 MHz. A core access is issued in the second access-phase cycle, spends up to about 5 ``clk`` cycles in the request synchronizer and the core, two or three ``apb_clk`` cycles in the acknowledge synchronizer, and three guard cycles (see `Handshake`_). A bench must accept any number of wait states and should use these figures only as an upper bound on an idle slice.

Errors
------

An access ends with ``apb_pslverr`` high, and read data zero, in these cases:

* the address is not in the map below, or is not aligned to four
* a write to a read-only register
* a write to ``COMMAND`` with no command bit or more than one command bit set
* a command or a shadow write that the commit state refuses (see `Commit`_)
* an access to a core register while the core is in reset, or one that a core reset cuts (see `Resets`_)

An access that ends with PSLVERR has no effect, apart from ``REFUSED`` in the case given under `Commit`_.

Register map
------------

=========================  =========  ======  =====================================================
Address                    Name       Access  Content
=========================  =========  ======  =====================================================
``0x000``                  ID         RO      ``0x5341_0001``, APB domain
``0x004``                  CORE       RO      core state as seen from the APB domain
``0x010``                  STATUS     RO      commit state, validated flag, sweep done, epoch
``0x014``                  COMMAND    WO      validate, commit, abort, clear errors; reads zero
``0x018``                  AFFECTED   RO      windows taken by the last accepted commit
``0x01C``                  FIRST_ERR  RO      events of the first error since the last clear
``0x020 + 4*k``            ERR_COUNT  RO      count of error event ``k`` (``k`` = 0 to 7)
``0x100 + 16*i``           SH_BASE    RW      shadow window ``i``, base (``i`` = 0 to 15)
``0x104 + 16*i``           SH_LIMIT   RW      shadow window ``i``, limit
``0x108 + 16*i``           SH_CTRL    RW      shadow window ``i``, valid and writable
``0x200 + 16*i``           AC_BASE    RO      active window ``i``, base
``0x204 + 16*i``           AC_LIMIT   RO      active window ``i``, limit
``0x208 + 16*i``           AC_CTRL    RO      active window ``i``, valid and writable
=========================  =========  ======  =====================================================

Every other address, ``0x10C + 16*i`` and ``0x20C + 16*i`` among them, is unmapped. ``ID`` and ``CORE`` are answered in the APB domain without the handshake. All other addresses, unmapped ones included, go to the core, so an unmapped address also ends with PSLVERR while the core is in reset.

CORE (``0x004``)
~~~~~~~~~~~~~~~~

=====  ===========  =====  ============================================================
Bit    Field        Reset  Description
=====  ===========  =====  ============================================================
0      ACTIVE       0      the core is out of reset, through a two-stage synchronizer
=====  ===========  =====  ============================================================

STATUS (``0x010``)
~~~~~~~~~~~~~~~~~~

=======  ===========  =====  ==========================================================
Bit      Field        Reset  Description
=======  ===========  =====  ==========================================================
0        PENDING      0      a commit is accepted and waits for the drain
1        DONE         0      the last commit took effect
2        ABORTED      0      the last commit was aborted
3        REFUSED      0      the last commit command was refused (shadow not validated)
4        VALIDATED    0      the shadow passed the last validate and is unchanged since
8        READY        0      the tag sweep has ended and the core ports are live
23:16    EPOCH        0      window epoch, incremented once by every commit, wraps at 255
=======  ===========  =====  ==========================================================

At most one of PENDING, DONE, ABORTED and REFUSED is set. An accepted commit clears all four and sets PENDING.

COMMAND (``0x014``)
~~~~~~~~~~~~~~~~~~~

Exactly one bit must be set in a write.

=====  ===============  ================================================================
Bit    Command          Action
=====  ===============  ================================================================
0      VALIDATE         check the shadow copy and set VALIDATED to the result
1      COMMIT           start a commit of the shadow copy
2      ABORT            abort a pending commit; with none pending it has no effect
3      CLEAR_ERRORS     zero every ``ERR_COUNT`` and ``FIRST_ERR``
=====  ===============  ================================================================

A write of VALIDATE completes only when the check has finished, so VALIDATED is final when the write completes.

AFFECTED (``0x018``)
~~~~~~~~~~~~~~~~~~~~

=====  ===========  =====  ============================================================
Bit    Field        Reset  Description
=====  ===========  =====  ============================================================
15:0   WINDOWS      0      bit ``i`` set: window ``i`` was affected by the last accepted commit
=====  ===========  =====  ============================================================

FIRST_ERR (``0x01C``) and ERR_COUNT (``0x020`` to ``0x03C``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Event ``k`` is bit ``k`` of the core's error strobes, numbered as the ``ERR_*`` constants of ``sector_agent_pkg``:

===  ===================  ==============================================================
k    Event                Cause
===  ===================  ==============================================================
0    STORE_WINDOW         store outside every writable window, dropped
1    OWN_WINDOW           ownership request outside every window
2    STALE_ID             H2D response or data whose CQID names no live entry, dropped
3    MERGE_PARITY         merge-byte parity error on a drain or snoop read
4    POISON_FILL          poisoned fill from the host
5    UNEXPECTED           reserved opcode, or a response or data beat of a kind its entry never takes, dropped
6    L2_POISON            poisoned L2 return
7    TAG_PARITY           tag parity error
===  ===================  ==============================================================

=========  =====  ======  =====  ==================================================================
Register   Bits   Field   Reset  Description
=========  =====  ======  =====  ==================================================================
FIRST_ERR  7:0    EVENTS  0      the strobes of the first ``clk`` cycle with any event since the last clear; zero while none
ERR_COUNT  15:0   COUNT   0      ``clk`` cycles in which event ``k`` was strobed, saturating at ``0xFFFF``
=========  =====  ======  =====  ==================================================================

CLEAR_ERRORS zeroes the log in one ``clk`` cycle. An event strobed in that same cycle is kept, so it is counted once and can become the first error. Reads have no side effects anywhere in the map.

Windows (``0x100`` to ``0x2FC``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each window covers whole 1 MiB granules, from BASE to LIMIT inclusive.

=========  =====  =========  =====  ============================================================
Register   Bits   Field      Reset  Description
=========  =====  =========  =====  ============================================================
BASE       23:0   BASE       0      address bits [43:20] of the first granule
LIMIT      23:0   LIMIT      0      address bits [43:20] of the last granule
CTRL       0      VALID      0      the window is in use
CTRL       1      WRITABLE   0      stores may hit the window (ownership requests need only VALID)
=========  =====  =========  =====  ============================================================

Windows
-------

The core holds two copies of the sixteen windows. Lookups read only the active copy, and APB writes only the shadow copy. A lookup of address bits [43:20] hits window ``i`` when the active window ``i`` is valid and ``BASE <= addr <= LIMIT``. The active copy only ever takes a shadow that has passed VALIDATE, so no two of its valid windows overlap and at most one hits. A miss gives index 0 and not writable.

A store is taken only by a writable window that it hits. An ownership request is taken by any window that it hits.

Validate
~~~~~~~~

VALIDATE sets VALIDATED when the shadow meets both rules below, and clears it otherwise. Windows with VALID low are ignored.

* Every valid window has ``BASE <= LIMIT``.
* No two valid windows overlap, that is, there are no two valid windows ``i`` and ``j`` with ``BASE_i <= LIMIT_j`` and ``BASE_j <= LIMIT_i``.

A shadow without valid windows passes. The check looks at each pair of windows once, which takes 152 ``clk`` cycles. Any write to a shadow register (``SH_BASE``, ``SH_LIMIT``, ``SH_CTRL``) clears VALIDATED, even a write of the value already held.

Commit
~~~~~~

A commit replaces the whole active copy by the shadow in one ``clk`` edge. The sequence is:

#. COMMIT is written while VALIDATED is set and no commit is pending. The commit is accepted: PENDING is set, AFFECTED takes the set of affected windows, and ``commit_hold`` rises toward the core in the next ``clk`` cycle.
#. The core stops accepting stores and ownership requests and drains those that belong to affected windows (see `Core side of the commit`_).
#. When the drain ends, the active copy takes the shadow, EPOCH is incremented once, PENDING clears, DONE is set, VALIDATED clears and ``commit_hold`` falls. The shadow and active copies are then equal.

Window ``i`` is affected when at least one of its two copies is valid and the copies differ in any of VALID, WRITABLE, BASE and LIMIT. A commit with no affected window still waits the minimum hold time and increments EPOCH.

The commit state refuses these accesses with PSLVERR and leaves everything unchanged:

* COMMIT while VALIDATED is clear (REFUSED is then set, and DONE and ABORTED are cleared)
* COMMIT while a commit is pending
* VALIDATE while a commit is pending
* a write to any shadow register while a commit is pending

ABORT while a commit is pending ends it: PENDING clears, ABORTED is set, ``commit_hold`` falls, and the active copy and EPOCH are unchanged. The shadow and VALIDATED are kept, so the same commit can be written again. If the drain ends in the same ``clk`` cycle as the ABORT is carried out, the commit takes effect and the ABORT finds nothing pending. Reads, CLEAR_ERRORS and ABORT are accepted at any time.

Core side of the commit
~~~~~~~~~~~~~~~~~~~~~~~

The window table drives ``commit_hold`` and ``affected_windows`` from flip-flops and reads ``affected_busy`` from the rest of the core. Let ``h`` be the first ``clk`` cycle in which ``commit_hold`` is high. The rest of the core must meet these rules:

* No store and no ownership request is accepted in cycle ``h + 2`` or later while ``commit_hold`` is high.
* In every cycle from ``h + 8`` on, ``affected_busy`` is high while any accepted store or ownership request is still in the pipeline, or any tracker entry or waiting merge entry belongs to a window set in ``affected_windows``. It may be a flip-flop output.
* While ``commit_hold`` is high, new ownership requests, tracker allocations and evictions in an affected window are held.

The window table registers ``affected_busy`` and ignores it until ``commit_hold`` has been high for 8 cycles. It takes the commit at the end of the first cycle ``c >= h + 9`` for which ``affected_busy`` was low in cycle ``c - 1``. ``commit_hold`` is low from cycle ``c + 1``, and ``window_epoch`` and every lookup driven in cycle ``c + 1`` or later use the new windows. A commit therefore holds the ports for at least 10 cycles. The first 8 cover the two cycles in which a request can still be accepted after ``commit_hold`` rises and up to five cycles by which ``affected_busy`` may lag the pipeline.

``affected_windows`` is the affected set while ``commit_hold`` is high and zero otherwise. Lookups and ``window_epoch`` never change while ``commit_hold`` is low.

Resets
------

Each domain has its own reset, and either can be asserted alone at any time. Both handshake directions are built to come back in step after either reset, so that no request to the core is lost or carried out twice.

=============  ============================  ===================================================
Reset          Minimum length                Clears
=============  ============================  ===================================================
``rst_n``      4 ``apb_clk`` cycles (40 ns)  windows (both copies invalid and zero), EPOCH, STATUS, AFFECTED, the error log, any pending commit
``apb_rst_n``  4 ``apb_clk`` cycles (40 ns)  the APB slave and its outputs
both at once   8 ``apb_clk`` cycles (80 ns)  at power-up only, both low together
=============  ============================  ===================================================

After power-up the two resets may overlap, and each needs only its own minimum length. An overlap also clears the core's record of outstanding L2 reads (*Sector agent interface*, section Resets).

The core reset must last long enough for the APB side to see ``CORE.ACTIVE`` fall through its synchronizer, which takes up to three ``apb_clk`` cycles. A shorter core reset could end before the APB side notices and let an access that it cut end with OKAY. At power-up the longer figure lets the APB side see the core in reset and set its request flag to a known value before the core leaves reset, so that a four-state simulation starts without unknowns.

Core reset alone
~~~~~~~~~~~~~~~~

* ``CORE.ACTIVE`` is low from about three ``apb_clk`` cycles after ``rst_n`` falls until about three after it rises.
* An access to a core register that is issued (in its second access-phase cycle) while ``CORE.ACTIVE`` is low ends with PSLVERR without reaching the core. An access whose setup phase comes shortly before ``CORE.ACTIVE`` rises can therefore end with OKAY and take effect.
* An access to a core register that is waiting for the core when the reset begins, or whose answer is less than three ``apb_clk`` cycles old when the APB side sees ``CORE.ACTIVE`` fall, ends with PSLVERR. A write cut this way may or may not have taken effect before the reset, which clears it anyway.
* While in reset the core absorbs any request that reaches it and answers it with an error, so a request is never carried out after the reset that it met.
* After the reset every window is invalid, so every store misses until software writes, validates and commits windows again. The tag sweep then runs, and STATUS.READY is set when it ends.

APB reset alone
~~~~~~~~~~~~~~~

* The reset reaches the slave through a two-stage synchronizer, so the slave goes on as usual through edge 2 after ``apb_rst_n`` falls, and an access can still end at edges 1 to 3. After edge 3 the slave drops any access in progress without an answer, and ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` stay low until the reset has ended. Edges are counted as in the port contract (Sector agent interface, section Resets).
* A request already passed to the core is carried out exactly once, and its answer is discarded. The first core access after the reset waits until that answer has come back, which adds at most the core register time to it.
* If the core is in reset as well, the APB side resets its request flag to zero. A request flag change that reaches the core as the core leaves reset is carried out as a read of the last address, which has no side effect.
* The setup phase of the first access may be sampled at edge 3 after ``apb_rst_n`` rises or later. One sampled earlier is not seen, and that access never ends.

Registers in the core domain keep their values through an APB reset.

Handshake
---------

The APB side holds a request toggle, with the address, the write flag and the write data beside it, and the core holds an acknowledge toggle, with the read data and the error flag. Each toggle crosses through a two-stage synchronizer, and the fields beside it are sampled only once the synchronized toggle shows a change. Outside the resets, the fields never change while a request or an answer is in flight.

The APB side starts a request only when the synchronized acknowledge equals its request toggle. The core carries out a request when the synchronized request differs from its acknowledge. While in reset it copies the synchronized request into its acknowledge on every cycle, with the error flag set. The APB side holds its toggle through its own reset while the core is active, and it waits three more ``apb_clk`` cycles after an answer arrives, checking ``CORE.ACTIVE``, before it ends the access. This closes the window in which a core reset could change the answer while the APB side samples it.

The fields beside each toggle are sampled at least two cycles of the receiving clock after the toggle changes, so the crossing paths from the field flip-flops need a maximum delay of one ``clk`` period (1.176 ns) toward the core and one ``apb_clk`` period toward the APB side.

Handshake proof
~~~~~~~~~~~~~~~

``formal/handshake.sby`` checks the two units together with both clocks free, so their edges fall in any order, and with each reset asserted and released at any step for any length. It starts from both domains idle and in step. Every change of the request toggle gets a number (an issued request, or a change that an APB reset forces while the core looks inactive), and the number travels beside the core's synchronizer. The property is that the core answers or absorbs each change at most once and never an older change after a newer one. Three covers show that a request absorbed in reset, an answer after a forced change and two answered requests are reachable.

The check is bounded, not a full proof. It is run from ``formal/``, for example with ``sby -f handshake.sby --prefix ../build/win2/handshake``, which runs both tasks. The clock gates of the window table are modelled by ``formal/icg_model.sv``, a latch and an AND gate in place of the kit's cell, with the test enable held low. Its last run, on the clock-gated window table, passed at the committed depth of 32 steps in about three and a half minutes and reached the three covers at steps 4, 6 and 11. An earlier run of the same property, before the clock gates, reached step 38 without a failure before it was stopped at its time limit. With the clock gates, the property fails at step 5 when the core resets its acknowledge to zero, and at step 8 when the APB side resets its request toggle while the core is active. The synchronizers are modelled as plain flip-flops, so metastability is not covered. Loss of a request, and the PSLVERR endings after a reset, are left to simulation.
