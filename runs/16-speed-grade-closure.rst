Speed grade 1.0 GHz: port registers, hold and slew on the routed block
======================================================================

Run 25 left three of the grade's targets missed: the port registers at
55.6 ps from the clk mean against 50.0, hold at +4.3 ps against 5, and
five slew or capacitance misses. This record gives the attempts that
followed. Run 26 moved the tree's port-register lead and failed at global
route. Run 27 built the ECO revision on run 25's base and found the ECO
stage's hold repair stopped by its buffer cap. Run 28 took run 25's
routed database into a routed-block stage that settles the capture gates
against the extracted mean and mends slew by flavour. Run 29 is the
grade's flow from a clean tree at seven threads, to GDS and sign-off,
with the ECO revision built on it.

Run 26: a shorter lead at the tree
----------------------------------

Run 26 set ``port_lead`` to 24 ps for the grade and ran the flow from run
25's placed database at seven threads. The tree stage moved each capture
gate to the net of its root chain nearest its target, and with a lead of
24 ps it chose the same nets as run 25 did with 35
(``delaynet_12_clk`` for the beat registers, ``delaynet_21_clk`` for the
request registers)::

    u_dat_in.g_capture\[0\].u_capture_gate.u_icg/CLK: 44.7 ps late, moves to delaynet_12_clk
    u_req_in.g_capture\[0\].u_capture_gate.u_icg/CLK: 24.0 ps late, moves to delaynet_21_clk

The nets of a chain lie one delay buffer apart, about 20 ps at SS, so a
lead can be set no finer than that at the tree, and the placement
estimate on which it is chosen was up to 20 ps from the extracted figure
in run 25. The second lead test on global-routed wires moved no gate. A
variant with 27 ps for the request registers and 18 ps for the beat
registers gave the same moves and was stopped.

From the same placement the tree came out at +3.7 ps setup and +5.9 ps
hold (run 25: +5.1 and +6.1), and global route then failed its floors::

    stage global_route_before_repair
    setup WNS -125.8 ps, TNS -63396.6 ps, hold WNS -28.5 ps
    global route repair, round 1: setup -65.5 ps, hold -28.7 ps
    global route repair, round 2: setup -76.6 ps, hold 2.4 ps
    Error: global_route.tcl, 52 global route: setup -76.6 ps, hold 2.4 ps, floors -50 and -10

In each round the repair reported +10.0 ps on its own estimate before
legalization and the incremental route, and lost 75 ps to them. The worst
path runs from ``request_line[11]``, launched at 428.8 ps, into
``u_dep_matrix.depends[807]``, captured at 377.5 ps, through a hold buffer
that drives 23.2 fF of the request line (131.7 ps). Run 25 reached -14.1
ps at the same step from -91.2 ps after its first round. Run 29 later
showed that the tree and global route give the same figures at four and
at seven threads, so the lead alone parted the two runs: on the
global-routed wires run 25 moved the beat gates one net further up
(``delaynet_11_clk``) and run 26 moved none, and the trees differ from
there. The run shows that the lead is too coarse a control for a 50 ps
bar, and that a small change of it can cost 60 ps at global route.

Run 27: the ECO revision on the grade
-------------------------------------

Run 27 ran the ECO revision's routed-block stage (``ECO_EDIT``) on run
25's final database, with the grade's routed-block margins. The edit
applied as on the 900 MHz base (24 cells added, 10 removed, the three
flops on ``clknet_leaf_6_clk_regs`` and in chains 0 and 14), and the hold
repair then stopped the stage::

    [INFO RSZ-0032] Inserted 142 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The hold repair after the edit had taken the routed-block margin, which
the grade raises to 15 ps, and at that margin it reached more endpoints
than the cap of 0.25% of the instances allows. It now has a margin of its
own, ``eco_edit_hold_margin``, 10 ps as before. With it the stage
inserted 69 hold buffers (93 cells new, moved or resized) and routed
clean in 1,367 s at seven threads. The new route took setup from +10.2 ps
to -71.5 ps, the trim's ten rounds brought it to +10.1 ps with 96
swaps, and hold stood at +7.5 ps. Two slew or capacitance misses were
left after the trim, on the net that ``_70333_`` drives into
``_70335_/C``, the same net as the base's worst slew miss.
``scripts/eco_cells.py`` against run 25's final database passed: 93
added, 10 removed, 0 moved, 89 resized, 192 of at most 300.

