Hematite-WDB design review
==========================

The plan was reviewed once before design work started, against the
requirements alone, for faults in ordinary operation, in limits, errors
and mode changes, and in the budgets. Each finding was worked through a
concrete case, the plan was changed, and the last column names the bench
run or flow run that must show the fix. Bench runs are the ``+test=``
runs of the testbench (Hematite-WDB verification).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Beat lost at the DAT ports. ``ready`` is registered and cannot see
       the beats being captured. With DataID 0 on both ports in two
       consecutive cycles, group 0 writes one beat a cycle, one waits in a
       single slot, and a fourth stays in a capture register that the next
       ``valid`` overwrites. Dropping ``ready`` on every conflict would
       also halve the rate of the lockstep pattern.
     - serious
     - A holding queue of three beats for each group; ``ready`` low while
       either queue holds more than one beat; capture registers load only
       on ``valid`` and ``ready`` together.
     - ``banks`` (same-group bursts on both ports, no beat lost or taken
       twice); ``workload`` (lockstep pattern at full rate)
   * - 2
     - Attribute word not written from idle. A lone request opens the CAM
       gate in R1, but in R2, when the attribute macro is written, no
       enable is true, so the line leaves with an earlier owner's
       attributes.
     - serious
     - The attribute macros have their own gate, enabled by a request in
       R2 or a pick in P1.
     - ``partial`` (isolated requests from idle, every ``mc_req_`` field
       checked); four-state run
   * - 3
     - Pick register frozen by the matrix gate. When the last allocated
       entry is picked, the gate closes, the registered pick is never
       cleared, and the line is sent again every cycle without credits.
       Credits returned while the gate is closed are lost.
     - serious
     - Pick register, round-robin pointer, entry state and credit counters
       stay on the free-running clock; the line-buffer enable uses only
       registered pick stages.
     - ``credits`` (single writes from idle with exactly one flit each;
       credits returned while idle counted through ``STATUS``)
   * - 4
     - No clock during reset. Every register has a synchronous reset, but
       the gated branches have unknown enables at power-up, so egress
       valids and picker state keep their random start.
     - serious
     - Both reset signals of the domain are part of every gate's enable.
     - four-state run (no control output unknown after reset); gate-level
       bench runs from random starts and from all ones
   * - 5
     - ECO field written with 0. The compare "credits at least 0" is true
       at zero credits, the counter wraps, and flits leave without
       credit. A base bench writing all ones to ``CTRL`` would also set
       the field to 3 on the ECO revision and break the trace comparison.
     - serious
     - A write of 0 keeps the old value and sets an error bit; in the base
       revision the field reads 1 and ignores writes, and base benches
       write it only with 1.
     - ECO bench with writes of 0 to 3 and a check that no flit leaves
       without a credit; trace comparison of both revisions over every
       base run
   * - 6
     - A write of 32 bytes or less carries one beat. "Both beats in" is
       never true, the entry never leaves and blocks its line, and the
       absent beat's byte-enable word holds an earlier owner's enables.
     - serious
     - Expected beats recorded at allocation from ``size`` and
       ``addr[5]``; an absent beat counts as written; its data and byte
       enables are zero at egress.
     - ``partial`` (writes of 1 to 32 bytes in each half of the line)
   * - 7
     - Control column too dense. Five slice columns of 24.4 um leave 38 um
       for about 2,950 um2 of CAM, matrix and control, 79% at synthesis
       and up to 98% after growth, where the pick loop and the ECO's room
       sit.
     - serious
     - Slices 0 and 1, and 2 and 3, face each other across one channel,
       widening the control column to about 66 um, held below 55% at the
       first placement.
     - first placement, with the control column's density in the run
       records
   * - 8
     - IR budget too low. Sign-off adds 1.2 mW to each macro's Liberty
       power, which charges 1.345 pJ an edge on each clock, so a macro at
       full rate counts about 6 mW and the block about 90 mW. Fed at
       40 um points, the drop is 4.4 to 5.4%.
     - serious
     - Grid sized for about 6 mW a macro, fed on each rail's M9 straps
       under 16 um pads on a 30 um pitch, stated in the integration notes
       as the chip's feed.
     - sign-off power and drop on the first routed database
   * - 9
     - Duplicate beat within the write pipeline. A duplicate one cycle
       after the original, or the same beat on both ports at once, passes
       a check that reads only the written flags, overwrites the word and
       logs no error.
     - moderate
     - Legality reads a taken flag set when the beat joins the queue, and
       compares the two ports in the same cycle.
     - ``errors`` (duplicates 0, 1 and 2 cycles apart)
   * - 10
     - Logic budget overstated. Scan-flop clock to output (about 110 ps)
       and the 5% derate leave about 870 ps, not 940 ps, and the pick loop
       is nearer 620 ps.
     - moderate
     - Budgets restated in the plan.
     - placed timing at the slow corner with scan flops, gates, derates
       and uncertainty
   * - 11
     - Throughput depends on the beat pattern. With random DataIDs a group
       is asked for one beat a cycle on average, so intake falls below
       57.6 GB/s.
     - moderate
     - The interface document states the pattern at which full rate holds
       and that random DataIDs fall below it.
     - ``workload`` (``ingress_gbps``, ``egress_gbps``);
       ``random_dataid`` (its own rate)
   * - 12
     - Credits around a core reset. ``lcrdv`` pulses in the cycles before
       the synchronized reset ends are dropped.
     - moderate
     - The interface document states the memory-side link reset to the
       cycle.
     - ``core_reset`` (credit accounting after a reset in mid-traffic)
   * - 13
     - Scan chains too long. The first synthesis gave 8,761 flops, so 16
       chains hold 548 on average and the 15 ``clk`` chains 578, against
       the 500 planned. Sixteen scan ports are part of the interface.
     - moderate
     - Found at the first synthesis and reviewed as a change of the plan:
       the limit is 580 flops a chain, and shift time grows by the same
       share. ``ENTRIES`` = 32 would still leave about 520 a chain.
     - floorplan check (chain count, length and clock of each chain);
       scan shift simulation through every chain

