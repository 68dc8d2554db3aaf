Run 32: four levels signed off from a clean checkout, release 1.1
=================================================================

Run 32 is ``make signoff`` (``THREADS=8``, ``GRADE_THREADS=7``) on a
fresh clone of commit 95e8e62 inside the project's workspace, with
``build`` linked to an empty folder, on a machine that held no earlier
build results. It started at 15:05 and exited with status 0 at 17:58,
2 h 53 min for both chains side by side. All four levels ended in SIGNOFF
PASS, and every project check passed on each of the four layouts.
Commit 95e8e62 differs from aa083e8, whose scripts run 31c ran, only in
a comment of ``flow/hn_wdb/setup.tcl``.

Databases
---------

The 900 MHz chain wrote run 22's and run 30's databases at every stage
(MD5, first eight digits). The grade took the course of run 30 up to its
detailed route and then the course of run 31c:

=============================== ============ ============ ==============
Database                        900 MHz      1.0 GHz      1.0 GHz as in
=============================== ============ ============ ==============
floorplan                       ``eb3efd60`` ``eb3efd60`` runs 29 and 30
detailed placement              ``9a428fee`` ``1d4ee8f3`` runs 29 and 30
clock tree                      ``9cd6e819`` ``0d742d6c`` runs 25, 28, 30
global route                    ``c32cba0b`` ``63ff7d69``
detailed route                  ``1f00fe13`` ``678344bc`` runs 25 and 30
router input, routed block      ``d9ee7a29`` ``768a8fe9``
final base                      ``4277ca27`` ``b31a955c`` new
ECO revision, router input      ``6db9586d`` ``7f83714c`` new
ECO revision, final             ``d46987e1`` ``83dfca7e`` new
=============================== ============ ============ ==============

The 900 MHz column is release 1.0.1. The scan-buffer order fixed after
run 30 gave the grade run 30's tree again, as the clock-stage trial in
record 17 had. The routed-block stage then gave run 31c's figures to the
last digit: 979 delay cells held, no slew or capacitance miss on the
estimates, -78.2 ps, -7,222.5 ps and -9.4 ps after the route, and
340 trim swaps.

================================= ========= ========= ========= ============
Stage, grade, run 32              WNS ps    TNS ps    Hold ps   Misses
================================= ========= ========= ========= ============
clock tree and repair             +5.1      0         +6.1      -
global route and repair           -14.1     -57.1     +5.3      -
detailed route, extracted         -58.1     -5,772.8  -5.7      28
routed-block repair and route     -78.2     -7,222.5  -9.4      0
trim, 340 swaps                   +10.0     0         +6.2      0
ECO revision, edit and route      -36.9     -36.9     +8.5      0
ECO revision, trim, 33 swaps      +10.0     0         +8.5      0
================================= ========= ========= ========= ============

The clock stage's own table, which the stage prints from placement
estimates and which stops nothing, reads an ``aclk`` offset of 36.2 ps at
SS on the grade and prints ``FAIL aclk mean is 36.2 ps from the clk
mean``. On the routed grade the clock report reads -7.6 ps at SS, within
its 30 ps, and sign-off's clocks check passes.

Sign-off
--------

The last lines of the four sign-off runs, each with ``--record``::

    SIGNOFF PASS hn_wdb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hn_wdb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hn_wdb_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hn_wdb_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 900 MHz rows of ``runs/signoff.csv`` did not change. The grade's rows
changed from run 29's to run 32's.

================================ ================ ================ =================
Figure, sign-off and own checks  1.0 GHz base     1.0 GHz ECO      Limit
================================ ================ ================ =================
Setup, func SS                   +10.0 ps         +10.0 ps         at least +10 ps
Hold, worst corner (FF)          +6.2 ps          +8.5 ps          at least +5 ps
Port registers from the mean, SS 46.8 ps          46.6 ps          50.0 ps
Clock pin slew, TT               51.9 ps          47.9 ps          60 ps
Static drop, VDD and VSS         2.59%, 2.35%     2.59%, 2.35%     3% per rail
Workload power                   107.47 mW        \-               (no limit)
SLVT share (``vt-share``)        3.4%             3.4%             at most 32%
Idle / sustained power           9.3% (2.489 of   9.3% (2.494 of   at most 15%
                                 26.805 mW)       26.806 mW)
