Second pass to GDS
==================

Runs 9 to 13 took the frozen RTL (f80a351) from synthesis to GDS through
``make route`` and ``make final`` at eight threads, with the fixes of the
first sign-off run (record 06) and the scan and macro clock work of runs 7
and 8. Two stages were stopped and restarted by hand when a script that
they read changed: global placement, for the port buffers, and the clock
tree, for the macro leaf rule. Make's content stamps then reran each of
them and every later stage.

============================ ========== ======== ======== ======== ============ ===========
Stage                        Instances  WNS ps   TNS ps   Hold ps  Utilization  Time
============================ ========== ======== ======== ======== ============ ===========
synthesis                    42,478     -        -        -        -            -
global placement             50,750     +45.2    0        -6.2     54.3%        -
placement                    51,025     +44.3    0        -6.0     54.9%        -
clock tree                   62,948     +14.2    0        +4.7     60.6%        -
global route, before repair  62,948     -26.5    -999.1   -32.5    60.6%        -
global route, repaired       65,221     -1.3     -1.3     +0.3     61.5%        -
detailed route, extracted    65,221     -25.3    -923.9   -6.9     61.5%        45 min
ECO repair and new route     66,203     +2.5     0        +0.8     61.9%        45 min
============================ ========== ======== ======== ======== ============ ===========

Instances leave out fillers and count taps and macros. The control column
held 50.1% at placement and 55.3% on the final database, where the core is
at 61.9% (``make utilization``).
The clock tree inserted 9,751 hold buffers and global route 2,242 more.

Clock tree
----------

At the tree, ``make``'s own report gave an ``aclk`` offset of 17.5 ps at
SS (limit 30) and the port registers within 56.9 ps of the mean at SS,
two of 1,142 over the 55 ps of the plan (``mc_dat1_data[5]``). The data
macros now hang beside a leaf that no gate of synthesis stands behind, as
record 06 found necessary. Those leaves lie away from the macros' own
write registers, which sit behind register-enable gates, and the macro
clocks arrive 50 to 72 ps after their registers at SS
(``cts/macros.txt``)::

   g_bank\[0\].u_bank_group.g_lane\[2\].u_data.u_macro slow 526.9 ps, registers 455.9 ps (+71.0)
   g_bank\[0\].u_bank_group.g_lane\[1\].u_data.u_macro slow 435.9 ps, registers 447.7 ps (-11.8)

That lag is paid in hold buffers on the macro inputs. The move of a macro
buffer up the tree stops at the first cell that is not a buffer, so it
could not close the gap here.

Routed timing and the ECO
-------------------------

Detailed routing took 45 minutes and ended with no violations. Extracted,
the block missed setup by 25.3 ps on 98 endpoints, from the request
registers through the allocation select into the CAM address registers::

   u_addr_cam.line[1322]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1508.87 1534.18  -25.30 (VIOLATED)

and hold by 6.9 ps. ``make eco`` repaired setup with 12 threshold-voltage
swaps (to +6.7 ps against the global-route estimate of the changed nets),
then hold on 950 endpoints with 10 ps of margin, and routed the block
again from a new global route. The hold repair inserted 979 buffers, by
the count of cells before and after; its own summary says 106, because the
buffer column of its table restarts from zero after 869. The new route ended with
no violations, at +2.5 ps of setup and +0.8 ps of hold by the flow's
extraction.

A first form of the ECO stage, tried on the database of run 6, removed
only the wires of touched nets. The detailed router then took the whole
block again over the old wires and stood at 1,019,385 violations at 30%
of its first pass, so it was stopped. Ending the incremental global route
before removing the wires made the second form's global route take
seconds instead of half an hour.

Sign-off
--------

``signoff run signoff/hn_wdb.toml -j 8 --record`` was run whole on run 13
and wrote ``runs/signoff.csv``. It ended in SIGNOFF FAIL, with 25 checks
passed, two failed and one open:

=========== ========= ===================================================================
Check       Verdict   Figure
=========== ========= ===================================================================
slack       pass      36 of 36; setup +2.5 ps (func SS), hold +0.8 ps (FF), both modes
gatesim     pass      24 of 24, synthesised and final netlists, from ones and random starts
equiv, rtl  pass      6 of 6 each
drc, lvs    pass      0 violations; 7 of 7
crossings   pass      4 of 4
power       pass      98.7 mW
ir          fail      VDD 3.013% (limit 3%), VSS 2.93%
clocks      fail      port registers 87.1 ps from the mean at SS (limit 55.6 ps), 65.0 at TT
electrical  open      46 pins over the slew limit at SS, 14 ``scan_out`` ports unbuffered
=========== ========= ===================================================================

Three runs before it were stopped when a finding changed the configuration
or the constraints: the shift constraints made both resets asynchronous
(the early run's ``port_hold`` item had failed on a hold-only exception),
the shift entry of the crossing list was removed (sign-off does not search
shift for crossings), and the macro model's same-word check was armed by
reset after gate-level runs from all ones failed at their first edge.

The drop miss comes from the feed table. Generated again from the frozen
outline, which is 2.16 um narrower, it had lost the east column of pads
whose centres lie just past the edge. Counted again, those pads bring
VDD to 2.55% and VSS to 2.93% in ``signoff --only ir``, but no whole run
has been made with the new table.

The project's own checks of the final layout gave an SLVT share of 0.1%,
idle power at 8.7% of sustained (2.285 against 26.362 mW of standard
cells, from the final netlist with extracted parasitics at TT), and a
scan shift through all 16 chains (8,762 flops). ``make utilization``
failed at 61.9% of the core (limit 60%) and 55.3% of the control column
(limit 55%). ``make clock-report`` failed with a clk mean of 328.7 ps,
against 459.3 ps in sign-off's own figures, so that script's extracted
latencies need checking before its figures are used. Because the clock
report failed first, ``make signoff`` stopped there, and the other checks
and the sign-off run were started by hand; ``make signoff`` now runs them
all and fails at the end.

Left open
---------

* The final report (``final/final.txt``) times port inputs from a wrong
  mean arrival (see the run table's note) and shows -40.1 ps of hold at
  SS, and the timing views written from the same constraints show
  -44.6 ps at FF. Sign-off's own timing is the figure that counts.
* Setup is met by 2.5 ps and hold by 0.8 ps, so little is left for the
  next round.
* The clock tree's port skew, the slew misses and the unbuffered
  ``scan_out`` ports need a new layout round (``signoff/pending``).
