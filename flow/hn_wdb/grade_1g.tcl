# the 1.0 GHz grade, over the 900 MHz settings

# synthesis and constraints
set clock_period 1000

# no spare cells in the grade, and its placement as released
set spare_pitch 0
set mirror_apart 0

# port registers against the mean arrival: 5% of the period at sign-off
set port_skew_limit 50

# global route repairs a second round unless the first comes within 20 ps;
# run 50's first round ended at -47.2 ps, inside the 900 MHz floor, and its
# detailed route came out at -84.5 ps and the routed block at -234.9 ps with
# 19 slew misses, where run 47's second round had reached +9.1 ps
set global_setup_floor -20

# the tree's 35 ps lead left the beat registers of run 25 45 ps ahead of
# the extracted mean on average, and up to 55.6; the routed-block stage
# brings each capture gate's registers within 44, and the new route moves
# them by a few ps
set port_settle_margin 6

# the routed block's hold floor and the trim's hold target, as released,
# and no aclk delay on the routed block; the hold repair runs again after
# the electrical one, which in the layout of the repaired RTL took the
# data inputs of a lane-3 macro to -15.7 ps after the route, as it had
# two of the 900 MHz base's in run 33
set eco_hold_floor 5
set trim_hold_target 5
set eco_hold_after_electrical 1
set aclk_settle_margin ""

# run 25 left 5 slew misses of up to 5% after the routed block's new route,
# and hold 4.3 ps after 20 ps lost to it; both repairs aim further ahead
set eco_slew_margin 20
set eco_hold_margin 15

# a delay cell of the hold repair drove 403 ps of slew after run 28's
# route, on a net that no flavour could mend
set eco_estimate_repaired 1

# the ECO's hold repair aims at the sign-off floor: the base holds 5.2 ps,
# and at 10 ps the repair spent its whole cap on base endpoints (run 29),
# among them a delay cell on the request line that cost 120 ps of setup
set eco_edit_hold_margin 5
