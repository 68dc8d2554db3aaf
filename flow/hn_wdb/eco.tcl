source flow/hn_wdb/setup.tcl
source flow/lib/stage.tcl
source flow/lib/clocks.tcl
source flow/hn_wdb/leaf_slew.tcl
source flow/hn_wdb/trim.tcl

# this stage's own settings: the leaf slew repair (ps at the slow corner
# on the routed extraction, against sign-off's 60 ps at TT, which run 18
# put 3 to 4 ps below the slow corner's figure; um), and the setup target
# of the threshold-voltage trim after the route (ps, rounds); its hold
# target is a level's setting
set leaf_slew_limit 56
set leaf_far_distance 15
set trim_setup_target 10
set trim_rounds 10

set out $build/eco
file mkdir $out
set database [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/route/$design.odb"}]

# a functional change of the routed base, when ECO_EDIT names its script
set edit [expr {[info exists ::env(ECO_EDIT)] ? $::env(ECO_EDIT) : ""}]

read_corners $repair_flavours
read_db $database
set_parasitics
read_extracted $out/routed.spef {slow fast}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
apply_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
report_stage $out routed

# the kit sets no fanout limit, and the fanout count crashes the timer here
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# a routed block within its margins at both corners passes unchanged
set routed_setup [sta::worst_slack -max]
set routed_hold [sta::worst_slack -min]
set routed_electrical [electrical_misses]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" $routed_setup $routed_hold $routed_electrical]
if {$edit eq "" && $routed_setup >= $eco_setup_floor && $routed_hold >= $eco_hold_floor && !$routed_electrical && ![llength [slow_leaves $leaf_slew_limit]]} {
  puts "eco: nothing to repair"
  write_db $out/$design.odb
  exit
}

# cells and connections as they stand before the repair
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms [lmap iterm [$net getITerms] { $iterm getName }]
    lappend terms {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set state [$net getName] [lsort $terms]
  }
  return $state
}

# The extraction has no wires for nets that the repairs made or changed, and
# without them a new net reads as a short one; they are estimated from
# their Steiner trees instead.
proc estimate_changed {nets_before} {
  set count 0
  dict for {name terms} [net_state] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $terms} continue
    set net [sta::find_net $name]
    if {$net eq "NULL"} { error "eco: net $name not found by the timer" }
    est::estimate_parasitic_net $net
    incr count
  }
  return $count
}

# registers and clock gates keep their size and place, so that no clock
# wire moves; dont_touch would also bar hold buffers at their inputs
set_dont_use [get_lib_cells {*/SDF* */ICG*}]
remove_fillers
set cells_before [cell_state]
set nets_before [net_state]
global_route -start_incremental

# clock pins with a slow edge, on the base only
if {$edit eq ""} { repair_leaf_slew $leaf_slew_limit $leaf_far_distance }

# A level that sets port_settle_margin holds each capture gate's registers
# within the port limit less that margin of the extracted mean, with delay
# buffers of about delay_step ps each in front of the gate's clock pin. The
# tree's estimates placed them up to 20 ps further ahead than extraction
# does (run 25), and no delay before the route can be read this exactly.
if {$edit eq "" && $port_settle_margin ne ""} {
  set mean [core_mean slow]
  set bound [expr {$port_skew_limit - $port_settle_margin}]
  foreach gate [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $gate] || ![string match $capture_gates [$gate getName]]} continue
    set offsets [lmap value [latencies [subtree_registers [[$gate findITerm GCLK] getNet]] slow] { expr {$value - $mean} }]
    set least [tcl::mathfunc::min {*}$offsets]
    set most [tcl::mathfunc::max {*}$offsets]
    set count [expr {max(0, int(ceil((-$least - $bound) / double($delay_step))))}]
    while {$count && $most + $count * $delay_step > $bound} { incr count -1 }
    puts [format "eco: %s registers %+.1f to %+.1f ps from the mean, %d delay buffers" [$gate getName] $least $most $count]
    for {set index 0} {$index < $count} {incr index} { pin_delay [$gate findITerm CLK] }
  }

  # The late side: a register subtree below a root chain whose port
  # registers lag the mean by more than the same bound moves up its chain
  # (hoist), to the net that brings its registers' mean nearest the core
  # mean. The tree balances these subtrees on estimates, and the grade's
  # run 47 left the bank-group subtree, which holds the memory-side output
  # registers, 32 ps late on average after the route and up to +50.8 ps.
  set mean [core_mean slow]
  set port_pins [dict create]
  foreach pin [port_register_pins $async_inputs] { dict set port_pins [get_full_name $pin] 1 }
  foreach root [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_regs_* [$root getName]]} continue
    set registers [subtree_registers [[$root findITerm Y] getNet]]
    set most ""
    foreach pin $registers {
      if {![dict exists $port_pins [get_full_name $pin]]} continue
      set offset [expr {[pin_latency $pin slow] - $mean}]
      if {$most eq "" || $offset > $most} { set most $offset }
    }
    if {$most eq "" || $most <= $bound} continue
    puts [format "eco: %s port registers up to %+.1f ps from the mean" [$root getName] $most]
    hoist [$root findITerm A] $registers $mean slow
  }
}

