Runs 33 to 35: spare cells, a repeatable placement and the metal-only stage
===========================================================================

Release 1.2 adds spare cells to the 900 MHz base and builds the
CREDIT_RESERVE change a second time as a metal-only revision on them
(Hematite-WDB implementation plan, spare cells). The base is rebuilt for
the spares, so the placement's mirroring step was made repeatable first.
Run 33 is the new base, built by ``make place`` and ``make
build/.../route/final.odb`` in a build folder of its own and then by the
routed-block and final stages run by hand, at eight threads. Run 34 is the
repeats of the placement and clock stages, and run 35 the metal-only stage
on run 33's base. Their scripts are those of commit 13d44eb, apart from
the fixes that bd112f8 made after them (the spares' supplies and the flow
check's tied clocks) and the cone that run 35 used, named below. None of
them went through ``make signoff``, and the base has not been signed off.

Mirroring
---------

The installed OpenROAD reports version 26Q2 and ships without its
source, so whether it holds the upstream change that makes
``optimize_mirroring`` deterministic cannot be read from it. Record 14
found that the command gives one result on one database in a session of
its own, and varies when it shares the session with the stage's repairs.
The placement and clock stages of the 900 MHz level therefore write the
legalized database (``legal.odb``), run ``optimize_mirroring`` on it in
a new OpenROAD process (``flow/lib/mirror.tcl``, at the stage's thread
count), and apply the flips that it lists to their own session
(``mirror_apart`` in ``flow/lib/stage.tcl``). The 1.0 GHz grade keeps the
step in the stage's session, as released (``mirror_apart`` 0).

Each repeat below ran the stage's script on the same input at eight
threads (MD5, first eight digits):

=================== ======= ============= ============= =================
Stage               Runs    Legalized     Written       Cells flipped
=================== ======= ============= ============= =================
placement           6       ``610f32dd``  ``7aab3d2f``  19,404 each time
clock tree          5       ``1d108a30``  ``15f6d79c``  21,225 each time
=================== ======= ============= ============= =================

Each count is run 33's own stage and the repeats of run 34 (five of the
placement, four of the clock stage). Every run wrote one database. The
grade's floorplan, global placement and placement, rebuilt with the
changed scripts at seven threads, equal run 32's byte for byte
(``eb3efd60``, ``abadb22d``, ``1d4ee8f3``).

Spare groups
------------

The floorplan stage placed 25 groups on a 6 by 5 grid over the core (five
points fall on macros), and the global-placement stage, after a trial
placement, placed ``csr0`` and ``csr1`` beside ``u_csr``'s registers
(3.94 um, 36.72 and 36.99 um), ``credits0`` beside the credit counters
(7.56, 41.04 um) and ``picker0`` beside the picker (54.76, 72.36 um).
The 29 groups hold 493 cells and 60.5 um2, 0.33% of the core.
``scripts/check_floorplan.py`` on run 33's placement:

.. code-block:: text

   pass  spare count: 29 groups, 25 on the 6 x 5 grid off the macros and 4 beside registers, each 16 L cells and a TIELOx1
   pass  spare places: grid groups within 8.23 um of their points in x and y (at most 12.5), the others within 13.37 um of their registers' median (at most 20), each in one row over no other cell
   pass  spare fixed: 493 cells fixed (FIRM)
   pass  spare ties: 1102 inputs on their own group's TIELOx1, every output open
   pass  spare flops: none of 58 spare flops on the 16 scan chains or the 68 clock nets

On a copy with one spare input taken off its tie, one spare unfixed and
one grid group moved 20 um, three of the lines fail:

.. code-block:: text

   FAIL  spare places: r0c2 overlaps 9 cells; r0c2 20.01, 0.03 um off its grid point
   FAIL  spare fixed: 1 not fixed: spare_r0c1_invx2_2 PLACED
   FAIL  spare ties: 1 faults: spare_r0c0_nand2x1_1/A on no net

The scan trace of the scan-shift run leaves unused spare flops out of its
chain count only when every input is on the group's tie; on a netlist with
one spare flop's SI moved to ``scan_en`` it fails with ``SCAN TRACE FAIL:
1 flops are on no chain, such as spare_r0c0_sdfhx1_1``.

The new base
------------

The spares and the trial placement give the placer another start, and
run 33's placement is not release 1.1's. The crossbar's slot registers
became the worst paths before the tree, and the routed block needed more
repair:

================================= ========= ========= ========= ============
Stage, run 33                     WNS ps    TNS ps    Hold ps   Notes
================================= ========= ========= ========= ============
global placement                  +2.8      0         -7.3      run 32: +55.5
placement                         +1.6      0         -7.3      density 48.7%
clock tree and repair             +4.6      0         +6.7
global route and repair           +11.7     0         +4.7
detailed route, extracted         -38.4     -1,515.5  -19.3     45 misses
routed block (a), trim, 39 swaps  +10.9     0         -2.8
routed block (c), trim, 173 swaps +10.0     0         +8.0      0 misses
routed block (d), trim, 158 swaps +10.1     0         +8.1      0 misses
================================= ========= ========= ========= ============

