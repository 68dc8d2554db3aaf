source flow/hn_wdb/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

set out $build/place
file mkdir $out

open_stage $build/floorplan/floorplan.odb constraints/func.sdc
apply_dont_use [concat $dont_use $place_dont_use]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# port buffers
# the neighbour's driver sees one buffer pin on every input; buffer_ports
# passes over the inputs under case analysis, and insert_buffer crashes
# when naming a buffer, so those two get theirs by odb
set port_buffer BUFx2_ASAP7_75t_R
buffer_ports -inputs -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] input_$port]
  set loads [odb::dbNet_create $block ${port}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $loads
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $loads
}

# spare groups beside the registers that a late change is most likely to
# touch, found where a trial placement puts them
if {$spare_pitch > 0} {
  global_placement -timing_driven -routability_driven -density $place_density
  source flow/hn_wdb/spares.tcl
  set placed {}
  foreach {name count patterns} $spare_beside {
    lappend placed {*}[spares::place_beside $name $count $patterns]
  }
  spares::report $out/spares.txt w $placed
  puts "spares: [llength $placed] groups beside their registers"
}

global_placement -timing_driven -routability_driven -density $place_density

# a group beside registers moves after them when this placement leaves it
# further off their median than the limit (the floorplan check allows 20 um)
set spare_follow_limit 10.0
if {$spare_pitch > 0} {
  set moved {}
  foreach {name count patterns} $spare_beside {
    lappend moved {*}[spares::follow $name $count $patterns $spare_follow_limit]
  }
  spares::report $out/spares.txt a $moved
  puts "spares: [llength $moved] groups moved after their registers"
}

# scan chains by placement
set lengths [scan_stitch {clk aclk} $async_inputs $chains $chain_max $out/chains.txt]
puts "scan chains: $lengths"

global_connect
estimate_parasitics -placement
write_db $out/global.odb
report_stage $out global
