Runs 44 to 47: register-slave and core-reset handshakes, REQ turns, and the block laid out again
================================================================================================

Three faults of the released RTL were repaired, and the constraints now
carry the offset between ``clk`` and ``aclk`` at the pins and the tester
timing of the reset pins in capture. The repaired RTL (commit d444324)
needs a new synthesis, so the block was laid out again. Runs 44 to 46
stopped on flow faults and sign-off misses that the new netlist
uncovered; run 47 is the layout of both grades' bases.

The three repairs
-----------------

The register slave cleared ``s_axi_bvalid`` and ``s_axi_rvalid`` with its
synchronized reset, two ``aclk`` edges after the pin, so with ``aresetn``
low at one edge A1 both valids were still high at A1, A2 and A3, and a
master leaving reset at A2 took an old response. The pin now clears both
response registers at every edge that samples it low and gates both
valids low while it is low (``wdb_axil``), so these two outputs pass one
gate after their registers.

The slave blocked its address readies with the core's synchronized
resets, which rise after ``clk`` edge *e* + 1. The ready raised at the
``aclk`` edge *e* + 1 let a write be transferred at *e* + 3, the core's
first reset edge, and the write was lost with OKAY. ``rst_n`` itself, and
one ``clk`` register of it (``core_reset_seen``), now hold the readies from
edge *e*, so no ``aclk`` cycle that starts from *e* to *f* + 2 has a ready
and every register transfer acts outside the core's reset edges.

The REQ ready terms let port 0 in with one spare entry and port 1 only
with two, so under a busy port 0 every freed entry went to port 0. With
port 0 presenting a write in every cycle, beats in 60% of cycles and a
write held on port 1 from cycle 400, ``rxreq1_ready`` stayed low for 3,000
cycles. A favour bit in ``wdb_req_in`` now gives the last spare entry to
the port that holds it, and passes when that port transfers a request or
is idle while the other waits (Hematite-WDB interface, Write requests).
Both ports are still ready whenever two entries are spare, so the opening
burst still takes two requests a cycle.

Each new check of the bench fails on the RTL before the repairs (commit
c2aba5e), for example:

.. code-block:: text

   starvation: the write held on port 1 from cycle 958 was not taken by cycle 972;
     entries were offered in cycles 960 (REQ readies 01) and 962 (01)
   s_axi_bvalid/rvalid 11 in cycle 224 (an aclk edge: 1), with aresetn low in cycles 224 to 224
   NODEID write presented at edge 256 taken at edge 258, expected 268
   transferred at edge 1148 with OKAY, so it takes effect at core reset edge 1149 ... and is lost

The Murphi cycle model's new turn run finds the old REQ rule's starvation
after four clock edges (Hematite-WDB models). On the repaired RTL the
bench's twelve runs pass with 398 of 398 lines and 174 of 174 branches
covered, 30 of 30 mutants caught and 19 of 20 in control logic (the known
``LINE_COUNT`` survivor), and the reference model matches all twelve runs
(``make model-compare``).

Port traces against the released RTL
------------------------------------

``scripts/trace_compare.py`` ran every bench run on the released RTL and on
the repaired RTL, both with the new bench. ``credits`` is identical (693
cycles). In the other eleven runs the traces are equal up to the first
cycle in which one entry is spare, where ``rxreq0_ready`` and
``rxreq1_ready`` differ (cycle 64 in ``workload``, ``core_reset`` and
``axi_reset``, 518 in ``idle``, 611 in ``registers``); the released RTL
then fails the new bench's per-cycle checks and its run stops, so the
comparison cannot see further. A second comparison took the released RTL
with the new ``wdb_req_in`` alone against the repaired RTL, so that only
the two reset repairs differ. Ten runs are identical. ``axi_reset``
differs only in ``s_axi_bvalid`` and ``s_axi_rvalid``, from cycle 224 (the
first edge with ``aresetn`` low) until the earlier slave fails the bench
at cycle 256. ``core_reset`` first differs at cycle 259, in
``s_axi_awready`` and ``s_axi_wready`` in a core-reset window, and then in
the register transfers and the node IDs that follow from them.

