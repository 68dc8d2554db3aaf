source flow/hn_wdb/setup.tcl
source flow/lib/stage.tcl

set out $build/route

set ::clock_tree_built 1
open_corners $out/global.odb constraints/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -drc_report_iter_step 5 -verbose 1
write_db $out/routed.odb

# fill every free site; taps stay where they are
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $out/$design.odb

set violations [detailed_route_num_drvs]
puts "router violations $violations"
if {$violations} { error "detailed route left $violations violations" }
