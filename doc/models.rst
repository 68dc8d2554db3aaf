Hematite-WDB models
===================

Three models of ``hn_wdb`` are kept beside the RTL, all written from the
interface document (Hematite-WDB interface). The reference model computes
every output cycle by cycle from the inputs of a port trace and is compared
with the bench's trace of the RTL. Two Murphi models search the whole state
space at a reduced size: the message model follows the writes between the
requesters, the buffer and the memory side, and the cycle model steps the
tracker pipeline one clock cycle at a time.

====================================== ===================================================
Command                                Action
====================================== ===================================================
``model/run_murphi.sh``                translates, compiles and runs both Murphi models
                                       and the turn run of the cycle model, then each
                                       planted fault, which must be found; non-zero on
                                       any error, deadlock, missing tool or time-out
``scripts/model_compare.py TRACE``     compares a saved trace (the bench's standard
                                       output with ``+trace``) with the reference model
``scripts/model_compare.py --run X``   builds the bench with Verilator under
                                       ``build/model/compare`` and compares run ``X``
                                       (``test=workload``), or every run with ``all``
``scripts/model_compare.py CASES``     checks the hand-written cases in the folder
                                       ``CASES`` (``tests/cases``)
``scripts/trace_compare.py A B``       runs every bench run on two revisions (git
                                       revisions or directories; by default ``HEAD`` and
                                       the working tree) and compares their traces cycle
                                       for cycle
====================================== ===================================================

Reference model
---------------

``model/hn_wdb_model.py`` uses the Python standard library alone. It holds
the state that the interface document describes: the tracker entries with
their line, dependency set and taken and written flags, the holding queue
and write register of each bank group, the RSP queues, the favour of the
REQ ports, the credit counters and the ``lcrdv`` register, the round-robin
pointer, the egress stages, the core registers, the AXI4-Lite slave and the
reset synchronizers of both domains. ``outputs()`` gives the outputs of
trace row *n*, and ``step()`` then takes the inputs of row *n* through clock
edge *n*. Both are given the inputs of row *n*, because ``aresetn`` holds
``s_axi_bvalid`` and ``s_axi_rvalid`` low in the same row. Every handshake
is decided with the model's own ``ready`` and ``valid``, so a wrong
handshake shows at the port where it starts.

An output is left uncompared only where the document leaves it open:

* the core's outputs until the first core reset has acted, and the slave's
  until the first slave reset has acted;
* the held payloads from edge *e* + 2 to the end of a core reset, and the
  slave's response fields while the slave is in reset.

Payloads hold the last transfer or flit while their ``valid`` is low, and
the node-ID fields follow ``NODEID`` in every cycle.

The trace does not carry ``aclk``. ``model_compare.py`` takes the phase from
the ``clk`` edges at which the slave's outputs change, and ``--aclk-phase``
sets it. With the bench, ``aclk`` rises with the even edges.

A case in ``tests/cases`` lists, for a cycle number, the ports that change
(``name=value`` holds from that cycle, ``name:value`` for that cycle alone,
values in hex). Expected outputs are worked out by hand from the interface
document, so the cases check the model and not only its agreement with the
RTL. ``early_dbidresp_bad.case`` moves a DBIDResp one cycle early and must
fail at exactly that cycle and port.

======================== ===================================================================
Case                     Behaviour checked
======================== ===================================================================
``full_line``            request to DBIDResp in 2 cycles, beats to flits, the credit delay
``same_line``            both REQ ports on one line in one cycle, the younger's beats first
``partial``              absent beats, WriteUniquePtl sent as WriteNoSnpPtl
``round_robin``          pointer order among lines waiting for credits, a reused entry
``reuse``                an entry given out again from P2, and a request in R1 while an
                         older write to its line is picked
``rsp_queue``            the RSP queue of four filling and ``rxreq0_ready`` with it
``group_burst``          DataID 0 on both ports in two cycles; ``rxdat`` ready low for one
``turns``                one entry to spare: a lone request on port 1 taken in the second
                         cycle, then freed entries given to port 0, port 1 and port 0 while
                         both ports hold requests