Constraints
-----------

``func.sdc`` adds 50 ps to the setup and hold uncertainty of every path
between ``clk`` and ``aclk``, the offset that the divider may leave at the
pins, and bounds ``aresetn`` to ``s_axi_bvalid`` and ``s_axi_rvalid`` at
the ``aclk`` period less uncertainty, less the output delay. ``shift.sdc``
times ``rst_n`` and ``aresetn`` as tester inputs (4,000 ps outside the
block, a hold check from 0) in place of its hold cut. The clock report
now prints the offset that each corner tolerates.

Runs 44 and 45
--------------

Run 44 (both grades from commit d444324) stopped in global placement:

.. code-block:: text

   Error: global_place.tcl, 47 core_reset_seen$_DFF_P_: expected one second stage, found 0

The scan stitching took every register that samples a reset pin for a
synchronizer's first stage. ``core_reset_seen`` samples ``rst_n`` for its
own logic, so the stitching and the floorplan check now take only a
register with a second stage for a first stage (commit 2f8a46b).

Run 45 placed the base with the spare group beside the picker 63.24 um
from the picker's registers, against 20 um in the floorplan check: the
trial placement had those 40 registers at (52.65, 70.74) um and the final
one at (89.9, 16.9) um. A group beside registers now follows them after
the final global placement when it is more than 10 um off their median
(commit 867e38d). The base was stopped in detailed routing.

The grade of run 45 reached its routed-block stage. Its hold repair put a
delay cell on ``request_line[42]`` ahead of the CAM compare (``hold14050``,
209 ps), and setup fell to -113.2 ps; the trim's 432 swaps brought it to
+10.0 ps, but hold stayed at -6.8 ps on a lane-3 data macro and three
clock pins broke the slew limit:

.. code-block:: text

   clkbuf_u_attr_store_g_port_1__u_attr_u_macro/A  320.00  578.92 -258.92 (VIOLATED)
   clkbuf_u_attr_store_g_port_0__u_attr_u_macro/A  320.00  576.55 -256.55 (VIOLATED)
   u_attr_gate.u_icg/GCLK                          320.00  563.56 -243.56 (VIOLATED)

The attribute gate stands at the clock pin, about 65 to 85 um west of the
attribute macros' buffers, and drove that wire alone. A root buffer beside
the gate now drives it (``flow/hn_wdb/clock.tcl``, commit 11d6d61), which
the 900 MHz base shares. The macro's hold loss matched the case of run
33, a buffer of the electrical repair speeding up a register's other
paths, so the grade now repairs hold a second time after that repair, as
the base does.

Run 46
------

Run 46 built the base from global placement with commit 867e38d and from
the clock tree with commit 11d6d61, and the grade from synthesis with
commit 11d6d61, at their pinned thread counts (8 and 7). The attribute
branch's sinks came within 21 ps of the target at the clock stage. The
routed-block stage ended at +10.0 ps of setup and +8.4 ps of hold with no
slew miss on the base (40 swaps), and at +10.0 and +10.1 ps on the grade
(248 swaps). The base's digest was written to ``eco/hn_wdb.base.digest``,
and the all-layer ECO edit applied on this base: 31 cells added, 10
unloaded cells removed, the three registers on chains 1 and 2 (580 flops
at most), +10.1 ps and +8.1 ps after its stage. The metal-only stage bound
its cone to spares and began its route of 129 nets.

The base's sign-off failed three checks, with 25 passed:

.. code-block:: text

   fail other/rst_n: s_axi_wready*: matches no crossing that an earlier entry has not taken
   fail port_buffers: 2 ports meet logic with no buffer or pad between: s_axi_bvalid, s_axi_rvalid
   fail hold/shift/FF: -0.032203 ns (at least 0), rst_n to u_core_sync.meta$_DFF_P_/D;
     5 of 18440 endpoints miss, by 0.08072 ns in all

