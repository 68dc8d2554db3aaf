proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_root_gate {inst} {
  return [regexp {^u_\w+_gate\.u_icg$} [$inst getName]]
}

proc root_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst] && [is_root_gate $inst]} { lappend found $inst }
  }
  if {[llength $found] != 4} { error "expected four root clock gates, found [llength $found]" }
  return $found
}

proc gate_branch {inst} {
  return [lindex [split [$inst getName] .] 0]
}

# the branch of a clock net: the root gate above it, else the port
proc net_branch {net} {
  set name [$net getName]
  if {[info exists ::branch_of($name)]} { return $::branch_of($name) }
  set branch ""
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set port [[lindex $bterms 0] getName]
    set branch [expr {$port eq "clk" ? "free" : $port}]
  } else {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[is_clock_gate $inst] && [is_root_gate $inst]} {
        set branch [gate_branch $inst]
      } elseif {[is_clock_gate $inst]} {
        set branch [net_branch [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL"} { set branch [net_branch $input] }
      }
    }
  }
  set ::branch_of($name) $branch
  return $branch
}

proc clear_branches {} {
  array unset ::branch_of
}

# latency of a clock pin's rising edge in ps, midway between early and late
proc pin_latency {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} { return [expr {1e12 * [dict get $corners $corner]}] }
    # a session with one corner
    if {[dict size $corners] == 1} { return [expr {1e12 * [lindex $corners 1]}] }
  }
  return ""
}

# register clock pins by branch, clock gates and macros left out
proc register_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_clock_gate $inst] || [is_spare $inst]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend pins [net_branch [$iterm getNet]] [sta::find_pin [$iterm getName]]
  }
  return $pins
}

proc macro_pins {} {
  set pins {}
  foreach inst [macro_insts] {
    foreach name {wclk rclk} {
      set iterm [$inst findITerm $name]
      if {[$iterm getNet] eq "NULL"} continue
      lappend pins [sta::find_pin [$iterm getName]]
    }
  }
  return $pins
}

# clock pins of the capture registers of every timed input, and of the
# launch registers of every output; the reset inputs carry only a delay
# bound and are left out
proc port_register_sets {skip} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $skip} continue
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    lappend inputs $port
  }
  set capture {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    if {[string match ICG* [[[$end instance] cell] name]]} continue
    set clock_pin [[$end instance] find_pin CLK]
    if {$clock_pin ne "NULL"} { dict set capture [get_full_name $clock_pin] $clock_pin }
  }
  # a path's startpoint is the register's output pin
  set launch {}
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    set clock_pin [[$start instance] find_pin CLK]
    if {$clock_pin ne "NULL"} { dict set launch [get_full_name $clock_pin] $clock_pin }
  }
  return [list [dict values $capture] [dict values $launch]]
}

proc port_register_pins {skip} {
  lassign [port_register_sets $skip] capture launch
  set pins {}
  foreach pin [concat $capture $launch] { dict set pins [get_full_name $pin] $pin }
  return [dict values $pins]
}

