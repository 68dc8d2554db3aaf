Hematite-WDB verification
=========================

The testbench ``hn_wdb_tb`` drives ``hn_wdb`` at its ports and checks every
output in every cycle against a cycle model of the interface document
(Hematite-WDB interface). Port models stand in for the mesh requesters, the
memory controller and the register master. A scoreboard follows each write
from its request to its flits, apart from the cycle model, so that a fault
shows both as a wrong port value in a given cycle and as a wrong or missing
write. The bench talks to the design through its ports alone and stands it
once, as instance ``dut``.

Structure
---------

================== ==============================================================
Part               Function
================== ==============================================================
Cycle model        The rules of the interface document, stepped once a cycle with
                   the inputs of that cycle. It predicts every ready and valid,
                   every DBIDResp and flit field and every register read, and
                   keeps the figures ``pick_gap`` and ``chain_gap``.
Requester          Two REQ ports with a queue each, TxnIDs unique while in
                   flight, random ``srcid``, ``ns``, ``memattr`` and ``qos``. The
                   RSP ready of each port is held high or stalled at random.
Data side          Sends the beats of each write after its DBIDResp, in one of
                   three modes. Line mode gives each port a whole line, beat 0
                   then beat 2, which is the lockstep pattern when both ports
                   are busy. Random mode draws any beat of any owned line for
                   either port. Script mode sends listed beats in given cycles.
Memory model       Grants its credits from the first cycle in which
                   ``mc_link_active`` is high and counts them all as lost when
                   it falls. Returns one credit on each link in the cycle after
                   each flit (at random later cycles in the random run), or
                   holds them for the test.
Register master    AXI4-Lite master on ``aclk``. It moves only at the start of an
                   ``aclk`` cycle and starts a transaction once the previous
                   response on that channel is taken, or earlier where a test
                   asks for it.
Scoreboard         Matches each DBIDResp to the oldest legal request of its port
                   and each flit to the write that holds its DBID.
================== ==============================================================

The bench sets its inputs and samples the outputs at the falling edge of
``clk``, so both are the values that the next rising edge sees. Cycle *n* is
the cycle that ends at rising edge *n*, counting from 0. ``aclk`` rises
together with the even edges. The clock period is taken from ``+period_ns``
and the default is 1.111 ns.

After every core reset the bench does what software must do. Once the mesh
holds no beat for a DBID given before the reset, it clears ``ERR_STATUS``
and then writes ``CTRL`` with ``REQ_EN`` and ``REL_EN`` set. Start-up holds
both resets low in cycles 0 to 10, and its two writes are taken at edges 18
and 24, so the REQ readies are high from cycle 26. No test drives a request
before cycle 33, so every test meets ready REQ ports as it would with
``REQ_EN`` set from reset.

Checks
------

Every run applies all of the checks below from the cycle in which the first
reset has acted. A failed check prints ``BENCH ERROR`` with the cycle, and
the run ends with ``BENCH FAIL``. A run stops after 20 errors, and a
watchdog ends each run at a fixed cycle count.

================================ ================================================
Check                            Rule
================================ ================================================
Port values                      Every ready and valid, ``mc_link_active``, and the
                                 fields of every valid DBIDResp, flit and register
                                 response, equal the cycle model's in every cycle.
Held outputs                     While a valid is low, the other outputs of its
                                 interface hold the last transfer or flit, or zero
                                 after reset. The node-ID fields show ``NODEID``
                                 in every cycle.
Registered outputs               No output changes between a falling edge and
                                 10 ps later, after the inputs have changed.
Each write leaves once           Every legal write leaves exactly once with the
                                 right TxnID, address, attributes, opcode, data,
                                 byte enables and parity. Parity is compared byte
                                 by byte on both links: a present beat's as it was
                                 received, right or wrong, and an absent beat's
                                 all ones, with data 0 and byte enables 0.