Synthesis merges the ``wready`` register into ``awready``'s, so the
crossing entry no longer names it. The two gated valids had no buffer at
their ports, and the registers that sample the reset pins sit beside the
pins, so shift's new hold check from the mean arrival found them short.
The routed-block stage now gives an output that leaves through a gate a
port buffer, and puts a delay cell (``HB4xp67``) after each reset pin's
input buffer, which the pins' 500 ps bound in functional mode allows
(commit 33cbdde). The ECO revisions' stages and the metal-only route on
run 46's base were stopped, because the base was to change again.

Run 47
------

Run 47 ran the routed-block stage again on run 46's routed bases with
commit 33cbdde, then the final stage and the hand-off views. Both
outputs got their buffers and both reset pins their delay cells. The
900 MHz base ended the stage at +10.2 ps of setup and +8.1 ps of hold
with no slew or capacitance miss (25 swaps), and its sign-off, recorded in
``runs/signoff.csv``, passed:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 76 s
   PASS  electrical   13 of 13 items passed, 336 s
   PASS  slack        36 of 36 items passed, 337 s
   setup_slack_ns=0.010218 hold_slack_ns=0.008082 power_mw=97.662
   SIGNOFF PASS hn_wdb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks of the same layout pass: clock tree limits met
(``aclk`` -6.5 ps at SS, -18.0 ps at FF from the clk mean), SLVT 2.3%,
scan shift through 16 chains (579 flops longest), core utilization 58.7%
with the control column at 52.9%, and idle standard-cell power 9.1% of
the workload's (2.281 of 25.019 mW). The clock report's new line gives
the ``aclk`` offset at the pins that the layout tolerates, with the 50 ps
of the constraints included:

====== ============== =============
Corner ``aclk`` early ``aclk`` late
====== ============== =============
SS     138.7 ps       95.2 ps
TT     111.8 ps       80.6 ps
FF     63.6 ps        68.9 ps
====== ============== =============

The grade's stage ended at +10.0 ps of setup and +9.6 ps of hold with no
slew or capacitance miss (371 swaps). Its sign-off failed one check of 28:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.050791 ns (at most 0.05), mc_dat0_data[15]$_SDFFE_PP0P_/CLK
     at 0.4495, mean 0.3987; 35 of 1810 port registers over
   SIGNOFF FAIL hn_wdb_1g (not signed off): 27 passed; failed: clocks

The memory-side output registers sit at the bar that design review row 13
foresaw, and the grade's routed-block stage holds only the capture gates'
registers to it. The grade's other project checks pass (SLVT 3.3%, idle
power 9.0%, utilization 59.1%, scan shift); its clock report fails on the
same registers.

========================= =========== =========== ==========
Item                      Run 46 base Run 47 base Limit
========================= =========== =========== ==========
Setup at sign-off         +10.0 ps    +10.2 ps    0
Hold in shift, FF         -32.2 ps    met         0
Port buffers              2 missing   pass        every port
Crossings                 1 unmatched pass        listed
Sign-off                  FAIL (3)    PASS        PASS
========================= =========== =========== ==========

What is open
------------

The three ECO revisions were not built on run 47's bases, so none of them
is signed off at the head, and neither is the grade's base, whose port
registers miss the skew bar by 0.8 ps. The favour costs a lone port some intake while
entries are short: with port 1 idle, each request that port 0 takes with
the last spare entry passes the favour to port 1, so port 0 is offered the
last entry only every other cycle, and a buffer fed by port 0 alone at
60% beats stays at 36 to 39 entries in use instead of 40 (bench ``idle``).
The sustained figures are unchanged (57.6 GB/s in and out). Passing the
favour on a take only while the other port's ``valid`` is high would keep
a lone port at full rate; that RTL change has not been made. The bench does
not exercise register accesses during a test-mode core reset, where the
slave's address readies follow the pin and ``core_reset_seen``.