# registers below a clock net, through buffers and clock gates
proc subtree_registers {net} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_clock_gate $inst]} {
      lappend found {*}[subtree_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^BUF} $master]} {
      lappend found {*}[subtree_registers [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [sta::find_pin [$iterm getName]]
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc latencies {pins corner} {
  set values {}
  foreach pin $pins {
    set value [pin_latency $pin $corner]
    if {$value ne ""} { lappend values $value }
  }
  return $values
}

# a line of the table: sinks, least, mean and greatest latency, skew
proc branch_line {name values} {
  if {![llength $values]} { return [format "%-14s %6d" $name 0] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%-14s %6d %8.1f %8.1f %8.1f %8.1f" $name [llength $values] $low [mean $values] $high [expr {$high - $low}]]
}

proc update_arrivals {} {
  sta::worst_slack_cmd max
}

# the branch table at one corner, and what breaks the limits: port
# registers within port_limit of the clock's mean, aclk within clock_limit
proc clock_table {corner port_limit clock_limit} {
  update_arrivals
  clear_branches
  set branches [register_pins]
  set lines [list [format "%-14s %6s %8s %8s %8s %8s" branch sinks least mean most skew]]
  set failures {}
  set core {}
  foreach branch {free u_matrix_gate u_cam_gate u_line_gate aclk} {
    set values [expr {[dict exists $branches $branch] ? [latencies [dict get $branches $branch] $corner] : {}}]
    lappend lines [branch_line $branch $values]
    if {$branch ne "aclk"} { lappend core {*}$values }
    if {![llength $values]} { lappend failures "$branch reaches no register" }
  }
  foreach branch [dict keys $branches] {
    if {$branch ni {free u_matrix_gate u_cam_gate u_line_gate aclk}} {
      lappend failures "[llength [dict get $branches $branch]] registers on no known branch ($branch)"
    }
  }
  set bare 0
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [is_clock_gate $inst] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getBTerms]]} { incr bare }
  }
  if {$bare} { lappend failures "$bare registers take their clock straight from a port" }

  set macros [latencies [macro_pins] $corner]
  lappend lines [branch_line macros $macros]
  if {[llength $macros] != 24} { lappend failures "[llength $macros] of 24 macro clock pins are clocked" }

  set core_mean [mean $core]
  set register_mean [mean [latencies [dict get $branches aclk] $corner]]
  lappend lines [format "clk mean %.1f ps, aclk mean %.1f ps, aclk offset %.1f ps (limit %.0f)" \
    $core_mean $register_mean [expr {$register_mean - $core_mean}] $clock_limit]
  if {abs($register_mean - $core_mean) > $clock_limit} {
    lappend failures [format "aclk mean is %.1f ps from the clk mean" [expr {$register_mean - $core_mean}]]
  }
  if {[llength $macros]} {
    lappend lines [format "macros against the clk mean: %+.1f to %+.1f ps" \
      [expr {[tcl::mathfunc::min {*}$macros] - $core_mean}] [expr {[tcl::mathfunc::max {*}$macros] - $core_mean}]]
  }

  # port registers against their own clock's mean
  set means [dict create clk $core_mean aclk $register_mean]
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  foreach pin [port_register_pins $::async_inputs] {
    set branch [net_branch [[sta::sta_to_db_pin $pin] getNet]]
    set clock [expr {$branch eq "aclk" ? "aclk" : "clk"}]
    set value [pin_latency $pin $corner]
    if {$value eq ""} continue
    incr count
    set offset [expr {$value - [dict get $means $clock]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
    if {abs($offset) > $port_limit} { incr over }
  }
  lappend lines [format "port registers %d, worst %+.1f ps at %s, %d over %.0f ps" $count $worst $worst_pin $over $port_limit]
  if {$over} { lappend failures "$over port registers more than $port_limit ps from the mean, worst $worst_pin at [format %+.1f $worst] ps" }
  return [list $lines $failures]
}

# a clock net of the tree
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# the net up a clock pin's path, through buffers only, whose arrival puts
# the sinks nearest the target
proc hoist_net {clock_pin sinks target corner} {
  set excess [expr {[mean [latencies $sinks $corner]] - $target}]
  set arrival [pin_latency [sta::find_pin [$clock_pin getName]] $corner]
  set net [$clock_pin getNet]
  set best $net
  set error [expr {abs($excess)}]
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    set saved [expr {$arrival - [pin_latency [sta::find_pin [$input getName]] $corner]}]
    set net [$input getNet]
    # a clock pin keeps its single entry buffer
    if {[llength [$net getBTerms]]} break
    if {abs($excess - $saved) < $error} {
      set best $net
      set error [expr {abs($excess - $saved)}]
    }
    if {$saved > $excess} break
  }
  if {$best ne [$clock_pin getNet]} {
    puts [format "%s: %.1f ps late, moves to %s" [$clock_pin getName] $excess [$best getName]]
  }
  return $best
}

proc move_clock_pin {clock_pin net} {
  if {$net eq [$clock_pin getNet]} return
  $clock_pin disconnect
  $clock_pin connect $net
}

proc hoist {clock_pin sinks target corner} {
  move_clock_pin $clock_pin [hoist_net $clock_pin $sinks $target $corner]
}

proc core_mean {corner} {
  update_arrivals
  clear_branches
  set registers [register_pins]
  set core {}
  foreach branch {free u_matrix_gate u_cam_gate u_line_gate} { lappend core {*}[dict get $registers $branch] }
  return [mean [latencies $core $corner]]
}

# a delay buffer more in front of a clock pin, beside it
proc pin_delay {iterm} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set base skew_[string map {\\ "" [ _ ] _ . _} [$inst getName]]
  set index 0
  while {[$block findInst ${base}_$index] ne "NULL" || [$block findNet ${base}_net_$index] ne "NULL"} { incr index }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_buffer] ${base}_$index]
  set output [clock_net ${base}_net_$index]
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

