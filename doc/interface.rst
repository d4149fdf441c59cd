Sector agent interface
======================

The sector agent slice (``sector_agent``) sits between one L2 slice of the GPU and the host coherent link controller. It keeps the host coherence state of the 4,096 device lines that live in its L2 slice, coalesces device stores into 32-byte sectors before they reach the L2, answers host snoops and requests ownership from the host. It holds no line data of its own beyond the merge buffer.

We give here what is seen at the ports, fully enough to build a testbench from. The registers behind the APB port are in the register map (*Sector agent registers*). Widths and sizes are those of the package ``sector_agent_pkg``.

Conventions
-----------

* Every port is sampled or driven by a flip-flop at the boundary, on the rising edge of its clock.
* A valid/ready transfer takes place in a cycle in which both are high at the rising edge. A valid, once high, stays high with its payload unchanged until the transfer.
* A credited channel has no ready. The sender may present one message in a cycle only while it holds a credit, and each message uses one credit. The receiver returns a credit by holding its credit output high for one cycle, so at most one credit is returned per cycle.
* Addresses are byte addresses of 44 bits. A device line is 128 bytes of four 32-byte sectors. A host line is 64 bytes and is called a half of its device line. Address bit 6 selects the half and bit 5 the sector within it.
* Host-line states are I, S, E and M (``2'd0`` to ``2'd3``).

Address map
-----------

========  ===============================================================
Bits      Use
========  ===============================================================
[4:0]     byte in sector (stores carry byte enables instead)
[5]       sector in host line
[6]       host line (half) in device line
[9:7]     slice interleave, fixed by the GPU top and not checked here
[10]      tag bank
[18:11]   set
[43:19]   tag
========  ===============================================================

Bits [9:7] must be the same for every address that reaches one slice, because the slice does not store them and rebuilds a victim's address from the request that evicts it.

Clocks and resets
-----------------

==============  =========  ============================================================
Port            Direction  Description
==============  =========  ============================================================
``clk``         in         core clock, 850 MHz (1.176 ns)
``rst_n``       in         core reset, active low, asynchronous assertion allowed
``apb_clk``     in         APB clock, 100 MHz, asynchronous to ``clk``
``apb_rst_n``   in         APB reset, active low
==============  =========  ============================================================

Each reset is taken through a two-flop synchronizer in its own domain, and every flip-flop behind it is reset synchronously. ``rst_n`` is also the reset of the slice's six host channels. The link controller resets its side of them with it, so no message crosses a core reset and both sides restart their credits from the initial values below. What each reset does at the ports is given under `Resets`_.

Host channels
-------------

The host channels follow CXL.cache. All host ports are on ``clk``.

H2D request (snoops)
~~~~~~~~~~~~~~~~~~~~

=====================  =========  =====================================================
Port                   Direction  Description
=====================  =========  =====================================================
``h2d_req_valid``      in         a snoop is presented
``h2d_req_opcode``     in [1:0]   0 SnpData, 1 SnpInv, 2 SnpCur, 3 reserved
``h2d_req_addr``       in [43:6]  host-line address
``h2d_req_uqid``       in [11:0]  host's tag, returned in the response and the data
``h2d_req_credit``     out        one credit returned
=====================  =========  =====================================================

The host starts with 4 credits. A reserved opcode is answered as SnpCur and logged in the error register.

The slice's data depends on two CXL.cache rules of the host. It keeps at most one snoop pending for a host line, and it sends the next snoop to that line only once it has the response and any data of the last. It sends no GO_WritePull for an eviction while a snoop to that half still lacks its answer.

H2D response
~~~~~~~~~~~~

=====================  =========  =====================================================
Port                   Direction  Description
=====================  =========  =====================================================
``h2d_rsp_valid``      in         a response is presented
``h2d_rsp_opcode``     in [1:0]   0 GO, 1 GO_WritePull, 2 GO_WritePull_Drop, 3 reserved
``h2d_rsp_state``      in [1:0]   granted state with GO (E or M, or I for a refusal)
``h2d_rsp_cqid``       in [11:0]  the request's CQID
``h2d_rsp_credit``     out        one credit returned
=====================  =========  =====================================================

