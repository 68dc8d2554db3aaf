Routed-block stage, clock clusters and the ECO layout
=====================================================

This record covers the routed-block stage (closure items 2, 3 and 5), the
port-register skew, and the first layout of the ECO revision. Runs 17 and
18 are whole ``make signoff`` runs on clean clones.

Routing only the changed nets
-----------------------------

Run 16's repair on the routed block changed 929 cells and 1,655 nets. Its
database after the repair (run 16's routed database repaired again with
the committed stage, to the point before the route) was routed two ways,
at four threads, with ``-droute_end_iter 1``:

* Wires of the changed nets removed, guides of every other net removed, so
  that the router assigns tracks to the changed nets only. Track
  assignment took the changed nets alone (10,919 vertical and 7,917
  horizontal segments), and then the first search-and-repair pass
  reported 998,113 violations at 30% and 2,225,287 at 80%. The router read
  172 zero-length segments out of the wires already in the database
  (``Error2: bp.y() >= ep.y()``) and reported 6,233 nets, none of them
  changed, with broken connectivity (``checkConnectivity break``), for
  example ``_00008_``, whose M2 and M4 segments meet at a point with no via
  between them as read. Run 16's crash had the same 6,233 nets.
* With all guides kept (run 16's first try), track assignment took every
  net again over its own wires (2.2 million violations).

The detailed router of this OpenROAD build does not read its own routed
wires back soundly, so the stage cannot keep the untouched wires and still
routes every signal net again, and ``signoff/pending`` says so under
``hn_wdb:slack``.

The same database showed a second fault, of the flow: 325 of the 1,655
changed nets had a pin outside their global-route guides after
``global_route -end_incremental``, so the router reached those pins by
detours on exactly the nets that the repair had just fixed. The stage now
runs a fresh global route after the repair (commit 882e5e2), and the
router then reported no net with a pin outside its guides.

Run 17
------

Run 17 is ``make signoff`` on a clean clone of commit f5a61e4, with eight
threads, unattended from synthesis to the sign-off run. Its tree is run
16's. The routed database had -37.6 ps of setup and -5.3 ps of hold; the
repair changed 799 cells and 1,463 nets and left +5.7 ps and -18.6 ps
after its route. The stitching fixes held: structure, equiv, rtl, gatesim,
power and ir passed, and failed only on the rows of ``signoff/pending``
that they no longer needed. The project's checks:

=================== ===========================================================
Check               Run 17
=================== ===========================================================
``scan-shift``      pass, 16 chains, 8,762 flops, 707 shift cycles
``idle-power``      pass, idle 2.605 mW against 25.819 mW of standard cells in
                    the workload, 10.1%
``utilization``     pass, core 59.1%, control column 54.7%
``vt-share``        pass, SLVT 3.0%
``clock-report``    fail, ``aclk`` -46.6 ps from the clk mean, 175 port
                    registers over 55 ps
=================== ===========================================================

Sign-off (``SIGNOFF FAIL``, 18 passed) left three checks open: hold
-12.2 ps at SS and -18.6 ps at FF (9 endpoints, the worst
``alloc_index[0]`` to ``u_attr_store.entry[0]``), setup +5.7 ps; port
registers 62.0 ps from the mean at SS (144 of 1,803 over) and clock pin
slew 66.4 ps at TT on 3 pins; 7 pins over the slew limit at SS (worst
364 ps). Static drop was 2.34% on VDD and 2.12% on VSS at the worst bump
alignment, and the workload took 98.68 mW.

Port registers and the leaf clusters
------------------------------------

On global-routed wires, run 16's and run 17's trees (the same tree) put
312 port registers more than 55 ps after the clk mean, the worst at
``mc_dat0_valid`` (+66.7 ps), all in the line-buffer branch, whose leaves
spread from 432 to 513 ps. Four changes of the clock stage were tried on
run 17's placement, each through the tree and its global route, and
dropped:

================================= ============================================ ==========================
Trial                             Global-routed result at SS                   Why it was dropped
================================= ============================================ ==========================
late port registers moved up      718 pins moved in one round, 717 in the      the nets above took the
their leaf's buffer path          next; the clk mean rose to about 486 ps      pins' load and moved the
                                                                               whole branch; setup
                                                                               -373 ps
late port registers on a buffer   83 leaves split, the buffers moved up twice; split buffers on nets far
of their own above the leaf       ``u_line_gate`` up to 639.5 ps, port         above their registers
                                  registers up to +190.5 ps, 912 over 55 ps
root branches delayed to the      matrix and CAM branches at 467.8 ps, the     the free branch, with the
latest (line-buffer) branch       free branch at 427.8 ps; 852 port registers  capture registers, could
                                  over 55 ps, worst -71.6 ps                   not follow
late port registers moved to an   11 registers moved; 308 over 55 ps           few earlier leaves near
earlier leaf of their gate within                                              the late registers
12 um
================================= ============================================ ==========================

The cause was in the tree builder's clustering. It chose clusters of up to
10 sinks within 50 um, and run 16's final database had 212 registers more
than 15 um from their leaf buffer, up to 47 um (``u_egress.stage_absent``),
among them port registers such as ``beat_data[415]`` (46.9 um) and the
four registers whose clock pins exceeded sign-off's 60 ps slew limit at
TT. With clusters of at most 12 sinks within 20 um (commit 8d1baf3), the
same placement gave:

============================== ================== ==================
Clock stage, global-routed, SS 50 um clusters     20 um clusters
============================== ================== ==================
clk mean                       441.7 ps           406.9 ps
line-buffer branch             432.2 to 512.7 ps  372.3 to 440.1 ps
port registers over 55 ps      312                0
worst port register            +66.7 ps           -42.1 ps
aclk offset                    -18.6 ps           +16.1 ps
hold buffers at the tree       1,521              1,342
instances after the tree       54,744             53,738
setup and hold after the tree  +15.7, +6.5 ps     +16.4, +7.4 ps
============================== ================== ==================

The ``aclk`` figure includes the second change of that commit. The
``aclk`` root chain of 14 buffers extracted 28.6 ps earlier than its
global-routed estimate on run 16, against 4.6 ps for the clk mean, about
1.7 ps a buffer more, which left ``aclk`` -42.5 ps from the clk mean at SS
(the clock report's own limit is 30 ps). The chain is now balanced again
on global-routed wires, to the clk mean plus 1.7 ps for each of its
buffers.

Run 18
------

Run 18 is ``make signoff`` on a clean clone of commit 7ef86f9, eight
threads, with the 20 um clusters, ``aclk`` balanced again on
global-routed wires, and the fresh global route in the routed-block
stage. It ran unattended to the end of the base's sign-off run. The ECO
was started beside it from the base's final database, with the same
commit's ``make eco-layout`` in a second clone. Two ``make`` processes
then ran the synthesis stamp's recipe at once, which deleted the stamp, so
the base's ``make`` was stopped before it reached the ECO, the stamp's
date was restored by hand (its content was unchanged), and the ECO's
checks and sign-off were run with the commands of ``make eco-signoff``
(below).

================================== ============ ============ ============
Stage, SS (hold at the worse of    Setup ps     Hold ps      Instances
SS and FF)
================================== ============ ============ ============
tree and repair                    +16.4        +7.4         53,738
global route and repair            +10.6        +8.0         55,163
detailed route, extracted          -21.4        +0.5         55,163
repair on the routed block         +16.5 est.   +10.0 est.   55,355
the same after its new route       -6.1         -1.8         55,355
================================== ============ ============ ============

The repair changed 204 cells and 385 nets (799 and 1,463 in run 17).
The project's checks all passed: ``clock-report`` (``aclk`` -13.8 ps
from the clk mean at SS, -23.7 ps at FF; worst port register -50.9 ps,
none over 55 ps), ``vt-share`` (2.2%), ``scan-shift`` (16 chains, 707
shift cycles), ``idle-power`` (2.213 of 23.948 mW, 9.2%) and
``utilization`` (58.2%, control column 54.0%).

Sign-off ended in ``SIGNOFF FAIL``. Setup missed by 6.1 ps at SS on 10
endpoints (``request_line[5]`` to ``u_dep_matrix.depends[343]``, the
pick loop), hold by 1.8 ps at FF on 3 (``beat_parity[34]`` to a
write-queue slot), and the clock pin slew at TT was 105.8 ps on 4 pins
against 60 ps (``u_addr_cam.line[1272]``, the register that run 16 had
21 um from its leaf buffer). Port registers passed at 50.9 ps. Structure,
equiv, rtl, gatesim, power, ir and electrical passed every item and
failed only on their rows of ``signoff/pending`` from run 16. Drop was
2.33% on VDD and 2.11% on VSS, and the workload took 96.63 mW.

Clock wires through the new route
---------------------------------

The repair on the routed block meets its margins before its route, and
the route then takes them back. On run 17, the repair left hold at
+10 ps or more; after the route every signal net had been routed again,
clock nets included, and hold at ``u_attr_store.entry[0]`` from
``alloc_index[0]`` was -18.6 ps at FF: one inverter of data against a
capture clock 58.4 ps after the launch clock. A trial on run 17's routed
database kept the wires of every clock net and routed the rest again
(commit 882e5e2 with the clock nets' wires and guides left alone). The
first pass of the router ended with 146,041 violations, against about
19,000 for a whole new route, and the router broke the connectivity of
clock nets that it had read back (``checkConnectivity break`` on
``clknet_1_0__leaf_clk`` and others), so the trial was stopped. Keeping
the clock wires fails for the same reason as keeping all untouched wires.

ECO revision on run 16's base
-----------------------------

The ECO stage (``flow/hn_wdb/eco.tcl`` with ``ECO_EDIT`` set to
``flow/hn_wdb/eco_function.tcl``) ran on run 16's final database, four
threads, before the fresh global route was added to the stage. The edit
added 24 cells and removed 10, the hold repair after it added 43 buffers
(67 cells new, moved or resized in all), and 161 nets were routed again
with the rest. After the route: setup -31.9 ps (TNS -139.0 ps, the base's
write-queue paths), hold +8.4 ps, router violations 0. The sign-off run of
that database, with a configuration equal to ``signoff/hn_wdb_eco.toml``
except for its paths, gave:

============ ============================================================
Check        Result
============ ============================================================
frozen       pass: ports, pins, pin order, outline, clock tree and the
             V7, M8, V8 and M9 layers unchanged; the three new registers
             are the only ``except`` entries
equiv        pass, against the resynthesised ECO RTL
structure    pass
gatesim      pass, 24 of 24 (the ECO bench on the final netlist)
goals        pass, ``eco_cells_changed`` 67 of at most 300
power, ir    pass, 98.79 mW; VDD 2.34%, VSS 2.12%
slack        fail, setup -31.9 ps at SS (8 endpoints, the base's write
             queues); hold +8.4 ps
clocks       fail, the base's: port registers 60.9 ps, clock pin slew
             149.6 ps at TT on 4 pins
electrical   fail, the base's: 5 slew pins, and ``scan_in[10]`` with no
             buffer (fixed in the flow after run 16)
============ ============================================================

The other checks passed as well (bench, coverage, mutants, rtl, routing,
DRC, LVS, crossings, grid and the rest). The record check ended in error
because the trial configuration lay outside the project and was run
without ``--record``. Every failure is one of run 16's base. The ECO itself
changed what the requirements allow and nothing else.

ECO revision on run 18's base
-----------------------------

The same stage, with the fresh global route, on run 18's final database
(``make eco-layout`` of commit 7ef86f9, eight threads): the edit added 24
cells and removed 10, the capped hold repair added 26 buffers, and the
route left setup at -6.9 ps and hold at +9.4 ps. The new registers joined
``clknet_leaf_5_clk_regs`` and ``clknet_leaf_6_clk_regs``, two of them
chain 0 (578 to 580 flops) and one chain 4 (579 to 580). The commands of
``make eco-signoff`` gave:

================== ===============================================================
Check              ECO on run 18
================== ===============================================================
``eco-cells``      pass, 50 added, 10 removed, none moved or resized, 60 of 300
``clock-report``   pass, ``aclk`` -13.4 ps at SS, -23.7 ps at FF
``vt-share``       pass, 2.2%
``scan-shift``     pass, 16 chains, 8,765 flops, 708 shift cycles
``idle-power``     pass, 2.217 of 23.959 mW, 9.3%
``utilization``    pass, 58.2%, control column 54.0%
sign-off           ``SIGNOFF FAIL``, 26 passed; setup -6.9 ps at SS (13
                   endpoints, the pick-loop paths of the base), clock pin slew
                   107.2 ps at TT on the base's 4 pins; frozen, equiv, rtl,
                   structure, gatesim, bench, coverage, mutants, power, ir,
                   electrical, DRC and LVS pass
================== ===============================================================

Open
----

* Setup and hold after the routed-block stage's own route, on both
  revisions, within 7 ps. The next step is a stage that repairs with a
  margin for the route's spread (setup moved by -23 ps and hold by -12 ps
  through run 18's route), or a second repair and route; neither was run.
* The clock pin slew of ``u_addr_cam.line[1272]`` and three other
  registers at TT, which the clusters did not cure; their distance from
  their leaf buffers in run 18 was not read.
* Routing only the changed nets, which the detailed router does not
  allow yet.