Same-line order                  No write leaves while an older write to its line
                                 is still outstanding.
Credits                          No flit on a link without a credit granted by
                                 the memory model, which grants only while
                                 ``mc_link_active`` is high.
DBIDResp                         Only legal requests get one, in request order
                                 on each port, with ``tgtid`` the request's
                                 ``srcid``, ``srcid`` equal to ``NODEID.HN_ID``
                                 and a DBID below ``ENTRIES`` held by no other
                                 write.
DBIDResp latency                 At most 4 cycles from the request's transfer to
                                 the DBIDResp's transfer while the RSP port's
                                 ready is high all along.
Work-conserving release          In every cycle in which an entry is ready (both
                                 beats written, older same-line writes picked,
                                 ``REL_EN`` set, a credit on each link), a flit
                                 leaves 3 cycles later, of the entry that round
                                 robin gives.
Drain                            At the end no write is outstanding and no entry
                                 is allocated.
================================ ================================================

Runs
----

The runs are the ``plusargs`` entries of the bench in ``design.json``.

================= ===============================================================
Run               Contents
================= ===============================================================
``workload``      Full-line writes on both REQ ports into an empty buffer, then a
                  steady window of 1,000 cycles with one line in and one out each
                  cycle. Beats in the lockstep pattern, eight credits a link,
                  credits returned the cycle after each flit, random data, some
                  rewrites of the line just written.
``idle``          Reset, register accesses, then 400 cycles in which no output
                  may change (``scan_out`` aside) and both readies stay high.
                  Then the REQ favour: both ports waiting on a full buffer, each
                  freed entry offered to the port that holds the favour, a lone
                  request on port 1 taken in the second cycle with an entry
                  offered, and one port's RSP queue full so that the other takes
                  the last entry. Then port 0 presenting a write in every cycle
                  with beats in 60% of cycles, in eight rounds of a write held on
                  port 1 (taken by the second cycle with an entry offered), and
                  both ports busy, where they must take turns at the last entry.
``chains``        40 writes to one line, released together by ``REL_EN``, and
                  again with ``REL_EN`` set and the youngest write's beats first.
                  Each time they must leave in 40 consecutive cycles. Interleaved
                  chains of four lines. Every ordered pair of entries as a chain
                  of two whose younger write's beats come first. A request to a
                  line checked 2 cycles before to 2 cycles after the pick of an
                  older write to that line.
``banks``         Both ports on one bank group for eight cycles, then on the
                  other. Ports on different groups and the lockstep pattern, with
                  ``rxdat`` ready required high throughout. One port alone on one
                  group. Random DataIDs against a backlog.
``credits``       No credits, then credits on two links only, then the third.
                  Two credits for six writes and single returns. The four
                  counterexamples of the Murphi models (see Model
                  counterexamples). Single writes from idle with one flit each.
                  Credits returned while idle, read in ``STATUS``. Counters past
                  15. At 15, a returned credit added at the edge of a pick and
                  one edge earlier.
``errors``        Illegal requests on both ports. Beats with TxnID 40, 63 or bits
                  11 to 6 set, DataID 1 and 3, for a free entry (also one whose
                  write has just left), for an absent beat. Copies 0, 1, 2 and 12 cycles after the first,
                  and a copy one cycle behind every beat of all 40 entries on the
                  other port. A parity error in each byte on each port. A legal
                  beat with bad parity. Every ``ERR_STATUS`` bit, W1C one bit at
                  a time and with ``wstrb`` 0, and an error checked at the edge of
                  its clear, one edge before and one after.
``registers``     Reset values of all registers, byte strobes, writes of 0 and
                  of unlisted bits, read-only registers, SLVERR on six unmapped
                  addresses, byte offsets, slow masters, a transaction presented
                  while the previous response waits, a stalled RSP port,
                  counters after a known load, ``CLR_COUNTERS`` with and without
                  its strobe and during traffic, ``REQ_EN`` and ``REL_EN`` with
                  their cycles.
