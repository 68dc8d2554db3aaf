Hematite-WDB interface
======================

``hn_wdb`` is the write-data buffer of one CHI home-node slice. It takes
write requests from the mesh on two REQ ports, answers each with a
DBIDResp that carries a tracker entry index as the DBID, collects the two
256-bit beats of each line from two DAT ports, and releases each complete
line toward the memory controller as one WriteNoSnp request and two data
beats in the same cycle. Writes to one line leave in the order in which
their requests were accepted. Writes to different lines leave in any order.

This document states everything that can be seen at the ports and
registers. Where this document and the plan disagree on a port-visible
behaviour, this document is the specification.

Conventions
-----------

All core ports are sampled and driven on the rising edge of ``clk``. A
*cycle* is the time between two rising edges, and cycle numbers in this
document count from the cycle in which a transfer takes place. A
*transfer* on a mesh port takes place at a rising edge of ``clk`` at which
``valid`` and ``ready`` are both high. A sender may raise or drop
``valid``, and change the payload, in any cycle; only the values at the
transfer edge count. Every ``ready`` and every ``valid`` driven by the
block comes from a register, except that ``aresetn`` holds
``s_axi_bvalid`` and ``s_axi_rvalid`` low while it is low, so none depends
on another input in the same cycle. While a ``valid`` driven by the block is low, the other outputs of
its interface hold the values of the last transfer or flit, or zero after
reset. The node-ID fields (``txrspN_srcid``, ``mc_req_srcid`` and
``mc_req_tgtid``) are the exception: they show ``NODEID`` at all times.

The memory side uses CHI link credits instead of ``ready``. A flit is sent
by holding ``valid`` high for one cycle, and the block sends a flit only
while it holds a credit for that link. A one-cycle pulse on ``lcrdv``
returns one credit. ``mc_link_active`` tells the memory controller when
the three links can take credits.

``ENTRIES`` is 40. DBIDs run from 0 to ``ENTRIES`` - 1 and travel in 6-bit
fields.

Ports
-----

Clocks, resets and test (west edge)

=============== ===== ====== =====================================================
Port            Dir   Width  Function
=============== ===== ====== =====================================================
``clk``         in    1      core clock, 900 MHz
``aclk``        in    1      register clock, ``clk`` divided by two, rising edges
                             aligned with every second rising edge of ``clk``
``rst_n``       in    1      core reset, active low, asynchronous assertion
``aresetn``     in    1      register-slave reset, active low, asynchronous
                             assertion
``scan_en``     in    1      scan shift enable; opens every clock gate
``test_mode``   in    1      test mode; resets follow the reset pins directly
``scan_in``     in    16     scan chain inputs
``scan_out``    out   16     scan chain outputs; low in the RTL, joined to the
                             chains by the scan insertion step
=============== ===== ====== =====================================================

Mesh REQ port N, N = 0 and 1 (north edge, prefix ``rxreqN_``)

=========== ===== ====== ========================================================
Port        Dir   Width  Function
=========== ===== ====== ========================================================
``valid``   in    1      request present
``ready``   out   1      request can be taken
``opcode``  in    7      CHI request opcode
``txnid``   in    12     requester's transaction ID, returned in the DBIDResp
``srcid``   in    11     requester's node ID, returned as the DBIDResp TgtID
``addr``    in    52     byte address
``size``    in    3      log2 of the access size in bytes (0 to 6)
``ns``      in    1      non-secure attribute
``memattr`` in    4      memory attributes
``qos``     in    4      quality of service
=========== ===== ====== ========================================================

Mesh DAT port N, N = 0 and 1 (north edge, prefix ``rxdatN_``)

=========== ===== ====== ========================================================
Port        Dir   Width  Function
=========== ===== ====== ========================================================
``valid``   in    1      beat present
``ready``   out   1      beat can be taken
``txnid``   in    12     the DBID of the write that the beat belongs to
``dataid``  in    2      0 for bytes 0 to 31 of the line, 2 for bytes 32 to 63
``data``    in    256    beat data, byte 0 in bits 7 to 0
``be``      in    32     byte enables
``parity``  in    32     byte parity: bit i makes byte i and itself hold an
                         odd number of ones
=========== ===== ====== ========================================================