``registers``            ``ERR_STATUS`` set, read and cleared with an error at the clear's
                         edge, SLVERR, ``REQ_EN`` at the edge after its write, ``STATUS``
``core_reset``           ports low from *e* + 3 to *f* + 2, no address ready from *e* to
                         *f* + 2, a register write seen at *e* taking effect after the reset
``axi_reset``            ``s_axi_bvalid`` and ``s_axi_rvalid`` low with ``aresetn``, both
                         responses dropped at *e*, a write transferred at *e* + 2 taking
                         effect without a response
``early_dbidresp_bad``   must fail at cycle 17 on ``txrsp0_valid``
======================== ===================================================================

Every bench run has been compared in full with the RTL committed with this
table.

=============================== ======= ================ ========
Run                             Cycles  Values compared  Result
=============================== ======= ================ ========
``test=workload``               1,344   58,720           match
``test=idle``                   1,338   58,456           match
``test=chains``                 12,563  552,356          match
``test=banks``                  304     12,960           match
``test=credits``                693     30,076           match
``test=errors``                 1,663   72,756           match
``test=registers``              921     40,108           match
``test=core_reset``             2,063   88,802           match
``test=axi_reset``              617     26,564           match
``test=random,seed=7``          8,165   358,844          match
``test=random_dataid,seed=3``   1,306   57,048           match
``test=partial``                1,026   44,728           match
=============================== ======= ================ ========

With ``txrsp0_srcid`` inverted in bit 0 in a copy of the RTL, the
comparison of the ``workload`` trace fails at cycle 4 on ``txrsp0_srcid``,
and ``trace_compare.py`` reports all twelve runs as differing at cycle 0 on
that port.

Murphi models
-------------

Both models are in ``model/murphi`` and run under Rumur. A write is known by
its line and by its place among the accepted writes to that line that have
not reached memory. When a write reaches memory every place on its line
moves down by one, so the models need no write numbers. The beats that a
requester sends carry the line and place of their write as data.

======================== =================== =================== ===================
Size                     ``messages.m``      ``cycles.m``        turn run
======================== =================== =================== ===================
entries                  3                   3                   3
lines                    2 (symmetric)       2                   1
REQ and DAT ports        2 and 2             2 and 2             2 and 2
credits a link           2                   2                   2
RSP queue                4                   4                   4
holding queue            not modelled        3                   3
write kinds              full, partial       full                full
request valid on a port  not modelled        no                  yes
that is not ready
======================== =================== =================== ===================

The turn run is ``cycles.m`` with ``LINES`` 1 and ``WAITING`` 1, set by
``run_murphi.sh``.

================================== =====================================================
Check                              How
================================== =====================================================
data                               the beats that reach memory carry the line and place
                                   of the request that they leave with
exactly once                       no copy of a write is left anywhere when it reaches
                                   memory
order                              a write reaches memory only as the oldest of its line
ownership                          a DBIDResp never names a DBID that its requester still
                                   holds, and a held DBID names a live entry of the same
                                   write
unexpected messages                a beat for a free, picked or absent half, or taken
                                   twice, a DBIDResp not waited for, flits of one line
                                   with different TxnIDs, are errors
no flit without a credit           credits at the buffer plus lines in flight equal the
                                   credits given, on each link
turns                              a request that stays valid on a REQ port is taken by
                                   the second cycle in which an entry is offered to it,
                                   that is, in which the port has room and *spare* is at
                                   least 1 (turn run)
deadlock                           see below
================================== =====================================================

Deadlock is checked without Rumur's liveness search, which took several
times as long at these sizes. The requesters may stop sending requests at any point. From then
on the message model is an error in any state with nothing left to do
unless every write has reached memory. In the cycle model the requesters
must then send a beat in every cycle in which they can, and a state that
only repeats itself with writes still in the buffer is a deadlock. Every
step after the stop moves a write on, so this shows that every write leaves
once the requesters stop.