# A level that sets aclk_settle_margin holds the aclk registers' mean within
# the clock report's limit less that margin of the core mean at both
# corners, with delay buffers at the aclk root. The tree balances the root
# at the slow corner on estimates, and run 36 left the mean 20.4 ps early at
# SS and 30.2 ps early at FF against 30. The fast corner's step is the slow
# one scaled by the ratio of the core means.
if {$edit eq "" && $aclk_settle_margin ne ""} {
  set bound [expr {$aclk_offset_limit - $aclk_settle_margin}]
  set aclk_sinks [dict get [register_pins] aclk]
  set offsets {}
  set steps {}
  foreach corner {slow fast} {
    set mean [core_mean $corner]
    lappend offsets [expr {[mean [latencies $aclk_sinks $corner]] - $mean}]
    lappend steps [expr {$delay_step * $mean / [core_mean slow]}]
  }
  set count 0
  while {$count < 4} {
    set shifted [lmap offset $offsets step $steps { expr {$offset + $count * $step} }]
    if {[tcl::mathfunc::min {*}$shifted] >= -$bound} break
    set next [lmap offset $offsets step $steps { expr {$offset + ($count + 1) * $step} }]
    if {[tcl::mathfunc::max {*}$next] > $bound} break
    incr count
  }
  puts [format "eco: aclk mean %+.1f ps (slow) and %+.1f ps (fast) from the core mean, %d delay buffers" {*}$offsets $count]
  set root [lindex [[[ord::get_db_block] findNet aclk] getITerms] 0]
  for {set index 0} {$index < $count} {incr index} {
    pin_delay $root
    set root [lindex [[[ord::get_db_block] findNet aclk] getITerms] 0]
  }
}

# slew, capacitance and fanout, then setup, then hold; pin swaps and clones
# are left out, because they move loads between nets of cells that
# otherwise stay as they are. After a functional change only hold is
# repaired, with a cap on the buffers, because the change and its repair
# may add or move no more than 300 cells.
if {$edit eq ""} {
  # an output that leaves through a gate (bvalid and rvalid, gated by
  # aresetn) gets a buffer at its port, as sign-off wants at every output
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set master [[$driver getInst] getMaster]
    if {[$master isSequential] || [regexp {^(BUF|INV|HB|TIE)} [$master getName]]} continue
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] output_[string map {[ _ ] _} $name]]
    set inner [odb::dbNet_create $block [string map {[ _ ] _} $name]_gated]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco: port $name buffered"
  }

  # Scan shift times the reset pins as tester inputs from the mean clock
  # arrival, and the registers that sample them sit beside the pins, so
  # their hold missed by up to 32 ps at FF in shift (run 46). A delay cell
  # after each pin's input buffer covers every such register; the pins'
  # 500 ps bound in functional mode leaves room for it.
  foreach port $async_inputs {
    set input ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getInst] }
    }
    set net [[$input findITerm Y] getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] hold_$port]
    set loads [odb::dbNet_create $block ${port}_held]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $loads
    }
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $loads
    $delay setLocation {*}[$input getLocation]
    $delay setPlacementStatus PLACED
    puts "eco: $port held behind [$delay getName]"
  }

  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -verbose
  # a hold repair's delay cell drives weakly, and one of run 28's left a
  # net with a scan and a data input at 398 ps of slew after the route
  if {$eco_estimate_repaired} { puts "eco: [estimate_changed $nets_before] nets estimated before the hold repair" }
  repair_hold $eco_hold_margin -skip_pin_swap -skip_gate_cloning -verbose
  if {$eco_estimate_repaired} {
    puts "eco: [estimate_changed $nets_before] nets estimated, [electrical_misses] slew or capacitance misses"
    # the hold repair's delay cells keep their size, so that a slow net of
    # theirs gets a buffer and keeps its delay
    set delay_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $cells_before [$inst getName]] || [[$inst getMaster] getName] ni $hold_cells} continue
      lappend delay_cells [sta::find_instance [$inst getName]]
    }
    set_dont_touch $delay_cells
  }
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  if {$eco_estimate_repaired} {
    unset_dont_touch $delay_cells
    puts "eco: [llength $delay_cells] delay cells held, [estimate_changed $nets_before] nets estimated, [electrical_misses] slew or capacitance misses"
  }
  # a buffer of the electrical repair can split a register's output from a
  # slow scan wire and speed up its other paths (run 33: 54 ps off the hold
  # of two macro data inputs), so hold is repaired once more after it
  if {$eco_hold_after_electrical} {
    repair_hold $eco_hold_margin -skip_pin_swap -skip_gate_cloning -verbose
    puts "eco: [estimate_changed $nets_before] nets estimated after the second hold repair, [electrical_misses] slew or capacitance misses"
  }
} else {
  source $edit
  repair_hold $eco_edit_hold_margin -skip_pin_swap -skip_gate_cloning -max_buffer_percent $eco_edit_buffer_percent -verbose
}

