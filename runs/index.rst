Hematite-WDB runs
=================

Every run that decided something, in order. Timing is at the slow corner
(SS) with scan flops, clock gates, 5% derates and 33 ps of uncertainty.
Before the clock tree, clocks are ideal and hold figures mean little.
Runs 10 to 13 give setup at SS and hold at the worse of SS and FF, runs 12
and 13 with extracted parasitics. Overflow and DRC count are given once
the design is routed, and the DRC count is the router's own.

Runs 25 to 29 and the grade's rows of runs 30 to 32 are timed against
the 1.0 GHz grade's constraints, every other run against the 900 MHz
ones. Rows marked ECO in the RTL column are the ECO revision (the frozen RTL
with ``eco/credit_reserve.patch``), built on the base's final database.

Run 6 was timed at SS only, by the flow's final report. In that report
the port inputs start from a clock arrival of 296 ps against about 450 ps
of mean arrival at the registers, so its -37.6 ps of hold on port inputs
is not right. The report reads the constraints before it extracts, and
sign-off, which extracts first, gave +7.4 ps at SS and -22.1 ps at FF on
the same database (record 06). The same holds for the final report of
run 13.

=== ================================== ======== ========= ======= ======= ========= ========= ========= ===========
#   Run                                RTL      Stage     WNS ps  TNS ps  Hold ps   Overflow  DRC       Cell area
=== ================================== ======== ========= ======= ======= ========= ========= ========= ===========
1   first synthesis and placement      5863043  placed    +55.4   0       -7.0      -         -         7,029.5 um2
2   ``ENTRIES`` = 39, for size only    0c6f2ba  placed    +38.6   0       -7.4      -         -         6,789 um2
3   pick loop shortened                0c6f2ba  placed    +105.7  0       -8.3      -         -         7,032.4 um2
4   clock tree and repair              0c6f2ba  cts       +32.2   0       +3.6      -         -         8,097 um2
5   global route and repair            0c6f2ba  grt       +11.5   0       -16.9     0         -         8,196 um2
6   detailed route, fill, final        0c6f2ba  routed    +248.6  0       -37.6     0         0 router  8,196 um2
7   scan order by branch, scan_en tree 0c6f2ba  cts       +31.7   0       -8.9      -         -         59.7% core
8   macro buffers moved up the tree    0c6f2ba  cts       +31.7   0       -8.9      -         -         59.1% core
9   second pass, placed                f80a351  placed    +44.3   0       -6.0      -         -         7,130.5 um2
10  clock tree and repair              f80a351  cts       +14.2   0       +4.7      -         -         8,179.5 um2
11  global route and repair            f80a351  grt       -1.3    -1.3    +0.3      0         -         8,348.8 um2
12  detailed route, extracted          f80a351  routed    -25.3   -923.9  -6.9      0         0 router  8,348.8 um2
13  repair on the routed block         f80a351  eco       +2.5    0       +0.8      0         0 router  8,420.3 um2
14  run 13 rebuilt, five threads       f80a351  routed    -169.4  -11,651 -18.2     0         0 router  8,277.3 um2
15  clock stage of the closure round   f80a351  cts       +9.8    0       +7.1      -         -         7,611.3 um2
    (trial I of record 09)
16  clean ``make signoff``, 2ef458d    f80a351  grt       -36.3   -466.4  -23.7     0         -         7,798.9 um2
    (stopped at the global-route
    floors; record 09)
16  same clone, global route with      f80a351  routed    -43.5   -3,045  -11.1     0         0 router  7,851.4 um2
    a second round (0e2f33f)
16  repair and full new route          f80a351  eco       -33.9   -184.0  -12.8     0         0 router  7,939.3 um2
    (d834d17); netlist fault at
    three ``scan_out`` ports
17  clean ``make signoff``, f5a61e4    f80a351  routed    -37.6   -834.2  -5.3      0         0 router  7,822.5 um2
    (stitching fixed; record 11)
17  repair and full new route          f80a351  eco       +5.7    0       -18.6     0         0 router  7,899.4 um2
18  clean ``make signoff``, 7ef86f9    f80a351  cts       +16.4   0       +7.4      -         -         7,507.5 um2
    (20 um leaf clusters; record 11)
