Hematite-WDB implementation plan
================================

``hn_wdb`` is the write-data buffer of one CHI home-node slice, built flat
in ASAP7 at 900 MHz. The port-visible behaviour is specified in the
interface document (Hematite-WDB interface). This document is the
specification of how it is built: the units, the pipeline, the memories,
clocks, resets and modes, the floorplan, the power grid, scan, and the
sizes and margins that follow from them.

Units
-----

Every unit is one module in one file under ``rtl/``. Kit cells appear only
inside the three wrappers.

=================== ===================================================================
Module              Function
=================== ===================================================================
``hn_wdb``          top: reset synchronizers, root clock gates, unit instances
``wdb_req_in``      both REQ capture registers, request check, registered ``ready``
``wdb_alloc``       free vector, the two entries set aside each cycle, expected beats
``wdb_addr_cam``    line addresses in registers; each new address compared with every
                    allocated entry and with the other new one
``wdb_dep_matrix``  one register for each ordered entry pair; row set at allocation,
                    column cleared at pick; row-empty vector
``wdb_picker``      ready vector, round-robin pointer and pick of one entry a cycle
``wdb_credits``     memory-side credit counters and the credit term
``wdb_rsp_out``     the two RSP queues; each port driven from its head register
``wdb_dat_in``      both DAT capture registers, registered ``ready``, parity check,
                    beat decode and legality, beat-taken and beat-written flags
``wdb_write_xbar``  the holding queue of each bank group and its write register
``wdb_bank_group``  one group: four data macros and one byte-enable and parity macro
``wdb_attr_store``  the two attribute macros, one written by each REQ port
``wdb_egress``      read pipeline and the registered memory-side flits
``wdb_csr``         core-domain registers: control, node IDs, errors, counters
``wdb_axil``        AXI4-Lite slave in the ``aclk`` domain
``wdb_sram_64x64``  wrapper of the ``fakeregfile_64x64`` macro
``wdb_clock_gate``  wrapper of the ASAP7 integrated clock gate, with its test enable
``wdb_sync``        two-register synchronizer, used for both resets
=================== ===================================================================

Parameters
----------

================ ======= ================================================================
Name             Value   Note
================ ======= ================================================================
``ENTRIES``      40      32 to 44 allowed; chosen at the first synthesis for about
                         50,000 placed instances
line address     46 bits ``addr[51:6]``
beat             256     data, with 32 byte enables and 32 parity bits
DBID             6 bits  the entry index
credit counters  4 bits  up to 15 credits a link
RSP queue        4       DBIDResps a port, the one on the port included
holding queue    3       beats a bank group, besides its write register
================ ======= ================================================================

Pipeline
--------

Cycles count from the cycle in which a transfer takes place at the port.

======== ====== ==========================================================================
Path     Cycle  Work
======== ====== ==========================================================================
Request  R0     REQ transfer; captured at the end of R0
\        R1     request check; CAM compare; the entry set aside for the port is
                allocated; line address, entry state and dependency row written at the
                end of R1; attribute word and DBIDResp registered
\        R2     DBIDResp valid on ``txrspN_``; attribute macro written at the end of R2
Beat     D0     DAT transfer; captured at the end of D0
\        D1     decode, legality and parity check; legal beats join their group's
                holding queue; the oldest beat of each group is registered as the macro
                write inputs
\        D2     macro written at the end of D2; beat-written flag set at the same edge
Release  P0     pick; at the end of P0 the entry's column is cleared, its allocated bit
                cleared, one credit taken from each link and the pick registered
\        P1     read address on all 12 macros; line address and entry state copied to
                the egress registers; entry returned to the free vector at the end of P1
\        P2     read data out of the macros (clock to output 218 ps, 240 ps derated);
                flits registered at the end of P2
\        P3     flits valid on ``mc_req_``, ``mc_dat0_`` and ``mc_dat1_``
======== ====== ==========================================================================

Each bank group writes one beat a cycle. The DAT ``ready`` is registered,
so it cannot see the beats being captured in the same cycle. It is held
low while either holding queue will hold more than one beat, and the
three places of the queue cover the beats that arrive before it falls:
with one beat held, two arrivals in each of the next two cycles raise the
count to two and then three, and ``ready`` is low by then. The capture
registers load only on ``valid`` and ``ready`` together, so a beat that
is not taken is never overwritten.