The trim now also takes slew and capacitance misses: the driver of each
net with a miss goes to a faster flavour, which has the same outline and
pins, and the swap is kept if the misses fall and hold stays within its
target. On run 27's database, read and extracted again, it made one
swap::

    trim: round 0, setup 10.1 ps, hold 7.5 ps, 2 slew or capacitance misses, 0 swaps
    trim: round 1, setup 10.1 ps, hold 7.5 ps, 0 slew or capacitance misses, 1 swaps
    electrical _70333_ OAI22x1_ASAP7_75t_L -> OAI22x1_ASAP7_75t_SL, misses 2 -> 0

``signoff run signoff/hn_wdb_1g_eco.toml`` on run 27's database, before
that trim pass existed, passed 24 checks and failed five, each for a
reason found above or outside the run: ``electrical`` with the two pins
(``_70335_/C`` at 0.3474 ns against 0.32), ``clocks`` with run 25's port
registers (``port_skew/func/SS/clk: 0.055177 ns (at most 0.05)``, the
ECO's frozen tree), ``drc`` and ``lvs`` because no GDS was written for
this trial, and ``record`` because the trial was not recorded. Timing
passed at every corner in both modes at the grade's clocks (setup +10.1
ps, hold +7.5 ps), as did ``frozen`` (10 of 10), ``equiv``, ``bench`` and
``gatesim`` at 1.0 ns, ``power``, ``ir`` and ``goals`` (93 cells against
300). The grade's ECO configuration therefore reads and judges the
grade's files as intended; run 27 is not the grade's ECO revision.

Run 28: capture gates settled on the routed block
-------------------------------------------------

The routed-block stage now measures, on the routed extraction and before
its repairs, the registers below each capture gate against the clk mean
at SS. Where the grade sets ``port_settle_margin`` (6 ps), a gate whose
registers lead the mean by more than the port limit less that margin
(44 ps) gets delay buffers of the tree's ``delay_step`` ahead of its clock
pin, as many as bring the earliest within 44 ps without taking the
latest past it. The buffers join the clock tree and are routed with the
rest of the block. The 900 MHz settings leave the margin unset, and its
base is built as before. The grade's routed-block repairs also take 20%
slew and capacitance margins and a 15 ps hold margin (run 25: 10% and
10 ps).

Run 28 ran that stage at four threads on run 25's routed database, whose
figures it read as run 25 had (-58.1 ps, -5.7 ps, 28 misses)::

    eco: u_dat_in.g_capture\[0\].u_capture_gate.u_icg registers -51.4 to -38.7 ps from the mean, 1 delay buffers
    eco: u_dat_in.g_capture\[1\].u_capture_gate.u_icg registers -55.2 to -32.0 ps from the mean, 1 delay buffers
    eco: u_req_in.g_capture\[0\].u_capture_gate.u_icg registers -41.1 to -36.6 ps from the mean, 0 delay buffers
    eco: u_req_in.g_capture\[1\].u_capture_gate.u_icg registers -20.9 to -16.2 ps from the mean, 0 delay buffers

The stage's first try put the bound at 40 ps and would have delayed the
request registers too, by 20 ps on the request line's setup paths, for
1.1 ps beyond the bound; it was stopped within minutes and the margin set
to 6 ps. With 1,306 cells new, moved or resized the new route (2,946 s)
left -42.6 ps, -8.6 ps and three misses, and the trim took setup and hold
to +10.0 ps and +5.8 ps with 200 swaps. ``signoff run
signoff/hn_wdb_1g.toml --only clocks,electrical,slack`` on run 28's final
database passed ``clocks`` in both modes at every corner::

    port_skew/func/SS/clk: 0.046725 ns (at most 0.05), request_attr[16]$_DFF_P_/CLK at 0.3752, mean 0.4219; 0 of 1813 port registers over
    slew/func/TT: 52.481 ps (at most 60), u_egress.stage_absent[0]$_DFF_P_/CLK; 0 of 8762 pins over

