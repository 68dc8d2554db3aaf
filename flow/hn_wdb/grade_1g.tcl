# the 1.0 GHz grade, over the 900 MHz settings

# synthesis and constraints
set clock_period 1000

# port registers against the mean arrival: 5% of the period at sign-off
set port_skew_limit 50

# run 25 led the port registers by 35 ps after the tree and ended 55.6 ps
# from the extracted mean; 24 ps leaves the same drift 5 ps inside 50
set port_lead 24

# run 25 left 5 slew misses of up to 5% after the routed block's new route,
# and hold 4.3 ps after 20 ps lost to it; both repairs aim further ahead
set eco_slew_margin 20
set eco_hold_margin 15