An entry keeps two flags for each beat. *Taken* is set when a legal beat
joins a holding queue (or at allocation, for an absent beat) and is what
the legality check reads, so it covers beats still in the write pipeline.
*Written* is set at the edge that writes the macro and is what the ready
term reads, so a line is first pickable in the cycle after its second
beat is written, and a read never meets a write to the same word at one
edge.

An entry picked in P0 returns to the free vector at the end of P1 and can
be allocated from P2. Its attribute word is read at the end of P1, before
a new owner's word can be written at the end of R2 = P3.

Pick loop
   The loop runs from the dependency registers through the row OR, the
   ready term with the credit term, the 40-way round-robin pick and the
   column clear, back to the same registers. It must close in one cycle,
   because a dependent write is picked in the cycle after its
   predecessor. The credit counters and the round-robin pointer close
   their own loops through the same pick.

The dependency bit for entry i on entry j is set when i is allocated and
j is allocated, not yet picked, with the same line, and cleared when j is
picked. When j is
picked in the cycle in which i is allocated, the clear wins.

ECO revision
   The ECO revision compares each DAT link's counter with
   ``CTRL.CREDIT_RESERVE`` in the credit term. ``wdb_credits`` registers
   the credit term from the counters' two next values (with and without a
   credit taken by the current pick), so the compare sits on those values
   and only the final choice by the pick stays in the loop. The field's
   next value comes from ``wdb_csr``, so that a written value counts from
   the cycle after the edge at which the write takes effect, as the
   interface states. The change adds
   three registers (the two field bits and ``BAD_RESERVE``) and a few tens
   of gates in the control column, where room was left for it, and is made
   as a scripted change of the routed base database (see Timing closure).

Memories
--------

There are 12 ``fakeregfile_64x64`` macros (64 words of 64 bits, one write
and one read port, bit write mask, 8.36 by 28 um, all pins on the west
edge on M4). Bank group 0 holds DataID 0 and group 1 holds DataID 2. Each
group has four data macros, one for each 64-bit lane of the beat, and a
fifth for the 32 byte enables and 32 parity bits. Two attribute macros
hold the request fields that the memory-side REQ needs (the memory-side
opcode, ``addr[5:0]``, size, ns, memattr and qos, 25 bits), one written by each REQ
port. Every macro is addressed by entry index. Data macros are written
whole, with the mask at all ones, so a byte lane never holds an earlier
line's data.

The kit's Verilog model of this macro has other ports than its LEF and
Liberty, so the project supplies its own (``sim/fakeregfile_64x64.sv``):
a write at a rising ``wclk`` edge with ``wen_in`` high stores
``wdata_in`` under ``wmask_in``, and a read at a rising ``rclk`` edge with
``ren_in`` high loads ``rdata_out`` from ``raddr_in``. The Liberty has only
a typical view, so timing derates the macro by 10%.

Clocks and resets
-----------------

``clk`` is the core clock, 1,111 ps, with 33 ps of setup and 8 ps of hold
uncertainty and 5% on-chip variation. ``aclk`` is the register clock at
2,222 ps, divided from ``clk`` outside the block with its rising edges on
every second rising edge of ``clk``. Both are timed as one synchronous
pair, so paths between them need no synchronizer. The divider outside
may deliver ``aclk`` up to 50 ps early or late against ``clk`` at the
pins, so the functional constraints add 50 ps to the setup and hold
uncertainty of every path between the two clocks. A register write
crosses as a strobe one ``aclk`` cycle long, which ``clk`` sees at two
edges; the core takes the first edge only, and the slave never gives two
strobes in consecutive ``aclk`` cycles. The ``aclk`` tree is delayed at
its root to the mean insertion delay of the ``clk`` tree, within 30 ps at
every corner. The tree balances the root at the slow corner, where the
fast corner's shorter insertion delay widens the gap by about a third,
so the routed-block stage adds delay at the root when the extracted
offset at either corner comes within 5 ps of the limit. A buffer at the
``clk`` pin takes every load of the pin, the tree's root buffer among
them, so that each clock pin carries one buffer input. Sign-off drives
both pins through the same port buffer, and equal loads keep the two
clocks entering together, so the 50 ps offset holds at the pins as it
does at those buffers.

Each reset pin passes through a two-register ``wdb_sync`` in its own
domain and then one more register, giving two reset signals a domain:

* the early reset, the synchronizer output, which resets the registers
  that drive port readies and valids;
* the main reset, one cycle later, which resets everything else.

Every register has a synchronous reset, because ASAP7's scan flops have
no asynchronous reset. The early reset forces the port handshakes low one
cycle before the state they guard is reset, and lets them rise in the
first cycle after that state leaves reset, which is what the interface
document states cycle by cycle. In ``test_mode`` the reset pins drive both
signals directly, so the tester controls reset during capture, and the
shift constraints time both pins as tester inputs.

Two paths take a reset pin past its synchronizer, because the register
slave must act before the synchronizer can tell it. ``aresetn`` clears the
two response registers at the first edge that samples it low and gates
``s_axi_bvalid`` and ``s_axi_rvalid`` low while it is low, since AXI wants
both valids low during reset. ``rst_n``, directly and through one
``clk`` register (``core_reset_seen``), holds the slave's address readies
low from the first ``clk`` edge that samples it low, so that no register
write is taken in time to land on a core reset edge. A register that
samples a pin as it falls can go metastable. The response registers'
outputs are gated by the pin meanwhile, and a ready register has the rest
of its ``aclk`` cycle to settle before the master samples it.

``mc_link_active`` is the inverted early reset, registered in ``hn_wdb`` on
the free-running clock. It therefore rises with the port readies, in the
first cycle whose ``lcrdv`` pulse the credit counters take, and the memory
controller needs no knowledge of the synchronizer. ``REQ_EN``
resets to 0, so after every core reset the REQ ports stay closed until
software has let the mesh drain beats for DBIDs given before it.

Modes
-----

======== ========== ========== ============================= ======================
Mode     ``clk``    ``aclk``   Case analysis                 Constraints
======== ========== ========== ============================= ======================
func     1,111 ps   2,222 ps   ``scan_en`` 0, ``test_mode``  ``constraints/func.sdc``
                               0
shift    10,000 ps  10,000 ps  ``scan_en`` 1, ``test_mode``  ``constraints/shift.sdc``
                               1
======== ========== ========== ============================= ======================

Clock gating
------------

Idle power is mostly clock tree, so the three large branches are gated
near the root by ``wdb_clock_gate`` instances in ``hn_wdb``.

=============== ============================================== ==============================
Gate            Registers behind it                            Enable
=============== ============================================== ==============================
matrix          dependency registers                           any entry allocated, or a
                                                               request in R1
cam             line-address registers, attribute write        a request in R1
                registers
line buffer     holding queues, write registers, data macros'  a beat in D1 or D2, or a pick
                clocks, egress and flit registers              in P1, P2 or P3
attribute       attribute macros' clocks                       a request in R2, or a pick in
                                                               P1
=============== ============================================== ==============================

These enables come from registers, so they are early enough for a gate
near the root. A beat in D1 is the captured ``valid`` bit itself, before
the legality check, so the branch also opens for an illegal beat. The
attribute write's valid bit stays on the free-running clock, so it falls
after R2 with the gate closed. The pick register, the round-robin pointer, the entry
state and the credit counters are not behind a root gate, because they
change in cycles that no registered enable predicts. The port capture
registers sit behind leaf gates enabled by the port's ``valid`` and
``ready``; a leaf gate sees a late clock, so that enable meets setup. The
captured ``valid`` bit itself is not gated. Synthesis adds further gates
for registers with an enable.

Every gate's enable includes both reset signals of its domain, because
every register has a synchronous reset and needs clock edges while reset
is active. In ``shift`` every gate is held open by ``scan_en`` on its
test enable.

Timing budgets
--------------

All budgets are at the slow corner (SS, 0.63 V, 100 C) with 5% derates on
cells and nets, early and late, and 10% on the macros, whose Liberty has
only a typical view.

=============================== ========== ===================================================
Path                            Budget     Derivation
=============================== ========== ===================================================
register to register            about 870  1,111 - 33 uncertainty - 110 scan-flop clock to
                                           output - 36 setup, less 5% for the derate