and ``slack`` (setup +10.0 ps, hold +5.8 ps), and failed ``electrical``::

    slew/func/SS: 3 pins over; worst mc_dat1_data[186]$_SDFFE_PP0P_/SI 0.4032 ns (at most 0.32), _68718_/A 0.3985 ns (at most 0.32)

All three pins are on one net, driven by ``hold14105``, an HB4xp67 delay
cell that the stage's hold repair had put on a net with a scan input and
a data input. The repair before the route ran ahead of the hold repair,
so nothing checked the new delay cells, and the trim's slew pass found no
flavour that brought the net within the limit. The stage now repairs slew
and capacitance once more after the hold repair.

Run 29: the grade from a clean tree
-----------------------------------

Run 29 is ``make GRADE=1g THREADS=7 final`` on a clean copy of the tree,
started at commit 4ca6068, and ``make GRADE=1g THREADS=7 level-signoff``
in a clean clone of d96900b on the same build folder. The routed-block
stage ran with 6db2de8's ``eco.tcl``, which the copy took before the stage
began; no earlier stage reads that file, and no other flow file changed
between those commits. A clean make of the same tree at four threads,
started first, reproduced run 25's first round of global route exactly
(-91.2 ps, -29.5 ps) and was stopped to give its threads to run 29.

================================= ========= ========= ========= ============ ============
Stage                             WNS ps    TNS ps    Hold ps   SLVT share   Utilization
================================= ========= ========= ========= ============ ============
clock tree and repair             +5.1      0         +6.1      2.2%         57.4%
global route and repair           -14.1     -57.1     +5.3      2.4%         58.5%
detailed route, extracted         -55.8     -5,220.1  -4.0      2.4%         58.5%
routed-block repair and route     -37.7     -1,647.7  -8.8      2.7%         59.1%
trim, 141 swaps                   +10.0     0         +5.2      2.9%         59.1%
================================= ========= ========= ========= ============ ============

.. image:: floorplan_1g.png

The picture is run 29's final base with its wires hidden, drawn by the
final stage and reduced to 640 pixels and 64 colours
(``runs/floorplan_1g.png``): the macros, pins and outline are the 900 MHz
block's, and the cells are the grade's own placement.

Placement is run 25's database byte for byte, and the tree and global
route give run 25's figures to the last digit, so those stages do not
depend on the thread count. Detailed route does: at seven threads it left
-55.8 ps and 30 misses where run 25's four threads left -58.1 ps and 28.
The stage settled the two beat gates with one delay buffer each, as in run
28, and changed 1,205 cells; the route took 1,594 s. The trim made 129
setup swaps, 11 hold swaps and one slew swap::

    electrical hold13963 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, misses 3 -> 0

so a hold repair's delay cell again drove the block's only slew misses
after the route, and a faster flavour of it was enough this time. The
second electrical repair after the hold repair did not prevent it: it
reported 81 nets beyond its 20% margin and changed no cell, and it ran on
wire-load estimates (``EST-0027 no estimated parasitics``). It stays in
the stage, which run 29 ran with it, and is listed as not working; the
slew misses of the hold repair's cells rest on the trim's slew pass,
which a net that no flavour can mend would still fail.

``make GRADE=1g THREADS=7 level-signoff`` then ran the project's checks
and a recorded sign-off run on run 29's base, in a clean clone of
d96900b whose build folder was run 29's. It rebuilt nothing, since every
stage's inputs had the same content. Every project check passed::

    clock tree limits met
    VT SHARE PASS: SLVT 3.1% of standard cells (limit 32%) in build/hn_wdb_1g/route/final.odb
    SCAN PASS: 16 chains, 8762 flops, 707 shift cycles
    POWER PASS: idle 2.488 mW, workload 26.758 mW of standard cells, ratio 9.3% (limit 15%)
    UTILIZATION PASS: core 59.1% (limit 60%), control column 54.9% (below 55%)

