Hematite-WDB integration notes
==============================

``hn_wdb`` is a hard block of 164.16 by 118.80 um, one in each home-node
slice. It is placed with its east edge against the next slice, which is
why that edge carries no pins. This note states what the chip must
provide around the block. The port-visible behaviour is in the interface
document (Hematite-WDB interface), and the block's own floorplan, grid and
clocking in the plan (Hematite-WDB implementation plan).

Clocks
------

``clk`` runs at 900 MHz (1,111 ps). ``aclk`` is ``clk`` divided by two
outside the block, delivered at its own pin with its rising edges on every
second rising edge of ``clk``. The two are timed as one synchronous pair.
The divider may deliver ``aclk`` up to 50 ps early or late against ``clk``
at the block's pins, at every corner, and the functional constraints add
that offset to the uncertainty of every path between the two clocks, so
sign-off holds the block to it. Sign-off drives each clock pin, as every
input, through a ``BUFx4_ASAP7_75t_R``. Each clock pin carries one buffer
input (1.1 to 1.4 fF on ``clk``, 0.7 to 0.8 fF on ``aclk``), so through
those drivers the two clocks enter the block within 1 ps of each other,
and the offset counts the same whether the chip aligns the clocks at the
pins or at its own port buffers. On run 50's 900 MHz layout the paths
between the clocks leave room for more, with the 50 ps included and the
pins aligned (``make clock-report``):

====== ============== =============
Corner ``aclk`` early ``aclk`` late
====== ============== =============
SS     137.1 ps       81.8 ps
TT     116.8 ps       72.2 ps
FF     63.9 ps        67.5 ps
====== ============== =============

The metal-only revision of run 50 leaves less room early at FF, 46.9 ps,
and so misses the 50 ps by 3.1 ps (Hematite-WDB runs, record 24).

Inside the block
the ``aclk`` tree is delayed at its root to match the mean insertion delay
of the ``clk`` tree. In scan shift both clocks come from the tester at
100 MHz.

Resets
------

``rst_n`` and ``aresetn`` may be asserted and released at any time,
provided that each is sampled low by at least one rising edge of its
clock, and each is synchronized inside the block. A core reset alone loses every
write in flight and every memory-side credit, so the mesh requesters must
drop the DBIDs given before it, and the memory-side link must be reset with
the block and then return its credits again (Hematite-WDB interface,
Resets). A register-slave reset alone ends the transaction in progress
without a response. With ``test_mode`` high the resets act directly.

Port timing
-----------

The block is built against these budgets, counted from the mean clock
arrival at its registers. Every output but ``s_axi_bvalid`` and
``s_axi_rvalid`` comes straight from a register, and every input reaches
its first register through little logic, so the neighbours may use the
rest of the cycle. Those two valids each pass through one gate that holds
them low while ``aresetn`` is low.

=============================== ================= ==============
Ports                           Outside the block Clock
=============================== ================= ==============
mesh REQ and DAT inputs, RSP    450 ps            ``clk``
``ready``
mesh ``ready`` outputs and RSP  500 ps            ``clk``
outputs
memory-side REQ and DAT outputs 550 ps            ``clk``
memory-side ``lcrdv``           610 ps            ``clk``
AXI4-Lite, each way             1,100 ps          ``aclk``
scan and other pins in shift    4,000 ps          tester
=============================== ================= ==============

Inputs are assumed driven by a ``BUFx4_ASAP7_75t_R`` close to the pin, and
each output is assumed to drive 4 fF.

Power
-----

The grid ends in VDD and VSS straps on M9, 2.0 um wide on an 8 um pitch,
running north to south over the whole die, and signals stay on M7 and
below. These straps are the block's supply pins, 20 for each rail: VDD at
x = 8.16 + 8k um and VSS at x = 4.16 + 8k um (k = 0 to 19), each from
y = 0 to 118.80 um. The abstract carries each pin as 20 M9 ports, the DEF
lists both under PINS, the power netlist ``hn_wdb.pwr.v`` has ``VDD`` and
``VSS`` as ports, the layout has a VDD or VSS label on every strap, and
the pin order file ends with one line for each rail. The chip must
connect its bumps to these pins and feed each rail on its M9 straps under
16 um bump pads on a 30 um pitch, VDD and VSS alternating like a
chessboard, as the sign-off configuration's feed points model.
Release 1.0 had no supply pins, and its straps were reached only through
the grid's own shapes. The static drop inside the block is
held to 3% of the supply with that feed, so any drop in the chip's own
grid above the bumps adds to it and must be budgeted at the chip level.

The block assumes nothing about where the bump array starts. The slices
of a row are 164.16 um apart and the rail pattern repeats every 60 um, so
slice k sees the array shifted by k times 164.16 um modulo 60 um in x, and
by an unknown amount in y. The block's drop was computed at every such x
shift and at 6 um steps in y (``make bump-sweep``). In the array's own
coordinates, in which a VDD pad is centred at (15, 15) um, the worst
alignment puts the die origin at (24.96, 6) um, which slice 6 of a row
sees, among others. The sign-off figures are taken there (Hematite-WDB
runs).

Software
--------

After every core reset, power-up included, the block takes no request
until software sets ``CTRL.REQ_EN``. Software must first wait until the
mesh holds no beat for a DBID given before the reset, and then clear
``ERR_STATUS``, since such beats set ``BAD_BEAT`` as they are discarded.

In the base revision ``CTRL.CREDIT_RESERVE`` reads 1 and ignores writes,
and software must write it only with 1.