The host starts with 4 credits. GO answers RdOwn and RdOwnNoData, and the host grants RdOwnNoData only E (or refuses it with I), because the half has no data in the L2 until the requester writes it. GO_WritePull asks for the line's data after a CleanEvict or DirtyEvict, and GO_WritePull_Drop completes an eviction without data.

H2D data
~~~~~~~~

=======================  ==========  ==================================================
Port                     Direction   Description
=======================  ==========  ==================================================
``h2d_data_valid``       in          one 64-byte beat is presented
``h2d_data_cqid``        in [11:0]   the RdOwn's CQID
``h2d_data_payload``     in [511:0]  the host line, byte 0 in bits [7:0]
``h2d_data_poison``      in          the payload is poisoned
``h2d_data_credit``      out         one credit returned
=======================  ==========  ==================================================

The host starts with 4 credits, one per beat of the slice's data buffer. A RdOwn gets exactly one data beat. GO and data may arrive in either order.

D2H request
~~~~~~~~~~~

=====================  ===========  =====================================================
Port                   Direction    Description
=====================  ===========  =====================================================
``d2h_req_valid``      out          a request is sent
``d2h_req_opcode``     out [1:0]    0 RdOwn, 1 RdOwnNoData, 2 CleanEvict, 3 DirtyEvict
``d2h_req_addr``       out [43:6]   host-line address
``d2h_req_cqid``       out [11:0]   CQID, the tracker entry index in the low bits and the generation above
``d2h_req_credit``     in           one credit returned by the host
=====================  ===========  =====================================================

The slice starts with 8 credits on each D2H channel.

D2H response
~~~~~~~~~~~~

=====================  ===========  =====================================================
Port                   Direction    Description
=====================  ===========  =====================================================
``d2h_rsp_valid``      out          a snoop response is sent
``d2h_rsp_opcode``     out [2:0]    see the snoop table below
``d2h_rsp_uqid``       out [11:0]   the snoop's UQID
``d2h_rsp_credit``     in           one credit returned by the host
=====================  ===========  =====================================================

D2H data
~~~~~~~~

=======================  ===========  =================================================
Port                     Direction    Description
=======================  ===========  =================================================
``d2h_data_valid``       out          one 64-byte beat is sent
``d2h_data_id``          out [11:0]   the snoop's UQID or the eviction's CQID
``d2h_data_snoop``       out          1 for snoop data, 0 for eviction data
``d2h_data_payload``     out [511:0]  the host line
``d2h_data_poison``      out          the payload is poisoned (poisoned fill or parity error)
``d2h_data_bogus``       out          eviction data that a snoop has already forwarded
``d2h_data_credit``      in           one credit returned by the host
=======================  ===========  =================================================

Device side
-----------

All device ports are on ``clk``.

Stores
~~~~~~

=====================  ===========  ===================================================
Port                   Direction    Description
=====================  ===========  ===================================================
``st_valid``           in           a store is presented
``st_ready``           out          the slice accepts it
``st_addr``            in [43:0]    address, with bits [4:0] ignored
``st_data``            in [255:0]   sector data, byte 0 in bits [7:0]
``st_byte_en``         in [31:0]    byte enables (a store with none is accepted and ignored)
=====================  ===========  ===================================================

Ownership requests
~~~~~~~~~~~~~~~~~~

=====================  ==========  ====================================================
Port                   Direction   Description
=====================  ==========  ====================================================
``own_req_valid``      in          an ownership request is presented
``own_req_ready``      out         the slice accepts it
``own_req_addr``       in [43:6]   host-line address
``own_req_id``         in [7:0]    requester ID, returned in the response
``own_req_nodata``     in          the requester will write the whole host line (RdOwnNoData)
``own_rsp_valid``      out         one response, with no back-pressure
``own_rsp_id``         out [7:0]   requester ID
``own_rsp_error``      out         not granted (window miss, refused grant or poisoned fill)
=====================  ==========  ====================================================

L2 port
~~~~~~~