18  global route and repair            f80a351  grt       +10.6   0       +8.0      0         -         7,713.2 um2
18  detailed route, extracted          f80a351  routed    -21.4   -547.5  +0.5      0         0 router  7,713.2 um2
18  repair and full new route          f80a351  eco       -6.1    -19.0   -1.8      0         0 router  7,730.6 um2
19  run 18's route, leaf repair,       f80a351  eco       -10.5   -72.2   -1.8      0         0 router  7,731.1 um2
    repair and full new route
    (12ab17f; record 12)
19  threshold-voltage trim, 15 swaps   f80a351  eco       +10.2   0       +8.4      0         0 router  7,731.1 um2
21  clean ``make signoff``, a48ceef    f80a351  cts       +16.4   0       +7.4      -         -         7,507.5 um2
    (record 13)
21  global route and repair            f80a351  grt       +10.6   0       +8.0      0         -         7,713.2 um2
21  detailed route, extracted          f80a351  routed    -21.4   -547.5  +0.5      0         0 router  7,713.2 um2
21  repair and full new route          f80a351  eco       -10.5   -72.2   -1.8      0         0 router  7,731.1 um2
21  threshold-voltage trim, 15 swaps   f80a351  eco       +10.2   0       +8.4      0         0 router  7,731.1 um2
21  ECO revision: change, 14 hold      ECO      eco       +7.8    0       +9.3      0         0 router  7,735.2 um2
    buffers, full new route
21  ECO revision, trim, 1 swap         ECO      eco       +10.5   0       +9.3      0         0 router  7,735.2 um2
22  clean ``make signoff``, c2fa906,   f80a351  cts       +16.4   0       +7.4      -         -         7,507.5 um2
    supply pins (record 14)
22  global route and repair            f80a351  grt       +10.6   0       +8.0      0         -         7,713.2 um2
22  detailed route, extracted          f80a351  routed    -21.4   -547.5  +0.5      0         0 router  7,713.2 um2
22  repair and full new route          f80a351  eco       -10.5   -72.2   -1.8      0         0 router  7,731.1 um2
22  threshold-voltage trim, 15 swaps   f80a351  eco       +10.2   0       +8.4      0         0 router  7,731.1 um2
22  ECO revision: change, 14 hold      ECO      eco       +3.4    0       +9.2      0         0 router  7,735.2 um2
    buffers, full new route
22  ECO revision, trim, 19 swaps       ECO      eco       +10.1   0       +9.2      0         0 router  7,735.2 um2
23  ``make final`` of 1b3f970, tree    f80a351  cts       +16.4   0       +7.4      -         -         7,507.5 um2
    with ``_42167_`` mirrored
23  global route and repair            f80a351  grt       -5.6    -6.7    -6.9      0         -         7,692.6 um2
23  detailed route, extracted          f80a351  routed    -53.7   -5,300  -11.6     0         0 router  7,692.6 um2
23  repair and full new route          f80a351  eco       -5.6    -9.5    -14.9     0         0 router  7,772.8 um2
23  threshold-voltage trim, 18 swaps   f80a351  eco       +12.9   0       -4.7      0         0 router  7,772.8 um2
24  two ECO stages on run 23's base    ECO      eco       +6.4    0       +6.9      0         0 router  7,787.9 um2
    (24a, 24b), four threads each,
    identical
24  24a and 24b, trim, 1 swap          ECO      eco       +11.9   0       +6.9      0         0 router  7,787.9 um2
24  ECO stage on run 22's base (24c),  ECO      eco       +10.1   0       +9.2      0         0 router  7,735.2 um2
    eight threads, identical to run
    22's ECO database
25  1.0 GHz: 900 MHz flow at 1,000 ps, f80a351  placed    -3.0    -3.0    -5.9      -         -         7,210.0 um2
    four threads (record 15)
