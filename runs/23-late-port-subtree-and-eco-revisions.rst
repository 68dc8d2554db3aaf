Runs 48 and 49: the grade's late register subtree, and the ECO revisions on the new bases
=========================================================================================

Run 47 left the 1.0 GHz grade's base one sign-off bar short and none of
the three ECO revisions built on the new bases (record 22). Run 48 ran
the routed-block stage of both bases again with a late-side settle of the
port registers, and built the all-layer ECO revisions of both grades and
the metal-only revision. The metal-only revision missed hold on its new
registers, and runs 49a and 49 built it again with spare buffers on those
paths.

The grade's port registers
--------------------------

At 1.0 GHz the bar is 50.0 ps from the clk mean at SS. Run 47's grade
missed it on 35 memory-side output registers, all on the far leaves of
one register subtree below the line gate:

.. code-block:: text

   branch          sinks    least     mean     most     skew
   u_line_gate      3388    366.6    406.0    449.5     82.9
   clk mean 398.7 ps, aclk mean 395.2 ps, aclk offset -3.5 ps (limit 30)
   u_line_gate.u_icg                               719    +10.5    +32.0    +50.8

That subtree (``clkbuf_0_g_bank[0].u_bank_group.clk_regs``, 725
registers, 719 of them port registers) sat 32.0 ps late on average, where
the 900 MHz base's lies at +1.6 ps. The clock stage balances such a
subtree at its root chain on placement estimates, within 12 ps, and the
route made it late. The routed-block stage settled only the capture
gates, which lead the mean.

The stage (``flow/hn_wdb/eco.tcl``, commit cbce30b) now also takes every
register subtree below a root chain whose port registers lag the mean by
more than the settle bound (the port limit less 6 ps) and moves its root
up the chain to the net that brings its mean nearest the clk mean. On the
grade's routed block of run 47 it found the subtree at +60.5 ps before
repair and moved its root one delay buffer up:

.. code-block:: text

   eco: clkbuf_regs_1_clk port registers up to +60.5 ps from the mean
   clkbuf_regs_1_clk/A: 32.5 ps late, moves to delaynet_4_clk

The earlier launch took hold from the memory-side outputs at FF, and the
stage's hold repair added 675 and then 58 hold buffers (539 endpoints
first). The stage ended at +10.0 ps of setup and +9.1 ps of hold after
287 swaps, with 56,509 instances and 59.0% utilization. The grade's
sign-off then passed all 28 checks, once the pending row of its clock
miss had been taken out (with the row in, the run failed only on the row
that nothing failed under):

.. code-block:: text

   SIGNOFF PASS hn_wdb_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================== ================= =================== ========
Item, ``hn_wdb_1g``         Run 47            Run 48              Limit
=========================== ================= =================== ========
Port registers, SS          +50.8 ps, 35 over -38.9 ps, none over 50.0 ps
Line-gate port registers    +10.5 to +50.8 ps -16.4 to +23.4 ps
Setup at sign-off           +10.0 ps          +10.0 ps            0
Hold at sign-off            +10.8 ps          +9.8 ps             0
Cell area                   7,893.7 um2       7,881.4 um2
Workload power              108.69 mW         108.65 mW
SLVT share                  3.3%              3.1%                32%
Idle power / workload       9.0%              9.0%                15%
Utilization, control column 59.1%             59.0%, 54.6%        60%, 55%
Pick loop at SS             (not kept)        +50.2 ps
Sign-off                    FAIL (1)          PASS (28)           PASS
=========================== ================= =================== ========

Scan shift passes (16 chains, 8,764 flops, 707 cycles), and the clock
report meets its limits at every corner (``aclk`` -1.3 ps at SS and
-14.9 ps at FF from the clk mean). The ``aclk`` offset at the pins that
the grade tolerates is 109.4 ps early and 78.9 ps late at SS, 115.2 and
80.9 at TT, and 70.0 and 69.3 at FF.

The 900 MHz base's stage ran again with the same script, because the
script is one of its inputs. The late side found nothing (its worst port
register is +20.4 ps against a bound of 49 ps), and the stage wrote the
same database byte for byte (SHA-256 580b72bc...), so its final stage did
not run again and run 47's sign-off of ``hn_wdb`` stands.

All-layer ECO revisions
-----------------------

``hn_wdb_eco`` and ``hn_wdb_1g_eco`` are the edit of record 22 on run
47's 900 MHz base and run 48's grade base. Both signed off:

=================================== ================= =================
Item                                ``hn_wdb_eco``    ``hn_wdb_1g_eco``
=================================== ================= =================
Base                                run 47            run 48
Cells added, removed, resized       51, 10, 2         43, 10, 39
Changed cells (limit 300)           63                92
Setup, hold at sign-off             +10.5, +8.6 ps    +10.0, +10.7 ps
Workload power                      97.67 mW          108.66 mW
Port registers at SS                -45.0 ps (55)     -39.5 ps (50)
SLVT share                          2.3%              3.2%
Idle power / workload               9.1%              9.0%
Utilization, control column         58.7%, 52.9%      59.0%, 54.6%
Scan shift                          8,767 flops, 708  8,767 flops, 708
                                    cycles            cycles
``aclk`` tolerated at FF, early     63.1 ps           69.7 ps
and late                            and 69.0 ps       and 69.3 ps
Pick loop at SS                     +80.1 ps          +52.0 ps
Sign-off                            PASS (29)         PASS (29)
=================================== ================= =================

