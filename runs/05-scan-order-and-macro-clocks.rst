Scan order, scan_en tree and macro clocks
=========================================

The global placement, placement and clock-tree scripts were run directly
on the floorplan database of run 3, with four threads or fewer, to cut the
hold buffers of run 4. Two tree runs were made. Run A has the new scan
order, the ``scan_en`` tree and each data macro hung beside a leaf that
clocks its own registers. Run B adds the move of each macro buffer up the
tree to the mean of those registers. Timing uses estimated parasitics with
SS and FF loaded together.

============================ ======= ======= ============ ========== ================
Clock-tree stage             WNS ps  Hold ps Hold buffers Instances  Utilization
============================ ======= ======= ============ ========== ================
run 4                        +32.2   +3.6    9,932        63,311     59.4%
run 7 (A)                    +31.7   -8.9    8,697        62,554     59.7%
run 8 (B)                    +31.7   -8.9    7,266        61,123     59.1%
============================ ======= ======= ============ ========== ================

Scan order
----------

``scan_stitch`` now groups the ``clk`` flops by the root gate above them
and walks each group in horizontal bands that end where a chain ends.
Three chains cross from one branch to the next, once each. Lengths are 578
to 579 flops with the ``aclk`` flops alone on chain 15, and the floorplan
checks pass.

The gain was smaller than the 90 ps spread between branches suggested. On
the tree of run A, 8,741 chain hops were measured at FF. Of the 1,223 hops
whose capture clock was more than 3 ps late, 960 cross from one clock gate
to another inside a branch, and 95% of the hops behind one gate were
within 3 ps. Hold endpoints within 8 ps at the tree went from 1,533 to
1,284 on scan inputs and from 1,325 to 1,292 on data inputs. Ordering each
band by the clock gate above its flops is the next step.

scan_en tree
------------

``place.tcl`` lifts the case analysis on ``scan_en`` for a second
``repair_design`` pass, which inserted 470 buffers, 468 of them in the
``scan_en`` tree (8,827 sinks). With the shift constraints and
``scan_en`` free, placement went from 8,828 slew violations and one
capacitance violation to none. This costs 0.8 points of utilization.

Macro clocks
------------

Hung beside a leaf of their own registers, the data macros were still
27 to 46 ps behind those registers at SS. Moved up the tree, they lead
them at both corners, as ``cts/macros.txt`` shows for run B:

::

   g_bank\[1\].u_bank_group.g_lane\[0\].u_data.u_macro slow 437.8 ps, registers 453.2 ps (-15.4) fast 244.7 ps, registers 257.2 ps (-12.5)
   g_bank\[1\].u_bank_group.u_side.u_macro slow 439.0 ps, registers 465.9 ps (-26.9) fast 244.9 ps, registers 268.7 ps (-23.8)

Hold endpoints on macro pins within 8 ps at the tree fell from about 490
to about 30, and 1,431 fewer hold buffers were inserted than in run A.

Open after this run
-------------------

* Hold repair ends at +8.0 ps in both runs, but after legalization the
  worst hold path is -8.9 ps, from ``u_addr_cam.line[1276]`` to the scan
  input of ``u_addr_cam.line[1000]`` (69 ps of skew at FF).
* Global route, the macro hold miss at global route and the sign-off
  electrical check in shift mode were not run.
* ``make ci-flow`` and ``make check-floorplan`` were not run, because
  the changed scan script makes them rebuild the floorplan. Their scripts
  were run directly on these databases and passed.