pick loop (estimate)            620        about 19 gate levels; 250 ps to spare
CAM compare (estimate)          400        46-bit compare and a 40-way OR into the row
mesh inputs to first register   628        1,111 - 450 - 33, before derates and setup
``lcrdv`` to first register     468        1,111 - 610 - 33
RSP and ``ready`` outputs       578        1,111 - 500 - 33, from the clock edge
memory-side outputs             528        1,111 - 550 - 33
AXI4-Lite, each way             1,089      2,222 - 1,100 - 33
macro read data to register     about 790  1,111 - 33 - 240 derated clock to output - 36
                                           setup, less derates
=============================== ========== ===================================================

Every mesh input therefore reaches its capture register through at most
one gate, and every output comes straight from a register, each placed
within 20 um of its pin. The exception is the REQ ``ready`` register,
whose next value selects among sixteen precomputed terms by both REQ
valids and both RSP ``ready`` inputs (up to four mux levels), which the
628 ps budget allows, and ``s_axi_bvalid`` and ``s_axi_rvalid``, which
pass through one gate with ``aresetn``. Port budgets count from the mean clock arrival
at the registers, so the port registers must stay within 55 ps (5% of the
period) of that mean after clock tree synthesis.

Floorplan
---------

The die is 164.16 by 118.80 um (19,502.2 um2), with the long edges north and
south. The core is 159.84 by 114.48 um inside a 2.16 um margin, an aspect
ratio of 1.396, sized at the RTL freeze so that cells, taps and macros fill
52% of it at the floorplan, and fixed since. Every
edge and column lies on a 2.16 um grid, which is a whole number of rows
(0.27 um), sites (0.054 um) and M4 and M5 tracks (0.048 um), and the macros
on a 0.432 um grid.

The data path is sliced by 64-bit lane. Slice j carries bits 64j to
64j+63 of both mesh DAT ports, its two data macros (group 0 above group 1)
and the same bits of both memory-side DAT links, so each crossbar carries
only its own lane and no data wire runs east to west. The byte-enable and
parity macros form a fifth slice. Macro pins are all on the west edge, so
slices 0 and 2 are mirrored (MY) and face slices 1 and 3 across one shared
channel.

================================ ========= ============ ==========================
Column                           x (um)    Orientation  Contents
================================ ========= ============ ==========================
slice 0                          16.416    MY           group 0 and 1, lane 0
slice 1                          38.880    R0           group 0 and 1, lane 1
attribute macros                 69.400,   R0, MY       port 0 and port 1,
                                 77.760                 back to back
slice 2                          108.432   MY           group 0 and 1, lane 2
slice 3                          130.896   R0           group 0 and 1, lane 3
slice 4                          153.360   R0           byte enables and parity
================================ ========= ============ ==========================

Group 1 macros sit at y = 30.24 um and group 0 at y = 60.48 um, and the
attribute macros sit in the group 1 row. The channels between macro
columns are 14.10 um edge to edge apart from the control column, and the
strip west of slice 0 is 14.26 um, so every row beside a macro is at least
14 um long and gets its taps. Every macro has a 1 um halo.

The control column between slices 1 and 2 is 61.19 um wide (x = 47.24 to
108.43 um), under the 66 um first estimated, because the outline at 52%
and 1.4:1 leaves no more once the channels keep 14 um. It holds REQ
capture, the CAM, the dependency matrix, the picker, the credits and the
attribute macros, with room beside the pick loop for the ECO. Its density
at the first placement is given in the run records and must stay below 55%.

Pins are placed by interface and edge, spread evenly over their span:

========== ===== ==========================================================
Edge       Layer Pins, in order
========== ===== ==========================================================
north      M5    mesh DAT data, byte enables and parity above their slices,
                 the two ports' bits interleaved; mesh REQ, RSP and the DAT
                 handshake and TxnID pins above the control column
south      M5    memory-side DAT lanes below their slices; ``mc_req_`` and
                 the memory-side valids, ``lcrdv`` and TxnIDs below the
                 control column
west       M4    AXI4-Lite, ``aclk``, ``aresetn``, ``clk``, ``rst_n``,
                 ``test_mode``, ``scan_en``, then the ``scan_in`` and
                 ``scan_out`` pairs, north to south
east       none  abuts the next slice
========== ===== ==========================================================

Power grid and layers
---------------------

Signals route on M2 to M7 (clocks on M4 to M7) and M1 carries only cell
pins and rails. M8 and M9 carry only power.