=========================  ===========  ================================================
Port                       Direction    Description
=========================  ===========  ================================================
``l2_write_valid``         out          a sector write or invalidate is presented
``l2_write_ready``         in           the L2 accepts it
``l2_write_invalidate``    out          invalidate the sector (data and mask unused)
``l2_write_addr``          out [43:5]   sector address
``l2_write_data``          out [255:0]  sector data
``l2_write_mask``          out [31:0]   byte mask, only masked bytes are written
``l2_write_poison``        out          the written bytes are poisoned
``l2_read_valid``          out          a sector read is presented
``l2_read_ready``          in           the L2 accepts it
``l2_read_addr``           out [43:5]   sector address
``l2_read_tag``            out [3:0]    tag returned with the data
``l2_return_valid``        in           read data returns, with no back-pressure
``l2_return_tag``          in [3:0]     the read's tag
``l2_return_data``         in [255:0]   sector data
``l2_return_poison``       in           the returned data is poisoned
=========================  ===========  ================================================

The L2 serves the reads, writes and invalidates of one sector in the order in which it accepted them, across both channels. The slice never presents a read and a write of the same sector in the same cycle, and it presents an access to a sector only once every older access to that sector has been accepted. Read data may return in any order and after any delay, and the slice reserves return space when a read issues. At most 16 reads are outstanding.

APB
~~~

=====================  ==========  ====================================================
Port                   Direction   Description
=====================  ==========  ====================================================
``apb_psel``           in          APB3 select
``apb_penable``        in          access phase
``apb_pwrite``         in          write
``apb_paddr``          in [11:0]   byte address, 32-bit registers
``apb_pwdata``         in [31:0]   write data
``apb_prdata``         out [31:0]  read data
``apb_pready``         out         end of the access
``apb_pslverr``        out         error ending
=====================  ==========  ====================================================

The APB ports are on ``apb_clk``.

Scan
~~~~

=====================  ==========  ====================================================
Port                   Direction   Description
=====================  ==========  ====================================================
``scan_en``            in          shift enable, and the test enable of every clock gate
``scan_mode``          in          test mode, for the top level's test controller; not read inside the slice
``scan_in``            in [16:0]   chain inputs, [15:0] for the core and [16] for APB
``scan_out``           out [16:0]  chain outputs, held low until the chains are stitched
=====================  ==========  ====================================================

Snoops
------

The snoop acts on the host line (half) that it names. The other half of the device line is left alone.

==========  =====================  =======================  ===========  ===========
State       Dirty sectors          Opcode                   Response     New state
==========  =====================  =======================  ===========  ===========
I           none                   any                      RspIHitI     I
S, E        none                   SnpData                  RspSHitSE    S
S, E        none                   SnpInv                   RspIHitSE    I
S, E        none                   SnpCur                   RspVHitV     unchanged
M           one or both            SnpData                  RspSFwdM     S, clean
M           one or both            SnpInv                   RspIFwdM     I
M           one or both            SnpCur                   RspVFwdV     M
==========  =====================  =======================  ===========  ===========

A half installed in M by a GO with state M and no waiting store has no dirty sector. A snoop to it may be answered as for a clean half in E or as for a dirty half in M, and the outcome is free.

Response opcodes on ``d2h_rsp_opcode``: 0 RspIHitI, 1 RspIHitSE, 2 RspSHitSE, 3 RspVHitV, 4 RspIFwdM, 5 RspSFwdM, 6 RspVFwdV.

A forwarding response comes with one D2H data beat carrying the snoop's UQID. The beat may leave before, with or after the response, and the order is free. It holds the L2's bytes of both sectors with every buffered byte of the half laid over them. A data-less response leaves within 6 cycles of the cycle in which ``h2d_req_valid`` is sampled, without contention. Snoop data leaves within 4 cycles of the cycle in which the last of the half's two L2 sectors returns.

After a forward with SnpData, the buffered entries of the half drain to the L2 before any later access to their sectors. After SnpInv the buffered entries are dropped and the L2 sectors of the half are invalidated.

Ordering rules
--------------

