proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc scan_master {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size tag]} { return NULL }
  return [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$tag]
}

# each DFFHQN becomes the SDFH of its size and flavour under the same name;
# scan_replace crashes on this kit
proc scan_replace_flops {enable} {
  set block [ord::get_db_block]
  set enable_net [port_net $enable]
  set count 0
  foreach inst [$block getInsts] {
    set master [scan_master [$inst getMaster]]
    if {$master eq "NULL"} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_tie {iterm} {
  return [string match TIE* [[[$iterm getInst] getMaster] getName]]
}

# synthesis ties the test enable of its own clock gates low; every gate
# must be open in shift, so those join scan_en
proc open_gates_in_shift {enable} {
  set enable_net [port_net $enable]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_tie $driver]} continue
    }
    $pin disconnect
    $pin connect $enable_net
    incr count
  }
  return $count
}

# the port whose clock reaches this flop, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set name [[$cell getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match $::scan_flop* [[$inst getMaster] getName]]
}

# flops whose D pin the net reaches, through buffers and inverters
proc flops_fed_by {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# first and second stages of the synchronizers of the asynchronous inputs
proc synchronizer_pairs {ports} {
  set pairs {}
  foreach port $ports {
    foreach first [flops_fed_by [port_net $port]] {
      set second [flops_fed_by [[$first findITerm QN] getNet]]
      # a register that samples the pin for logic of its own is no synchronizer
      if {[llength $second] == 0} continue
      if {[llength $second] != 1} { error "[$first getName]: expected one second stage, found [llength $second]" }
      dict set pairs [$first getName] [lindex $second 0]
    }
  }
  return $pairs
}

proc location {inst} {
  return [$inst getLocation]
}

# a band is walked east along its upper half and back west along its lower
# half, so that each band starts and ends near the scan pins on the west edge
proc serpentine {units} {
  set ranked {}
  foreach unit $units {
    lassign [location [lindex $unit 0]] x y
    lappend ranked [list $unit $x $y]
  }
  set ranked [lsort -integer -decreasing -index 2 $ranked]
  set half [expr {([llength $ranked] + 1) / 2}]
  set upper [lsort -integer -increasing -index 1 [lrange $ranked 0 [expr {$half - 1}]]]
  set lower [lsort -integer -decreasing -index 1 [lrange $ranked $half end]]
  set order {}
  foreach item [concat $upper $lower] { lappend order {*}[lindex $item 0] }
  return $order
}

# the root clock gate above a flop, else the port of its clock; chains kept
# to one branch avoid the spread of arrivals between branches
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set branch ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      if {$branch ne ""} { return $branch }
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set name [[$cell getMaster] getName]
    if {[string match ICG* $name]} {
      if {[regexp {^(u_\w+_gate)\.u_icg$} [$cell getName] -> gate]} { set branch $gate }
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# branches one after another, each cut into horizontal bands that end
# where a chain ends, so that a chain leaves its branch at most once
proc branch_chains {branches count} {
  set total 0
  dict for {branch units} $branches {
    foreach unit $units { incr total [llength $unit] }
  }
  set chains {}
  set chain {}
  set placed 0
  set cut [expr {$total / $count}]
  dict for {branch units} $branches {
    set ranked {}
    foreach unit $units { lappend ranked [list $unit [lindex [location [lindex $unit 0]] 1]] }
    set ranked [lsort -integer -decreasing -index 1 $ranked]
    set index 0
    while {$index < [llength $ranked]} {
      set band {}
      while {$index < [llength $ranked] && $placed < $cut} {
        set unit [lindex $ranked $index 0]
        lappend band $unit
        incr placed [llength $unit]
        incr index
      }
      lappend chain {*}[serpentine $band]
      if {$placed >= $cut && [llength $chains] < $count - 1} {
        lappend chains $chain
        set chain {}
        set cut [expr {([llength $chains] + 1) * $total / $count}]
      }
      if {[llength $chains] == $count - 1} { set cut $total }
    }
  }
  lappend chains $chain
  return $chains
}

proc stitch {chain index {start ""}} {
  set net [expr {$start ne "" ? $start : [port_net scan_in\[$index\]]}]
  foreach inst $chain {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set bterm [[ord::get_db_block] findBTerm scan_out\[$index\]]
  set old [$bterm getNet]
  $bterm disconnect
  # a net that keeps the port's name after the port leaves it is the
  # port in the written netlist, with two drivers
  if {$old ne "NULL" && [$old getName] eq [$bterm getName]} { $old rename scan_chain_${index}_tail }
  if {$old ne "NULL"} { remove_unloaded $old }
  $bterm connect $net
}

# a net left without loads, and the cells that fed only it, such as the tie
# and buffer that held a scan output low in the RTL; with a master pattern,
# only cells that match it go
proc remove_unloaded {net {masters *}} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && ![string match $masters [[[$driver getInst] getMaster] getName]]} return
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs { remove_unloaded $input $masters }
}

# the scan flops as units, each with the port its clock comes from; a
# synchronizer's second stage goes with its first stage
proc scan_units {clocks async_ports} {
  lassign $clocks core registers
  set pairs [synchronizer_pairs $async_ports]
  set seconds {}
  dict for {first second} $pairs { lappend seconds [$second getName] }
  set units {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst] || [is_spare $inst]} continue
    if {[$inst getName] in $seconds} continue
    set root [clock_root $inst]
    if {$root ni [list $core $registers]} { error "[$inst getName]: clock root '$root' is neither $core nor $registers" }
    set unit [list $inst]
    if {[dict exists $pairs [$inst getName]]} { lappend unit [dict get $pairs [$inst getName]] }
    lappend units [list $unit $root]
  }
  return $units
}