Mesh RSP port N, N = 0 and 1 (north edge, prefix ``txrspN_``)

=========== ===== ====== ========================================================
Port        Dir   Width  Function
=========== ===== ====== ========================================================
``valid``   out   1      DBIDResp present
``ready``   in    1      DBIDResp can be taken
``tgtid``   out   11     the request's ``srcid``
``srcid``   out   11     ``NODEID.HN_ID``
``txnid``   out   12     the request's ``txnid``
``dbid``    out   6      the tracker entry given to the request
=========== ===== ====== ========================================================

Memory-side link state (south edge)

==================== ===== ====== ===============================================
Port                 Dir   Width  Function
==================== ===== ====== ===============================================
``mc_link_active``   out   1      the three memory-side links are out of reset
                                  and count every ``lcrdv`` pulse
==================== ===== ====== ===============================================

Memory REQ link (south edge, prefix ``mc_req_``)

=========== ===== ====== ========================================================
Port        Dir   Width  Function
=========== ===== ====== ========================================================
``valid``   out   1      flit present, for one cycle
``lcrdv``   in    1      one link credit returned
``opcode``  out   7      0x1D WriteNoSnpFull or 0x1C WriteNoSnpPtl
``txnid``   out   6      the entry (the DBID given to the requester)
``srcid``   out   11     ``NODEID.HN_ID``
``tgtid``   out   11     ``NODEID.MC_ID``
``addr``    out   52     the request's ``addr``
``size``    out   3      the request's ``size``
``ns``      out   1      the request's ``ns``
``memattr`` out   4      the request's ``memattr``
``qos``     out   4      the request's ``qos``
=========== ===== ====== ========================================================

Memory DAT links 0 and 1 (south edge, prefixes ``mc_dat0_`` and ``mc_dat1_``).
Link 0 carries DataID 0 and link 1 carries DataID 2.

=========== ===== ====== ========================================================
Port        Dir   Width  Function
=========== ===== ====== ========================================================
``valid``   out   1      flit present, for one cycle
``lcrdv``   in    1      one link credit returned
``txnid``   out   6      the entry, as on ``mc_req_txnid``
``data``    out   256    beat data
``be``      out   32     byte enables
``parity``  out   32     byte parity, as received
=========== ===== ====== ========================================================

Register slave (west edge, prefix ``s_axi_``, clock ``aclk``). AXI4-Lite
with 32-bit data and an 8-bit byte address. ``awprot`` and ``arprot`` are
not provided.

=========== ===== ====== ====================
Port        Dir   Width  Channel
=========== ===== ====== ====================
``awvalid`` in    1      write address
``awready`` out   1      write address
``awaddr``  in    8      write address
``wvalid``  in    1      write data
``wready``  out   1      write data
``wdata``   in    32     write data
``wstrb``   in    4      write data
``bvalid``  out   1      write response
``bready``  in    1      write response
``bresp``   out   2      write response
``arvalid`` in    1      read address
``arready`` out   1      read address
``araddr``  in    8      read address
``rvalid``  out   1      read data
``rready``  in    1      read data
``rdata``   out   32     read data
``rresp``   out   2      read data
=========== ===== ====== ====================

Write requests
--------------

A request is *legal* when its opcode is one of the four below, its
``size`` is at most 6, and a Full opcode carries ``size`` 6. Other fields
are not checked.

=========== ================= ==================
Opcode      Name              Sent to memory as
=========== ================= ==================
0x18        WriteUniquePtl    WriteNoSnpPtl 0x1C
0x19        WriteUniqueFull   WriteNoSnpFull 0x1D
0x1C        WriteNoSnpPtl     WriteNoSnpPtl 0x1C
0x1D        WriteNoSnpFull    WriteNoSnpFull 0x1D
=========== ================= ==================

A request transferred in cycle R0 is checked in R1. A legal request takes a
tracker entry at the end of R1, and its DBIDResp is valid on the RSP port
of the same number from R2, so the latency from request to DBIDResp is 2
cycles while the RSP queue is empty and ``txrspN_ready`` is high. An
illegal request takes no entry, gets no DBIDResp, and sets
``ERR_STATUS.BAD_REQ``.

Each RSP port has a queue of four DBIDResps, the one on the port included.
DBIDResps leave each port in the order of their requests.

