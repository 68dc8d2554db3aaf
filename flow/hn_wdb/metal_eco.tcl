source flow/hn_wdb/setup.tcl
source flow/lib/stage.tcl
source flow/lib/clocks.tcl

set out $build/eco
file mkdir $out

read_corners $repair_flavours
read_db $::env(ECO_INPUT)
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# the cone on the base's spare cells: no cell is added, moved, resized or
# swapped, and fill stays, so only the signal masks change
set eco_spares 1
source flow/hn_wdb/eco_function.tcl

# every signal wire goes and the block is routed again on fresh guides, as
# in the routed-block stage, because this router cannot route the changed
# nets alone around the others (runs, record 11)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt
write_guides $out/route.guide
write_db $out/unrouted.odb

set start [clock seconds]
detailed_route -output_drc $out/drc.rpt -drc_report_iter_step 5 -verbose 1
puts [format "eco: detailed route %d s" [expr {[clock seconds] - $start}]]

check_placement -verbose
global_connect
# the database goes out before extraction, which drops the router's patches
write_db $out/$design.odb

# no repair may insert or size a cell here, so misses are reported only
read_extracted $out/eco.spef {slow fast}
report_stage $out eco
puts [format "eco: %d slew or capacitance misses" [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]

set violations [detailed_route_num_drvs]
puts "router violations $violations"
if {$violations} { error "the metal-only route left $violations violations" }