# the aclk flops take the last chain; a synchronizer's second stage follows
# its first, so that no chain ends on a first stage and a first stage feeds
# only its partner
proc scan_stitch {clocks async_ports count limit file} {
  set registers [lindex $clocks 1]
  set branches [dict create]
  set last {}
  foreach item [scan_units $clocks $async_ports] {
    lassign $item unit root
    if {$root eq $registers} {
      lappend last $unit
    } else {
      dict lappend branches [clock_branch [lindex $unit 0]] $unit
    }
  }

  set ordered [dict create]
  foreach branch [lsort [dict keys $branches]] { dict set ordered $branch [dict get $branches $branch] }
  set chains [branch_chains $ordered [expr {$count - 1}]]
  lappend chains [serpentine $last]

  set handle [open $file w]
  set index 0
  set lengths {}
  foreach chain $chains {
    if {[llength $chain] > $limit} { puts "WARNING: chain $index has [llength $chain] flops, more than $limit" }
    stitch $chain $index
    set names {}
    foreach inst $chain {
      set branch [clock_branch $inst]
      if {$branch ni $names} { lappend names $branch }
    }
    puts $handle "chain $index [llength $chain] [clock_root [lindex $chain 0]] [join $names ,]"
    lappend lengths [llength $chain]
    incr index
  }
  close $handle
  return $lengths
}

# flops of one leaf in a path from the last position, nearest first
proc leaf_path {units here} {
  set order {}
  while {[llength $units]} {
    set best 0
    set distance -1
    for {set index 0} {$index < [llength $units]} {incr index} {
      lassign [location [lindex $units $index 0]] x y
      set d [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$distance < 0 || $d < $distance} {
        set best $index
        set distance $d
      }
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    set here [location [lindex $unit end]]
  }
  return $order
}

# units of each leaf, leaves by falling clock arrival; a hop between leaves
# then runs from a later clock to an earlier one, and needs no hold delay
proc leaf_order {leaves corner} {
  set ranked {}
  dict for {net units} $leaves {
    set pins [lmap unit $units { sta::find_pin [[[lindex $unit 0] findITerm CLK] getName] }]
    lappend ranked [list $net [mean [latencies $pins $corner]]]
  }
  set order {}
  set here {0 0}
  foreach item [lsort -real -decreasing -index 1 $ranked] {
    set path [leaf_path [dict get $leaves [lindex $item 0]] $here]
    lappend order {*}$path
    set here [location [lindex $path end end]]
  }
  return $order
}

# a buffer beside a scan input pin, whose output starts the chain
proc buffer_scan_in {index master} {
  set block [ord::get_db_block]
  set net [port_net scan_in\[$index\]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] input_scan_in_$index]
  set output [odb::dbNet_create $block scan_in_${index}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [[lindex [[$block findBTerm scan_in\[$index\]] getBPins] 0] getBBox]
  $buffer setLocation [expr {[$box xMax] + 500}] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

# a buffer between the last flop of a chain and its scan output, beside the pin
proc buffer_scan_out {index master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_out\[$index\]]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] output_scan_out_$index]
  set output [odb::dbNet_create $block scan_out_${index}_buffered]
  $bterm disconnect
  $bterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {[$box xMax] + 500}] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# chains again once the tree is built: flops on one leaf follow each other,
# so that a hop shares all of its clock path but the leaf wire; the clk
# flops are cut into equal chains at unit boundaries, and the aclk flops
# take the last chain. Each chain starts and ends at a buffer beside its
# pins, as every other port has one.
proc leaf_stitch {clocks async_ports count limit corner buffer file} {
  set registers [lindex $clocks 1]
  set leaves [dict create]
  set last [dict create]
  foreach item [scan_units $clocks $async_ports] {
    lassign $item unit root
    set leaf [[[[lindex $unit 0] findITerm CLK] getNet] getName]
    if {$root eq $registers} {
      dict lappend last $leaf $unit
    } else {
      dict lappend leaves $leaf $unit
    }
  }

  set order [leaf_order $leaves $corner]
  set total 0
  foreach unit $order { incr total [llength $unit] }
  set chains {}
  set chain {}
  set placed 0
  foreach unit $order {
    lappend chain {*}$unit
    incr placed [llength $unit]
    if {[llength $chains] < $count - 2 && $placed >= ([llength $chains] + 1) * $total / ($count - 1)} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  set chain {}
  foreach unit [leaf_order $last $corner] { lappend chain {*}$unit }
  lappend chains $chain

  set handle [open $file w]
  set index 0
  set lengths {}
  foreach chain $chains {
    if {[llength $chain] > $limit} { error "chain $index has [llength $chain] flops, more than $limit" }
    set old {}
    foreach inst $chain {
      set net [[$inst findITerm SI] getNet]
      if {$net ne "NULL"} { lappend old [$net getName] }
    }
    stitch $chain $index [buffer_scan_in $index $buffer]
    # repair buffers that fed only a scan input go with it, in the order of
    # their nets' names, since a removed cell's number goes to the next new one
    foreach name [lsort -unique $old] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL"} { remove_unloaded $net BUF* }
    }
    buffer_scan_out $index $buffer
    set hops 0
    for {set position 1} {$position < [llength $chain]} {incr position} {
      set before [[[lindex $chain [expr {$position - 1}]] findITerm CLK] getNet]
      if {$before ne [[[lindex $chain $position] findITerm CLK] getNet]} { incr hops }
    }
    puts $handle "chain $index [llength $chain] flops, [clock_root [lindex $chain 0]], $hops hops between leaves"
    lappend lengths [llength $chain]
    incr index
  }
  close $handle
  return $lengths
}
