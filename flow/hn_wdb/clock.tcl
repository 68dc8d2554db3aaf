source flow/hn_wdb/setup.tcl
source flow/lib/stage.tcl
source flow/lib/clocks.tcl
source flow/lib/scan.tcl

set out $build/cts
file mkdir $out

open_corners $build/place/$design.odb constraints/func.sdc
apply_dont_use [concat $dont_use $place_dont_use]
unset_dont_use [get_lib_cells [lmap cell [concat $clock_root_buffer $clock_buffers] { string cat */ $cell }]]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# the platform's clock wire figure is M2-like; the trunks run on M5
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# root gates beside the clock pin, so that each gated branch starts where
# the free-running one does and differs from it by one gate delay
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set x [expr {[[$block getCoreArea] xMin] + 1000}]
set y [$pin_box yMin]
foreach gate [root_gates] {
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr x 2000
}
detailed_placement

# macros off the tree; they join the register tree afterwards
set macro_branch {}
foreach inst [macro_insts] {
  foreach name {wclk rclk} {
    set iterm [$inst findITerm $name]
    dict set macro_branch [$inst getName] [net_branch [$iterm getNet]]
    $iterm disconnect
  }
}
clear_branches

# tree
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -repair_clock_nets -apply_ndr none

# A buffer at the clk pin takes the pin's loads, so that the pin carries one
# buffer input, as the aclk pin does. The tree builder puts its root buffer
# among the sinks, 50 um into the core, and with that wire on the pin clk
# entered the block 29.5 ps after aclk at SS through the same port buffer
# (run 47's layout), a lag that the offset between the clocks leaves out.
set clk_net [$block findNet clk]
set entry [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_entry_clk]
set entry_net [clock_net clknet_entry_clk]
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
  $iterm connect $entry_net
}
[$entry findITerm A] connect $clk_net
[$entry findITerm Y] connect $entry_net
$entry setLocation [expr {[$pin_box xMax] + 1000}] [$pin_box yMin]
$entry setPlacementStatus PLACED
estimate_parasitics -placement
clear_branches

# a clock gate of synthesis between a net and the root of its branch
proc behind_leaf_gate {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[is_clock_gate $driver]} { return [expr {![is_root_gate $driver]}] }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
}

# leaf buffers by branch; a leaf behind a gate of synthesis carries that
# gate's enable, so no macro may hang beside it
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set registers 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate [$iterm getInst]]} { incr registers }
  }
  if {$registers && ![behind_leaf_gate $output]} { dict lappend leaves [net_branch $output] $inst }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {insts x y} {
  set best ""
  set distance 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set d [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $inst
      set distance $d
    }
  }
  return $best
}

# a buffer of its own for each macro, beside its clock pins
proc hang_macro {inst input master} {
  set block [ord::get_db_block]
  set base [string map {\\ "" [ _ ] _ . _} [$inst getName]]
  set buffer [odb::dbInst_create $block $master clkbuf_$base]
  set net [clock_net clknet_$base]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach name {wclk rclk} { [$inst findITerm $name] connect $net }
  lassign [pin_centre [$inst findITerm wclk]] x y
  set box [$inst getBBox]
  set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 3000 : [$box xMax] + 1500}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# registers that launch into a macro's data, address and enable pins
proc feeding_registers {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {wclk rclk}} continue
    lappend pins [sta::find_pin [$iterm getName]]
  }
  set found {}
  foreach cell [get_fanin -to $pins -flat -only_cells -startpoints_only] {
    set register [sta::sta_to_db_inst $cell]
    if {[$register findITerm CLK] ne "NULL"} { lappend found $register }
  }
  return $found
}

# leaf buffers of a branch that clock any of these registers
proc feeding_leaves {registers branch_leaves} {
  set found {}
  foreach register $registers {
    set net [[$register findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] in $branch_leaves} { lappend found [$iterm getInst] }
    }
  }
  return [lsort -unique $found]
}