``core_reset``    ``rst_n`` low for 7 cycles in mid-traffic, with a ``NODEID``
                  write held off until after the reset and read back. A beat of DBID 0,
                  whose write sent nothing before the reset, is held on DAT port 1
                  from the first cycle with ``ready`` low and taken in the first
                  cycle after the reset. ``lcrdv`` pulses on all three links in
                  the first, a middle and the last cycle with ``mc_link_active``
                  low, and one credit a link from its first high cycle. A register
                  read in the first ``aclk`` cycle allowed. ``CTRL``, ``STATUS``
                  and ``ERR_STATUS`` read after the reset, then ``ERR_STATUS``
                  cleared and ``REQ_EN`` set under a waiting request that takes
                  DBID 0 and leaves on that one credit. A second reset with the
                  traffic stopped, and a reset in test mode with pulses while
                  ``mc_link_active`` is low. Then 30 resets of 1 to 3 edges at
                  both ``aclk`` phases, each with a ``NODEID`` write or a
                  ``CTRL`` read presented one ``aclk`` edge before *e*, at *e*,
                  *e* + 1 or *e* + 2: no address ready in a cycle that starts
                  from *e* to *f* + 2, and every write transferred read back.
``axi_reset``     ``aresetn`` low in mid-traffic, with a write taken at edge
                  *e* + 2 (it takes effect, with no response) and one a cycle
                  later (not taken). A read in the first ``aclk`` cycle after the
                  reset. A reset in test mode. ``aresetn`` low for 1, 2, 3 and 4
                  edges with a write and a read response pending: both valids low
                  while the pin is low, neither response given after it, and a
                  write and a read in the first ``aclk`` cycle allowed. One edge
                  low with a write and a read transferred after the pin rises and
                  before the reset ends: the write takes effect and neither is
                  answered.
``random``        Seeded traffic on every port for 60 phases of random length:
                  request and beat rates, RSP stalls, partial and full writes with
                  random offsets, a few illegal requests and parity errors,
                  random credit returns, same-line collisions, ``REL_EN`` and
                  ``REQ_EN`` toggled, ``NODEID`` rewritten, register reads at any
                  byte address, junk on idle input payloads.
``random_dataid`` Full-line writes with a backlog, the beats of each port drawn
                  with random DataIDs, and the intake measured over 1,000 cycles.
``partial``       From idle, one write at a time: sizes 0 to 5 in each half and
                  both Ptl opcodes, size 6 with all four opcodes, full writes
                  with low address bits. Every entry once with each half absent.
                  Scattered byte enables. A lone request on port 0 from idle with
                  no request for 20 cycles before it and none until 10 cycles
                  after its flits, every ``mc_req_`` field checked. Entry 0 used
                  by a full line and then by a 32-byte write, once for each half.
================= ===============================================================

Figures
-------

Each run prints ``dbid_latency`` and ``pick_gap``. The sign-off tool takes a
figure from the ``workload`` run and also reports its smallest and largest
value over all runs.

================================== ===========================================================
Figure                             Definition
================================== ===========================================================
``request_rate``                   Requests accepted per cycle over the first 16 cycles from
                                   the first accepted request (``workload``).
``ingress_gbps``, ``egress_gbps``  Bytes per ns over the steady window, 32 bytes a beat
                                   accepted on the DAT ports or sent on the memory DAT links,
                                   at the period of the run (``workload``).
``window_from_ns``,                Start and end of that window.
``window_to_ns``
``dbid_latency``                   Largest number of cycles from a request's transfer to its
                                   DBIDResp's transfer, over DBIDResps whose port had ready
                                   high throughout. 2 when the queue is empty.
``pick_gap``                       Largest number of cycles that one line spent ready, by the
                                   release rules, without being picked. 0 means every line was
                                   picked in the first cycle in which it was ready. Lines that
                                   are ready together wait for each other, so only the
                                   ``workload`` value is a target.