========== =========== =========== ============================================
Layer      Width (um)  Pitch (um)  Use
========== =========== =========== ============================================
M1, M2     0.018       row         standard-cell rails
M5         0.12        4.32        vertical straps, across the macros' M4 rails
M6         0.288       5.4         horizontal straps
M7         0.544       10.8        vertical straps joining M6 to M8
M8         2.0         8.0         horizontal straps
M9         2.0         8.0         vertical straps, fed by the bumps
========== =========== =========== ============================================

M7 straps are needed because M6 and M8 both run horizontally. Vias from M6
to M7 use a cut pitch of 0.078 um and from M8 to M9 of 0.114 um, to meet
the via spacing rules. A macro grid joins each macro's M4 rails to the M5
straps that cross it.

Sign-off counts each macro at its Liberty clock energy (1.345 pJ an edge on
each of two clocks) plus the 1.2 mW that the specification adds, about
6 mW at full rate, and the block at about 90 mW. The M9 straps are the
block's VDD and VSS pins, 20 for each rail, in the abstract, the DEF, the
power netlist and the layout's labels; release 1.0 had none. Each rail is
fed on its M9 straps under 16 um bump pads on a 30 um pitch, VDD and VSS
alternating, which is the feed that the chip must provide (see the
integration notes), and sign-off feeds the straps at those points, not
along their whole length. Static drop must stay under 3% of
each rail (21 mV at the typical corner).

The chip's bump array has its own origin, and the 64 slices of a row sit
164.16 um apart, which is no multiple of the 60 um period of the VDD and
VSS pattern. Each slice therefore sees the array at another alignment,
and the chip's y origin against the array is not known to the block.
``make bump-sweep`` computes the drop of each rail with the flow's own
static analysis at every x alignment that a slice of the row sees and at
6 um steps in y, and the worst alignment, 24.96 um in x and 6 um in y, is
the one that sign-off judges: ``make power-sources`` writes its feed points
into the sign-off configuration. On the grid first built, that alignment
put VSS about 20% above the alignment at the die origin, an estimated 3.5%
against the 2.93% that sign-off had measured at the origin. The M5 straps
were then brought from a 5.4 to a 4.32 um pitch, so that two straps of
each rail cross every macro, and the M8 and M9 straps widened from 1.6 to
2.0 um. Sign-off's figures for the final grid are in the run records.

Scan
----

Every flop is a scan flop. After synthesis each flop is swapped for the
SDFH flop of the same size and flavour, and the clock gates that synthesis
added get their test enable joined to ``scan_en``. ASAP7's SDFH has only
an inverted output, so the chains invert between cells. After global
placement the flops are stitched by location into 16 chains, so that
placement sees the scan wires. Once the clock tree is built they are
stitched again by clock leaf. The 86 ``aclk`` flops have chain 15 to
themselves, so no chain mixes clocks. The flops that one leaf buffer
clocks follow each other, nearest first, so that a hop between them shares
all of its clock path but the leaf wire and needs no hold delay. The
leaves follow each other in falling order of their clock arrival at the
fast corner, so that a hop from one leaf to the next runs from a later
clock to an earlier one. The 8,676 ``clk`` flops are then cut into 15
chains of 578 or 579, and each chain's last flop drives its ``scan_out``
pin through a buffer beside the pin, as every other port has one. A
synchronizer's second stage follows its first stage in the chain, so no
chain ends on a first stage. ``scan_en`` gets a buffer tree in placement.
Spare flops are on no chain until a change uses them.

At 8,762 flops, 16 chains cannot keep to the 500 flops first planned, so
the limit is 580 flops a chain. In ``shift`` both clocks run at 100 MHz
from the tester, and every port has 4,000 ps of the cycle outside the
block each way.

Spare cells
-----------

The 900 MHz base carries spare cells, so that a late change can be made
in the metal masks alone. They come in groups of 17 cells side by side in
one row, all in the L flavour that the ECO's cells use:

============ ===== =========================================================
Cell         Count Use
============ ===== =========================================================
``SDFHx1``   2     registers
``INVx2``    2     inversion, slew and hold repair
``BUFx2``    2     slew and hold repair
``NAND2x1``  2     logic
``NOR2x1``   2     logic
``AOI22x1``  1     logic
``OAI22x1``  1     logic
``AOI21x1``  1     logic
``OAI21x1``  1     logic
``AND2x2``   1     logic
``OR2x2``    1     logic
``TIELOx1``  1     ties every input of the group
============ ===== =========================================================