Core and control column          59.2%, 54.9%     59.2%, 54.9%     60%, 55%
Scan shift                       16 chains, 8,762 16 chains, 8,765 every chain
                                 flops, 707       flops, 708
                                 cycles           cycles
Pick loop alone, SS              +70.1 ps         +70.4 ps         (no limit)
Hold buffers                     3,166            3,171            (no limit)
================================ ================ ================ =================

``vt-share`` counts 1,814 SLVT cells among the 53,449 placed standard
cells (3.4%); the stage report's 3.2% counts the taps too. The pick-loop
figures come from ``flow/hn_wdb/pick_loop.tcl`` run by hand on the two
final databases after the make, with ``GRADE=1g`` and one thread.

The grade's ECO revision added 29 cells (the 24 of the change and 5 hold
buffers), removed 10, moved none and resized 30, 69 of the 300 allowed,
and ``eco-cells`` and sign-off's frozen check passed.

Port registers by capture gate at SS on the grade's base, from the clock
report, in picoseconds from the clk mean:

============================================== ====== ======= ======= =======
Gate or branch                                 Sinks  Least   Mean    Most
============================================== ====== ======= ======= =======
``u_req_in.g_capture[0]``                      93     -46.8   -44.3   -42.2
``u_req_in.g_capture[1]``                      93     -26.3   -23.6   -21.9
``u_dat_in.g_capture[0]``                      334    -33.2   -25.1   -18.6
``u_dat_in.g_capture[1]``                      334    -36.1   -26.4   -13.3
``u_line_gate``                                718    -34.4   +4.6    +26.4
``u_matrix_gate``                              6      -18.8   -11.8   -6.2
free                                           101    -14.2   -11.9   -6.6
``aclk``                                       51     -3.1    -1.9    -0.4
============================================== ====== ======= ======= =======

The remaining 166 port registers sit on 14 small gates between -29.0 and
+38.6 ps.

Setup by path class at SS on the grade's final base, from
``flow/hn_wdb/path_classes.tcl`` (the script of ``make path-classes``),
run by hand in the same way (none failing)::

    class                               failing  < 50 ps  worst ps
    request line into matrix and CAM          0     1244      10.0
    crossbar and macros                       0      276      10.1
    registers and AXI                         0        2      16.3
    mesh inputs                               0        3      16.7
    clock-gate enables                        0       12      18.1
    other                                     0       30      20.2
    pick loop (own paths)                     0        1      70.1

The grade's routed picture is ``runs/route_1g.png``, drawn by the final
stage and reduced with ``convert -resize 640x -colors 64``.

.. image:: route_1g.png

Release 1.1
-----------

After the make, ``signoff run --release`` ran on the four configurations
in run 32's clone, each with its own ``--out``, two at a time at seven
threads, against ``runs/signoff.csv`` as run 32 had written it:

=================================== =======================================================
Configuration                       Last line of the run
=================================== =======================================================
``signoff/hn_wdb.toml``             ``SIGNOFF PASS hn_wdb: 29 passed; not applicable:
                                    frozen, antenna, rebuilt, levels, faults``
``signoff/hn_wdb_eco.toml``         ``SIGNOFF PASS hn_wdb_eco: 30 passed; not applicable:
                                    antenna, rebuilt, levels, faults``
``signoff/hn_wdb_1g.toml``          ``SIGNOFF PASS hn_wdb_1g: 29 passed; not applicable:
                                    frozen, antenna, rebuilt, levels, faults``
``signoff/hn_wdb_1g_eco.toml``      ``SIGNOFF PASS hn_wdb_1g_eco: 30 passed; not applicable:
                                    antenna, rebuilt, levels, faults``
=================================== =======================================================

The record check compared 24 figures on each base and 25 on each ECO
revision, and lock passed in all four. Release 1.1 is tagged ``v1.1`` on
the commit that adds this record; its flow is commit 95e8e62's.

Not run, and open
-----------------

* The 900 MHz placement's mirroring is still not known to repeat on
  every run (record 14); runs 22, 30 and 32 took the same course.
* The third estimate of the changed nets in the grade's routed-block
  stage, after the electrical repair, estimates again nets that the
  second one estimated. It was left as runs 31c and 32 ran it.
* The pick-loop and path-class figures above were not produced by make in
  run 32; they were run by hand on its databases afterwards.