Second review
-------------

A second reading of the plan against the requirements found four more
cases. Rows 14 and 15 changed the interface. Rows 16 and 17 were already
met by the design as built and gained a directed check each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - Credits lost around a core reset. ``lcrdv`` has no ready and no
       output showed when the core had left reset. A memory controller
       that leaves reset two cycles earlier and grants four credits at
       once loses two into registers still in reset, and believes that
       it has granted four. With fewer credits than the pick needs, no
       line ever leaves.
     - serious
     - A registered output, ``mc_link_active``, is high from the first
       cycle in which ``lcrdv`` counts. The controller pulses ``lcrdv``
       only while it is high and takes back every credit when it falls.
     - ``core_reset`` (a credit in the first cycle of
       ``mc_link_active``, pulses while it is low dropped, its edges to
       the cycle in mid-traffic and in test mode); model cases
   * - 15
     - Old beat taken as data of a new write after a core reset. A beat
       for DBID 0 waits in the mesh while ``ready`` is low. After the
       reset a new request is given entry 0 and the old beat arrives
       while DataID 0 is expected, so it is written, the new owner's own
       beat is rejected as a duplicate, and the line leaves with the wrong
       data.
     - serious
     - ``CTRL.REQ_EN`` is 0 after a core reset. The DAT ports take and
       discard old beats as illegal, and software sets ``REQ_EN`` once the
       mesh has drained.
     - ``core_reset`` (an old beat held through the reset, taken in the
       first cycle after it and discarded, then a new write given the
       same DBID leaves with its own data)
   * - 16
     - Attribute write enable left high behind a stopped clock, so the
       read of a word in P1 meets a write of the same word.
     - serious
     - None needed. The attribute macros' write enables are registered on
       the free-running clock with a reset and are high in R2 alone; only
       the address and data registers sit on the CAM branch.
     - the project's macro model stops any simulation in which a macro
       writes and reads one word at the same edge once reset has acted, so
       every bench run and the four-state run check it; ``partial`` (a lone
       request from idle, then its pick)
   * - 17
     - Parity of an absent beat undefined. An entry reused by a 32-byte
       write keeps the earlier line's parity in the absent beat's word.
     - moderate
     - None needed. The interface states odd byte parity, and an absent
       beat leaves with data 0, byte enables 0 and parity all ones, which
       the egress registers force.
     - ``partial`` (an entry used by a full line and then by a one-beat
       write, each half); every flit's parity checked on all 32 bytes of
       both links