A group takes 2.085 um2. The floorplan stage places groups on a grid of
6 by 5 points over the core (26.6 by 22.9 um), each at the free row
stretch nearest its point, and leaves out the five points that fall on a
macro or its halo. The global-placement stage first runs a trial
placement, then places two groups beside the median of ``u_csr``'s
registers, one beside the credit counters and the credit-term register
and one beside the picker's registers, and places the block again around
them. Every group is fixed before the placement that counts, so the
placement, the tree and the fill are built around it. The 29 groups hold
493 cells and 60.5 um2, 0.33% of the core, and they count in the core's
utilization and in the control column's density.

Every spare input is tied low through its group's ``TIELOx1``, and every
output is open, so the function and the port traces are unchanged. Spare
flops have their clock, data, scan input and scan enable tied, so they
are neither clock sinks nor chain members. Spare names begin with
``spare_`` and then the group (``spare_r2c3_nand2x1_1``,
``spare_csr0_sdfhx1_2``). Combinational spares and the tie nets are
marked untouchable, so that no repair uses or buffers them; the flops are
not, because the tree builder stops on an untouchable register. A spare
keeps its name when a change uses it. The 1.0 GHz grade has no spare
cells.

The metal-only revision ``hn_wdb_metal_eco`` builds the CREDIT_RESERVE
change from these cells alone, on the base's final database. Its cone is
``eco/credit_reserve_spare_cone.v``: the reserve register, the
BAD_RESERVE status bit and the read data of the all-layer cone mapped
onto the group's cell types, and, for the credit term, only the DAT
links' "count below the reserve" terms (40 cells). The base registers the
term from the counts with and without a pick through three gates that
select on the pick after it arrives, and those gates keep their places
and their REQ inputs; each new term takes the input pins of the DAT
"count is zero" term that it replaces. The credit term's depth from the
pick is therefore the base's, and the reserve, which comes from the write
path ahead of its register, meets two spare cells before those gates.
The cone holds 63 cells and three registers, and each cell goes to the
nearest free spare of its master, the cells behind the reserve's inputs
first. The three registers join the nearest ``u_csr`` leaf of ``clk``
that no clock gate drives, because the base's field opens no gate on a
write, and their load condition is built into their data inputs. They
join three different chains, each at most 579 flops long in the base.
The old "count is zero" cells stay, with the outputs that only those pins
loaded left open. No cell is added, moved, resized or given another
flavour, fill stays, and so no trim or repair that inserts or sizes cells
can run; a slew or hold miss may be mended only with spare buffers and
inverters. The stage therefore times the edited block on the base's own
extraction, with the changed nets estimated, and puts free spare buffers,
nearest first, ahead of every data or scan input on a changed net that
holds less than 15 ps at either corner. The 50 ps ``aclk`` offset asks
about 58 ps of hold at FF of the paths from the write-data registers into
the new registers, which reach them through three or four spare gates
(runs, record 23). Only the changed
nets are routed: every other signal net keeps its wires, which a session
of its own holds as obstructions (the router's patches included), within
a window around the changed nets' cells outside which the signal layers
are blocked, while the router works, and the new wires are then copied into the edited
database. The copy is then checked with the router's checker where every
net is an ordinary net, and a kept net found in a violation with a new
wire is routed again with the changed nets, up to four passes. The base keeps at
least 10 ps of setup and 8 ps of hold at sign-off for this revision's
route. The revision starts only from a base whose layers match the
digest recorded for the release (``eco/hn_wdb.base.digest``).

Timing closure
--------------

Every input meets a buffer at its pin before global placement, so the
neighbour's driver sees one known load. Timing is repaired after
placement, after the clock tree (with the port registers' latency held
near the mean and the data macros' clocks taken from a leaf of their own
write registers' branch that no gate of synthesis stands behind) and
after global routing, each time against both corners. The routed block is
then extracted and timed at both corners. If it misses, setup and then
hold are repaired into the gaps between the fillers, with 10 ps of hold
margin, and the block is routed again from a new global route. This is
the ``eco`` stage of the flow, and the final database comes from it.

Speed grade
-----------

``hn_wdb_1g`` is the same block at 1.0 GHz for a faster part, with its ECO
revision ``hn_wdb_1g_eco``. It keeps the frozen RTL, the outline, the pins
and pin order, the macros and their places, the grid with its supply pins
and feed, the modes and the scan chains' count and pins, so it fits the
same slot of the slice. The placement, the tree and the chain order are
its own.

=================================== ==================== ====================
Item                                900 MHz (``hn_wdb``) 1.0 GHz
                                                         (``hn_wdb_1g``)
=================================== ==================== ====================
``clk`` in ``func``                 1,111 ps             1,000 ps
``aclk`` in ``func``                2,222 ps             2,000 ps
scan shift                          10,000 ps            10,000 ps
uncertainty, setup and hold         33 ps, 8 ps          33 ps, 8 ps
port budgets outside the block      as specified         as specified
port registers from the mean        55.6 ps              50.0 ps
added power per SRAM macro          1.2 mW               1.34 mW
ingress and egress                  57.6 GB/s            64.0 GB/s
=================================== ==================== ====================

The port budgets stay in picoseconds, because the neighbour's clock to
output and the wire between the blocks do not shrink with the period, so
the block keeps 517 ps inside for mesh inputs, 467 ps for RSP and
``ready``, 417 ps for memory-side outputs, 357 ps for credits and 867 ps
for AXI4-Lite, before derates. Every other target is the 900 MHz grade's.

The grade is built by the same flow with ``GRADE=1g``:
``flow/hn_wdb/grade_1g.tcl`` sets the period and the port-register bar
over the 900 MHz settings, ``constraints/func.sdc`` takes the period from
it (sign-off gives it as a mode variable), and the grade's
``design.json`` has 1.0 and 2.0 ns clocks, so that the bench, the
gate-level runs and the power run are at 1.0 ns. Synthesis at 1,000 ps
gives the 900 MHz netlist, so the grade starts from the same netlist at
the floorplan. On release 1.0.1's layout the grade misses by 100.8 ps
into the dependency matrix and 48.9 ps in the pick loop (runs, record
15), and the 900 MHz flow run at the grade's period reached +10.2 ps of
setup.

The port registers sit below capture gates of their own, so each port's
registers form one subtree whose latency is counted in the timing like any
other. The tree places those subtrees 35 ps ahead of the clk mean, as at
900 MHz, so that input hold needs no buffers on the port bits. At 1.0 GHz
that left the beat registers up to 55.6 ps ahead of the extracted mean,
and the lead cannot be set finer at the tree: a capture gate moves along
its root chain one delay buffer (about 20 ps at SS) at a time, and the
placement estimate on which the move is chosen was up to 20 ps from the
extracted arrival (runs, record 16). The routed-block stage therefore
measures every capture subtree against the extracted mean and puts
delay buffers ahead of each capture gate whose registers lead it by more
than 44 ps, as many as bring them within 44 ps. That is the 50 ps bar
less 6 ps for the stage's new route. On the late side, a register subtree
below a root chain whose port registers lag the mean by more than 44 ps
moves up its chain to the net that brings its mean nearest the clk mean.
The tree balances these subtrees on estimates, and at 1.0 GHz the
bank-group subtree, which holds the memory-side output registers, came
out of the route 32 ps late on average (runs, record 23).

The ECO revision of the grade is the same edit on the grade's final
database, with that tree frozen, so the grade keeps whitespace and margin
beside the pick loop.

Verification
------------

The interface document is the specification that every model and bench
is written from. Two Murphi models check the ordering rules at three
entries and two lines, where requests collide on a line, a port and an
entry: a message model of requesters, buffer and memory side, and a cycle
model of the tracker pipeline with its set-aside entries, CAM, dependency
matrix, pick and free vector. Neither found a fault in the ordering
rules as written. A third run of the cycle model, at one line, lets a
request wait on a port that is not ready and checks that it is taken by
the second cycle in which an entry is offered to it. Writing them settled the credit round trip at six cycles (with
credits returned in the cycle after each flit), which the interface now
states, and each planted fault's counterexample is a scenario of the
bench's ``credits`` run (Hematite-WDB models; Hematite-WDB verification).

A cycle-level reference model in Python computes every output from the
inputs of a port trace, and is compared with the RTL's trace of every
bench run. The self-checking testbench, written from the interface
document apart from the RTL, has twelve runs, among them the sustained
workload that gives the throughput figures and the activity for power. A
port-trace comparison runs every bench run on two RTL revisions, and is
run after every restructuring of the RTL.
