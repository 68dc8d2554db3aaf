Run 50: a buffer at the clk pin
===============================

The hand-off views of runs 47 to 49 were written in sessions that print
their own slack. Three of the five layouts printed negative setup at SS
there, although each had signed off with at least +10 ps:

.. code-block:: text

   build/hn_wdb_eco/final/views.SS.log:        SS: setup WNS -0.7 ps, hold WNS 14.2 ps
   build/hn_wdb_1g_eco/final/views.SS.log:     SS: setup WNS -9.0 ps, hold WNS 10.7 ps
   build/hn_wdb_metal_eco/final/views.SS.log:  SS: setup WNS -26.0 ps, hold WNS 13.4 ps

Those sessions leave every port driver out, clock pins included, because
``write_timing_model`` would count the driving cell into every arc of the
view. Sign-off drives every input, clocks too, through the
``BUFx4_ASAP7_75t_R`` that the sign-off configuration names.

Cause
-----

The worst path of the metal-only revision's view session runs from
``cfg_write_bytes[0]`` (``aclk``) to ``rxreq0_ready`` (``clk``) and needs
the 83 ps of uncertainty between the clocks. Timed both ways on the same
database and SPEF at SS, it differs only at the two clock pins:

.. code-block:: text

   without port drivers                      with the constraints' drivers
     0.0    0.0 ^ aclk (in)                    1.8    1.8 ^ aclk (in)
    16.0   16.0 ^ delay_aclk_15/Y             20.2   22.0 ^ delay_aclk_15/Y
     0.0 1111.0 ^ clk (in)                    29.2 1140.2 ^ clk (in)
    18.2 1129.2 ^ delaybuf_35_clk/Y           30.6 1170.7 ^ delaybuf_35_clk/Y
               -26.0   slack (VIOLATED)                  10.9   slack (MET)

The ``clk`` pin drove the tree builder's root buffer, ``clkbuf_0_clk``,
placed among the sinks 50 um into the core, as well as the first buffer
of the register branch beside the pin. The ``aclk`` pin drove one buffer
input beside the pin:

========== ============ ============ =========================================
Pin        Wire         Total        Loads
========== ============ ============ =========================================
``clk``    17.83 fF     19.6-20.2 fF ``clkbuf_0_clk/A`` at (50, 68) um,
                                     ``delaybuf_35_clk/A`` at (4, 85) um
``aclk``   0.29 fF      0.67-0.81 fF ``delay_aclk_15/A`` at (3, 85) um
========== ============ ============ =========================================

Through the same port buffer, ``clk`` therefore entered the block later
than ``aclk``. The tree balances the ``aclk`` mean against the ``clk`` mean
as sign-off times them, so inside the block the two were balanced only for
a parent whose own port buffers see these loads. The 50 ps offset that the
constraints allow between the clocks was in effect counted at the inputs
of those port buffers, and a parent that aligns the two clocks at the pins,
as the integration notes asked, leaves the block that much less room for
``aclk`` arriving late.

The clock report (``flow/hn_wdb/clock_report.tcl``) now prints the lag of
``clk`` behind ``aclk`` at their first buffers and the room that is left
with the pins aligned. Run on the final databases of runs 47 to 49:

==================== ====== ======= ======================= =======================
Level                Corner Lag     Room at the port        Room with the pins
                                    buffers, early / late   aligned, early / late
==================== ====== ======= ======================= =======================
``hn_wdb``           SS     29.5 ps 138.7 / 95.2 ps         168.2 / 65.7 ps
                     FF     10.7 ps 63.6 / 68.9 ps          74.4 / 58.2 ps
``hn_wdb_eco``       SS     29.6 ps 138.4 / 86.3 ps         167.9 / 56.7 ps
``hn_wdb_metal_eco`` SS     29.5 ps 138.6 / 60.9 ps         168.2 / 31.3 ps
                     FF     10.7 ps 51.4 / 69.5 ps          62.2 / 58.7 ps