# only new and resized cells are legalized; every other cell is locked
set block [ord::get_db_block]
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# The incremental route left a fifth of the changed nets with guides that
# miss a new or moved pin (run 16: 325 of 1,655 nets), so a fresh global
# route guides every net. On run 16 it did not change the routed slack.
global_route -end_incremental
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt
write_guides $out/route.guide

# nets that the repair changed: those whose pins changed, and those of new,
# moved or resized cells
set touched [dict create]
set nets_after [net_state]
dict for {name terms} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} { dict set touched $name 1 }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
set clock_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $name }
}
puts [format "eco: %d cells new, moved or resized, %d nets changed, %d of them clock nets" \
  [llength $changed] [dict size $touched] [llength $clock_nets]]
foreach name $clock_nets { puts "eco: clock net $name changed" }

# The changed nets alone should be routed again. The router routes every
# net that has guides, over the wires already there, which took the whole
# block again with about two million violations; with guides on the changed
# nets alone it broke the connections of 6,233 others and crashed (run 16).
# Until that is solved every signal wire goes and the block is routed again
# on its guides, clock nets included.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# the router's input, so that two runs of the stage can be compared
write_db $out/unrouted.odb

set start [clock seconds]
detailed_route -output_drc $out/drc.rpt -drc_report_iter_step 5 -verbose 1
puts [format "eco: detailed route %d s" [expr {[clock seconds] - $start}]]

filler_placement $fill_cells
check_placement -verbose
global_connect
# the database goes out before extraction, which drops the router's patches
write_db $out/$design.odb

read_extracted $out/eco.spef {slow fast}
report_stage $out eco
puts [format "eco: %d slew or capacitance misses" [electrical_misses]]

# the route's spread, taken back by threshold-voltage swaps alone, which
# keep every place and wire (flow/hn_wdb/trim.tcl); this session's wires
# have lost their patches to the extraction, so the swaps go into the
# database written above, read as a second database
trim::run $trim_setup_target $trim_hold_target $trim_rounds
set handle [open $out/trim.swaps.txt w]
puts $handle [join $trim::log \n]
close $handle
report_stage $out trim
puts [format "eco: %d slew or capacitance misses after the trim" [electrical_misses]]
set routed [odb::dbDatabase_create]
odb::read_db $routed $out/$design.odb
set routed_block [[$routed getChip] getBlock]
set swapped 0
foreach name [lsort -unique [trim::swapped_cells]] {
  set master [[[$block findInst $name] getMaster] getName]
  set inst [$routed_block findInst $name]
  if {$inst eq "NULL"} { error "trim: $name is not in $out/$design.odb" }
  if {[[$inst getMaster] getName] eq $master} continue
  if {![$inst swapMaster [$routed findMaster $master]]} { error "trim: $name cannot take $master" }
  incr swapped
}
odb::write_db $routed $out/$design.odb
puts "eco: $swapped cells of $out/$design.odb take their trimmed flavour"

set violations [detailed_route_num_drvs]
puts "router violations $violations"
if {$violations} { error "the ECO route left $violations violations" }