``chain_gap``                      Largest number of cycles between the flits of a write and
                                   of the next write to its line, when the later write's beats
                                   were written by its predecessor's pick. 1 means it left in
                                   the next cycle. Printed by runs that have such pairs.
``random_dataid_lines_per_cycle``  Lines accepted per cycle with random DataIDs.
================================== ===========================================================

Model counterexamples
---------------------

Each planted fault of the Murphi models (Hematite-WDB models, Murphi models)
gave a counterexample, and each is replayed at full size in the ``credits``
run. A scenario starts with no credit and no entry in use, and cycle *t* is
its first request. An ``lcrdv`` pulse on all three links at *t* - 2 and
*t* - 1 gives two credits a link, and no credit is returned after a flit.
Both beats of a full write are sent in one cycle, DataID 0 on port 0 and
DataID 2 on port 1.

Besides the cycle model, each scenario checks the request, DBID, DBIDResp
and flit cycle of every write, and that ``mc_req_valid`` is high in the
listed cycles and low in every other cycle from *t* to the end of the
window. ``STATUS`` is then read and must be zero, with no live entry and no
credit left.

===================== ===== ==================================================== ========== ========
Fault                 *t*   Stimulus                                             Flits      Window
===================== ===== ==================================================== ========== ========
clear loses to the    261   port 1 writes line X at *t* (DBID 39) and again at   *t* + 9,   *t* + 20
row set                     *t* + 5 (DBID 38, in R1 at *t* + 6 when 39 is        *t* + 14
                            picked). Beats at *t* + 3 and *t* + 8.
no CAM between the    289   both ports write line X at *t* (DBIDs 0 and 39).     *t* + 11,  *t* + 20
REQ ports                   Beats of 39 at *t* + 3, of 0 at *t* + 5.             *t* + 12
no dependency set     317   port 0 writes line X at *t* (DBID 0), port 1 sends   *t* + 13,  *t* + 20
at allocation               WriteNoSnpPtl, size 5, ``addr[5]`` 0 to line X at    *t* + 14
                            *t* + 1 (DBID 39). Beat of 39 at *t* + 4, of 0 at
                            *t* + 7. ``mc_dat1`` of 39 carries data 0, byte
                            enables 0 and parity all ones.
pick without a        345   port 0 sends WriteNoSnpPtl, size 5, to three lines   *t* + 10,  *t* + 24
credit                      at *t*, *t* + 1 and *t* + 2 (DBIDs 0, 1, 2). Beats   *t* + 11,
                            at *t* + 4 (0) and *t* + 5 (1 on port 0, 2 on port   *t* + 19
                            1, both DataID 0). One ``lcrdv`` pulse on each link
                            at *t* + 14.
===================== ===== ==================================================== ========== ========

The flit cycles follow from the interface document. In the first scenario
the second write is in R1 in the pick cycle of the first, so it does not
depend on it, and it takes the last credit. In the last scenario both beats
of *t* + 5 go to bank group 0, so DBID 2's beat is written a cycle after
DBID 1's, and the pulse at *t* + 14 gives a credit that a pick can use at
*t* + 16. With each fault an expected flit is missing or early. The first
fault leaves DBID 38 waiting for ever with ``STATUS.LIVE`` at 1, and the
last sends DBID 2 at *t* + 12 without a credit.

The new checks were seen to fail on a bad input. A copy of the bench was
built with the second request of the first scenario one cycle late, the
beats of DBID 0 one cycle early in the second and one cycle late in the
third, and a third credit pulse at *t* in the fourth. Its ``credits`` run
failed with 14 errors from these checks and 4 from later ``STATUS`` reads.

Design review cases
-------------------

The second review of the plan (Hematite-WDB design review, Second review)
added rows 14 to 17. Cycle *e* is the first edge that samples ``rst_n``
low and *f* the first that samples it high again.

