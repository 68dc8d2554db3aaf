Runs 40 to 43: the credit term on the base's own gates, the kept wires as obstructions, and the five-level runs
===============================================================================================================

Run 39 left the metal-only revision ``hn_wdb_metal_eco`` with two
failures: setup at the credit term's register (-26.1 ps) and 24 spacing
violations between new wires and kept ones (record 20). Run 40 is a set
of trials of the metal-only stage on run 38's base (``build/hn_wdb``,
whose layers equal ``eco/hn_wdb.base.digest``) at four threads; runs 41
and 42 are ``make signoff`` of all five levels on clean clones, and run
43 is a set of trials of the metal-only stage and its sign-off on run
41's base.

The credit term on the base's gates
-----------------------------------

The base does not register the credit term from the next counts alone.
Its netlist computes the term as

.. code-block:: text

   _11630_ = AOI21(_34980_, _34988_, rst)          credit_term's D
   _34980_ = OR4(~take, REQ kept zero, DAT0 kept zero, DAT1 kept zero)   _56049_
   _34988_ = OR3(take, DAT1 taken zero, _34987_)                         _56057_
   _34987_ = AO32(REQ taken zero, DAT0 taken zero)                       _56056_

so the pick, which arrives last (about 1,145 ps at SS behind
``place11520`` in a placement estimate), passes two gates, and each link's "count is zero" term
with and without a pick arrives from the counters' registers on a pin of
its own. The RTL's new term (``count >= reserve`` on both DAT links) only
changes those DAT terms. The cone in ``eco/credit_reserve_spare_cone.v``
therefore no longer builds the term behind the next counts, where run 39's
spare cells missed; it builds four "count below the reserve" terms from
the counters' and returned-credit registers and the reserve ahead of its
register, and each takes the input pins of the DAT zero term that it
replaces (``eco_pin_takeovers`` in ``flow/hn_wdb/metal_eco.tcl``):
``_56049_/C`` and ``/D``, ``_56057_/B``, ``_56056_/B1`` and ``/B2``. The
REQ terms and the three gates stay. Three old nets (``_34978_``,
``_34982_``, ``_34986_``) are left with their drivers alone and go; their
cells stay in place, unloaded.

With c a DAT counter, ret its returned credit, h = ~c3 & ~c2 and
s = 2*c1 + c0 + ret, a count without a pick is below the reserve r when
h & (s < r), and with a pick when h & (1 <= s <= r) (the count wraps to
15 at 0 and holds at 15). The four outputs, written as selections on the
reserve's bits, were evaluated against that arithmetic for every counter
value, returned credit and reserve (16 x 2 x 4 for each link) by a
one-off script that is not kept; sign-off's ``equivalence`` check of run
41 is the proof of the revision as a whole.

Run 40a: the reserve first
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first form (32 cells) fed the reserve into the first cells of each
term. After its route, setup missed by 338.8 ps at the same register,
from the write path through the reserve:

.. code-block:: text

   816.1 ^ spare_credits0_oai21x1_1/Y (OAI21x1_ASAP7_75t_L)
   882.3 v spare_r2c1_invx2_2/Y (INVx2_ASAP7_75t_L)
   975.8 ^ spare_credits0_aoi22x1_1/Y (AOI22x1_ASAP7_75t_L)
  1159.0 v spare_r2c1_nor2x1_1/Y (NOR2x1_ASAP7_75t_L)     fanout 9, 35.1 fF
  1347.1 ^ spare_r2c1_oai21x1_1/Y (OAI21x1_ASAP7_75t_L)
  1537.2 v spare_r0c2_nand2x1_2/Y (NAND2x1_ASAP7_75t_L)
  1697.8 ^ spare_r2c1_oai22x1_1/Y (OAI22x1_ASAP7_75t_L)
  1765.6 v credit_term$_SDFF_PP0_/D
  -338.8   slack (VIOLATED)

The cells had gone to groups up to 55 um apart (``r2c1`` at 30.0, 59.1
um and ``r0c2`` at 64.9, 13.5 um, where the counters stand near 10, 27
um). The binding starts each cell from the base cells on its nets; a cell
whose nets reach no base cell started at the core's centre, and eight
relaxation passes did not bring the chains of such cells back.

