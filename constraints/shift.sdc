# times in ps, capacitances in fF

# clocks, both from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macro has only a typical view, so it gets twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test mode: the reset pins drive the resets directly
set_case_analysis 1 [get_ports test_mode]

# drivers and loads, as in functional mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival aclk]

# tester budget
# the tester drives and strobes every pin through the pads and the chip's
# wiring; 4,000 ps of each 10,000 ps cycle is left to that on each side
# chain 15 holds the aclk flops, so its two pins go with the register slave
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chain_in "scan_in\[$chain\]"
  lappend core_chain_out "scan_out\[$chain\]"
}
set core_in [concat [get_ports -filter "direction == input" {rxreq* rxdat* txrsp*_ready mc_*_lcrdv scan_en test_mode}] \
  [get_ports $core_chain_in]]
set core_out [concat [get_ports -filter "direction == output" {rxreq*_ready rxdat*_ready txrsp* mc_*}] \
  [get_ports $core_chain_out]]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

set axi_in [get_ports -filter "direction == input" {s_axi_* scan_in[15]}]
set axi_out [get_ports -filter "direction == output" {s_axi_* scan_out[15]}]
set_input_delay {*}$registers -max 4000 $axi_in
set_input_delay {*}$registers -min 0 $axi_in
set_output_delay {*}$registers -max 4000 $axi_out
set_output_delay {*}$registers -min 0 $axi_out

# resets
# the tester drives both like every other pin, so in a capture cycle their
# hold into the registers is checked as well as their setup
set_input_delay {*}$core -max 4000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$registers -max 4000 [get_ports aresetn]
set_input_delay {*}$registers -min 0 [get_ports aresetn]