The hand-off view session of ``hn_wdb_eco`` at SS printed -0.7 ps of
setup, against +10.5 ps at sign-off. That session reads the constraints
without the ports' driving cells, as the views need, and its figure is
not a sign-off figure; the path behind it was not read.

The metal-only revision
-----------------------

Run 48 bound the spare cone on run 47's base, which matched its digest
(``eco/hn_wdb.base.digest``), and routed 129 changed nets in two passes
with no violation on a routed net. Sign-off failed two checks:

.. code-block:: text

   fail clock_tree: 1 changes: spare_csr1_sdfhx1_1 (was on spare_csr1_tielox1_1.L, is on clkbuf_leaf_7_clk_regs.Y)
   fail listed: 1 frozen.except names that match no change: spare_csr1_sdfhx1_2
   fail hold/func/FF: -0.04201 ns (at least 0), cfg_write_data[4]$_DFF_P_/QN to spare_csr0_sdfhx1_2/D;
     4 of 18443 endpoints miss, by 0.1063 ns in all
   fail hold/func/SS: -0.005959 ns (at least 0), spare_csr1_sdfhx1_1/QN to
     g_bank[1].u_bank_group.g_lane[0].u_data.write_data[29]$_DFF_P_/SI
   fail hold/shift/FF: -0.016908 ns (at least 0), g_bank[1].u_bank_group.g_lane[0].u_data.write_data[5]$_DFF_P_/QN
     to spare_csr1_sdfhx1_1/SI

The binding had taken another spare flop for ``err_status[4]``, so the
frozen exceptions now name ``spare_csr1_sdfhx1_1``. The hold misses are
new with the 50 ps ``aclk`` offset of record 22: a path from an ``aclk``
register into a ``clk`` register now needs 58 ps of hold, and the cone
reaches its three registers from the write-data registers through three
or four spare gates. The all-layer revisions' hold repair pads the same
paths with new cells; the metal-only revision may add none. The spare
register of ``err_status[4]`` also joined chain 10 beside a bank register
of the line gate, whose clock arrives at another time.

The metal-only stage (``flow/hn_wdb/metal_eco.tcl``) now extracts the
wires as taped out, estimates the changed nets, and puts free spare
buffers in front of every data or scan input on a changed net that holds
less than 15 ps at either corner, the worst input first and the nearest
spare first, until it holds 15 ps.

Run 49a extracted the wires in the stage's own session for that estimate.
The extraction rewrote the wires that the route must keep: the edited
DEF fell from 85.4 to 50.4 MB, and the check after the first route pass
found 78,701 violations between kept wires, against 171 in run 48:

.. code-block:: text

   metal_check: pass 1, 79557 violations, 400 kept nets to route again, 0 that rerouting cannot mend,
     0 on routed nets alone, 78701 between kept wires

The run was stopped in its second pass. A session that wrote the DEF
before and after ``extract_parasitics`` on the base gave 85,545,659 and
50,397,801 bytes. The stage now reads the base's own SPEF from its final
stage instead (commit 64f3e57). Run 49 used ten spare buffers, with
the same estimates as run 49a:

.. code-block:: text

   hold: spare_csr0_sdfhx1_2/D behind spare_csr1_bufx2_1, 1.5 um off, -33.9 ps
   hold: spare_csr0_sdfhx1_2/D behind spare_r0c0_bufx2_1, 36.6 um off, 41.1 ps
   hold: spare_csr1_sdfhx1_1/D behind spare_r2c1_bufx2_1, 43.4 um off, 39.8 ps
   hold: spare_csr1_sdfhx1_1/SI behind spare_r2c1_bufx2_2, 43.6 um off, 17.9 ps
   hold: g_bank\[1\].u_bank_group.g_lane\[0\].u_data.write_data\[29\]$_DFF_P_/SI behind spare_r4c0_bufx2_1, 60.5 um off, 73.1 ps
   hold: spare_credits0_sdfhx1_2/D behind spare_r0c1_bufx2_1, 54.6 um off, 43.1 ps
   hold: 139 nets new or changed

Run 49 routed the 139 changed nets in two passes (the check after the
first sent 3 kept nets back; after the second, no violation on a routed
net and the base's 171 between kept wires). Its sign-off passed:

.. code-block:: text

   METAL CELLS PASS
   spares used 90, left 374
   layers with changed signal shapes (nets): V1 143, M2 142, ... M6 55, V6 13, M7 13
   setup_slack_ns=0.010196 hold_slack_ns=0.001423 power_mw=97.6797
   SIGNOFF PASS hn_wdb_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its project checks pass: clock tree limits met, SLVT 2.3%, scan shift
(8,767 flops, 708 cycles), idle power 9.1%, utilization 58.7% and 52.9%.
It tolerates 51.4 ps of early and 69.5 ps of late ``aclk`` offset at FF,
less than the bases because of the spare paths' hold.

What is open
------------

Hold on the metal-only revision is +1.4 ps at sign-off against the 15 ps
that the stage aimed at on estimates; the routed wires were shorter than
the Steiner estimates of the far spares. Every level is signed off by
stage and by level, not by one clean ``make signoff``.

The weaknesses listed in record 22 stand: the favour gives a lone port 0
the last entry only every other cycle, no bench run makes register
accesses during a test-mode core reset, and the reset pins' delay cells
in the routed-block stage repeat the shape of ``pin_delay``. The grade's
late-side settle moves a whole subtree by one delay buffer (25.8 ps at
SS), which cost 733 hold buffers on the memory-side outputs; moving only
the late leaves would have cost fewer, and was not tried.
