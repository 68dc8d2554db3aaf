First detailed route
====================

The globally routed database of run 5 was routed in detail on M2 to M7
with 8 threads, filled and written out as the final database, netlist,
DEF, abstract, SDC and GDS (run 6). No whole sign-off run has been made
on it yet.

Detailed route
--------------

The router converged to zero violations in 53 minutes (``route.stdout``):

::

   Start 0th optimization iteration.   Number of violations = 19177.
   Start 1st optimization iteration.   Number of violations = 3011.
   Start 2nd optimization iteration.   Number of violations = 2417.
   Start 3rd optimization iteration.   Number of violations = 118.
   Start 4th optimization iteration.   Number of violations = 28.
                                       Number of violations = 12.
                                       Number of violations = 0.
   cpu time = 05:41:54, elapsed time = 00:52:39, peak = 11388.17 (MB)

Wire length was 703,383 um, most of it on M2 (354,577 um), M1 (179,341 um)
and M3 (116,038 um). M7 carries no signal wire.

The first attempt stopped after routing, at fill: ``[ERROR DPL-0050] No
fillers found for RVTN``. The fill list held LVT fillers only, and rows
with RVT cells need RVT fillers beside them. The list now holds the filler
cells of all three flavours, and fill was redone on the saved routed
database, placing 234,220 filler instances.

Timing after extraction
-----------------------

``final.tcl`` extracts parasitics and times the final database at SS:

::

   stage final
   instances 298865 (flops 8761, buffers 15933, taps 3590, macros 12)
   flavours LVT 213549, RVT 85277, SLVT 27 (0.0%)
   setup WNS 248.6 ps, TNS 0.0 ps, hold WNS -37.6 ps

The instance count includes the fillers (64,645 without them), and so does
the printed utilization. Setup is met with 249 ps to spare. Hold misses
at 14 endpoints at SS. The worst are input ports held at their minimum
delay into registers whose clocks now arrive later than the mean, for
example ``scan_in[15]`` into ``s_axi_rresp[1]`` at -30.4 ps. Two causes
show. ``scan_in[15]`` feeds the ``aclk`` chain but is timed from ``clk``
in ``func.sdc``, and the hold buffers placed before routing were sized
for estimated clock arrivals. The fix is an ECO round of hold repair on
the routed database, after the ``scan_in`` constraint is tied to the
clock of its chain. The fast corner has not been timed on the final
database yet.

.. image:: route.png

Not run on this database: the whole sign-off run, and so equivalence,
gate-level simulation, DRC, LVS, power, IR drop, the clock checks and
timing at FF and in ``shift``.
