Run 21: make signoff from a clean checkout
==========================================

Run 21 is ``make signoff THREADS=8`` on a fresh clone of commit a48ceef,
with ``build`` linked to an empty folder, started once and left alone from
synthesis to the ECO revision's sign-off run. It is the first run in which
one make built both revisions from nothing, with their views, and ran every
project check and both sign-off runs.

The base's databases are byte for byte those of run 19 (and, up to the
detailed route, of run 18), by MD5 of the floorplan, global placement,
tree, global-route, routed, routed-block and final databases. Of the
intermediate databases compared, only the detailed placement's differed
from run 18's, in one cell: inverter ``_59429_`` stands at the same place
in orientation R0 against MY. The clock stage's database built from it was
identical again, so run 21's base figures are run 19's.

Stage times
-----------

Wall-clock times of run 21, from the files that each stage wrote:

=================================================== ==========
Stage                                               Time
=================================================== ==========
synthesis and floorplan                             2 min
global placement with scan stitching                7 min
detailed placement                                  1 min
clock tree, macro clocks and repair                 12 min
global route and repair                             25 min
detailed route and extraction                       39 min
routed-block stage: repair, route, trim             42 min
final database, GDS, timing views, SDC, pin order   13 min
project checks                                      41 min
sign-off run                                        27 min
ECO revision, from its stage to its sign-off run    1 h 57 min
total                                               5 h 26 min
=================================================== ==========

Base
----

The stage reports give the rows of the run table: +16.4 and +7.4 ps at the
tree, +10.6 and +8.0 ps after global route, -21.4 ps (TNS -547.5 ps) and
+0.5 ps on the routed and extracted database, -10.5 and -1.8 ps after the
routed-block stage's repair and route, and +10.2 and +8.4 ps after its 15
swaps.

================= ==========================================================
Check             Run 21, base
================= ==========================================================
sign-off          ``SIGNOFF PASS hn_wdb: 27 passed; not applicable: lock,
                  frozen, antenna, rebuilt, levels, faults, record``
setup, hold       +10.2 ps at SS, +8.4 ps at FF (``runs/signoff.csv``)
power             96.66 mW in the workload
``clock-report``  pass, ``aclk`` -13.7 ps from the clk mean at SS (-23.8 ps
                  at FF), port registers at most 50.4 ps from the mean
``vt-share``      pass, SLVT 2.2% of 51,753 standard cells
``scan-shift``    pass, 16 chains, 8,762 flops, 707 shift cycles
``idle-power``    pass, 2.214 of 23.974 mW, 9.2%
``utilization``   pass, core 58.2%, control column 54.0%
================= ==========================================================

The sign-off run wrote 22 figures to ``runs/signoff.csv``, and none
differed from the file as committed from run 19.

ECO revision
------------

The ECO revision's stage read the base's final database, identical to run
19's, with the same inputs by content (only ``flow/hn_wdb/trim.tcl``
differs, in its comments). Its log equals run 19's through the change
(24 cells added, 10 removed), the 14 hold buffers and the global route,
and parts at the detailed router's track assignment, which laid 41,061
vertical and 54,910 horizontal wires against run 19's 41,040 and 54,882.
The cause was not found. OpenROAD's global router is known to write
different results from identical runs in some cases (OpenROAD issue
"Global route non-determinism in sky130hd/microwatt"), which would show
first at track assignment, but the two runs' guides were not compared.
From there the ECO layout is run 21's own. Its route left +7.8 ps of
setup (run 19: +4.9 ps) and +9.3 ps of hold, and the trim needed one swap
(``_48844_``, AND3 from L to SL, on the path to
``u_dep_matrix.depends[316]``) where run 19 made 11.

================= ==========================================================
Check             Run 21, ECO revision
================= ==========================================================
sign-off          ``SIGNOFF PASS hn_wdb_eco: 28 passed; not applicable: lock,
                  antenna, rebuilt, levels, faults, record``
setup, hold       +10.5 ps at SS (``request_line[50]`` to
                  ``u_dep_matrix.depends[1396]``), +9.35 ps at FF
frozen            10 of 10; 38 cells added, 10 removed, 1 resized, none moved;
                  25,997 nets routed again (run 19: 26,148)
equiv             8,767 registers, 882 outputs and 1,728 macro inputs proved
clocks            clock pin slew 48.7 ps at TT, port registers 50.4 ps at SS,
                  none over
drop, power       VDD 2.33%, VSS 2.11%; 96.67 mW
``eco-cells``     pass: 38 added, 10 removed, none moved, 1 resized, 49 of at
                  most 300
``clock-report``  pass, ``aclk`` -13.8 ps at SS, -23.9 ps at FF
``vt-share``      pass, SLVT 2.2%
``scan-shift``    pass, 16 chains, 8,765 flops, 708 shift cycles
``idle-power``    pass, 2.217 of 23.981 mW, 9.2%
``utilization``   pass, core 58.2%, control column 54.0%
================= ==========================================================

The ECO's sign-off run wrote 23 figures to ``runs/signoff.csv``. Four of
them differ from run 19's: setup 10.465 ps (10.035), hold 9.35 ps (9.363),
power 96.668 mW (96.669) and wire length 587,427 um (587,476). The file
now holds run 21's figures for both revisions.

After the make, ``make pick-loop`` on run 21's base gave the pick loop
62.1 ps of slack at SS, to ``u_dep_matrix.depends[915]``, as in run 19.

Not run
-------

``signoff run --release`` was not run again. Release 1.0 stands on run
19's layouts; run 21's base equals run 19's, and its ECO revision differs
from the detailed route on, as above. Lock is not applicable in a
clone outside the project's workspace, which has no locked limits beside it
to compare; CI runs the lock check on every commit. ``make pick-loop`` is
not part of ``make signoff`` and was run after it, on the same build.