=== ============================ ================ =====================================================
Row Case                         Run              Check
=== ============================ ================ =====================================================
14  Credits around a core reset  ``core_reset``   ``mc_link_active`` is high in cycle *e* + 2, low in
                                                  every cycle from *e* + 3 to *f* + 2 and high in
                                                  *f* + 3. The memory model's pulse in *f* + 3 is
                                                  counted: ``STATUS`` reads ``0x0101_0100`` and the
                                                  next pick takes that credit, after which
                                                  ``STATUS`` reads 0. Pulses in *e* + 3, *e* + 5 and
                                                  *f* + 2 are dropped. In test mode the link is high
                                                  in *e*, low from *e* + 1 to *f* and high in *f* + 1,
                                                  pulses in *e* + 1 and *e* + 3 are dropped, and the
                                                  grant from *f* + 1 reads back as 8 credits a link.
15  Old beat taken as data of a  ``core_reset``   The held beat of DBID 0 is taken in cycle *f* + 3
    new write                                     and sets ``BAD_BEAT`` alone (``ERR_STATUS`` reads
                                                  2), and ``CTRL`` reads ``0x12``. No REQ ready is
                                                  high from *f* + 3 up to the edge at which the
                                                  ``REQ_EN`` write takes effect, and both are high in
                                                  the next cycle, in which the waiting request is
                                                  taken. It is given DBID 0 and leaves with its own
                                                  data, byte enables and parity.
16  Same-word write and read on  every run,       The macro model stops the simulation with
    a macro                      four-state run,  ``$fatal`` at any edge at which a macro writes and
                                 ``partial``      reads one word, in all twelve runs. Four-state run:
                                                  at every rising edge of each of the
                                                  12 macro clocks, no instance has write enable, read
                                                  enable and equal addresses, with a lone request on
                                                  port 0 at the end. ``partial``: the lone request,
                                                  each ``mc_req_`` field against the request and
                                                  ``NODEID``, and no other request taken from 20
                                                  cycles before it to 10 after its flits.
17  Parity of an absent beat     ``partial``,     The 32-byte write is given the full line's entry
                                 every run        (checked), and its absent link carries data 0, byte
                                                  enables 0 and parity ``0xffff_ffff``, where the full
                                                  line left with other parity. Every flit of every
                                                  run is compared byte by byte for parity.
=== ============================ ================ =====================================================

The bench reaches the design through its ports alone, as the sign-off rules
for benches require. The macro rule of row 16 is therefore checked inside
the project's model of the macro (``sim/fakeregfile_64x64.sv``), which
every bench run, the gate-level runs and the four-state run simulate, and
by name in the four-state run. The model starts checking once reset has
driven the write enable low, because gate-level runs that start from all
ones write and read word 63 at their first edge, before reset has acted.
The scan shift run lifts the check with ``+scan_shift``, since shift drives
the macro pins with chain data. With the check armed this way, the copy
with the sticky attribute write enable failed the same eleven runs at the
same times.

Each of these checks was seen to fail on a bad input, in copies of the RTL
or of the benches outside the repository. The bench's ``partial`` copy
printed past 20 errors, so that the directed check at its end was reached.

=============================================== ============== =================================================
Bad input                                       Run            First failure of the new checks
=============================================== ============== =================================================
``mc_link_active`` from the main reset instead  ``core_reset`` cycle 14, ``mc_link_active`` 0, expected 1, and
of the early one                                               the same in cycles 259 and 266
``REQ_EN`` reset to 1                           ``core_reset`` cycle 14, ``rxreq0_ready`` 1, expected 0
``lcrdv`` captured at the last reset edge       ``core_reset`` ``STATUS`` reads ``0x0202_0200``, expected
                                                               ``0x0101_0100``