Run 40b: the reserve last, and the binding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The committed form (40 cells for the terms) builds the six terms of each
link (k1 to k3, t1 to t3 in the cone's comments) from registers only, and
the reserve meets the last two cells: one ``AOI21`` or ``NAND2`` and the
``OAI22`` that selects on r1, each link with its own copy of r0. The
binding (``bind_spares`` in ``flow/hn_wdb/eco_function.tcl``) now counts
the pins that an output takes over as its base cells, runs 32 relaxation
passes, and binds first the cells behind the write fields and the reset
(``eco_bind_first``). On the edited database with placement estimates
(not a sign-off figure), the credit term's worst path was the base's own
path through the pick, at +218.1 ps, and the three registers went back to
the groups that runs 38 and 39 used (``spare_csr1_sdfhx1_2``,
``spare_credits0_sdfhx1_2``, ``spare_csr0_sdfhx1_2``), which
``signoff/hn_wdb_metal_eco.toml`` names. The stage binds 66 spares: 63
cells and the three registers.

The kept wires as obstructions
------------------------------

Routed, run 40b's change gave 114 violations in the check that the stage
now makes after the splice (below), 52 of them between a new wire and a
kept one, over 45 kept nets (the other 62 between kept wires, the base's).
``drt::check_drc`` over 9 to 11 um by 27.5 to 29.5 um of the route's own
session found none, and over the same box of the spliced database found

.. code-block:: text

   violation type: Corner Spacing
           srcs: net:_34977_ net:dat0_kept_low
           bbox = (9.9860, 28.5120) - (9.9940, 28.5300) on Layer M2

with the same shapes in both. In the session ``_34977_`` was a special
net. The router's checker, as its public source reads, takes a special
net's shapes into its plain spacing check only, not into the
corner-spacing or end-of-line checks, which fits what the two boxes show:
the router never saw these violations. Run 39's 24 violations are of the
same kinds.

The held shapes also lacked the router's patches: each patch is a
``RECT`` entry of the wire, which ``dbWirePathItr`` does not yield. The
base holds 102,708 patches on 34,426 nets; ``net14034``, one of the nets
in a violation, has ten, for example

.. code-block:: text

   NEW M2 ( 8505 21213 ) RECT ( -23 -9 0 9 )
   NEW M3 ( 7209 22332 ) RECT ( -9 0 9 20 )

in the base's DEF. Run 40c held the patches too (1,339,292 special shapes
against 1,236,797) and still left 51 violations with 45 kept nets after
its first pass, and 52 new kept nets after its second (111 and 199
violations), so routing the kept nets again did not converge while they
were special wires, and the trial was stopped.

``metal_route.py`` now holds every kept net's shapes, vias and patches
included, as obstructions on their layers and makes the net special with
no shapes. Run 40d, that session on run 40c's edited database, held
2,698,042 obstructions, and its router left two markers, both against
obstructions: a short at ``dat1_t3``'s spare pin under a kept wire, and
an end-of-line keep-out on ``reserve_next_1`` that the check on the
spliced database did not find. The check then found one violation with a
kept net (the short, ``net13371``) where run 40c had 52.

The check after the splice
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/hn_wdb/metal_check.py`` runs ``drt::check_drc`` on the spliced
database over the area of the routed nets, where every net is an ordinary
net, and adds each kept net found in a violation with a routed net to
``eco/reroute_nets.txt``; ``metal_route.py`` then routes those nets again
with the changed ones and ``metal_splice.py`` replaces their wires, up to
four passes (``METAL_PASSES`` in the Makefile). The route stops at 20
iterations (``-droute_end_iter``), because a short at a spare's pin under
a kept wire that it cannot move stays to the last iteration; the check
sends that kept net to the next pass. Given run 39's metal-only database,
the check stopped the stage with exit 3 and named the 20 kept nets of
sign-off's 24 violations:

.. code-block:: text

   metal_check: pass 1, 75 routed nets, area 1.551 8.283 70.431 72.375 um
   metal_check: Corner Spacing between clknet_leaf_5_clk_regs and net14214; net14214 is routed again
   ...
   metal_check: Lef58SpacingEndOfLine between spare_r0c0_low and net15950; net15950 is routed again
   metal_check: pass 1, 83 violations, 20 kept nets to route again, 0 that rerouting cannot mend, 0 on routed nets alone, 59 between kept wires

Run 40e, the stage with obstructions as committed in 71d60de, was
started on run 38's base and did not finish: its machine was shut down
during the first pass, and its build folder went with it. The trials'
figures above come from their logs as they were read during the runs.

Run 41: one ``make signoff`` of five levels, stopped for memory
----------------------------------------------------------------

Run 41 is ``make signoff`` on a clean clone of commit 71d60de with an
empty build folder, on a new machine of the same kind, started at 11:53.
Its 900 MHz placement, tree and routed database have run 39's MD5s
(``1a25c6d1``, ``455d6fd3``, ``c463421d``), and its final base passed the
digest check:

.. code-block:: text

   PASS build/hn_wdb/route/final.odb has the base layers of eco/hn_wdb.base.digest
   eco: 66 cells bound to spares, 0 unloaded cells removed
   eco: 107 nets new or changed
   metal_route: 54267 nets held as 2698042 obstructions, 107 nets to route (107 changed, 0 kept nets again)

The route's session reached the end of its iterations with two
violations and was then stopped by the kernel for memory (``Out of
memory: Killed process ... openroad.bin ... anon-rss:16048728kB``), while
the base's sign-off and the grade's ECO stage ran beside it. The
metal-only level therefore failed in the stage, and the other four
levels went on:

.. code-block:: text

   SIGNOFF PASS hn_wdb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hn_wdb_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hn_wdb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hn_wdb_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run took 163 minutes.

Most of those obstructions lay far from the change. ``metal_route.py``
now holds only the kept shapes that meet a window 10 um around the
routed nets' cells and ports, and blocks the signal layers M2 to M7
outside that window, so that the route cannot leave it. On run 41's
edited database the window is 0 to 82.6 um by 0 to 81.6 um and holds
943,662 obstructions (35% of them). The check after the splice still
looks at the real wires of the whole area of the routed nets.

The route's session still reached 15.1 GB in run 43a (below): its memory
stays near 6 GB up to the fourth iteration and grows to 15 GB in the
fifth, the router's first "stubborn tiles" iteration, whatever the number
of obstructions. ``make signoff`` therefore runs the sessions of that size
one at a time: the ECO revision's stage of each grade (13 GB in run 41)
and the metal-only route take one lock (``MEMORY_LOCK`` in the Makefile).

Run 42 was ``make signoff`` on a clean clone of commit cd8f68c, which has
the window and the lock, started at 14:59. It was stopped by hand at
15:57, while its bases were routing, once run 43a had shown that its
metal-only level would fail the slew limit; a first start at dd97680,
without the lock, had been stopped after 40 minutes. No figure comes
from run 42.

Run 43: the metal-only stage on run 41's base
---------------------------------------------

The trials ran the stage of commit 4c1345a (run 43b; run 43a before the
cone's buffers), whose later changes to ``metal_route.py`` are comments
and the window's margin made a constant of the same 10 um. They copy run 41's 900 MHz build folder (base and ECO synthesis),
whose final base has the recorded digest, and run the stage as ``make``
runs it, at four threads.

Run 43a: the window
~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   metal_route: window 0.000 0.000 82.630 81.550 um
   metal_route: 54267 nets held as 943662 obstructions, 107 nets to route (107 changed, 0 kept nets again)
   metal_route: router violations 2
   metal_check: pass 1, 69 violations, 1 kept nets to route again, 0 that rerouting cannot mend, 5 on routed nets alone, 63 between kept wires
   metal_route: 54266 nets held as 1537539 obstructions, 108 nets to route (107 changed, 1 kept nets again)
   metal_route: router violations 1
   metal_check: pass 2, 140 violations, 0 kept nets to route again, 0 that rerouting cannot mend, 8 on routed nets alone, 132 between kept wires

The kept net of pass 1 is ``net13371``, shorted at ``dat1_t3``'s spare pin
as in run 40d; pass 2 routed it again with the changed nets. The markers
on routed nets alone (on ``_23893_`` and ``_23773_``) and between kept
wires were left to sign-off, whose routing check passed. The final
stage's report read +9.8 ps of setup and +7.8 ps of hold at SS. The
sign-off run, without ``--record`` and into a trial folder, ended

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 21 pins over; worst spare_csr1_nor2x1_2/B 0.3536 ns (at most 0.32), spare_csr0_and2x2_1/B 0.3535 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   FAIL  record       25 of 27 items passed
         fail setup_slack_ns: 0.009793, recorded as -0.026061 (within 0.0222)
   SIGNOFF FAIL hn_wdb_metal_eco (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

The record check compares with run 39's row of ``runs/signoff.csv``,
which a run with ``--record`` replaces; setup is now met. The slew misses
are on two nets. DAT1's ``z_n`` (a ``NAND2x1`` spare) reached five cells
in four spare groups (``csr0``, ``csr1``, ``r2c0``, ``r2c1``) at up to
354 ps. The register ``dat1_credits[1]``, whose QN already drives 13 base
pins, took two more loads in ``r2c0`` and ``r0c1``, and its base pins
went to 323 ps against the 320 ps limit. The credit term itself had
+158.4 ps at SS, on the base's path through the pick. The project's
checks on the revision passed: scan shift through 16 chains (longest
580 flops), the clock report (``aclk`` offset -2.1 ps at SS, -19.8 ps at
FF), the SLVT share (2.4%).

Run 43b: spare buffers on the two nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cone now passes each link's ``z_n`` through a spare ``BUFx2`` to its
five loads, and takes each counter's c1 register (``_00454_``,
``_00451_``) through a spare ``BUFx2`` before its two new loads, so that
the base net gains one load near the register. The change is the same
for both links. The stage bound 70 spares (67 cells and the three
registers).

.. code-block:: text

   eco: 70 cells bound to spares, 0 unloaded cells removed
   eco: 111 nets new or changed
   metal_route: 54267 nets held as 943662 obstructions, 111 nets to route (111 changed, 0 kept nets again)
   metal_check: pass 1, 65 violations, 1 kept nets to route again, 0 that rerouting cannot mend, 1 on routed nets alone, 63 between kept wires
   metal_route: 54266 nets held as 1537539 obstructions, 112 nets to route (111 changed, 1 kept nets again)
   metal_check: pass 2, 137 violations, 0 kept nets to route again, 0 that rerouting cannot mend, 5 on routed nets alone, 132 between kept wires

The kept net routed again is ``net13371`` once more. The final stage's
report read +9.5 ps of setup and +7.8 ps of hold; at SS the credit
term's worst path is the base's own through the pick at +157.6 ps, and
OpenSTA reported no pin over the slew limit. The sign-off run into a
trial folder passed every check but ``record`` (run 39's recorded row,
as in run 43a), and ``make metal-signoff-run``, which records, then
ended

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS hn_wdb_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``setup_slack_ns`` 0.009512, ``hold_slack_ns`` 0.007835 and
``metal_cells_added``, ``_moved`` and ``_resized`` 0, which
``runs/signoff.csv`` now holds for this level; its other rows are still
run 39's (run 41 recorded the same figures). The project's checks on the
revision, run by their make targets: scan shift through 16 chains of up
to 580 flops, the clock report, the SLVT share (2.4%), idle power (9.2% of
the workload's standard-cell power), utilization (59.2% of the core) and
``make metal-cells`` all passed:

.. code-block:: text

   spares used 70, left 394
   nets rerouted 115 of 54378
   layers with changed signal shapes (nets): V1 115, M2 110, V2 115, M3 115, V3 104, M4 104, V4 61, M5 61, V5 40, M6 40, V6 9, M7 9
   METAL CELLS PASS

The ``aclk`` offset in the clock report is -2.1 ps at SS, -11.1 ps at TT
and -19.8 ps at FF, each within 30 ps. The masks that this change would
respin are V1 to M7; V7 to M9, the cell layers and the fill are the
base's. ``runs/route_metal_eco.png`` is the final stage's picture of run
43b's layout, reduced.

This is a sign-off made by stage on run 41's base, not the clean
``make signoff`` of five levels that release 1.2 needs; that run has not
been made, and the README's status says so.