Closure review
--------------

A reading of run 13's records against the targets found these cases in
the physical design. None changes the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - About 12,000 hold buffers, a quarter of the instances, took the core
       from 54.9% to 61.9%, over the 60% limit. Chains hopped between clock
       gates, the data macros were clocked 50 to 72 ps after their write
       registers, capture registers sat at the mean against an input delay
       of 0, and branches were up to 50 ps apart.
     - serious
     - Chains stitched again by clock leaf after the tree; macros moved up
       the tree to lead their registers by 40 ps at FF; subtrees balanced
       to the core mean by delay buffers; SLVT clock buffers; HB delay
       cells for hold repair only.
     - hold buffers by class at the tree and on the final database
       (``scripts/hold_classes.tcl``); ``make utilization``
   * - 19
     - Port registers up to 87.1 ps from the mean at SS after routing,
       against 56.9 ps at the tree, because the tree's wire estimate put
       branches up to 46 ps from their extracted arrival, and the repair
       routed every clock net again.
     - serious
     - The clock stage balances the subtrees once more on global-routed
       clock wires, which stay within about 10 ps of extraction; the
       repair on the routed block keeps registers fixed and routes no
       clock net again.
     - sign-off ``clocks`` on the final database; the clock report
   * - 20
     - The clock report, the final report and the timing views extracted
       the wires but never read them back, and timed the block without
       them (clk mean 328.7 ps against 459.3 ps).
     - moderate
     - The SPEF is written and read at each corner, and the constraints
       are read after it.
     - the clock report against sign-off on one database; the final
       report against sign-off's slack
   * - 21
     - 46 pins over the slew limit at SS, and 14 ``scan_out`` ports driven
       by a chain's last flop with no buffer.
     - moderate
     - Slew and capacitance repaired with 10% margin on the extracted
       routed block; a buffer beside every ``scan_out`` pin at stitching.
     - sign-off ``electrical``
   * - 22
     - The repair on the routed block routed the whole block again, clock
       nets included, so it could not serve the functional ECO, which may
       not touch the clock tree.
     - serious
     - Registers keep size and place, so the repair changes no clock net
       (run 16: 929 cells, 1,655 nets, no clock net). Routing the changed
       nets alone is not solved: with guides on them alone the router broke
       6,233 other nets and crashed, so the stage still routes every signal
       net again.
     - the repair stage's count of changed nets; open until the router
       keeps the other wires
   * - 23
     - The drop depends on where the chip's bump array falls on the die,
       and the slices of a row see it at 64 alignments. At the worst one
       the estimate on VSS was 3.5%.
     - serious
     - M5 straps at 4.32 um, M8 and M9 straps 2.0 um wide; the sign-off
       feed table is the worst alignment, (24.96, 6) um.
     - ``make bump-sweep``; sign-off ``ir``
   * - 24
     - Setup was met by 2.5 ps and hold by 0.8 ps, so the functional ECO,
       which adds a compare beside the pick loop, had no room.
     - moderate
     - The repair on the routed block works to 15 ps of setup and 10 ps of
       hold and passes a block at 10 and 5 ps unchanged.
     - sign-off ``slack``
   * - 25
     - Bit 28 of the ``LINE_COUNT`` sum stuck at 0 survives mutation. The
       bench reaches bit 12 at most, may not reach into the design, and
       has the twelve runs that sign-off allows.
     - minor
     - None possible within the bench rules; the mutation bars allow it.
     - listed in the verification reference

ECO review
----------