# the single-fanout buffers right above a clock pin, nearest first, each
# with the arrival at its input
proc chain_above {pin corner} {
  set chain {}
  set net [$pin getNet]
  while {![llength [$net getBTerms]] && [llength [$net getITerms]] == 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    lappend chain [list $driver [pin_latency [sta::find_pin [$input getName]] $corner]]
    set net [$input getNet]
  }
  return $chain
}

# a late subtree gives up delay buffers from the chain right above it, and
# an early one gets more; no subtree moves onto a net of the tree, whose
# other sinks would then shift, so the rounds settle
proc remove_chain {pin count} {
  set block [ord::get_db_block]
  for {set index 0} {$index < $count} {incr index} {
    set net [$pin getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    set input [[$buffer findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $pin connect $input
  }
}

# the tree builder balances each gated subtree, and each register subtree
# that it delays against gated ones, coarsely; each clk subtree moves to
# the mean of the core registers. The root gates stay beside the clock pin,
# the capture gates are placed ahead of the mean on their own, and aclk is
# delayed as a whole.
proc balance_subtrees {corner tolerance refresh} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
      if {[is_root_gate $inst] || [string match $::capture_gates [$inst getName]]} continue
      set root [list $inst CLK GCLK]
    } elseif {[string match clkbuf_regs_* [$inst getName]]} {
      set root [list $inst A Y]
    } else {
      continue
    }
    if {[net_branch [[$inst findITerm [lindex $root 1]] getNet]] ne "aclk"} { lappend roots $root }
  }

  # up to three rounds, each measured once and changed as a whole, since
  # the subtrees share no sinks
  foreach round {1 2 3} {
    set target [core_mean $corner]
    set removals {}
    set delays {}
    foreach root $roots {
      lassign $root inst input output
      set sinks [subtree_registers [[$inst findITerm $output] getNet]]
      if {![llength $sinks]} continue
      set pin [$inst findITerm $input]
      set excess [expr {[mean [latencies $sinks $corner]] - $target}]
      if {$excess > $tolerance} {
        set arrival [pin_latency [sta::find_pin [$pin getName]] $corner]
        set best 0
        set error [expr {abs($excess)}]
        set count 0
        foreach link [chain_above $pin $corner] {
          incr count
          set saved [expr {$arrival - [lindex $link 1]}]
          if {abs($excess - $saved) < $error} {
            set best $count
            set error [expr {abs($excess - $saved)}]
          }
        }
        if {$best} {
          puts [format "%s: %.1f ps late, %d delay buffers removed" [$inst getName] $excess $best]
          lappend removals $pin $best
        }
      } elseif {$excess < -$tolerance} {
        set count [expr {round(-$excess / $::delay_step)}]
        puts [format "%s: %.1f ps early, %d delay buffers" [$inst getName] [expr {-$excess}] $count]
        lappend delays $pin $count
      }
    }
    foreach {pin count} $removals { remove_chain $pin $count }
    foreach {pin count} $delays {
      for {set index 0} {$index < $count} {incr index} { pin_delay $pin }
    }
    set changes [expr {[llength $removals] / 2 + [llength $delays] / 2}]
    puts "subtree balance, round $round: $changes subtrees moved"
    if {!$changes} break
    {*}$refresh
  }
}