Attempt (a) left two data inputs of macros at -12.5 and -9.0 ps of hold
after the route. Both were +42 ps on the routed block before the stage.
Each register's QN also drove a long scan wire, and the electrical repair
that follows the hold repair put a buffer (``wire17485``, ``wire17483``)
on that wire, which took the register's output off the slow net and 54 ps
from its macro path, after the hold repair had looked at it. Estimating
the changed nets before the hold repair (``eco_estimate_repaired``, as
the grade does; attempt (b)) gave the same database figures, since the
buffer came after the hold repair. Attempt (c) repairs hold once more
after the electrical repair (``eco_hold_after_electrical``), which found
91 endpoints within the margin and added 124 delay cells, and the trim,
with its hold target raised to the 8 ps that the metal-only revision
needs, ended at +10.0 ps and +8.0 ps.

Run 33's clock report then failed. The beat registers below
``u_dat_in.g_capture[1]``'s capture gate sit up to 60.5 ps ahead of the
extracted clk mean at SS, against 55 ps:

.. code-block:: text

   FAIL 63 port registers more than 55 ps from the mean, worst beat_data[420]$_DFF_P_/CLK at -60.5 ps

The clock stage had them 42.1 ps ahead on placement estimates. This is
the grade's fault of record 16, and the fix is the grade's: the
routed-block stage puts delay buffers ahead of a capture gate whose
registers lead the extracted mean by more than the bar less 6 ps
(``port_settle_margin``, now set for the 900 MHz level too). Attempt (d)
ran the routed-block stage again on run 33's route with it: one delay
buffer went ahead of each ``u_dat_in`` capture gate, the trim's 158 swaps
ended at +10.1 ps and +8.1 ps, and the clock report passed:

.. code-block:: text

   port registers 1898, worst +46.9 ps at u_addr_cam.line[927]$_DFF_P_/CLK, 0 over 55 ps
   clock tree limits met

``runs/route_spares.png`` is attempt (c)'s routed base, drawn by the
final stage.

Sign-off of attempt (c)
-----------------------

``signoff run signoff/hn_wdb.toml`` (not recorded) on attempt (c)'s final
database ended in ``SIGNOFF FAIL hn_wdb (not signed off): 25 passed;
failed: grid, ir, clocks, record``. Setup was +10.0 ps (func SS) and hold
+8.0 ps (FF), equivalence with the synthesized netlist passed with the
spares in the layout, as did LVS, DRC, the bench on the netlists and
the constrained-endpoint check. The failures:

.. code-block:: text

   fail pins: 870 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_r0c0_tielox1_1/VDD, ...
   error run: the current of spare_r0c0_tielox1_1, spare_r0c0_invx2_1, spare_r0c0_invx2_2 and 432 more cannot be counted, since their supply pins are on no supply net
   fail port_skew/func/SS/clk: 0.060494 ns (at most 0.05555), beat_data[420]$_DFF_P_/CLK at 0.3554, mean 0.4159; 60 of 1815 port registers over
   fail cell_area_um2: 7929.6, recorded as 7731.1 (within 155)

``global_connect`` passes over untouchable cells, so the 435 untouchable
spares never got their supplies; only the 58 spare flops did. The CI flow
check on run 33's global placement fails on it too (``FAIL supply``), and
it was not run before the base was built. ``flow/hn_wdb/spares.tcl`` now
joins VDD and VSS as it places each cell; a floorplan with it has every
spare supply pin on its net. The clocks failure is the one that attempt
(d) mends. The record check compares with release 1.1's figures in
``runs/signoff.csv`` and passes once a recorded run writes the new base's.

The same flow check also listed the 58 spare flops' clock pins as
unclocked (``check_setup``), which it counted as unconstrained. It now
accepts exactly the clock pins of spare flops that sit on their group's
tie net; on a copy with one spare clock moved to a floating net it fails
with ``Warning: There are 58 unclocked register/latch pins.
spare_r0c0_sdfhx1_1/CLK``. Sign-off's own check of constrained endpoints
passed with the spares.

The metal-only stage
--------------------

``flow/hn_wdb/metal_eco.tcl`` reads the base's final database, sources
``flow/hn_wdb/eco_function.tcl`` with spares on, destroys every signal
wire, and routes the block again on a new global route, with the fill in
place. The edit places each cone cell where the base cells on its nets
pull it, binds the nearest free spare of its master to it, nearest pairs
first, takes the spare's inputs off its tie, and connects it. The three
register spares get the clock and scan enable of the nearest ``u_csr``
register that no clock gate drives and join three different chains. The
old credit-term net, left with its driver alone, is removed; the router
stops on a pin without a guide otherwise (``DRT-0222 Pin _56058_/Y is
not visited by any guide``, first trial).

Run 35 ran the stage on run 33's base with a cone that Yosys and ABC had
mapped onto the spare types (34 logic cells, among them 6 ``AOI21x1``,
6 ``OAI21x1`` and 5 ``OR2x2``, of which a group holds one each). It was
proved equal to the all-layer cone by ``scripts/cone_equiv.py`` but is
not the committed one. 29 cells found spares within 11 um of their
places in the four groups beside the registers, and eight went to grid
groups 19 to 53 um away. The stage's log:

