source flow/hn_wdb/setup.tcl
source flow/lib/stage.tcl

set out $build/eco
file mkdir $out

set ::clock_tree_built 1
open_corners $build/route/$design.odb constraints/func.sdc
apply_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# extracted parasitics of the routed wires; the kit has one set of rules,
# so both corners read the same file
proc read_extracted {file} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $file
  read_spef -corner slow $file
  read_spef -corner fast $file
}

read_extracted $out/routed.spef
report_stage $out routed

# a routed block that meets timing at both corners passes unchanged
set routed_setup [sta::worst_slack -max]
set routed_hold [sta::worst_slack -min]
if {$routed_setup >= 0 && $routed_hold >= 0} {
  puts [format "eco: setup %.1f ps, hold %.1f ps, nothing to repair" $routed_setup $routed_hold]
  write_db $out/$design.odb
  exit
}

# cells as they stand before the repair
proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

# setup, then hold, repaired into the gaps that the fillers leave; the
# hold margin covers the new route below, clock nets included
set eco_setup_margin 5
set eco_hold_margin 10
remove_fillers
set before [placement_state]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
detailed_placement

# cells new, moved or resized, for the record
set touched 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
  incr touched
}
puts "eco: $touched cells new, moved or resized"

global_route -end_incremental

# every signal wire goes and the block is routed again on the new guides;
# the detailed router took the routed block with a few nets cleared as a
# whole route over the old wires and did not converge
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

detailed_route -output_drc $out/drc.rpt -drc_report_iter_step 5 -verbose 1
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $out/$design.odb

read_extracted $out/eco.spef
report_stage $out eco

set violations [detailed_route_num_drvs]
puts "router violations $violations"
if {$violations} { error "the ECO route left $violations violations" }