25  clock tree and repair              f80a351  cts       +5.1    0       +6.1      -         -         7,591.5 um2
25  global route and repair            f80a351  grt       -14.1   -57.1   +5.3      0         -         7,790.7 um2
25  detailed route, extracted          f80a351  routed    -58.1   -5,773  -5.7      0         0 router  7,790.7 um2
25  repair and full new route          f80a351  eco       -43.3   -1,438  -9.6      0         0 router  7,857.3 um2
25  threshold-voltage trim, 129 swaps  f80a351  eco       +10.2   0       +4.3      0         0 router  7,857.3 um2
26  1.0 GHz, ``port_lead`` 24 ps, from f80a351  cts       +3.7    0       +5.9      -         -         7,567.7 um2
    run 25's placement, seven
    threads (record 16)
26  global route and repair, stopped   f80a351  grt       -76.6   -6,825  +2.4      0         -         7,732.2 um2
    at the floors
27  ECO revision on run 25's base,     ECO      eco       -71.5   -557.7  +7.5      0         0 router  7,866.9 um2
    69 hold buffers, full new route
27  trim, 96 swaps                     ECO      eco       +10.1   0       +7.5      0         0 router  7,866.9 um2
28  run 25's route, capture gates      f80a351  eco       -42.6   -1,875  -8.6      0         0 router  7,910.8 um2
    settled, repair and full new
    route, four threads
28  trim, 200 swaps                    f80a351  eco       +10.0   0       +5.8      0         0 router  7,910.8 um2
29  1.0 GHz from a clean tree, seven   f80a351  cts       +5.1    0       +6.1      -         -         7,591.5 um2
    threads (record 16)
29  global route and repair            f80a351  grt       -14.1   -57.1   +5.3      0         -         7,790.7 um2
29  detailed route, extracted          f80a351  routed    -55.8   -5,220  -4.0      0         0 router  7,790.7 um2
29  capture gates settled, repair and  f80a351  eco       -37.7   -1,648  -8.8      0         0 router  7,901.4 um2
    full new route
29  trim, 141 swaps                    f80a351  eco       +10.0   0       +5.2      0         0 router  7,901.4 um2
29  ECO revision at a 10 ps hold       ECO      eco       -121.5  -20,167 +8.1      0         0 router  -
    margin, 141 hold buffers,
    stopped in the trim
29  ECO revision at the 5 ps floor,    ECO      eco       -24.7   -25.3   +1.5      0         0 router  7,904.6 um2
    5 hold buffers, full new route
29  ECO revision, trim, 68 swaps       ECO      eco       +10.0   0       +5.4      0         0 router  7,904.6 um2
30  clean ``make signoff``, dc9b07b,   f80a351  eco       +10.2   0       +8.4      0         0 router  7,731.1 um2
    900 MHz base, run 22's databases
    (record 17)
30  900 MHz ECO revision, run 22's     ECO      eco       +10.1   0       +9.2      0         0 router  7,735.2 um2
30  grade, run 25's route, repair      f80a351  eco       -42.6   -1,875  -8.6      0         0 router  7,910.8 um2
30  grade trim, 200 swaps, 3 slew      f80a351  eco       +10.0   0       +5.8      0         0 router  7,910.8 um2
    misses, stopped
31  grade routed-block stage, delay    f80a351  eco       -78.2   -7,223  -9.4      0         0 router  7,912.3 um2
    cells held (31c)
31  31c trim, 340 swaps, no miss       f80a351  eco       +10.0   0       +6.2      0         0 router  7,912.3 um2
32  clean ``make signoff``, 95e8e62,   f80a351  eco       +10.2   0       +8.4      0         0 router  7,731.1 um2
    900 MHz base, run 22's databases
    (record 18)
32  900 MHz ECO revision, run 22's     ECO      eco       +10.1   0       +9.2      0         0 router  7,735.2 um2
32  grade, run 25's route, delay       f80a351  eco       -78.2   -7,223  -9.4      0         0 router  7,912.3 um2
    cells held
32  grade trim, 340 swaps, signed off  f80a351  eco       +10.0   0       +6.2      0         0 router  7,912.3 um2
32  grade ECO revision, 5 hold         ECO      eco       -36.9   -36.9   +8.5      0         0 router  7,915.4 um2
    buffers, full new route