# data macros: a sibling of the leaf buffer that clocks their write
# registers, so that the macro clock sees the same latency as the
# registers; the write address otherwise changes before the macro's 50 ps
# hold window has closed. The nearest leaf of the branch stands in where no
# leaf of the branch clocks them.
set attr_macros {}
set macro_registers {}
foreach inst [macro_insts] {
  set branch [dict get $macro_branch [$inst getName]]
  if {$branch eq "u_attr_gate"} {
    lappend attr_macros $inst
    continue
  }
  if {![dict exists $leaves $branch]} { error "[$inst getName]: branch $branch has no leaf free of other gates" }
  set registers [feeding_registers $inst]
  dict set macro_registers [$inst getName] $registers
  set candidates [feeding_leaves $registers [dict get $leaves $branch]]
  if {![llength $candidates]} {
    puts "[$inst getName]: no leaf of $branch clocks its [llength $registers] registers, nearest leaf taken"
    set candidates [dict get $leaves $branch]
  }
  lassign [pin_centre [$inst findITerm wclk]] x y
  set leaf [nearest $candidates $x $y]
  hang_macro $inst [[$leaf findITerm A] getNet] [$leaf getMaster]
}

# the attribute branch drives only its two macros; it gets a buffer per
# macro and a delay at its root, made up below
set attr_gate [$block findInst u_attr_gate.u_icg]
set attr_net [[$attr_gate findITerm GCLK] getNet]
foreach inst $attr_macros {
  hang_macro $inst $attr_net [[ord::get_db] findMaster $clock_root_buffer]
}

# The gate stands at the clock pin and the two macro buffers 60 to 85 um
# east of it, a wire that the gate alone drove at 578 ps of slew after the
# route, so a root buffer beside the gate drives the wire. The delay below
# goes between the gate and this buffer.
set attr_driver [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_attr_root]
set attr_wire [clock_net clknet_attr_root]
foreach iterm [$attr_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  $iterm disconnect
  $iterm connect $attr_wire
}
[$attr_driver findITerm A] connect $attr_net
[$attr_driver findITerm Y] connect $attr_wire
lassign [$attr_gate getLocation] x y
$attr_driver setLocation [expr {$x + 1000}] $y
$attr_driver setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement
clear_branches

# one more buffer between a net's driver and all its loads, at the driver;
# insert_buffer crashes here when naming the buffer
proc root_buffer {name index} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set base [string map {\\ "" [ _ ] _ . _} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_buffer] delay_${base}_$index]
  set loads [clock_net delaynet_${base}_$index]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set location [[$iterm getInst] getLocation]
      continue
    }
    $iterm disconnect
    $iterm connect $loads
  }
  if {![info exists location]} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set location [list [expr {[$box xMax] + 1000}] [$box yMin]]
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $loads
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# delay a branch at its root until its sinks reach the target mean; each
# round adds as many buffers as the last round's delay a buffer calls for
proc delay_root {net sinks target corner} {
  set step $::delay_step
  set added 0
  set before ""
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    update_arrivals
    set now [mean [latencies $sinks $corner]]
    if {$before ne "" && $now > $before} { set step [expr {($now - $before) / $count}] }
    puts [format "%s: sinks at %.1f ps, target %.1f ps, %d buffers, %.1f ps each" $net $now $target $added $step]
    if {$now >= $target - $step / 2} break
    set count [expr {max(1, round(($target - $now) / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      root_buffer $net $added
      incr added
    }
    set before $now
  }
  return $now
}

# a buffer less at the port side of a root chain
proc remove_root_buffer {net} {
  set block [ord::get_db_block]
  set port_net [$block findNet $net]
  set loads [lmap iterm [$port_net getITerms] { $iterm getInst }]
  if {[llength $loads] != 1 || ![string match delay_* [[lindex $loads 0] getName]]} { return 0 }
  set buffer [lindex $loads 0]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return 1
}

# a rooted branch's sinks to the core mean plus bias ps for each buffer of
# its root chain, with buffers added or taken away at the root
proc rebalance_root {net sinks bias corner refresh} {
  set base [string map {\\ "" [ _ ] _ . _} $net]
  for {set round 0} {$round < 4} {incr round} {
    set count [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] delay_${base}_*]]
    set target [expr {[core_mean $corner] + $bias * $count}]
    set now [mean [latencies $sinks $corner]]
    set excess [expr {$now - $target}]
    puts [format "%s: sinks at %.1f ps, target %.1f ps, %d buffers" $net $now $target $count]
    if {abs($excess) <= $::delay_step / 2.0} break
    set change [expr {max(1, round(abs($excess) / $::delay_step))}]
    for {set index 0} {$index < $change} {incr index} {
      if {$excess < 0} {
        set next $count
        while {[[ord::get_db_block] findInst delay_${base}_$next] ne "NULL"} { incr next }
        root_buffer $net $next
        incr count
      } elseif {![remove_root_buffer $net]} {
        break
      }
    }
    {*}$refresh
    clear_branches
  }
}

balance_subtrees slow $subtree_tolerance {estimate_parasitics -placement}
clear_branches