These rules say which outcome is seen where requests meet on one address or resource. Where a rule says the order is free, a testbench must accept either outcome.

Store against snoop
    A store accepted in cycle n is ordered before a snoop to its host line sampled in cycle n or later, and after such a snoop sampled in an earlier cycle. This holds whatever the store meets later, such as a full set. A store to a half under eviction waits for ownership (see Ownership request against eviction), so it is never part of a snoop's data. A store to a half in E or M that is ordered before a forwarding snoop has its bytes in the snoop's data. A store that waits for ownership is never part of the data of a snoop answered before its half is installed.

Store against fill
    A store to a half without ownership is held until the grant and the fill are complete, and its bytes are then laid over the fill in the L2. The half is then in M with the store's sector dirty. A snoop, SnpInv included, never discards a store that waits in this way. If the host refuses the grant (GO with state I), the stores and ownership requests that have joined the half's tracker entry are dropped, and each such ``own_req`` is answered with ``own_rsp_error``. A store or ownership request to the half that has not yet joined the entry, in a queue or the retry list, asks for ownership afresh. A store accepted in the cycle in which a RdOwnNoData of its half is on ``d2h_req`` is ordered after it.

Snoop against grant
    A snoop sampled in an earlier cycle than the GO of a RdOwn is ordered before the GO and is answered from the old state. A snoop sampled in the same cycle as the GO or later is ordered after it, so it is held until the half is installed and is then answered from the granted state. Its data holds the fill with the bytes of every store that waited for the grant and was accepted before the snoop. Stores to the half accepted after the snoop may also be in the data as an oldest-first run, and the order is free for them. A snoop never passes an earlier GO. The link controller must in turn never present a snoop to a half in an earlier cycle than a GO for that half that the host sent before the snoop.

Snoop against drain
    A drained sector is in the L2 before any later read of it. A snoop never sees a sector without bytes that were buffered for it.

Snoop against eviction
    A snoop to a half whose eviction is outstanding is answered from the evicted state, with the dirty data if the half was dirty. The eviction data sent later for that half has ``d2h_data_bogus`` set. For a snoop sampled at edge t, eviction data presented at edge t + 3 or later has it set, and a beat presented at t + 1 or t + 2 may have it either way. A later snoop to the half is answered from the evicted state as the earlier snoops to the half left it. After a SnpData the half is in S, so a later SnpInv gets RspIHitSE. A snoop sampled in the cycle in which the host samples the GO_WritePull_Drop or the eviction data beat is answered either from the evicted state or as I, and the outcome is free.

Ownership request against eviction
    A store or ownership request to a host line whose eviction is outstanding waits until the host completes the eviction, and then requests ownership afresh. One accepted in the cycle in which the half's eviction request is on ``d2h_req`` either is part of that eviction (the request is then a DirtyEvict, and an ``own_req`` is granted at once) or waits and asks afresh. The outcome is free.

Ownership request against other requests
    An ``own_req`` takes effect when its bank decides it, which may be many cycles after it is accepted. Its order against the snoops, GOs, installs and evictions of its half that come after its acceptance is free, and it is answered from the state that it then finds. It is granted at once when the half is in E or M, or when the half's eviction from E or M has not yet sent its request. Otherwise it waits for an eviction that the host has seen (see Ownership request against eviction), or it joins the half's live tracker entry or allocates one and gets that entry's outcome, with ``own_rsp_error`` for a refused grant or a poisoned fill.

Two requests to one half
    A store or ownership request to a half that already has a live tracker entry joins it, so only one RdOwn is outstanding for a half. Every joined ``own_req`` is answered on ``own_rsp`` after the install, in the order in which the requests were accepted.

Window commit against traffic
    While a commit waits to drain, ``st_ready`` and ``own_req_ready`` are low. Requests already accepted complete, allocating tracker entries and evicting as usual, and the commit takes effect once none of them belongs to an affected window. Snoops are answered as usual and do not hold the commit. A request accepted after the commit sees the new windows.

Ownership grant
    A half is installed in E or M, and the joined ``own_req`` are answered, only after the GO and the data have both arrived and both fill sectors have been accepted by the L2 (for RdOwnNoData, after the GO alone).

