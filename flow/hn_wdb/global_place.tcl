source flow/hn_wdb/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

set out $build/place
file mkdir $out

open_stage $build/floorplan/floorplan.odb constraints/func.sdc
apply_dont_use [concat $dont_use $place_dont_use]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_placement -timing_driven -routability_driven -density $place_density

# scan chains by placement
set lengths [scan_stitch {clk aclk} $async_inputs $chains $chain_max $out/chains.txt]
puts "scan chains: $lengths"

global_connect
estimate_parasitics -placement
write_db $out/global.odb
report_stage $out global