.. code-block:: text

   eco: spare_csr1_sdfhx1_2 in chain 1 ahead of u_csr.err_status\[3\]$_SDFF_PP0_, 579 flops
   eco: spare_csr0_sdfhx1_2 in chain 0 ahead of mc_req_srcid\[3\]$_SDFFE_PP0P_, 579 flops
   eco: spare_credits0_sdfhx1_1 in chain 2 ahead of u_csr.req_count\[5\]$_SDFF_PP0_, 580 flops
   eco: 77 nets new or changed
   setup WNS -152.3 ps, TNS -17977.2 ps, hold WNS -34.9 ps
   eco: 96 slew or capacitance misses
   router violations 0

``scripts/metal_changes.py`` against the base:

.. code-block:: text

   cells 291983 in the base, 291983 in the revision, fill included; added 0, removed 0, moved 0, resized 0
   spares used 37, left 427: AND2x2_ASAP7_75t_L 1, AOI21x1_ASAP7_75t_L 6, AOI22x1_ASAP7_75t_L 1, INVx2_ASAP7_75t_L 7, NAND2x1_ASAP7_75t_L 2, NOR2x1_ASAP7_75t_L 4, OAI21x1_ASAP7_75t_L 6, OAI22x1_ASAP7_75t_L 2, OR2x2_ASAP7_75t_L 5, SDFHx1_ASAP7_75t_L 3
   nets rerouted 38568 of 54413
   layers with changed signal shapes (nets): V1 29135, M2 36553, V2 37517, M3 38197, V3 19494, M4 19602, V4 9818, M5 9826, V5 5010, M6 5011, V6 1805, M7 1805
   METAL CELLS PASS

So the change itself stays within the metal masks, but the route does not
close. Two causes show in the paths:

* The new route of every net, which the base's own stage follows with a
  repair and a trim, here has neither. The worst base paths, into
  ``u_dep_matrix.depends``, lost about 140 ps: ``_23465_``, an
  ``AO21x1`` output with two loads, was 55 um long on M6 in the base and
  is 123 um on M4 and M5 here (25.9 fF, 247 ps of slew).
* The credit term's path runs through ``spare_r0c1_aoi21x1_1``, bound
  51 um from its place because the nearer groups' one ``AOI21x1`` each
  was taken, and reaches ``credit_term`` at -152.3 ps.

The committed cone, ``eco/credit_reserve_spare_cone.v``, needs fewer cells
of the types that a group holds one of (14 against 20, at most 3 of a
type) and is four cells deep on the credit path. Its edit alone, run on
run 33's base without the route, bound 30 of its 38 cells within 11 um
of their places and the farthest, a read-data term, 34.2 um away; its
register spares are ``spare_csr0_sdfhx1_2``, ``spare_csr1_sdfhx1_2``
and ``spare_credits0_sdfhx1_2``, which ``signoff/hn_wdb_metal_eco.toml``
names under ``except``. It has not been routed, and the names must be
read again from the release base's stage log.
The route has to keep the base's wires of every unchanged net, so that
the rest of the block keeps its timing. The next step is to route the 77
changed nets alone, with every other net's wires held as special wires
in a scratch session, and to splice the new wires into the base.

Digest of the base
------------------

``scripts/base_digest.py`` hashes every instance's name, master, place
and orientation, fill and taps included (291,983 instances of run 33's
base, 234,876 of them fill). ``make`` runs it before the metal-only stage.
On a copy of run 33's base with one filler moved by one site, the stage
stopped before OpenROAD started:

.. code-block:: text

   FAIL /var/cache/onecell.odb differs from the taped-out base in eco/hn_wdb.base.digest (sha256)
   make: *** [Makefile:420: /tmp/metal_stop/eco/hn_wdb.odb] Error 1

``eco/hn_wdb.base.digest`` now holds run 33's base, which is not the
release's; the release run's base must be recorded there once it signs
off.

Release 1.1's findings
----------------------

``make signoff`` now runs ``make pick-loop`` and ``make path-classes`` on
every layout beside the project's checks (``REPORTS`` in the Makefile),
so the record's figures come from the run of record. On run 33's base the
pick loop reads +74.4 ps and no path class fails. The clock stage prints
a bar missed on placement estimates as ``ESTIMATE`` instead of ``FAIL``,
with a comment that the routed clock report decides.

Not run
-------

No ``make signoff`` ran on this flow, and ``hn_wdb``, ``hn_wdb_eco`` and
``hn_wdb_metal_eco`` are not signed off on it. The base with the supply
fix has not been rebuilt to its route, so attempt (d)'s figures are those
of a base whose spares lack supplies. A rebuild with the fix, started
late, gave run 33's figures after placement and after the tree (+1.6 ps
and +4.6 / +6.7 ps, the same instance counts), and had not ended when
this record was written. The all-layer
revision was started on run 33's base and stopped, since that base fails
the clock report. The grade's routed-block and ECO stages were not
rerun; their settings and code paths are release 1.1's.