``hn_wdb_1g``        SS     21.4 ps 109.4 / 78.9 ps         130.8 / 57.5 ps
``hn_wdb_1g_eco``    SS     21.3 ps 111.6 / 65.9 ps         132.9 / 44.6 ps
==================== ====== ======= ======================= =======================

The metal-only revision at 900 MHz and the grade's ECO revision held less
than 50 ps of late ``aclk`` with the pins aligned. The bases held it.

Fix
---

The clock stage (``flow/hn_wdb/clock.tcl``) now puts a
``BUFx12_ASAP7_75t_SL`` at the ``clk`` pin right after the tree is built,
and hands it every load of the pin, so each clock pin carries one buffer
input. The rest of the stage, the aclk root delay included, then balances
against the new ``clk`` mean as before. ``hoist_net`` (``flow/lib/clocks.tcl``),
which moves a subtree up its chain of buffers, now stops below a port net,
so that no later step puts a load back on the pin.

Run 50
------

Run 50 laid out the 900 MHz base again from the clock stage on, with
commit 2363451, whose synthesis, floorplan and placement were unchanged,
and its ECO revision on it. The grade's first pass (run 50a) also used
2363451, and its second, with its ECO revision, commit 0249447, from
synthesis (below). The metal-only revision used commit 21ec61a. The 900 MHz
base's clock stage put ``clkbuf_entry_clk`` at (2.3, 86.7) um, beside
the pin, and the ``aclk`` root delay settled one buffer shorter than in
run 47 (15 buffers against 16).
The pins now carry:

========== ============ ============ =====================================
Pin        Wire         Total        Load
========== ============ ============ =====================================
``clk``    0.15 fF      1.06-1.36 fF ``clkbuf_entry_clk/A`` at (2, 87) um
``aclk``   0.32 fF      0.70-0.84 fF ``delay_aclk_14/A`` at (3, 85) um
========== ============ ============ =====================================

The clock report of the 900 MHz base (``make clock-report``, run 50):

.. code-block:: text

   clk reaches its first stage 0.9 ps after aclk; with the pins aligned, 137.1 ps early and 81.8 ps late tolerated
   clk reaches its first stage 0.7 ps after aclk; with the pins aligned, 116.8 ps early and 72.2 ps late tolerated
   clk reaches its first stage 0.6 ps after aclk; with the pins aligned, 63.9 ps early and 67.5 ps late tolerated

(SS, TT and FF in that order.) The views' sessions, which leave the
drivers out, now read close to sign-off: +12.6 ps of setup at SS on the
base and +13.0 ps on the ECO revision.

The grade's global route
------------------------

The grade's first pass through the new clock stage (run 50a) ended its
first global-route repair round at -47.2 ps, inside the -50 ps floor that
both grades used, so the stage skipped its second round and went to
detailed routing. That route came out at -84.5 ps and -19,099 ps of TNS,
and the routed-block stage's new route at -234.9 ps. The trim brought
setup back to +10.0 ps with 605 swaps, but hold ended at +0.8 ps and 19
input pins on two long nets kept slews of 335 to 381 ps against 320:

.. code-block:: text

   _65870_/A                             320.0  380.6  -60.6 (VIOLATED)
   _44941_/A                             320.0  335.0  -15.0 (VIOLATED)
   net14013: wire14019/Y (BUFx6f) at (64, 44) um, 11 loads at 90 to 119 um, 41.6 fF of wire
   net9266:  place9267/Y (BUFx6f) at (99, 44) um, 10 loads at 34 to 92 um, 38.0 fF of wire

Run 47's grade had reached +9.1 ps in its second round and came out of
detailed routing at -54.3 ps. The grade now repairs a second round unless
the first comes within 20 ps (``global_setup_floor`` in
``flow/hn_wdb/grade_1g.tcl``), which also bars detailed routing from a
worse start. Run 50 laid the grade out again from synthesis with that
setting. Its placement's database differs from run 47's (MD5
``5b2a5112`` against ``c38c175e``). The grade keeps the mirroring step
inside the placement session, which earlier runs found not to repeat
exactly (design review, row 42); the difference was not traced here. The rounds
gave -63.5 ps and then +8.4 ps, detailed routing -53.9 ps with 51 slew or
capacitance misses, and the routed-block stage +10.1 ps of setup and
+7.0 ps of hold with no miss, after 205 swaps.

