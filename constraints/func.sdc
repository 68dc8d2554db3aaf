# times in ps, capacitances in fF

# clocks
# a speed grade sets clock_period before this file is read (the flow's
# setup, or sign-off's mode variables); aclk is clk divided by two outside
# the block, so both are timed as one synchronous pair with rising edges at 0
if {![info exists ::clock_period]} { set ::clock_period 1111 }
create_clock -name clk -period $::clock_period [get_ports clk]
create_clock -name aclk -period [expr {2 * $::clock_period}] [get_ports aclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the divider outside may deliver aclk up to 50 ps early or late against
# clk at the pins, so paths between the two clocks carry that on top
set aclk_offset 50
foreach {from to} {clk aclk aclk clk} {
  set_clock_uncertainty -setup [expr {33 + $aclk_offset}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {8 + $aclk_offset}] -from [get_clocks $from] -to [get_clocks $to]
}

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

# functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# functional mode: reset synchronizers in the path, test bypass off
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# every port meets a neighbour's port buffer within a few um, so each input
# is driven by a BUFx4 and each output sees its input pin and 20 um of wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival aclk]

# mesh REQ, DAT and RSP
set mesh_in [get_ports -filter "direction == input" {rxreq* rxdat* txrsp*_ready}]
set mesh_out [get_ports -filter "direction == output" {rxreq*_ready rxdat*_ready txrsp*}]
set_input_delay {*}$core -max 450 $mesh_in
set_input_delay {*}$core -min 0 $mesh_in
set_output_delay {*}$core -max 500 $mesh_out
set_output_delay {*}$core -min 0 $mesh_out

# memory side
set mc_in [get_ports mc_*_lcrdv]
set mc_out [get_ports -filter "direction == output" mc_*]
set_input_delay {*}$core -max 610 $mc_in
set_input_delay {*}$core -min 0 $mc_in
set_output_delay {*}$core -max 550 $mc_out
set_output_delay {*}$core -min 0 $mc_out

# register slave
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$registers -max 1100 $axi_in
set_input_delay {*}$registers -min 0 $axi_in
set_output_delay {*}$registers -max 1100 $axi_out
set_output_delay {*}$registers -min 0 $axi_out

# test ports, quiet in this mode, with half a cycle each way
# chain 15 holds the aclk flops, so its two pins are timed from aclk
set test_delay [expr {$::clock_period / 2}]
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chain_in "scan_in\[$chain\]"
  lappend core_chain_out "scan_out\[$chain\]"
}
set test_in [get_ports [concat scan_en test_mode $core_chain_in]]
set_input_delay {*}$core -max $test_delay $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max $test_delay [get_ports $core_chain_out]
set_output_delay {*}$core -min 0 [get_ports $core_chain_out]
set_input_delay {*}$registers -max $test_delay [get_ports {scan_in[15]}]
set_input_delay {*}$registers -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$registers -max $test_delay [get_ports {scan_out[15]}]
set_output_delay {*}$registers -min 0 [get_ports {scan_out[15]}]

# resets
# timed from the clock edge at the pin, not from the tree's mean, because
# the bounds below are pin to first stage and ignore clock latency
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock aclk 0 [get_ports aresetn]

# rst_n is asserted asynchronously and reaches the first stage of its
# two-register synchronizer, the register that tells the register slave of a
# coming core reset and that slave's address readies, so its setup is
# bounded to keep them near the pin and its hold is not checked
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# aresetn likewise, into its synchronizer in the aclk domain, and into the
# two response registers and the gates that hold bvalid and rvalid low
# while it is low
set_max_delay 500 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]

# on the way out through those gates, a fall of aresetn at an aclk edge must
# reach the master before the next edge, like any output of the slave: this
# bound less the output delay leaves the cycle less uncertainty
set_max_delay [expr {2 * $::clock_period - 33}] -ignore_clock_latency -from [get_ports aresetn] \
  -to [get_ports {s_axi_bvalid s_axi_rvalid}]
