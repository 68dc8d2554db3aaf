RTL freeze
==========

The RTL is frozen at commit f80a351. Its files under ``rtl/`` have not
changed since, and the runs from run 9 on are built from them. Later RTL
changes need a reason from a report, a review or a failing test.

The die outline is fixed with it: 164.16 by 118.80 um, 19,502.2 um2, with
a core of 159.84 by 114.48 um (18,298.5 um2). Sized at 52% from the
synthesis of the frozen RTL, it is 2.16 um narrower than the outline of
runs 3 to 8, and ``floorplan.tcl`` now sets it directly, so that a later
synthesis cannot move it. Rebuilt with the outline set, the floorplan has
the same die, core, macros and pins as that of run 9; only 1,701 tap and
end-cap instances differ, by name or place.

Last changes
------------

Two cases of the second design review (Hematite-WDB design review, rows 14
and 15) changed the interface, and so the RTL:

* ``mc_link_active``, a registered output on the south edge, is the
  inverted early core reset. It is high from the first cycle in which an
  ``lcrdv`` pulse counts, so a memory controller no longer loses credits
  that it grants while the core is still in reset.
* ``CTRL.REQ_EN`` resets to 0, so no request is taken after a core reset
  until software has let the mesh drain beats for DBIDs given before it.
  Such a beat is taken and discarded as illegal.

Rows 16 and 17 were already met by the RTL and gained checks only. Synthesis
of f80a351 gave 42,478 cells with 8,762 flops, one more than before, for
``mc_link_active``, and 66 clock gates.

Trace comparison
----------------

``make trace-compare FIRST=5ff6f69 SECOND=HEAD`` ran every bench run on the
last revision before the change (with its own bench) and on the frozen RTL
(with the bench that sets ``REQ_EN`` in its start-up, at commit 0a47cc2).
No run is identical, as intended. In eleven runs the differences are the
new port, the REQ readies in cycles 14 to 25 and the register-slave ports
in cycles 15 to 26, which is the start-up write of ``CTRL``. Every other
port is identical in every cycle, so traffic starts in the same cycle and
every flit leaves as before.

::

   test=workload: differs
     mc_link_active only in the second
     rxreq0_ready differs in 12 cycles, from 14 to 25
     rxreq1_ready differs in 12 cycles, from 14 to 25
     s_axi_awvalid differs in 8 cycles, from 15 to 24
     ...
     s_axi_bready differs in 4 cycles, from 19 to 26

``partial`` differs in the same way over its first 917 cycles and then
runs 109 cycles longer, for the new scenarios of rows 16 and 17.
``core_reset`` differs from cycle 236 on, where the new bench holds an old
beat through the reset and writes ``REQ_EN`` after it, so its traffic after
the reset is new.