The ECO revision (``CTRL.CREDIT_RESERVE``) was reviewed before its patch
was written, from the requirements and the ECO's sections of the plan and
the interface document alone. The throughput figure of 5 +
``CREDIT_RESERVE`` credits a DAT link was recomputed and holds. The cases
below changed the text; none changed the design as planned.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - The plan set a dependency on every allocated entry of the same line,
       so a request in R1 one cycle after its predecessor's pick would wait
       on an entry that has left, until the entry is reused and picked.
     - serious (text)
     - The plan now says allocated and not yet picked, as the interface and
       the RTL have it: the allocated bit clears at the end of P0.
     - ``same_line`` (a dependent write one cycle after its predecessor's
       pick)
   * - 27
     - A ``CTRL`` write of ``0x100`` with ``wstrb`` = ``0010`` (a counter
       clear) has bits [5:4] at 0, and the text could be read as setting
       ``BAD_RESERVE``.
     - moderate
     - A write of 0 counts only with ``wstrb[0]`` set; with it low neither
       the field nor the error bit changes.
     - ECO bench (a counter clear with ``wstrb[0]`` low, then the field and
       ``ERR_STATUS`` read)
   * - 28
     - "From the cycle after the write" could mean the cycle after the
       transfer, one cycle before the registered term changes.
     - minor
     - The plan and the interface count from the edge at which the write
       takes effect: a pick in the cycle ending at it uses the old value,
       the next cycle the new one.
     - ECO bench (a write in the cycle of a pick, with the counter between
       the old and the new value)
   * - 29
     - The ``CTRL`` table said the field ignores writes "in this revision",
       against the ECO section.
     - minor
     - The table names the base revision.
     - none needed
   * - 30
     - The value of the field after each reset alone was not stated next to
       it.
     - moderate
     - The ECO section states it: a core reset sets 1, a register-slave
       reset leaves it, as it leaves every core register.
     - ECO bench (each reset alone with the field at 3, and a read in the
       first cycle after each)
   * - 31
     - Port registers up to 66.7 ps after the clk mean on global-routed
       wires and 60.2 ps extracted (run 16), against 55.6 ps. The tree
       builder chose leaf clusters within 50 um, and 212 registers sat more
       than 15 um from their leaf buffer, up to 47 um, which spread the
       line-buffer branch over 80 ps.
     - serious
     - Leaf clusters of at most 12 sinks within 20 um. Four changes that
       moved or split the late registers' clock pins, or delayed whole
       branches, were tried first and made it worse (runs, record 11).
     - sign-off ``clocks`` on run 18; clock stage table on global-routed
       wires
   * - 32
     - ``aclk`` 42.5 ps before the clk mean at SS, extracted (run 16),
       against the clock report's 30 ps. Its root chain of 14 buffers
       extracts about 1.7 ps a buffer faster than its global-routed
       estimate.
     - moderate
     - ``aclk`` is delayed again on global-routed wires, to the clk mean
       plus 1.7 ps for each buffer of its chain.
     - ``make clock-report`` on run 18
   * - 33
     - After the repair on the routed block, 325 of 1,655 changed nets had
       a pin outside their global-route guides (run 16), because the
       incremental global route left them as they were.
     - moderate
     - A fresh global route before the new route. It made no difference to
       the slack after the route (-32.7 and -15.6 ps against -33.9 and
       -12.8 ps on run 16's database).
     - runs, record 11
   * - 34
     - The repair on the routed block is undone by its own route. Every
       signal net, clock nets included, is routed again, and the clock
       arrivals move: on run 17, hold at ``u_attr_store.entry[0]`` went
       from at least +10 ps before the route to -18.6 ps after it.
     - serious
     - Keeping the untouched wires, or the clock nets' alone, breaks the
       detailed router's reading of them (runs, record 11), so every
       signal net is still routed again. After that route, a
       threshold-voltage trim swaps cells between flavours of the same
       outline and pins, which moves no wire: on run 18's routed result,
       12 swaps took -6.1 and -1.8 ps to +11.8 and +9.0 ps (runs, record
       12).
     - sign-off ``slack`` on run 19
   * - 35
     - Clock pins of four registers at 92 to 106 ps of slew at TT (run
       18), against 60 ps: the tree builder left their leaf buffers 22 to
       84 um away, and no later stage moved them.
     - serious
     - The routed-block stage gives each register over 56 ps at SS, with
       the far registers around it, a sibling of its leaf buffer at their
       centre (four buffers on run 18's routed database).
     - sign-off ``clocks`` on run 19
   * - 36
     - The routed-block stage wrote its database after extraction (run
       19a), which drops the router's patches: thousands of spacing and
       via-enclosure errors in the database and the GDS.
     - serious
     - The database goes out before extraction, and the trim's swaps go
       into it through a second database.
     - sign-off ``routing`` and ``drc`` on run 19
   * - 37
     - Three M2 wire ends of the database, 6 nm each, missing from the GDS
       (run 19a): KLayout's DEF reader joins a path whose last segment is
       shorter than its extension, and drops the extension of the
       segment before it.
     - serious
     - The GDS rule adds the database's wire segments where the top
       cell's paths do not cover them (the three pieces on run 19a). The
       short segments came with wires that extraction had rewritten (row
       36); on run 19 the rule added nothing, and it stays as a guard.
     - sign-off ``lvs`` and ``drc`` on run 19

Release 1.0.1 review
--------------------

Release 1.0 was read against what a chip team receiving it needs, after
it had signed off. The cases below were fixed for release 1.0.1, which
rebuilds and signs off both revisions (runs, record 14), or are listed
where no fix was made.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - No supply pins. The grid was built without pins, so the DEF had
       VDD and VSS only as special nets, ``hn_wdb.pwr.v`` declared them
       as wires inside the module, and the GDS had 1,842 pin labels and
       none for a supply. A chip netlist could not connect the block's
       supplies and the chip's LVS could not name them. Only the abstract
       had them, as every shape of the grid (6,395 ``LAYER`` statements
       under VDD, mostly M3 via landings).
     - serious
     - The floorplan draws a VDD or VSS pin on each M9 strap, 20 for each
       rail, and the abstract, DEF, power netlist and GDS carry them.
       pdngen's own pins are not used, because they would also take the
       M8 and M9 strap ends on every edge, the east edge included. The
       pin order file has a line for each rail, and the floorplan check
       holds the pins to the straps.
     - run 22 (DEF, abstract, GDS labels and sign-off of both revisions;
       runs, record 14); ``check-floorplan`` in CI
   * - 39
     - The ECO layout was not repeatable. Runs 19 and 21 built the ECO
       from byte-identical base databases and inputs, and their routes
       parted at track assignment (+4.9 and +7.8 ps after the route).
       The edit removed the old credit-term cells in the order of their
       Tcl handles, which sort by memory address: on one placed database
       it gave one edited database at ``-threads 1`` and another at 2 and
       8 threads.
     - serious
     - The edit removes cells in the order of their net names, which
       gives the same edited database at 1, 2 and 8 threads. The stage
       keeps its global-route guides and the router's input, so that two
       runs can be compared.
     - two ECO stages from one base database at four threads (runs 24a
       and 24b), and run 22's ECO stage repeated at eight (run 24c):
       identical databases (runs, record 14)
   * - 40
     - The README's picture was the routed layout, in which signal wires
       cover the macros, the control column and the pin edges.
     - minor
     - The final stage also draws the placed layout with the wires
       hidden, and the README opens with that picture.
     - run 22's ``hn_wdb.floorplan.png`` (``runs/floorplan.png``)
   * - 41
     - Release 1.0 had no supply pins, and adding them changes the base
       database and with it the ECO's starting point, so neither
       revision of release 1.0 can take them by itself.
     - serious
     - Release 1.0.1 is one ``make signoff`` from a clean checkout,
       which rebuilds the base with its pins and the ECO on that base,
       and ``signoff run --release`` on both configurations.
     - run 22 (runs, record 14)
   * - 42
     - The base layout is not exactly repeatable either.
       ``optimize_mirroring`` gives one of two orientations to a cell from
       run to run on the same input: ``_59429_`` after placement (run 18
       against run 19, run 22 against run 23, and one of seven repeats of
       the placement stage on one database) and ``_42167_`` after the
       clock tree (run 23 against run 22). The second changed the rest of
       the flow: run 23 left global route at -5.6 ps of setup where runs
       21 and 22 left +10.6 ps, and its base ended at -4.7 ps of hold at
       FF and 28 slew or capacitance misses after the trim, against
       +8.4 ps and none, so a rebuild from the tag may fail sign-off.
     - serious
     - None in release 1.0.1, whose run 22 gave run 21's figures at every
       stage. Run alone on one placed database, the command gave the same
       result ten times out of ten, so the variation comes from the state
       of the session that it shares with the stage's other commands.
       Moving it changes the base layout, which then has to be closed and
       signed off again.
     - listed in the README; the repeats of the placement stage (runs,
       record 14)

Speed grade review
------------------

The plan's speed grade and its supply-pin paragraph were reviewed once,
against the requirements, the grade's limits and the released layout's
figures. The cases below changed the plan and, where they touched them,
the grade's limits. The last column names the run or check that shows
each fix, on run 29's layout of the grade (runs, record 16) and on
run 32's, release 1.1 (runs, record 18).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - Port registers already over the grade's bar. Sign-off holds them
       within 5% of the period, 50.0 ps at 1.0 GHz, and the released tree
       puts them 50.4 ps from the mean at SS. The one trial that closed
       the spread (subtrees of their own, 44.3 ps) raised the clk mean by
       about 56 ps and was never routed.
     - serious
     - The port registers sit in subtrees of their own below their
       capture gates, and the timing counts their latency. The
       routed-block stage settles each subtree within 44 ps of the
       extracted mean, since the tree's lead is set no finer than one
       delay buffer, and moves a register subtree whose port registers
       lag the mean by more than 44 ps up its root chain (plan, speed
       grade).
     - sign-off ``clocks`` of ``hn_wdb_1g`` after detailed route; spread
       by capture gate in runs/, records 16 and 23 (run 25: 55.6 ps, 72
       over; run 29: 47.1 ps, none over; run 32: 46.8 ps, none over;
       run 47: 50.8 ps, 35 over; run 48: 38.9 ps, none over)
   * - 44
     - Port budgets relaxed with the period. Scaling them would let 405 ps
       of input delay pass on mesh inputs against the specified 450 ps,
       though the neighbour's clock to output and the wire between the
       blocks do not shrink.
     - serious
     - The grade keeps the specified budgets in picoseconds; only the
       periods, and the scan pins' half cycle, change in
       ``constraints/func.sdc``.
     - sign-off ``sdc`` and ``slack`` of ``hn_wdb_1g`` (``sdc`` passes in
       CI's early run of the grade)
   * - 45
     - Supply pins against the released, frozen design. Release 1.0 has
       none and its ECO holds that base's grid; with no feed points the
       straps would be fed along their whole length, which understates
       the drop.
     - serious
     - Release 1.0.1 adds the pins and rebuilds and signs off both
       revisions, the ECO on the new base; sign-off keeps the bump feed
       points as its sources.
     - run 22 (row 38; runs, record 14)
   * - 46
     - ECO revision missing from the grade. Both revisions ship until the
       memory controller's team decides, and the compare lands on a pick
       loop that is at -48.9 ps at 1.0 GHz before the change.
     - serious
     - ``hn_wdb_1g_eco`` is the same edit on the grade's final database,
       signed off against the grade's limits, with whitespace and margin
       kept beside the pick loop.
     - sign-off of ``hn_wdb_1g_eco`` with its frozen table and cell count
       (runs 29 and 32; run 27 on run 25's base)
   * - 47
     - Recovery split. 5% OCV on about 450 ps a branch costs about 46 ps;
       a tree shorter by 100 ps gives back about 10 ps, so most of the
       111 ps must come from the logic's placement and flavours.
     - moderate
     - Stated in the plan; the grade is a new placement and tree of the
       same netlist.
     - timing of the grade by path class (runs, record 15: -100.8 ps on
       release 1.0.1's layout, +10.2 ps on run 25's)
   * - 48
     - Bench and own checks at the old period. The bench defaults to
       1.111 ns (57.6 GB/s, short of 64.0), and the idle-power run read
       1.111 ns and the 900 MHz constraints.
     - moderate
     - The grade has its own ``design.json`` (1.0 and 2.0 ns), written
       by ``scripts/level_design.py``; the idle-power run takes the
       level's period for its record and replay, and every flow session
       and project check of the grade reads the grade's period.
     - the grade's sign-off workload figures (runs 29 and 32: 64 and
       64 GB/s, 2 requests a cycle); ``idle-power`` of the grade (runs 29
       and 32: 9.3%)
   * - 49
     - Scan chains kept as laid. A new placement and tree need the chains
       stitched again by leaf, or hops across leaves come back as hold
       buffers.
     - minor
     - The chains' count and pins stay; the clock stage stitches them
       again by leaf, as in the 900 MHz flow.
     - ``scan-shift`` of the grade (runs 29 and 32: 16 chains, 707
       cycles); hold buffers in runs/ (run 25: 2,757; run 29: 3,065;
       run 32: 3,166)

Spare cell review
-----------------

The plan's spare cells and its metal-only revision of the ECO were
reviewed once, against the requirements and the released base's figures.
The group's area (17 cells, 2.09 um2), the cost in utilization and the
timing of tied spare flops were recomputed and hold: OpenSTA passes over
constant pins, so a spare flop tied low is an unclocked register, not an
unconstrained endpoint. The cases below changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 50
     - Spare registers on a gated leaf lose writes. The base's field
       ignores writes, so no ``u_csr`` gate opens when CREDIT_RESERVE is
       written. Joined to the nearest leaf, which a gate for another
       register drives, the spare flops load 1 at reset and never again:
       a write of 3 reads back 1, and with 2 credits on a link the
       metal-only revision picks a line that ``hn_wdb_eco`` holds.
       Widening that gate's enable would load the other register on extra
       cycles.
     - serious
     - The three registers join a ``u_csr`` leaf of ``clk`` that no gate
       drives, found by query, and each data input carries its own load
       condition (write, write of 0, clear, reset), built from spares.
     - sign-off's bench on the metal-only revision's final netlist, whose
       ECO runs write 3 and read 3, write 0 and read 3 with bit 4 set,
       clear it, and starve a link with the reserve at 3
   * - 51
     - Chains over their limit. The base's longest chain holds 579 flops
       against 580, so three registers joined to one chain take it to
       582. The plan's Scan section still said 500 flops a chain, which
       the released base breaks (8,762 flops in 16 chains), and the ECO
       provision counted two registers where the change has three.
     - serious
     - The Scan section states the 580 of row 13; the three registers
       join three different chains; the ECO provision counts three
       registers.
     - CI's chain check, and the scan-shift run through every chain of
       ``hn_wdb_metal_eco``
   * - 52
     - Names of used spares. A spare flop renamed to its RTL register's
       name would count in the frozen check, which knows cells by name,
       as one cell removed and one added against a goal of 0; a sign-off
       table that named spares by ``spare_*`` would also cover the three
       live registers.
     - moderate
     - Used spares keep their names; equivalence matches renamed
       registers; no sign-off table names spares by a pattern that covers
       a used one.
     - ``hn_wdb_metal_eco`` sign-off: equivalence with every register
       matched, frozen ``cells_added`` 0 and ``cells_removed`` 0
   * - 53
     - The start database is a rebuild, not the taped-out base.
       ``make signoff`` rebuilds the base before the metal-only stage, so
       a rebuild that differs from the release by one trim swap or hold
       buffer would be frozen against itself, and the masks would be
       signed off on a base that the wafers do not have. Five repeats of
       the placement stage do not show that the later stages repeat.
     - moderate
     - The release records a digest of its final base's base layers
       (names, masters, places, orientations, fill) in the repository,
       and the metal-only stage compares its start with it and stops on a
       difference.
     - five placement repeats with one MD5; the metal-only stage's log
       with the release run's digest equal to the recorded one