The message model takes a request, allocates its entry and queues its
DBIDResp in one step, and takes a beat and writes it in one step. The egress
read, the freeing of the entry and the sending of the flits are one step, so
an entry can be given out again while its old line is still on the links.
Either REQ port can take the last free entry, since the favour gives it to
each port in turn. The memory side takes the three flits of a line together
and returns one credit on each link. In both models the buffer starts with
its two credits on each link, as after the memory side has granted them.
One partial kind stands for both halves, because this model treats the
halves alike.

The cycle model follows the pipeline of the implementation plan: R0 capture,
R1 check with the two set-aside entries and the CAM against allocated
entries and between the ports, the dependency row set at the end of R1, the
column cleared at the end of P0 and winning over the set in the same cycle,
the ready term with written flags and credits, the round-robin pick, the
free vector returning the entry at the end of P1, D1 check, holding queues,
the write at the end of D2, and the flits in P3. The registered REQ and DAT
readies use the rules of the interface document and nothing else, and the
favour of the REQ ports is part of the state. The turn run counts, for each
port, the cycles with an entry offered in which a valid request was not
taken, and the count is cleared when the request is taken or its ``valid``
falls. The memory side returns each credit with ``lcrdv`` in the cycle in
which its flit is valid, the earliest it can. ``REQ_EN`` and ``REL_EN`` stay
1, and requests and beats are always legal.

What the reduced size leaves out of the cycle model:

* With three entries at most three beats of one group are outstanding, so
  a holding queue never holds more than one beat after an edge, ``rxdat``
  ready never falls and the queue cannot overflow.
* At most three DBIDResps are outstanding, so the RSP queue of four never
  holds back ``rxreqN_ready``, and the other port's room never decides who
  gets the last spare entry. ``txrspN_ready`` is therefore held high.
* At two lines a request is valid only on a ready port, so the favour
  passes only when the port that holds it takes a request or is idle while
  the other takes one. The favour alone doubles the state space, and with
  waiting requests as well the run took about ten minutes. Waiting requests
  and the bound are checked in the turn run, where every write is to one
  line, so the pick never chooses among independent ready entries.
* Partial writes, illegal requests and beats, the registers and resets are
  left to the reference model and the bench.

Each model carries a ``FAULT`` constant, and ``run_murphi.sh`` plants each
fault in a copy and requires the error that it names. Both models also
report covers of the cases that the search must reach: a request in R1
while an older write to its line is picked, both REQ ports on one line in
one cycle, an entry given out again in P2, same-line picks in consecutive
cycles, a younger write complete before an older one is picked, a complete
line waiting for a credit, each REQ port taking the last spare entry (port
1 taking the last free entry in the message model), and a request on port
1 waiting through one cycle with an entry offered. An unreached cover fails
the run. The last cover counts as reached in the run at two lines, where no
request waits.

================ ====================== ============ ============= ==========
Model            Run                    States       Rules fired   Time (s)
================ ====================== ============ ============= ==========
``messages.m``   design                 19,340,506   90,354,490    90
``cycles.m``     design                 2,965,084    16,187,520    123 to 182
``cycles.m``     turn run               1,270,294    16,488,607    51 to 76
================ ====================== ============ ============= ==========

Times are for four threads, with other jobs running on the machine.

======================== ========================================== ================================
Planted fault            Change                                     Found as
======================== ========================================== ================================
``messages.m`` fault 1   no dependency set at allocation            line order, younger write first
``messages.m`` fault 2   a pick ignores the credits                 no flit without a credit
``cycles.m`` fault 1     the column clear does not win over the     deadlock
                         row set in the same cycle
``cycles.m`` fault 2     no CAM between the two REQ ports           line order, younger write first
======================== ========================================== ================================

Neither model finds an error in the design as the documents state it. The
counterexamples of the planted faults give these scenarios at full size,
with cycle *t* the first request and two credits on each link returned at
*t* - 2 and *t* - 1:

