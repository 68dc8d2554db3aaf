First synthesis and placement
=============================

The first full-size RTL (40 entries, 12 macros) was synthesized at the
slow corner with the clock at 1,111 ps and taken through floorplan, scan
insertion and placement with the flow of this repository.

Size
----

Synthesis gave 42,262 cells (8,761 flops, 66 clock gates, 12 macros) and
8,727.9 um2 including 2,752 um2 of macros. The placed design held 50,890
instances, of which 3,590 are taps and about 3,150 are repair buffers.
``ENTRIES`` = 39 was placed once to bracket the target:

======== ===================== ===================
ENTRIES  Placed instances      Placed WNS
======== ===================== ===================
40       51,175 (run 3)        +105.7 ps
39       48,213 (run 2)        +38.6 ps
======== ===================== ===================

Forty entries come nearest 50,000 placed instances and stay.

The flop count also set the scan chains. The 8,675 ``clk`` flops over 15
chains give 578 or 579 a chain (``chains.txt`` of run 3), over the 500
first planned, so the plan now allows 580.

Timing
------

Run 1 met timing at placement with 55.4 ps to spare (its path report was
not kept). Before run 3 the RTL was
changed to register the credit term from the counters' next values, which
takes the counter compare out of the loop, and the flow's synthesis and
placement settings were revised. Run 3 gained 50 ps. How much of it each
change gave was not measured separately.

::

   stage place
   instances 51175 (flops 8761, buffers 3147, taps 3590, macros 12)
   cell area 7032.4 um2, utilization 53.6%
   flavours LVT 43003, RVT 8160, SLVT 0 (0.0%)
   setup WNS 105.7 ps, TNS 0.0 ps, hold WNS -8.3 ps
   control column density 49.3%   (west part only, see Density)

Worst setup path of each group of units in run 3 (``place.units.txt``):

=================== ===================== ===== =========
Start               End                   Paths Worst ps
=================== ===================== ===== =========
``release_enable``  dependency matrix     710   105.7
beat group select   bank group 1 write    49    109.5
``mc_req_tgtid``    output port           40    112.7
beat group select   write crossbar        161   119.1
request attributes  CAM                   20    121.5
=================== ===================== ===== =========

The pick loop arrives at 944 ps against 1,050 ps required, through 17
cells, of which 6 are buffers added by repair for fanout.

Density
-------

The control column holds 49.4% in run 3, below the 55% set for the first
placement, and the core as a whole 53.6% (``scripts/utilization.tcl`` on
the placed database). The figures first printed by the flow, 48.5% for
run 1 and 49.3% for run 3, covered only the part of the column west of
the attribute macros, because the region was bounded by the first macro
east of slice 1. The region now ends at slice 2, as the plan draws it.

.. image:: place.png

Not yet checked at this stage: the clock tree, hold at the fast corner,
routing and everything after it.