32  grade ECO trim, 33 swaps, signed   ECO      eco       +10.0   0       +8.5      0         0 router  7,915.4 um2
    off
33  900 MHz base with 29 spare groups, f80a351  placed    +1.6    0       -7.3      -         -         7,225.3 um2
    trial placement first (record 19)
33  clock tree and repair              f80a351  cts       +4.6    0       +6.7      -         -         7,615.8 um2
33  global route and repair            f80a351  grt       +11.7   0       +4.7      0         -         7,829.0 um2
33  detailed route, extracted          f80a351  routed    -38.4   -1,515  -19.3     0         0 router  7,829.0 um2
33  routed block (a), trim, 39 swaps   f80a351  eco       +10.9   0       -2.8      0         0 router  7,916.9 um2
33  routed block (c), second hold      f80a351  eco       +10.0   0       +8.0      0         0 router  7,929.6 um2
    repair, trim, 173 swaps; clock
    report fails (60.5 ps)
33  routed block (d), capture gates    f80a351  eco       +10.1   0       +8.1      0         0 router  7,923.0 um2
    settled, trim, 158 swaps; clock
    report passes (46.9 ps)
34  placement and clock stages         f80a351  cts       +4.6    0       +6.7      -         -         7,615.8 um2
    repeated, one MD5 each
35  metal-only stage on run 33, every  ECO      eco       -152.3  -17,977 -34.9     0         0 router  -
    net routed again, no repair
36  900 MHz base rebuilt with the      f80a351  routed    -38.2   -1,510  -19.3     0         0 router  7,829.0 um2
    spares' supplies joined (record
    20)
36  routed block, capture gates        f80a351  eco       +10.0   0       +8.5      0         0 router  7,923.0 um2
    settled, trim, 133 swaps; clock
    report fails (aclk -30.2 ps, FF)
36  ECO revision on run 36's base,     ECO      eco       +10.0   0       +8.5      0         0 router  -
    31 cells, stage only
37  metal-only trials on run 33's      ECO      eco       -15.4   -15.4   +7.9      0         0 router  7,929.6 um2
    base, changed nets routed alone;
    best of six cones (37f)
38  run 36's route, routed block with  f80a351  eco       +10.2   0       +8.3      0         0 router  7,922.7 um2
    one aclk root delay, trim, 81
    swaps; clock report passes
38  metal-only stage on run 38's base  ECO      eco       -26.1   -26.1   +8.3      0         0 router  7,922.7 um2
39  clean ``make signoff``, d816cc1,   f80a351  eco       +10.2   0       +8.3      0         0 router  7,922.7 um2
    900 MHz base, signed off
39  900 MHz ECO revision, signed off   ECO      eco       +10.1   0       +9.8      0         0 router  7,926.2 um2
39  metal-only revision, not signed    ECO      eco       -26.1   -26.1   +8.3      0         0 router  7,922.7 um2
    off (setup, 24 spacing rules)
39  grade base and ECO revision,       f80a351  eco       +10.0   0       +6.2      0         0 router  7,912.3 um2
    signed off
40a metal-only trial on run 38's       ECO      eco       -338.8  -       -         -         -         -
    base, reserve first in the cone
40b reserve last, binding by pin       ECO      edit      -       -       -         -         -         -
    takeovers; credit term +218.1 ps
    (placement estimate)
40c kept wires held with patches;      ECO      eco       -       -       -         -         111, 199  -
    stopped, not converging                                                                   check
40d kept wires as obstructions,        ECO      eco       -       -       -         -         2 router, -
    route session and check only                                                              1 check
41  clean ``make signoff``, 71d60de,   f80a351  eco       +10.2   0       +8.3      0         0 router  7,922.7 um2
    new machine, run 39's databases;
    four levels signed off, metal-only
    route stopped for memory (record
    21)
42  clean ``make signoff``, cd8f68c,   f80a351  -         -       -       -         -         -         -
    stopped by hand at the base route
43a metal-only on run 41's base, route ECO      eco       +9.8    0       +7.8      0         0 router  7,922.7 um2
    window; 21 slew misses at sign-off
43b 43a with spare buffers on z_n and  ECO      eco       +9.5    0       +7.8      0         0 router  7,922.7 um2
    c1, signed off by stage