==================== ===========================================================================
Fault it catches     Scenario and the flits it must give
==================== ===========================================================================
clear loses          port 1 writes line X at *t* (DBID 39, DBIDResp at *t* + 2), both beats at
                     *t* + 3; port 1 writes line X again at *t* + 5, so it is in R1 at *t* + 6,
                     the cycle of the first pick (DBID 38 at *t* + 7), beats at *t* + 8. Flits
                     of DBID 39 at *t* + 9 and of DBID 38 at *t* + 14.
no CAM between ports both ports write line X at *t* (DBIDs 0 and 39), DBID 39's beats at *t* + 3,
                     DBID 0's at *t* + 5. Flits of DBID 0 at *t* + 11, of DBID 39 at *t* + 12.
no dependency        port 0 writes line X at *t* (DBID 0), port 1 writes line X with
                     WriteNoSnpPtl, size 5, ``addr[5]`` 0 at *t* + 1 (DBID 39), its beat at
                     *t* + 4, DBID 0's beats at *t* + 7. Flits of DBID 0 at *t* + 13, of DBID 39
                     at *t* + 14.
pick without credit  three WriteNoSnpPtl of size 5 on port 0 at *t*, *t* + 1 and *t* + 2 (DBIDs
                     0, 1, 2), beats at *t* + 4 (DBID 0) and *t* + 5 (DBID 1 on port 0, DBID 2 on
                     port 1, both DataID 0). Flits at *t* + 10 and *t* + 11; DBID 2 waits until
                     an ``lcrdv`` pulse on each link at *t* + 14 and leaves at *t* + 19.
==================== ===========================================================================

The turn bound was also run once against the earlier REQ ready rule, under
which port 1 needs two spare entries. The turn run then fails the bound
after four cycles: port 1 writes, port 0 writes and leaves one entry
spare, and port 1 then holds a request alone for two cycles without being
ready. ``turns.case`` gives the same scenario at full size, with 39 entries
allocated. Port 1's request waits one cycle and is taken in the next, which
the earlier rule never allows.

Trace comparison
----------------

``trace_compare.py`` exports a git revision with ``git archive`` into
``build/model/trace`` and never touches the working tree. It builds each
side with Verilator (``--binary --timing``) from that side's
``design.json``: the RTL files, ``sim/fakeregfile_64x64.sv``, the bench files
and the kit's Verilog model of the clock-gate cells, read where it lies in
the kit. A build is reused while its sources and command are unchanged.
Each run gets ``+trace +period_ns=1.111``, and the report gives, run by run,
``identical`` or the first differing cycle and port. A difference, a failed
build or a run that fails to finish gives a non-zero exit.

Readings
--------

Where the interface document leaves a point open, the reference model takes
the reading below.

=============================================== ==========================================
Question                                        Reading
=============================================== ==========================================
Which ``clk`` edges are ``aclk`` edges? The     Found from the slave's output changes;
trace format carries no ``aclk``.               even edges with the bench.
What do the slave's ``bresp``, ``rdata`` and    Uncompared while the slave is in reset,
``rresp`` show during and after a slave reset?  zero after it, as for the core's payloads.
Which outputs are defined before the first      None, except ``s_axi_bvalid`` and
reset?                                          ``s_axi_rvalid``, which are low in every
                                                row in which ``aresetn`` is low.
                                                Otherwise comparison starts after the
                                                first reset of each domain.
Is the response of a transfer at an edge that   No. The drop at that edge wins.
samples ``aresetn`` low given?
Does a response raised at an edge after *e*     Yes. It waits for ``bready`` or
that samples ``aresetn`` high, after a short    ``rready``, because only edges that
pulse, survive the slave's reset?               sample the pin low drop responses. No
                                                bench run makes such a pulse.
When are ports low in ``test_mode``?            The state is reset at every edge at
                                                which the pin is low, the ports are low
                                                from the next cycle. The slave's address
                                                readies wait for a core reset from *e*
                                                to *f* + 2, as outside test mode. No
                                                bench run uses it.
What does ``mc_req_opcode`` show after reset,   Zero, as the rule for held outputs says,
before the first flit?                          though 0 is not a memory-side opcode.
=============================================== ==========================================