Entry choice
   Two free entries are set aside at the start of every cycle: the
   lowest-numbered free entry for port 0 and the highest-numbered free entry
   for port 1. A legal request in R1 takes the entry set aside for its port.
   An entry is free from reset, and again from the second cycle after the
   cycle in which it is picked for release (see Release).

REQ ``ready``
   Port N has *room* at the end of cycle C when both of these hold:

   * ``CTRL.REQ_EN`` is 1, counting a write that takes effect at the end
     of cycle C, and the core is not in reset (see Resets);
   * *queued* + *pending_N* + 1 is at most 4, where *queued* is the number
     of DBIDResps that RSP port N will hold at the start of cycle C+1 and
     *pending_N* is 1 when port N transferred a request in cycle C.

   Let *spare* be *free* - *pending*, where *free* is the number of entries
   that will be free in cycle C+1 and *pending* is the number of requests
   transferred in cycle C (legal or not). ``rxreqN_ready`` is high in cycle
   C+1 when port N has room and *spare* is at least 2, or when port N has
   room, *spare* is 1 and either port N holds the *favour* in cycle C+1 or
   the other port has no room.

   The favour is held by one port, port 0 after a core reset. At the end of
   cycle C it passes to the other port when the port that holds it
   transferred a request in cycle C, or when its ``valid`` was low in cycle
   C while the other port's was high. While entries are short, the ports
   therefore take turns at the last spare entry, and a request held on
   either port is taken at the latest at the second cycle in which an entry
   is offered.

Size and beats
   ``size`` 6 writes both beats. A smaller write lies in the naturally
   aligned block of 2\ :sup:`size` bytes that holds ``addr``, so it lies in
   one half of the line and carries one beat: DataID 0 when ``addr[5]`` is
   0 and DataID 2 when it is 1. The other beat is *absent*. It counts as
   received from allocation, a beat sent for it is illegal, and at release
   its link carries data 0, byte enables 0 and parity all ones.

Data beats
----------

A beat transferred in cycle D0 is checked in D1. Its entry is
``txnid[5:0]`` and its beat number is ``dataid[1]``. It is *legal* when
all of these hold in D1:

* ``txnid`` is below ``ENTRIES`` (bits 11 to 6 are zero);
* ``dataid`` is 0 or 2;
* the entry is allocated and not yet picked;
* the beat is expected (not absent) and has not been taken before, either
  written or still waiting to be written;
* on port 1 only: port 0 does not carry the same ``txnid`` and ``dataid``
  in the same cycle. Port 0's copy is then the one taken.

An illegal beat is discarded and sets ``ERR_STATUS.BAD_BEAT``. A beat of
either kind whose parity does not match its data sets
``ERR_STATUS.PARITY``. A legal beat is written even when its parity is
wrong, and its parity is sent on unchanged.

Legal beats of DataID 0 go to bank group 0 and those of DataID 2 to group
1. Each group writes one beat a cycle. A beat waits in its group's holding
queue of three places while the group writes older beats. When both ports
bring a beat for the same group in one cycle, port 0's beat is written
first.

DAT ``ready``
   ``rxdat0_ready`` and ``rxdat1_ready`` are equal. They are high in cycle
   C+1 when the core is not in reset and, at the start of cycle C+1,
   neither holding queue will hold more than one beat. A holding queue
   counts the beats that have been checked and not yet moved to the group's
   write register. A group moves one beat, the oldest, to its write
   register at the end of every cycle in which it holds or receives one.

Full rate
   Both ports can transfer a beat in every cycle while each group receives
   at most two beats in any two consecutive cycles. The pattern in which
   both ports carry DataID 0 in one cycle and DataID 2 in the next meets
   this, and so does any pattern in which the two ports always carry
   different DataIDs. With DataIDs drawn at random, ``ready`` drops now and
   then and intake falls below one line a cycle.

Release
-------

An entry is *ready* in a cycle when it is allocated, both beats have been
written (or are absent) by the end of an earlier cycle, every older
allocated write to the same line has been picked, ``CTRL.REL_EN`` is 1,
and the memory side holds a credit on each of its three links (the
credit term, which the ECO revision changes; see ECO revision). A beat checked legal in D1 is written at the end of D2 when
its group's holding queue is empty, so its entry can be ready from D3. A
beat that waits behind others in the queue is written one cycle later for
each beat ahead of it.