The metal-only stage
--------------------

On run 50's base the metal-only stage stopped at its own check of the
base nets that its cone takes over:

.. code-block:: text

   eco: pin _55883_/B2 is on net15819, expected _00436_
   Error: metal_eco.tcl, 39 1 base nets of the edit are missing or have another driver

The base's repair had put ``load_slew15831`` between ``dat0_credits[0]``
(net ``_00436_``) and that pin. The stage now follows a chain of buffers
from such a pin back to the expected net and takes the pin from the
buffer's net, which carries the same signal:

.. code-block:: text

   eco: _55883_/B2 takes net15819, a buffered copy of _00436_

A pin on any other net still stops the stage. The route then took three
passes: the router left 3, 10 and 0 violations, and the check found 213,
210 and 206 markers, of which 202 lay between kept wires, as in the base,
one or none joined a new wire to a kept net, which was routed again, and
four in the last pass lay on ``spare_r0c1_low``, the tie net of a spare
group whose cells the change uses, alone. Those four are left to
sign-off's DRC.

Sign-off
--------

Each level was signed off by its own stages and its own ``make``
targets (``level-signoff``, ``metal-signoff``), not by one clean ``make
signoff``:

==================== ================== ========= ========= ======================================
Level                Sign-off           Setup     Hold      Project checks
==================== ================== ========= ========= ======================================
``hn_wdb``           PASS, 28 checks    +10.5 ps  +8.8 ps   pass; pick loop +102.4 ps
``hn_wdb_eco``       PASS, 29 checks    +13.0 ps  +8.8 ps   pass; 71 of 300 cells; pick loop
                                                            +91.3 ps
``hn_wdb_1g``        PASS, 28 checks    +10.1 ps  +7.0 ps   clock report fails at FF: ``aclk``
                                                            mean -32.7 ps from the clk mean (30);
                                                            pick loop +80.5 ps
``hn_wdb_1g_eco``    FAIL: clocks       +9.0 ps   +9.3 ps   clock report fails at SS: 2 port
                                                            registers +51.7 ps from the mean (50.0);
                                                            88 of 300 cells
``hn_wdb_metal_eco`` FAIL: slack,       +11.1 ps  -3.1 ps   pass; 88 spares, shapes on V1 to M7
                     electrical                             only; pick loop +100.6 ps
==================== ================== ========= ========= ======================================

Against runs 47 to 49, the 900 MHz base gained 0.3 ps of setup and 0.7 ps
of hold, and its workload power rose from 97.66 to 97.73 mW. The
metal-only revision missed hold at FF by 3.1 ps on the path that its
spare buffers repair (``cfg_write_data[5]`` into ``credit_term``), and
slew by 2.6 ps on one spare input:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst spare_r4c0_and2x2_1/A 0.3226 ns (at most 0.32)
   fail hold/func/FF: -0.003144 ns (at least 0), cfg_write_data[5]$_DFF_P_/QN to credit_term$_SDFF_PP0_/D

Not run, and open
-----------------

* The grade's routed-block stage adds no delay at the ``aclk`` root. The
  900 MHz base's stage does, and with the entry buffer the grade's
  ``clk`` mean came out 16 ps later at SS than in run 47 while its
  ``aclk`` mean stayed at 395 ps.
* The metal-only stage's hold and slew aims for its spare buffers were
  not changed, and the revision was not built again.
* The grade's ECO revision inherits two registers 49.4 ps from the mean
  in the base, which its edit took over the bar.
* Release 1.2's clean ``make signoff`` was started on commit 3481a10 and
  stopped at the base's global route when the clock entry was found.
