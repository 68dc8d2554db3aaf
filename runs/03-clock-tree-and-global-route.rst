Clock tree and global route
===========================

The placed database of run 3 was taken through the clock tree, repair at
both corners and global routing, with the scripts ``flow/hn_wdb/clock.tcl``
and ``flow/hn_wdb/global_route.tcl`` run directly (not yet through make).
Timing below uses estimated parasitics after the tree and global-route
parasitics after routing, with SS and FF loaded together. Nothing is
extracted yet.

=================================== ======= ======== ========= ======== ========== =================
Stage                               WNS ps  TNS ps   Hold ps   Overflow Instances  Cell area
=================================== ======= ======== ========= ======== ========== =================
placement (run 3)                   +105.7  0        -8.3      -        51,175     7,032 um2, 53.6%
clock tree and repair (run 4)       +32.2   0        +3.6      -        63,311     8,097 um2, 59.4%
global route, before repair         -63.5   -1,141   -11.4     0        63,311     8,097 um2, 59.4%
global route, after repair (run 5)  +11.5   0        -16.9     0        64,645     8,196 um2, 59.9%
=================================== ======= ======== ========= ======== ========== =================

Clock tree
----------

The four root gates were moved beside the ``clk`` pin, the macro clock
pins were taken off before the tree and hung on register leaves after it,
and ``aclk`` and the attribute branch were delayed at their roots to the
``clk`` mean. ``make clock-report`` on the tree database at SS:

::

   branch          sinks    least     mean     most     skew
   free             1797    404.9    435.7    493.3     88.4
   u_matrix_gate    1600    436.9    446.0    453.1     16.1
   u_cam_gate       1890    407.9    443.2    491.3     83.4
   u_line_gate      3388    398.2    440.4    463.4     65.1
   aclk               86    449.3    451.3    453.2      3.9
   macros             24    453.8    468.8    486.8     33.0
   clk mean 441.1 ps, aclk mean 451.3 ps, aclk offset 10.2 ps (limit 30)
   port registers 1141, worst +52.2 ps at u_rsp_out.slot[53]$_DFF_P_/CLK, 0 over 55 ps
   clock tree limits met

Hold repair added about 11,250 buffers (9,932 at the tree and 1,318 at
global route), taking the instance count from 51,175 to 64,645 and the
core from 53.6% to 59.9%. In a sample of the hold endpoints two thirds
were scan inputs (516 SI pins against 228 D pins). The chains are cut in
horizontal bands that cross every branch of the tree, so a chain's
neighbours often hang from branches whose arrivals differ by up to 90 ps
at SS. Stitching each chain within one branch, and tightening the skew
inside the free-running and CAM branches, should remove most of them.

Global route
------------

Layer adjustments were 0.5 on M2, 0.3 on M3, 0.2 on M4 and 0.15 on M5 to
M7. Overflow was zero after four extra iterations. Usage was 53% on M2,
52% on M3, 40% on M4, 32% on M5, 25% on M6 and 7% on M7. The congestion
map came out empty (``GUI-0066``), so the adjustments rest on this table
alone, which shows M2 and M3 as the crowded layers.

Setup recovered from -63.5 ps to +11.5 ps by repair. The worst path before
repair ran from ``request_attr[10]`` into the CAM's line registers, through
an ``AND3x1`` with 231 ps of delay and 218 ps of slew that drives the
46-bit write enable of an entry. Hold at FF stayed at -16.9 ps on a macro
write address:

::

   g_bank[1]...lane[0].u_data.write_address[5] at 232.8 ps -> u_macro/waddr_in[5];
   u_macro/wclk at 341.5 ps; library hold time 50.0; slack -16.9

At FF the macro's write clock arrives at 341.5 ps, after the write address
has already changed at 232.8 ps, and the macro's 50 ps hold time comes on
top. The fix is to balance
each macro's clock to the latency of its write registers, as ``aclk`` is
balanced, before more hold buffers.

Open after this run
-------------------

* ``scan_en`` has no buffer tree (8,828 sinks, ``GRT-0281``). It is held
  constant in both modes, so repair skips it, and the electrical check is
  expected to fail on it.
* Detailed routing, the GDS and the whole sign-off run had not finished
  when this record was written.
