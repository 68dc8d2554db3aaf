source flow/hn_wdb/setup.tcl
source flow/lib/stage.tcl
source flow/lib/clocks.tcl

set database $::env(DATABASE)
set corner $::env(CORNER)

read_one_corner $corner
read_db $database
set_parasitics

# routed wires are extracted, placed ones estimated; the constraints come
# after the parasitics, so that the port delays and the mean arrival agree
# with sign-off's
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
file mkdir $build/final
if {$routed} {
  read_extracted $build/final/clocks.$corner.spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc

lassign [clock_table $corner $port_skew_limit $aclk_offset_limit] lines failures
puts "clock tree of $database at $corner, [expr {$routed ? "extracted" : "estimated"}]"
puts [join $lines \n]

# the clock gate nearest above a register's clock pin, else its branch
proc port_group {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [net_branch [[sta::sta_to_db_pin $pin] getNet]] }
    if {[is_clock_gate $driver]} { return [$driver getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [net_branch [[sta::sta_to_db_pin $pin] getNet]] }
    set net [$input getNet]
  }
}

# port registers by group, against their own clock's mean
set core {}
set registers [register_pins]
foreach branch {free u_matrix_gate u_cam_gate u_line_gate} { lappend core {*}[dict get $registers $branch] }
set means [dict create clk [mean [latencies $core $corner]] aclk [mean [latencies [dict get $registers aclk] $corner]]]
set groups [dict create]
foreach pin [port_register_pins $async_inputs] {
  set value [pin_latency $pin $corner]
  if {$value eq ""} continue
  set clock [expr {[net_branch [[sta::sta_to_db_pin $pin] getNet]] eq "aclk" ? "aclk" : "clk"}]
  dict lappend groups [port_group $pin] [expr {$value - [dict get $means $clock]}]
}
puts [format "%-44s %6s %8s %8s %8s" "port registers by gate or branch" sinks least mean most]
foreach group [lsort [dict keys $groups]] {
  set offsets [dict get $groups $group]
  puts [format "%-44s %6d %+8.1f %+8.1f %+8.1f" $group [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [mean $offsets] [tcl::mathfunc::max {*}$offsets]]
}

# aclk against clk at the pins: the constraints give the paths between the
# two clocks the divider's offset as uncertainty, so the slack left on them
# adds to the offset that the block tolerates
set handle [open constraints/func.sdc]
regexp {set aclk_offset (\d+)} [read $handle] -> pin_offset
close $handle

proc pair_slack {from to type} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $type -group_path_count 1]
  if {![llength $paths]} { error "no $type path from $from to $to" }
  return [get_property [lindex $paths 0] slack]
}

set early [expr {$pin_offset + min([pair_slack clk aclk max], [pair_slack aclk clk min])}]
set late [expr {$pin_offset + min([pair_slack clk aclk min], [pair_slack aclk clk max])}]
puts [format "aclk at its driver against clk at its own, with %d ps in the constraints: %.1f ps early and %.1f ps late tolerated" \
  $pin_offset $early $late]

# the constraints drive both clock pins from the same port buffer, so a
# heavier load on one pin delays that clock into the block; a parent that
# aligns the two clocks at the pins sees the room shifted by that lag
proc entry_arrival {port corner} {
  set times {}
  foreach iterm [[[ord::get_db_block] findNet $port] getITerms] {
    set value [pin_latency [sta::find_pin [$iterm getName]] $corner]
    if {$value ne ""} { lappend times $value }
  }
  if {![llength $times]} { error "no clock arrival on the loads of $port" }
  return [tcl::mathfunc::min {*}$times]
}
set entry_lag [expr {[entry_arrival clk $corner] - [entry_arrival aclk $corner]}]
puts [format "clk reaches its first stage %.1f ps after aclk; with the pins aligned, %.1f ps early and %.1f ps late tolerated" \
  $entry_lag [expr {$early + $entry_lag}] [expr {$late - $entry_lag}]]

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { error "[llength $failures] clock tree limits broken" }
puts "clock tree limits met"