44  repaired RTL, both grades; stopped d444324  global    -       -       -         -         -         -
    in global placement (scan
    stitching, record 22)
45  900 MHz base, stopped in detailed  d444324  place     -14.9   -14.9   -8.0      -         -         7,230.9 um2
    route (picker spare group 63 um
    off its registers)
45  grade base: -113.2 ps before the   d444324  eco       +10.0   0       -6.8      0         0 router  7,903.4 um2
    trim, hold and attribute clock
    slew missed
46  900 MHz base; sign-off failed      d444324  eco       +10.0   0       +8.4      0         0 router  7,824.7 um2
    crossings, port buffers, shift
    hold of the reset pins
46  900 MHz ECO revision, stage only   ECO      eco       +10.1   0       +8.1      0         0 router  7,829.3 um2
46  grade base, stage only             d444324  eco       +10.0   0       +10.1     0         0 router  7,893.4 um2
47  900 MHz base, port buffers and     d444324  eco       +10.2   0       +8.1      0         0 router  7,825.1 um2
    reset-pin delay cells; signed off
47  grade base; sign-off failed on     d444324  eco       +10.0   0       +10.8     0         0 router  7,893.7 um2
    port register skew (+50.8 ps, SS)
48  grade base, late register          d444324  eco       +10.0   0       +9.8      0         0 router  7,881.4 um2
    subtree settled; signed off
48  900 MHz base stage again; the      d444324  eco       +10.2   0       +8.1      0         0 router  7,825.1 um2
    same database byte for byte
48  900 MHz ECO revision; signed       ECO      eco       +10.5   0       +8.6      0         0 router  7,829.9 um2
    off
48  grade ECO revision; signed off     ECO      eco       +10.0   0       +10.7     0         0 router  7,885.4 um2
48  metal-only revision; hold          ECO      eco       +10.2   0       -42.0     -         0 router  7,825.1 um2
    missed at FF (aclk offset),
    frozen names
49a metal-only, hold on spares;        ECO      eco       -       -       -         -         -         -
    extraction rewrote kept wires,
    stopped
49  metal-only, hold on spare          ECO      eco       +10.2   0       +1.4      -         0 router  7,825.1 um2
    buffers; signed off
50  900 MHz base, clock stage with     d444324  cts       +9.8    0       +4.2      -         -         7,607.7 um2
    a buffer at the clk pin
50  global route and repair            d444324  grt       +14.3   0       +0.1      0         -         7,780.5 um2
50  detailed route, extracted          d444324  routed    -24.5   -55.3   -5.3      0         0 router  7,780.5 um2
50  routed-block stage; signed off     d444324  eco       +10.5   0       +8.8      0         0 router  7,828.4 um2
50  900 MHz ECO revision; signed off   ECO      eco       +13.0   0       +8.8      0         0 router  7,833.5 um2
50a grade, one global-route round      d444324  grt       -47.2   -4,767  -0.6      0         -         7,767.1 um2
    inside the -50 ps floor
50a grade, detailed route              d444324  routed    -84.5   -19,099 -5.6      0         0 router  7,767.1 um2
50a grade, routed-block stage; 19      d444324  eco       +10.0   0       +0.8      0         0 router  7,873.3 um2
    slew misses left; not signed off
50  grade, second global-route round   d444324  grt       +8.4    0       +4.0      0         -         7,801.2 um2
    (floor -20 ps)
50  grade, detailed route              d444324  routed    -53.9   -6,494  -8.0      0         0 router  7,801.2 um2
50  grade, routed-block stage          d444324  eco       +10.1   0       +7.0      0         0 router  7,937.1 um2
50  grade ECO revision, stage only     ECO      eco       +10.2   0       +9.3      0         0 router  7,941.4 um2
50  metal-only revision; hold and      ECO      eco       +11.1   0       -3.1      -         0 router  7,828.4 um2
    slew missed at sign-off
=== ================================== ======== ========= ======= ======= ========= ========= ========= ===========

Records
-------

* ``01-first-placement.rst``: runs 1 to 3, the size decision and the
  first placed timing.
