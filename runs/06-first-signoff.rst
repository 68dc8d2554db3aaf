First whole sign-off run
========================

``signoff run signoff/hn_wdb.toml -j 6`` was run whole on the routed
database of run 6 (RTL 0c6f2ba), to find what the layout needs before the
next pass. The working tree held the RTL of the next revision (f80a351,
with ``mc_link_active``), so every check that compares the layout with
the RTL, and every bench-based check, failed or could not run on the port
it lacks. The run took 35 minutes. It was not recorded.

================ ======== ==========================================================
Check            Verdict  Finding
================ ======== ==========================================================
drc              pass     3 of 3, 1,709 s; 0 violations
lvs              pass     7 of 7
routing, grid    pass     6 of 6 and 7 of 7
clocks, sdc      pass     16 of 16 and 21 of 21; port skew 48.9 ps, clock slew 51.6 ps
equiv            fail     18 macro clock pins differ from the synthesised netlist
electrical       fail     8,828 ``scan_en`` pins over the slew limit; 24 inputs meet
                          logic with no buffer
slack            fail     setup -17.5 ps (func SS); hold -22.1 ps (func FF), -57.9 ps
                          (shift SS)
structure        fail     2 constant outputs and 16 unread inputs not listed
crossings        fail     the shift-mode reset entry matched nothing
power, ir        error    the final netlist lacks ``mc_link_active``
================ ======== ==========================================================

The equivalence check found a real fault of the layout. Nine of the ten
data macros had been hung beside the nearest leaf buffer of the line
branch, and that leaf sat behind a clock gate that synthesis had made for
a register enable. The macro clocks therefore carried that enable. The
clock script now takes a leaf only when no gate of synthesis stands
between it and the root gate of its branch, and stops when a branch has
no such leaf.

The other findings and their fixes:

* Port buffers: every input now meets a ``BUFx2`` placed ahead of global
  placement. ``buffer_ports`` passes over ``scan_en`` and ``test_mode``,
  which are under case analysis, and ``insert_buffer`` crashed in naming,
  so those two are buffered by odb.
* ``scan_en`` slew: the buffer tree of runs 7 and 8 is on main.
* Hold in shift: the worst paths ran from ``rst_n`` and ``aresetn`` into
  the first stage of their synchronizers. In shift every flop takes its
  scan input, so the reset pins reach no capturing pin. Their hold is
  excepted in the shift constraints, and the scan shift simulation now
  toggles both resets at random in every cycle.
* Hold in func: 144 endpoints at FF, most of them macro write inputs,
  which the macro clocks of run 8 and the new hold repair on the routed
  database address.
* Setup: -17.5 ps from the request line into the dependency matrix, 42
  endpoints. The repair on the routed database now repairs setup before
  hold.
* Structure: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are always 0, and
  16 inputs have no effect by the specification. Both are listed under
  ``[[allow]]`` with their reasons.
* Crossings: in shift both resets are timed as synchronous inputs, so the
  ``other`` entry for them matched nothing and was removed.

The flow's own extraction on the same database gave setup -17.5 ps and
hold -22.1 ps, equal to sign-off's figures.