In the ECO revision the field is writable, resets to 1 with the core, and
keeps its value through a register-slave reset. A line is released only
while each memory-side DAT link holds at least ``CREDIT_RESERVE`` credits,
so that ``CREDIT_RESERVE`` - 1 credits of each link stay free for the
controller's retries. It may be written at any time, and the release rule
uses the new value from the cycle after the write takes effect
(Hematite-WDB interface, ECO revision). A write of 0 leaves the field unchanged and sets
``ERR_STATUS.BAD_RESERVE``, which is cleared by writing 1 to it. Software
must not set the field above the credits that the controller grants each
DAT link, and the controller must grant 5 + ``CREDIT_RESERVE`` credits on
each DAT link for one line a cycle.

Memory controller
-----------------

The controller must give each memory-side link at least six credits for
the block to release one line a cycle. It may pulse ``lcrdv`` only while
``mc_link_active`` is high. When ``mc_link_active`` falls, every credit
that it had given is lost, and it gives them again from the first cycle
in which ``mc_link_active`` is high.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chain 15 holds the 86 ``aclk`` flops and chains 0 to 14 the ``clk`` flops,
578 or 579 each. In the ECO revision the three new flops lengthen chain 0
to 580 flops and chain 4 to 580 (runs 18 and 19). ASAP7's scan flop has only an
inverted output, so data inverts at every cell of a chain. Shift holds
``scan_en`` and ``test_mode`` high. With ``test_mode`` high the reset pins
reset the registers directly, so the tester drives ``rst_n`` and
``aresetn`` like every other pin, with 4,000 ps of each 10,000 ps cycle
outside the block: each changes after the clock edge and is stable
6,000 ps before the next one, in shift and capture cycles alike.

Spare cells and metal-only changes
----------------------------------

The 900 MHz base carries 29 groups of spare cells (493 cells, all L
flavour), 25 on a grid of about 25 um over the core and four beside
``u_csr``'s registers, the credit counters and the picker
(Hematite-WDB implementation plan, spare cells). Their names begin with
``spare_`` and the group (``spare_csr0_nand2x1_1``), their inputs are
tied to the group's ``TIELOx1`` on the net ``spare_<group>_low``, and
their outputs are open. Spare flops are on no scan chain and no clock
net. The 1.0 GHz grade has no spare cells.

A change that uses spares is made on the database that taped out, never on
a rebuild. Its script must:

* check the start database against the recorded digest of the taped-out
  base (``scripts/base_digest.py``, ``eco/hn_wdb.base.digest``) and stop
  on a difference;
* take each new cell from the nearest free spare of its master, take its
  inputs off the group's tie and keep its name;
* join a used spare flop's clock to a leaf of the right clock that no clock
  gate drives, unless the change also controls that gate, and put it on a
  scan chain that stays within 580 flops;
* leave every cell, fill included, in its place, size and flavour, and
  route only signal wires on M1 to M7.

Such a change respins the masks of the layers whose shapes it changes.
The flow's metal-only stage routes the changed nets alone and keeps every
other wire, so only the layers that those nets reach change: V1 to M7
for the CREDIT_RESERVE change on run 41's base (run 43b), whose wires
changed on 115 nets. The grid's V7 to M9, the cell layers and
the fill stay (``scripts/metal_changes.py`` lists the spares used, the
nets and the layers). ``hn_wdb_metal_eco`` is the CREDIT_RESERVE change
built this way (``make metal-signoff``). It uses 70 spares and ended in
SIGNOFF PASS in run 43b, made by stage; release 1.2, which would ship
its masks, waits for one clean ``make signoff`` of all five levels. On
the base of the repaired RTL the change also takes ten spare buffers for
hold (the ``aclk`` offset), 90 spares in all, and it ended in SIGNOFF
PASS in run 49.

The route's own session takes about 15 GB, and the chip team's machine
must allow for it beside whatever else runs.

Speed grade 1.0 GHz
-------------------

The 1.0 GHz grade (``hn_wdb_1g``) takes ``clk`` at 1,000 ps and ``aclk``,
divided by two outside the block with aligned rising edges, at 2,000 ps.
Its ports, pins, pin order, supply pins, outline and scan pins are the
900 MHz block's, and so are the port budgets that the chip must meet, in
picoseconds. The pin order files of the 900 MHz base and of both
revisions of the grade, as run 32 wrote them, differ only in the line
that names their database. Inside the block the grade's port registers
sit up to 46.8 ps ahead of the clk mean at SS (run 32), where the
900 MHz block allows 55.6 ps and reaches 50.4. The
grade's views are written into ``build/hn_wdb_1g/final`` and
``build/hn_wdb_1g_eco/final``, named as the 900 MHz views are.

Hand-off views
--------------

``make views`` writes these into ``build/hn_wdb/final`` for the base and
``make eco-layout`` into ``build/hn_wdb_eco/final`` for the ECO revision,
each from its own final database. None of them is kept in the repository.

============================ ========================================================
File                         Content
============================ ========================================================
``hn_wdb.v``                 final netlist, with ``hn_wdb.pwr.v`` carrying supplies
``hn_wdb.lef``               abstract, with the layers in use blocked over the core
``hn_wdb.{SS,TT,FF}.lib``    timing view of each corner, each written alone after
                             extraction and without port driving cells
``hn_wdb.{SS,TT,FF}.spef``   extracted parasitics of each corner
``hn_wdb.func.sdc``,         constraints of each mode, as sign-off reads them
``hn_wdb.shift.sdc``
``hn_wdb.pin_order.tsv``     edge, order along the edge, layer and position of
                             every signal pin, and the straps of each supply
                             pin (``scripts/pin_order.py``)
``route/final.gds``          layout
============================ ========================================================