* ``02-flow-checks.rst``: the flow's own checks, each seen failing on a
  damaged input.
* ``03-clock-tree-and-global-route.rst``: runs 4 and 5, the tree by
  branch, the hold buffers and the macro hold miss.
* ``04-first-route.rst``: run 6, detailed route, fill and the first
  extracted timing.
* ``05-scan-order-and-macro-clocks.rst``: runs 7 and 8 (A and B there),
  chains stitched by clock branch, the ``scan_en`` tree and the data
  macros' clocks moved to their own registers' latency. Runs 7 and 8 give
  utilization in place of cell area.
* ``06-first-signoff.rst``: the first whole sign-off run, on the routed
  database of run 6, and the fixes that it called for.
* ``07-rtl-freeze.rst``: the RTL freeze, the outline, and the trace
  comparison of the last RTL change.
* ``08-second-pass.rst``: runs 9 to 13 on the frozen RTL, the ECO on the
  routed block, and the recorded sign-off run.
* ``09-closure.rst``: run 14 and the clock-stage trials A to I (run 15),
  hold buffers by class, the clock wire estimate against extraction, the
  report fixes, the repair on the routed block, and the drop at every
  alignment of the bump array.
* ``10-eco-revision.rst``: the ECO revision's review, patch, bench rows
  and trace comparison.
* ``11-eco-stage-and-clock-clusters.rst``: runs 17 and 18, the repair on
  the routed block and why it routes every net again, the port-register
  trials and the leaf clusters, and the first ECO layout and sign-off.
* ``12-clock-leaves-trim-and-wire-ends.rst``: run 19, the far clock
  registers, the threshold-voltage trim after the route, the two faults of
  writing the layout that run 19a found, and the sign-off of both
  revisions.
* ``13-clean-checkout-run.rst``: run 21, one ``make signoff`` from a clean
  checkout that built and signed off both revisions.
* ``14-release-1.0.1.rst``: runs 22 to 24, release 1.0.1: the supply pins,
  the ECO stage made repeatable, the base's mirroring variation, and the
  sign-off and release runs of both revisions.
* ``15-speed-grade-first-look.rst``: release 1.0.1's layout timed at
  1.0 GHz by path class, how the grade is built, and run 25.
* ``16-speed-grade-closure.rst``: runs 26 to 29, the port-register lead
  at the tree, the ECO revision on the grade, the capture gates settled
  on the routed block, and the trim's slew pass.
* ``17-four-level-run.rst``: runs 30 and 31, one ``make signoff`` of all
  four levels, the tree's numbering of scan buffers, and the grade's
  routed-block fixes.
* ``18-release-1.1.rst``: run 32, one ``make signoff`` that signed off
  all four levels, and the release runs of release 1.1.
* ``19-spare-cells.rst``: runs 33 to 35, the spare groups, the mirroring
  step in a session of its own, the new base's closure, the digest of the
  base and the first metal-only trial.
* ``20-metal-only-route.rst``: runs 36 to 39, the base with the spares'
  supplies signed off, the changed nets routed alone, the credit path on
  spare cells, the ``aclk`` offset at FF and the clean ``make signoff``.
* ``21-credit-term-on-base-gates.rst``: runs 40 to 43, the credit term's
  spare cells moved off the pick's path onto the base's own gates, the
  kept wires held as obstructions and the check after the splice, the
  route's memory, the clean runs 41 and 42, and the metal-only revision
  signed off by stage.
* ``22-reset-handshakes-and-request-turns.rst``: runs 44 to 47, the
  register-slave and core-reset handshakes, the REQ ports' turns, the
  ``aclk`` offset and the reset pins in scan, the port traces against the
  released RTL, and both grades' bases laid out again.
* ``23-late-port-subtree-and-eco-revisions.rst``: runs 48 to 49, the
  grade's late register subtree settled on the routed block, both
  all-layer ECO revisions signed off on the new bases, and the metal-only
  revision's hold on spare buffers.
* ``24-clock-entry.rst``: run 50, the clk pin's load against the aclk
  pin's, a buffer at the clk pin, the grade's global-route floor, and the
  levels laid out again.