a beat for a free entry legal                   ``core_reset`` ``ERR_STATUS`` reads 0, expected 2 (cycle 288)
the absent beat's parity not forced to ones     ``partial``    cycle 42, parity of byte 0 of ``mc_dat1`` is 0;
                                                               cycle 984, entry 0 sends the full line's parity
``memattr`` taken from the ``qos`` bits         ``partial``    lone request, ``mc_req_memattr`` 6, expected 10
write enable of attribute macro 0 forced high   four-state     a word written and read by ``watch_attr0`` in
before the lone request                                        cycle 125, address 0; the script exits with 1
attribute write enable never cleared after its  all twelve     the macro model's ``$fatal``, first in ``partial``
first write                                     but ``idle``   at 45 ns on attribute macro 0, word 0, in
                                                               ``workload`` at 114 ns on macro 1, word 20
``mc_link_active`` forced to X after cycle 114  four-state     unknown value from cycle 115; the script exits
                                                               with 1
=============================================== ============== =================================================

Results
-------

The figures below were measured on the RTL of this revision at 1.111 ns, in
the run ``signoff run signoff/hn_wdb.toml --only bench,coverage,mutants``.

================= ======================================================================
Run               Figures
================= ======================================================================
``workload``      ``request_rate`` 2.00, ``ingress_gbps`` 57.6, ``egress_gbps`` 57.6,
                  ``dbid_latency`` 2, ``pick_gap`` 0, ``chain_gap`` 1
``random_dataid`` ``random_dataid_lines_per_cycle`` 0.786
all runs          ``dbid_latency`` at most 3, ``pick_gap`` at most 39, ``chain_gap`` at
                  most 71 (``random``)
================= ======================================================================

The twelve runs take 1.29 s of simulation together in the sign-off build.
Together they reach all 398 lines and 174 branches of the RTL in the
sign-off coverage check. In its default draw the sign-off mutation check
caught all 30 mutants drawn over all modules and 19 of the 20 in control
logic. Beside the draw, 21 mutants planted by hand in the favour and room
terms of ``wdb_req_in``, the response registers and reset pin of
``wdb_axil`` and ``core_reset_seen`` were all caught. Each check added for
the favour, the register-slave reset and the core reset's address readies
fails on the RTL before them. The gate-level runs were not repeated with
this bench outside sign-off.

The reference model (``make model-compare``) agrees with all twelve runs, in
1,401,418 output values, ``mc_link_active`` among them. The four-state run
passes with no unknown output from cycle 12 to cycle 148 and no macro word
written and read at one edge.

Port traces of the twelve runs were compared with those of the bench and
RTL in which ``REQ_EN`` reset to 1, ``mc_link_active`` left aside. Ten runs
differ only in cycles 14 to 26, in the REQ readies and the register-slave
ports, while start-up clears ``ERR_STATUS`` and sets ``REQ_EN``. ``partial``
differs in the same cycles, and its two added scenarios follow the 917
cycles of the earlier run. ``core_reset`` differs from cycle 236 on, where
its reset scenario starts. In every run the first request is driven in the
same cycle in both.

The survivor below cannot be reached by a short test.

================================== ===============================================
Mutant                             Reason
================================== ===============================================
bit 28 of the ``LINE_COUNT`` sum   The bit first changes after 2\ :sup:`28` lines,
stuck at 0                         about 0.3 s of ``clk`` time, far beyond any run
                                   that fits the time budget. ``CLR_COUNTERS``
                                   only clears, and no register loads a value.
                                   A count deposited into the register would
                                   reach inside the design, which the sign-off
                                   rules for benches forbid, and the bench
                                   already has the twelve runs that they allow.
================================== ===============================================

``REQ_COUNT`` and ``BEAT_COUNT`` share this weakness, although the default draw
took no high bit of theirs. A copy of the bench that logged every counter read
showed that the largest values read back are 4,888 (``0x1318``) for
``LINE_COUNT`` and ``REQ_COUNT`` and 8,499 (``0x2133``) for ``BEAT_COUNT``, all in
``random``. A bit stuck at 0 is therefore seen up to bit 12 of ``LINE_COUNT`` and
``REQ_COUNT`` and bit 13 of ``BEAT_COUNT``, and not above.