and so did sign-off::

    port_skew/func/SS/clk: 0.047095 ns (at most 0.05), request_attr[16]$_DFF_P_/CLK at 0.3757, mean 0.4228; 0 of 1813 port registers over
    drop/VDD: 2.5883 % (at most 3), 18.1 mV at g_bank[0].u_bank_group.u_side.u_macro (157.54, 74.4)
    SIGNOFF PASS hn_wdb_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +10.0 ps (func, SS) and hold +5.2 ps (FF), clock pin slew 39.2
ps at TT, power 107.4 mW in the workload, and the bench gives 64 GB/s
each way and two requests a cycle at 1.0 ns. ``make pick-loop`` gives
+61.6 ps for the pick loop alone. The port registers' worst is the
request registers' gate, which the stage left alone at -41.4 ps on the
routed extraction and the new route took to -47.1 ps. That move of 5.7
ps came within 0.3 ps of the 6 ps that the stage allows for it, and
after setup and hold it is the grade's closest figure.
The record check was not applicable because this run wrote the grade's
first rows into ``runs/signoff.csv``.

The grade's ECO revision
------------------------

The first ECO revision on run 29's base took the routed-block hold
margin of 10 ps into its hold repair. The base holds +5.2 ps, so that
margin reached many base endpoints, and the repair spent its whole cap
of 141 buffers on them. One of them, ``hold14502``, an HB4xp67 delay cell
on ``request_line[39]`` driving 17.7 fF, made the worst path after the
route::

    296.0  784.2 ^ hold14502/Y (HB4xp67_ASAP7_75t_R)
    stage eco
    setup WNS -121.5 ps, TNS -20166.9 ps, hold WNS 8.1 ps

The run was stopped in its trim, and the grade's ECO hold repair now aims
at the 5 ps floor (``eco_edit_hold_margin``). That setting is read only by
the ECO revision's stage, so the base's stamps were written again for the
new setting file with every base output held as built, and ``make
GRADE=1g THREADS=7 eco-signoff`` rebuilt the ECO revision alone on run
29's base. The stage inserted five hold buffers (29 cells new, moved or
resized), routed in 1,706 s to -24.7 ps setup and +1.5 ps hold with no
slew or capacitance miss, and the trim took it to +10.0 ps and +5.4 ps
with 68 swaps.

The ECO revision's checks and sign-off were started by hand, side by side,
with the same commands and arguments that ``make eco-signoff`` gives them,
to finish within the session. All passed::

    VT SHARE PASS: SLVT 3.2% of standard cells (limit 32%) in build/hn_wdb_1g_eco/route/final.odb
    SCAN PASS: 16 chains, 8765 flops, 708 shift cycles
    POWER PASS: idle 2.493 mW, workload 26.769 mW of standard cells, ratio 9.3% (limit 15%)
    UTILIZATION PASS: core 59.1% (limit 60%), control column 54.9% (below 55%)
    added 29, removed 10, moved 0, resized 66; 105 of at most 300
    ECO CELLS PASS
    SIGNOFF PASS hn_wdb_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off gives +10.0 ps of setup, +5.4 ps of hold, port registers at
47.1 ps, IR drop 2.59%, and the frozen check 10 of 10 with the clock tree
unchanged but for the three listed flops. ``make pick-loop`` on the ECO
revision gives +66.4 ps, 4.8 ps more than the base, so the CREDIT_RESERVE
compare fits at 1.0 GHz.

Not done
--------

* One ``make signoff`` over all four levels from a clean checkout. Run 29
  built and signed off the grade level by level, with the stops and the
  restamp described above, and the 900 MHz revisions stand on run 22.
  ``make signoff`` now pins the grade's chain at seven threads, the count
  that gave run 29.
* ``signoff run --release`` on the grade's configurations, and the tag
  ``v1.1``.
* The second electrical repair did nothing in run 29 (above); a hold
  delay cell whose net no flavour can mend would still fail ``electrical``
  after the trim, as in run 28. The likely cause is that the repair runs
  with no parasitics estimated after the hold repair (``EST-0027``);
  estimating them first is untried, because it needs a new routed-block
  stage to show it.
