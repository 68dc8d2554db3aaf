Flow checks on damaged inputs
=============================

The checks that CI runs on the flow were each run once on a damaged copy
of their input, to show that they fail. The damaged copies lived in the
build folder only.

=============================== ================================================ ==========================================
Check                           Damage                                           Result
=============================== ================================================ ==========================================
``checks.tcl`` (``make          an SDC port pattern ``mc_*_credit`` that          stopped: ``get_ports mc_*_credit matches
ci-flow``)                      matches nothing                                  nothing``
``checks.tcl``                  the ``mc_*`` output delays removed               ``check_setup`` listed the outputs as
                                                                                 unconstrained, check failed
``checks.tcl``                  placed database with a macro moved off its       reported the macro off track, the macro
                                track onto another, a cell off the supply nets   overlap and ``_41814_/VDD`` on no supply
                                                                                 net
``check_floorplan.py``          slice-1 macro mirrored and moved onto slice 0,   failed orientation, channels (10.52 um),
                                one north pin moved to the east edge             macro grid, halos (1,966 cells inside) and
                                                                                 pin sides, exit 1
``check_floorplan.py``          the placed design with the first scan-chain      failed chain length (578 and 579 flops)
                                limit of 500                                     until the limit became 580
=============================== ================================================ ==========================================

With the undamaged inputs of run 3 all of them pass, and so does
``signoff run --early`` on the placed database (lock, taps, sdc,
constrained and exceptions).