Errors
------

A response or data beat whose CQID names no live tracker entry (a free index, an index at or above ``TRACKER_ENTRIES``, or another generation) is dropped and logged as STALE_ID. These responses and data beats of a live entry are logged as UNEXPECTED and dropped without effect: a reserved opcode, GO for an eviction, GO_WritePull or GO_WritePull_Drop for a RdOwn, and data for an eviction, a RdOwnNoData or a RdOwn whose beat has arrived. A poisoned fill is written to the L2 with poison set and answered with ``own_rsp_error``. A merge-byte parity error on a drain or snoop read forwards the data with poison set. Each of these is logged in the error register. A second GO for a RdOwn, and a GO_WritePull or GO_WritePull_Drop before the host has seen the eviction request, are forbidden. The slice does not check for them.

Resets
------

Both clocks must run while either reset is low, because every flip-flop but the synchronizers resets synchronously. Either reset may be asserted alone at any time and without regard to its clock. Cycle counts below start at the first rising edge of the reset's own clock that samples the reset at its new level, which is edge 1.

At power-up every flip-flop starts at an arbitrary value, and the first reset of each domain reaches its logic through the synchronizer. Until edge 3 of that reset the outputs of the domain are undefined. After power-up the two resets may overlap, and each needs only its own minimum length, but an overlap also clears the record of L2 reads below.

=============  =============================  ==================================================================
Reset          Minimum length                 Why
=============  =============================  ==================================================================
``rst_n``      4 ``apb_clk`` cycles (40 ns)   the APB side must see the core go down through its synchronizer
``apb_rst_n``  4 ``apb_clk`` cycles (40 ns)   the APB synchronizer and the slave's own handshake state
both at once   8 ``apb_clk`` cycles (80 ns)   at power-up only, the APB side must see the core in reset first
=============  =============================  ==================================================================

Note that 40 ns is 34 ``clk`` cycles, far more than the core needs for its synchronizer and one cycle of reset. A core reset needs nothing from the L2, which carries out every access accepted before it. The slice keeps a record of the L2 reads accepted and not yet returned through a core reset, drops their returns, and uses the data slot of such a read tag again only once its return has arrived. The record is cleared while both resets are low together, so the two overlap only when the L2 has no read of this slice outstanding, as at power-up with the L2 in reset. The core compares the two pins after a two-stage ``clk`` synchronizer each, so resets that are at least two ``clk`` cycles (2.4 ns) apart at the pins are taken as alone, whichever comes first. Resets that are closer than that may be taken as overlapping.

Core reset alone
~~~~~~~~~~~~~~~~

* Through edge 2 after ``rst_n`` falls, the core goes on as in normal operation. A transfer that completes at edges 1 to 3 on any core port is lost with the rest of the core state. The link controller resets its side with ``rst_n`` and does the same with what it sent, and an L2 access accepted in those cycles is carried out by the L2.
* After edge 3 and until the sweep ends, every core valid, ready and credit output is low (``d2h_req_valid``, ``d2h_rsp_valid``, ``d2h_data_valid``, ``h2d_req_credit``, ``h2d_rsp_credit``, ``h2d_data_credit``, ``st_ready``, ``own_req_ready``, ``own_rsp_valid``, ``l2_write_valid`` and ``l2_read_valid``). A valid that was waiting for ready is withdrawn without a transfer. Payload outputs are undefined while their valid is low.
* While the core is in reset it takes no transfer. ``st_valid`` and ``own_req_valid`` may stay high, and they are accepted only after the sweep. Credit returns on the D2H channels and ``l2_return_valid`` are ignored.
* The core forgets every buffered store, every host-line state, every outstanding request and every accepted ``own_req``, which gets no ``own_rsp``. Requesters must drop their outstanding ownership requests on a core reset. The windows are cleared (see the register map, section Resets), so stores are dropped until windows are committed again.
* The core leaves reset two edges after ``rst_n`` rises. The H2D channels may carry messages again from edge 3 after ``rst_n`` rises, using the initial credits, and the messages wait in the receive queues until the sweep ends. A message sampled earlier is lost.
* After ``rst_n`` rises, the tag sweep writes all 256 sets, one per cycle. With edge 1 the first that samples ``rst_n`` high, ``st_ready`` and ``own_req_ready`` are driven high from edge 259 and first sampled high at edge 260 at the latest, and the first H2D credit can be returned from the same edge. The slice then holds 8 credits on each D2H channel.
* The APB side goes on. APB-domain registers answer as usual, and an access to a core register ends with PSLVERR while the core is in reset or when a core reset cuts it (see the register map, section Resets).