Readings of the interface document
----------------------------------

The bench holds the design to these readings where the document leaves a
choice open.

* In test mode, state is reset at every edge that samples the reset pin low
  and readies and valids are low from the cycle after such an edge.
  ``mc_link_active`` follows the readies: it is low from the cycle after the
  first edge that samples ``rst_n`` low and high from the cycle after the
  first edge that samples it high.
* In test mode an ``lcrdv`` pulse in the cycle whose edge first samples
  ``rst_n`` high counts, one cycle before ``mc_link_active`` rises, as the
  interface document's test-mode paragraph states. The bench sends no pulse
  in that cycle.
* Held outputs are not checked from the cycle after edge *e* + 2 of a reset
  to edge *f* + 2, where the document does not say whether a suppressed flit
  or DBIDResp reaches them.

Port trace
----------

With ``+trace`` the bench also prints, before the first clock edge,
``TRACE_PORTS`` followed by ``name:width`` for every port except ``clk`` and
``aclk``, and at each rising edge ``TRACE`` with the cycle and each port's
value as the edge sees it, in lower-case hex padded to the port's width.
The order is ``rst_n aresetn scan_en test_mode scan_in scan_out``, then the
REQ, DAT and RSP ports 0 and 1, ``mc_link_active``, the memory links and the
register slave, in the order of the port tables of the interface document.
Without ``+trace`` nothing of this is printed.

Four-state run
--------------

``tests/fourstate/run.sh`` simulates the RTL under Icarus Verilog
(``-g2012``) with the kit's Verilog model of the clock-gate cell and the
project's macro model. It resets the block, grants six credits from the
first cycle of ``mc_link_active``, clears ``ERR_STATUS``, sets ``REQ_EN``,
writes and reads registers, and sends four full-line writes, two partial
writes, an illegal request, a copied beat and a beat with DataID 1. Last
comes a lone request on port 0 from idle, on one returned credit. From
cycle 12 to the end it reports any X or Z on a ready or valid, on
``mc_link_active``, on ``awready``, ``wready``, ``arready``, ``bvalid`` or
``rvalid``, and on the fields of a DBIDResp, flit or register response
whose valid is high.

With ``hn_wdb`` as the top, the run also watches the 12 macro instances by
their hierarchical names, and reports every rising edge of an instance's
clock at which its write enable and read enable are high with equal
addresses. The script exits with 1 and prints ``FOURSTATE FAIL`` on an
unknown value, on such an edge, on a build failure or on a run without a
verdict.

The check was seen to fail on a bad input. A wrapper that drives
``txrsp0_valid`` from a register without a reset gave unknown values from
cycle 12 on, and the script exited with 1. The ``mc_link_active`` check and
the macro watch failed as listed under Design review cases.

Icarus builds the RTL without change. It declines the timing checks of some
of the kit's sequential cells with a "sorry" message, which the script
ignores. ``$isunknown`` of a concatenation returns 1 for known values in
Icarus 13, so the bench tests each group with a reduction instead.

Not checked
-----------

* Held outputs inside the reset windows, as stated above.
* An ``lcrdv`` pulse in test mode in the cycle whose edge first samples
  ``rst_n`` high (see Readings of the interface document).
* ``scan_out``, which follows the scan chains after scan insertion, and
  ``scan_en`` high, which shifts them.
* Counter bits above those that the runs read back (see Results), and so
  counter wrap past 2\ :sup:`32`.
* Clock periods other than the one each run is given, and ``aclk`` edges on
  odd ``clk`` edges.

Known misses are listed in ``signoff/pending``, the one list of open items of the project. It holds no bench row.