One ready entry is picked in each cycle P0, round robin. A pointer starts
at entry 0 after reset. The entry picked is the first ready one at or
after the pointer, counting upward and wrapping from ``ENTRIES`` - 1 to 0,
and the pointer then moves to the entry after it. A pick takes one credit
from each link at the end of P0.

The flits of the entry picked in P0 are valid together on ``mc_req_``,
``mc_dat0_`` and ``mc_dat1_`` in P3, for one cycle. The entry is free
again from P2 and its DBID can be given to a new request then, whose
DBIDResp is valid from P3 at the earliest.

Same-line order
   An entry depends on every allocated entry with the same line address
   (``addr[51:6]``) that is older, and is not ready while any of them is
   not picked. Requests are ordered by the cycle in which they were
   transferred, and within one cycle the request on port 0 is the older.
   When a request is in R1 in the cycle in which an older write to its line
   is picked, the new entry does not depend on it. A dependent entry whose
   beats are in can be picked in the cycle after its predecessor's pick,
   so same-line flits can leave in consecutive cycles.

Credits
   Each link has a credit counter of 4 bits, zero after reset. The memory
   controller may pulse ``lcrdv`` only in cycles in which
   ``mc_link_active`` is high, and a pulse in any other cycle is dropped.
   An ``lcrdv`` pulse sampled at the end of cycle C adds one credit at the
   end of cycle C+1, so it can be used for a pick in cycle C+2. A credit that
   would take a counter past 15 is dropped and sets
   ``ERR_STATUS.CREDIT_OVF``. A credit taken by a pick and one added by
   ``lcrdv`` at the same edge cancel.

With credits returned in the cycle after each flit, the round trip from a
pick to the reuse of its credit is six cycles, so six credits on each
link sustain one line a cycle.

Where requests meet
-------------------

================================================ ==========================================================
Case                                             Outcome
================================================ ==========================================================
Same line on both REQ ports in one cycle         Port 0's write is older and leaves first.
Same line in different cycles                    Leave in the order of transfer.
Different lines                                  Order free (round robin among ready entries).
Two beats for one group in one cycle             Both written, port 0's one cycle before port 1's.
Same beat on both DAT ports in one cycle         Port 0's is taken, port 1's is illegal.
Same beat again after it was taken               Illegal, wherever the first copy is in the pipeline.
Beat for an entry that is free or picked         Illegal.
Beat for a DBID given before a core reset        Illegal while ``REQ_EN`` is still 0 after the reset.
Pick and allocation of the same line, one cycle  The new entry does not wait for the picked one.
Pick and reuse of the same entry                 The entry can be allocated from P2, and its DBID
                                                 appears in a DBIDResp from P3, the cycle in which the
                                                 old line's flits leave.
Register write and the event it counts           A counter cleared in the cycle of an event holds that
                                                 cycle's events. An error event wins over a W1C clear.
``CTRL.REQ_EN`` or ``REL_EN`` written            Effect from the cycle after the write takes effect.
================================================ ==========================================================

Registers
---------