APB reset alone
~~~~~~~~~~~~~~~

* Through edge 2 after ``apb_rst_n`` falls, the slave goes on as in normal operation, and an access can still end at edges 1 to 3. After edge 3, ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` stay low until the reset has ended, so no access completes.
* The slave leaves reset two edges after ``apb_rst_n`` rises. The setup phase of the first access may be sampled at edge 3 after ``apb_rst_n`` rises or later. A setup phase sampled earlier is not seen, and the access would never end.
* The core and every core port go on without a break, and the windows, the commit state and the error log keep their values. A request that already reached the core is carried out once and its answer is discarded.

ECO build: full merge entries
-----------------------------

The ECO build is the frozen design with one change to the merge logic, made by the patches in ``eco/`` (see *Merge-logic ECO*). A snoop that finds a full merge entry takes the sector from the buffer and does not read it from the L2. Everything else in this document holds for the ECO build unchanged.

Snoop data
~~~~~~~~~~

A forwarding snoop (SnpData, SnpInv or SnpCur to a half in M, answered RspSFwdM, RspIFwdM or RspVFwdV) reads the merge entries that it hits before it reads the L2. An entry is full when its byte mask holds all 32 bytes of its sector. The mask counts every store merged into the entry, so a sector filled by several partial stores is full in the same way as one written by a single store with all 32 byte enables.

==============================  ==============================  ===============================================
First sector of the half        Second sector                   L2 reads (``l2_read_``)
==============================  ==============================  ===============================================
full entry                      full entry                      none
full entry                      partial entry or no entry       the second sector only
partial entry or no entry       full entry                      the first sector only
partial entry or no entry       partial entry or no entry       both sectors, as in the frozen design
==============================  ==============================  ===============================================

A full sector is never presented on ``l2_read_`` for that snoop, and the data beat carries the entry's 32 bytes for it. The other sector holds the L2's bytes with the buffered bytes laid over them, as before. The bytes of the beat are the same as in the frozen design in every case. Its poison can differ only for a full entry over a poisoned L2 sector, which the ECO build does not read, and otherwise only the L2 traffic and the latency differ.

A snoop with both sectors full sends its data beat within 10 cycles of the cycle in which ``h2d_req_valid`` is sampled, without contention. The 4-cycle rule of `Snoops`_ applies to a snoop that reads at least one sector, counted from the last sector that it reads.

A SnpInv that forwards still invalidates both L2 sectors of the half, and with both sectors full the invalidates are queued without reads ahead of them. A parity error in a full entry forwards the beat with poison set. An L2 sector that is not read cannot poison the beat.

Order against stores and drains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A store accepted in cycle n is ordered before a snoop sampled in cycle n or later (`Ordering rules`_). A store that fills the mask in cycle n therefore makes the sector full for a snoop sampled in cycle n or later, such as n + 1, which does not read that sector.
* An entry leaves the buffer when its drain is queued. A snoop that meets the entry before that takes its bytes and does not read the sector. A snoop that comes later reads the sector from the L2 behind the drain and gets the same bytes. Which of the two happens is free wherever the drain may already be queued:

  - an entry that one store with all 32 byte enables made full, which drains as soon as the L2 access queue takes it;
  - an entry that has been buffered for 256 cycles or more;
  - any entry while more than 32 entries are in use, or while its set has a retried store.

* A snoop sampled while its half waits for a grant is answered after the install from the fill and the waiting stores (`Ordering rules`_, Snoop against grant), and the full-entry rule does not apply to it.