# the capture gates of the ports move up their clock path, past the
# delays that balanced them, until their registers lead the mean by
# port_lead; input hold is then met without buffers on every port bit
proc hoist_capture_gates {} {
  set target [expr {[core_mean slow] - $::port_lead}]
  foreach gate [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $gate] || ![string match $::capture_gates [$gate getName]]} continue
    hoist [$gate findITerm CLK] [subtree_registers [[$gate findITerm GCLK] getNet]] $target slow
  }
}

hoist_capture_gates
estimate_parasitics -placement

# a data macro's buffer stands beside the macro, away from the leaf net it
# taps, which leaves the macro about a stage behind its registers; the
# buffer moves up the tree until the macro leads its own registers by
# macro_lead at the fast corner, which covers the macro's 50 ps hold time
update_arrivals
dict for {name registers} $macro_registers {
  set inst [$block findInst $name]
  set clock_net [[$inst findITerm wclk] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  set sinks [lmap pin {wclk rclk} { sta::find_pin [[$inst findITerm $pin] getName] }]
  set pins [lmap register $registers { sta::find_pin [[$register findITerm CLK] getName] }]
  hoist [$buffer findITerm A] $sinks [expr {[mean [latencies $pins fast]] - $macro_lead}] fast
}
estimate_parasitics -placement

update_arrivals
clear_branches
set registers [register_pins]
set target [core_mean slow]
delay_root aclk [dict get $registers aclk] $target slow
set attr_pins {}
foreach inst $attr_macros {
  foreach name {wclk rclk} { lappend attr_pins [sta::find_pin [[$inst findITerm $name] getName]] }
}
delay_root [$attr_net getName] $attr_pins $target slow
detailed_placement

# the clock subtrees and capture gates once more, against global-routed
# clock wires: the estimate above put branches up to 30 ps from their
# extracted arrival, and global route comes within about 10 ps of it
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
estimate_parasitics -global_routing

proc reroute {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

global_route -start_incremental
balance_subtrees slow $subtree_tolerance reroute
clear_branches
hoist_capture_gates
reroute
clear_branches

# aclk again on these wires; its root chain extracts about chain_bias ps a
# buffer faster than global route has it, so it is set that much late
set registers [register_pins]
rebalance_root aclk [dict get $registers aclk] $chain_bias slow reroute
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  lassign [clock_table $corner $port_skew_limit $aclk_offset_limit] lines failures
  set handle [open $out/clocks.routed.$corner.txt w]
  puts $handle [join [concat [list "corner $corner, global-routed clock wires"] $lines [lmap failure $failures { string cat "ESTIMATE " $failure }]] \n]
  close $handle
}
estimate_parasitics -placement
write_db $out/tree.odb

# each data macro against its own registers
update_arrivals
set handle [open $out/macros.txt w]
dict for {name registers} $macro_registers {
  set inst [$block findInst $name]
  set clock_pin [sta::find_pin [[$inst findITerm wclk] getName]]
  set pins [lmap register $registers { sta::find_pin [[$register findITerm CLK] getName] }]
  set line $name
  foreach corner {slow fast} {
    set macro [pin_latency $clock_pin $corner]
    set mean [mean [latencies $pins $corner]]
    append line [format " %s %.1f ps, registers %.1f ps (%+.1f)" $corner $macro $mean [expr {$macro - $mean}]]
  }
  puts $handle $line
}
close $handle

# chains again, leaf by leaf, with a buffer on every scan output
update_arrivals
set lengths [leaf_stitch {clk aclk} $async_inputs $chains $chain_max fast BUFx2_ASAP7_75t_R $out/chains.txt]
puts "scan chains: $lengths"
detailed_placement

# timing against the tree, at both corners
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_dont_use [loose_get_lib_cells */*_ASAP7_75t_SL]
apply_dont_use $dont_use
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -verbose
repair_hold $hold_margin -verbose
detailed_placement
if {$mirror_apart} { mirror_apart $out } else { optimize_mirroring }
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $out/$design.odb
report_stage $out cts
# a bar missed here is read on placement estimates and stops nothing; the
# clock report on the routed and extracted block decides
foreach corner {slow fast} {
  lassign [clock_table $corner $port_skew_limit $aclk_offset_limit] lines failures
  set text [join [concat [list "corner $corner"] $lines [lmap failure $failures { string cat "ESTIMATE " $failure }]] \n]
  puts $text
  set handle [open $out/clocks.$corner.txt w]
  puts $handle $text
  close $handle
}