Registers are 32 bits wide at word addresses. A write changes only the
bytes whose ``wstrb`` bit is set. Bits not listed read as zero and ignore
writes. An address not listed reads as zero and both reads and writes to
it return SLVERR (``2'b10``); every other access returns OKAY.

====== ============== ===== ==========================================================
Offset Register       Type  Fields
====== ============== ===== ==========================================================
0x00   ``CTRL``       RW    see below
0x04   ``NODEID``     RW    [10:0] ``HN_ID``, [26:16] ``MC_ID``; reset 0
0x08   ``STATUS``     RO    [5:0] ``LIVE``: allocated entries not yet picked;
                            [11:8] ``CRD_REQ``, [19:16] ``CRD_DAT0``, [27:24]
                            ``CRD_DAT1``: credit counters
0x0C   ``ERR_STATUS`` W1C   [0] ``BAD_REQ``, [1] ``BAD_BEAT``, [2] ``PARITY``,
                            [3] ``CREDIT_OVF``; reset 0
0x10   ``REQ_COUNT``  RO    legal requests, two a cycle at most
0x14   ``BEAT_COUNT`` RO    legal beats, counted when written
0x18   ``LINE_COUNT`` RO    lines picked for release
====== ============== ===== ==========================================================

``CTRL`` fields

======= ================== ===== =====================================================
Bits    Field              Reset Function
======= ================== ===== =====================================================
[0]     ``REQ_EN``         0     0 holds both ``rxreqN_ready`` low
[1]     ``REL_EN``         1     0 stops picks
[5:4]   ``CREDIT_RESERVE`` 1     in the base revision reads as 1 and ignores
                                 writes; see below and ECO revision
[8]     ``CLR_COUNTERS``   0     writing 1 clears the three counters; reads 0
======= ================== ===== =====================================================

The counters are 32 bits and wrap. ``REQ_COUNT`` counts at the end of R1,
``BEAT_COUNT`` at the end of D2 and ``LINE_COUNT`` at the end of the pick
cycle P0. An error bit is set at the end of the
cycle in which its request or beat is checked (R1 or D1), and
``CREDIT_OVF`` at the edge at which the credit would have been added.
Parity is checked on all 32 bytes of a beat, whatever its byte enables.
In the base revision ``CREDIT_RESERVE`` reads as 1 and ignores writes, and
software writes it only with 1. The ECO revision makes it writable (see
ECO revision).

Register timing
   ``awready`` and ``wready`` rise together for one ``aclk`` cycle, in the
   cycle after both ``awvalid`` and ``wvalid`` are seen high while no
   write response is waiting, and the write and address transfers take
   place at the end of that cycle (edge E). ``bvalid`` is high from E
   until ``bready`` is seen. The write takes effect at the first rising
   edge of ``clk`` after E. ``arready`` rises for one ``aclk`` cycle in
   the cycle after ``arvalid`` is seen high while no read response is
   waiting. At the address transfer edge E, ``rdata`` is loaded with the
   register's value in the ``clk`` cycle that ends at E, and ``rvalid`` is
   high from E until ``rready`` is seen. A read transferred at E sees
   every write that took effect before E.

   A response counts as waiting up to and including the edge at which
   ``bready`` or ``rready`` is seen with it, so the next address ready of
   that channel rises one ``aclk`` cycle after that edge at the earliest.
   Registers are decoded from ``addr[7:2]``, and the byte offset is
   ignored. The address, write data and strobes are taken as they stand
   in the cycle in which the ready is high, which AXI requires to be
   stable while ``valid`` is high. In ``CTRL``, ``REQ_EN`` and ``REL_EN``
   follow ``wstrb[0]``, and ``CLR_COUNTERS`` follows ``wstrb[1]``. The
   ``ERR_STATUS`` clear follows ``wstrb[0]``.

ECO revision
------------

The ECO revision differs from the base revision in the credit term and
in two register fields. Everything else stated here holds for both.

Credit term
   An entry is ready only when the REQ link holds at least one credit and
   each DAT link holds at least ``CTRL.CREDIT_RESERVE`` credits. A pick
   still takes one credit from each link. The counters compared are those
   of the cycle of the pick, so a credit added at the edge that starts the
   cycle counts, and a pulse sampled in the cycle of the pick counts only
   from the cycle after next, as in the base revision. A counter below the
   field holds its lines back, and no line is lost. With credits returned in
   the cycle after each flit, 5 + ``CREDIT_RESERVE`` credits on each DAT
   link sustain one line a cycle.

``CTRL.CREDIT_RESERVE`` (bits [5:4], reset 1)
   Writable with 1, 2 or 3 by a ``CTRL`` write with ``wstrb[0]`` set. A
   write takes effect at the first ``clk`` edge after its transfer, like
   the other ``CTRL`` fields, and the credit term uses the new value from
   the cycle after that edge. A pick in the cycle that ends at that edge
   uses the old value. A write with ``wstrb[0]`` set and bits [5:4] at 0
   leaves the field unchanged and sets ``ERR_STATUS.BAD_RESERVE`` at the
   edge at which the write would have taken effect; the other fields of the
   same write take effect as usual. A write with ``wstrb[0]`` low changes
   neither. A core reset sets the field to 1, and a register-slave reset
   alone leaves it as it is, as it leaves every core register.

``ERR_STATUS.BAD_RESERVE`` (bit [4], W1C, reset 0)
   Set by a write of 0 to ``CREDIT_RESERVE``, and cleared by a W1C write of
   bit 4. The two are register writes and never take effect at one edge.

Software must not set ``CREDIT_RESERVE`` above the number of credits that
the memory controller grants each DAT link, or no line leaves until the
field is lowered again.

Resets
------

Each reset pin must be sampled low by at least one rising edge of its
clock. ``rst_n`` resets the core: every tracker entry, the queues, the credit
counters and the registers of the core domain, which are all registers
listed above. ``aresetn`` resets the register slave alone. Each is
asserted asynchronously and passes through a synchronizer of two
registers in its own clock domain before it acts.

Core reset
   Let edge *e* be the first rising edge of ``clk`` at which ``rst_n`` is
   sampled low. Transfers up to edge *e* + 2 are taken as usual. All
   readies and valids of the REQ, DAT, RSP and memory-side ports are low
   from the cycle after edge *e* + 2, and the core's state is reset at
   edge *e* + 3 and at every later edge while ``rst_n`` stays low. Let edge
   *f* be the first edge at which ``rst_n`` is sampled high again. The
   core's last reset edge is *f* + 2, and its ports can be high from the
   cycle after edge *f* + 2, which is the first cycle after the core reset.

   From edge *e* + 2 to the end of the reset, the outputs that hold their
   value while ``valid`` is low may change.

   A core reset loses every write in flight and every credit.
   ``mc_link_active`` is low from the cycle after edge *e* + 2, and the
   memory controller then takes back every credit that it had given. It
   is high again from the cycle after edge *f* + 2, the first cycle in
   which an ``lcrdv`` pulse counts, and the controller gives its credits
   again from that cycle.

   ``CTRL.REQ_EN`` is 0 after a core reset, so no request is taken until
   software sets it. Beats for DBIDs given before the reset may still
   arrive, because the mesh can hold them while ``ready`` is low. The DAT
   ports take them after the reset, and each is illegal, since no entry is
   allocated, and sets ``ERR_STATUS.BAD_BEAT``. Software sets ``REQ_EN``
   only once the mesh holds no beat sent before the reset, so that an old
   beat can never be taken as data of a new write.

   The register slave raises no address ready in an ``aclk`` cycle that
   starts at a ``clk`` edge from *e* to *f* + 2. A register write takes
   effect at the ``clk`` edge after its transfer, so every register transfer
   acts before the core's first reset edge *e* + 3 or after its last, and
   none is lost.

Register-slave reset
   ``aresetn`` is synchronized in the same way, with *e* and *f* counted
   in ``aclk`` edges. ``s_axi_bvalid`` and ``s_axi_rvalid`` are low while
   ``aresetn`` is low. A pending response is dropped at every edge that
   samples ``aresetn`` low and at every edge from *e* + 2 to *f* + 1, so no
   response from before a reset is given after it. From the ``aclk`` cycle
   after edge *e* + 2 the slave holds its readies low, which ends a
   transaction in progress without a response, and it can raise a ready
   again from the ``aclk`` cycle after edge *f* + 2. After the reset ``bresp``, ``rresp``
   and ``rdata`` are zero. A write transferred at edge *e* + 2 or earlier
   still takes effect. The core's registers and all traffic are not
   affected.

Test mode
   With ``test_mode`` high, the synchronizers are bypassed. A domain's
   state is reset at every edge at which its reset pin is sampled low, and
   its port readies and valids are low from the cycle after that edge.
   The register slave raises no address ready in an ``aclk`` cycle that
   starts at a ``clk`` edge from *e* to *f*. A register write that would
   take effect at a core reset edge takes effect at the next ``clk`` edge
   instead if the core has left reset there, and is lost otherwise.
   ``mc_link_active`` follows the same rule, so it rises in the cycle
   after the first edge at which ``rst_n`` is sampled high. An ``lcrdv``
   pulse sampled at that edge already counts, one cycle before
   ``mc_link_active`` shows it.
   Functional use holds ``test_mode`` and ``scan_en`` low.

Power-up
   No output is defined before the first reset of its domain has acted.
