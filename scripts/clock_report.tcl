# openroad -exit -no_init -no_splash -db DESIGN.odb scripts/clock_report.tcl
# run from the project's root on a database with a clock tree

source flow/hn_wdb/setup.tcl
source flow/lib/stage.tcl

set port_limit 55.0
set aclk_limit 30.0
set fanout_max 100

proc stop {text} {
  puts "CLOCK REPORT FAIL: $text"
  exit 1
}

set block [ord::get_db_block]
if {$block eq "NULL"} { stop "no database loaded (give it with -db)" }

# a net of the clock network that still drives this many pins has no tree
# below it; the placed database drives every register straight from the port
foreach port {clk aclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { stop "no $port port" }
  set pins [llength [[$bterm getNet] getITerms]]
  if {$pins > $fanout_max} {
    stop "no clock tree: the $port port drives $pins pins directly, more than $fanout_max"
  }
}

suppress_message STA 1212
foreach file [kit_libs SS $repair_flavours] { read_liberty $file }
read_liberty [macro_lib]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_parasitics

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  # clock wires as the tree was built, where the flow names a layer
  if {[info exists clock_wire_layer]} { set_wire_rc -clock -layer $clock_wire_layer }
  estimate_parasitics -placement
}
sta::worst_slack -max

# late arrival of the rising edge of the pin's own clock, in ps from that edge
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {$found eq "" || $time > [lindex $found 1]} { set found [list $clock $time] }
  }
  $paths finish
  return $found
}

# the root gate or port that a clock pin hangs from
proc branch_of {iterm} {
  set net [$iterm getNet]
  set branch ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      return [expr {$branch ne "" ? $branch : ($port eq "clk" ? "clk, ungated at the root" : "$port tree")}]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[regexp {^u_(\w+)_gate\.u_icg$} [$inst getName] -> gate]} { set branch "$gate gate" }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# register and macro clock pins
set branches {}
set clock_means {}
set register_time {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set found [arrival $pin]
  if {$found eq ""} continue
  lassign $found clock time
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend branches [branch_of $iterm] $time
  dict lappend clock_means $clock $time
  dict set register_time [$inst getName] [list $clock $time]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    set found [arrival $pin]
    if {$found ne ""} { dict lappend branches "macro clock pins" [lindex $found 1] }
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

puts [format "clock tree of %s, slow corner, %s parasitics" [$block getName] [expr {$routed ? "extracted" : "estimated"}]]
puts [format "%-28s %6s %9s %9s %9s %9s" branch sinks "min ps" "mean ps" "max ps" "skew ps"]
dict for {branch times} $branches {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%-28s %6d %9.1f %9.1f %9.1f %9.1f" [expr {$branch eq "" ? "unknown" : $branch}] \
    [llength $times] $low [mean $times] $high [expr {$high - $low}]]
}
set failures {}
if {[dict exists $branches ""]} { lappend failures "[llength [dict get $branches {}]] clock pins of no known branch" }

# capture and output registers of every functional port
set ports {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[regexp {^(clk|aclk|rst_n|aresetn|scan_en|test_mode|scan_in.*)$} $name]} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} { dict set ports [$inst getName] $name }
  }
}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  if {[string match scan_out* $name]} continue
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} { dict set ports [$inst getName] $name }
  }
}
set means {}
dict for {clock times} $clock_means { dict set means $clock [mean $times] }
set worst 0.0
set worst_name ""
set count 0
set outside 0
dict for {name port} $ports {
  if {![dict exists $register_time $name]} continue
  lassign [dict get $register_time $name] clock time
  set offset [expr {$time - [dict get $means $clock]}]
  incr count
  if {abs($offset) > $port_limit} { incr outside }
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name "$name ($port)"
  }
}
if {$count == 0} { lappend failures "no port registers found" }
puts [format "port registers %d, %d outside %.0f ps; worst %+.1f ps from its clock's mean at %s" \
  $count $outside $port_limit $worst $worst_name]
if {$outside} { lappend failures "$outside port registers beyond $port_limit ps" }

foreach clock {clk aclk} {
  if {![dict exists $means $clock]} { stop "no register arrivals on $clock" }
}
set offset [expr {[dict get $means aclk] - [dict get $means clk]}]
puts [format "mean insertion clk %.1f ps, aclk %.1f ps, difference %+.1f ps" \
  [dict get $means clk] [dict get $means aclk] $offset]
if {abs($offset) > $aclk_limit} { lappend failures [format "aclk mean %+.1f ps from clk's" $offset] }

if {[llength $failures]} {
  puts [format "CLOCK REPORT FAIL: %s; port registers worst %+.1f ps (limit %.0f), aclk %+.1f ps (limit %.0f)" \
    [join $failures "; "] $worst $port_limit $offset $aclk_limit]
  exit 1
}
puts [format "CLOCK REPORT PASS: port registers worst %+.1f ps (limit %.0f), aclk %+.1f ps from clk (limit %.0f)" \
  $worst $port_limit $offset $aclk_limit]
