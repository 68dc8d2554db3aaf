source flow/lib/scan.tcl

# The ECO stage sources this file into its own session, so the edit runs in
# a proc and its helpers live in a namespace, to avoid overwriting the
# stage's variables and procs of the same names.
namespace eval eco_edit {}

proc eco_edit::db_name {name} {
  return [string map {\[ \\\[ \] \\\]} [string trimleft $name \\]]
}

proc eco_edit::location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_edit::centroid {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / $count}]]
}

proc eco_edit::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_edit::clock_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return 0 }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 0 }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return 0 }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

# the first SI pin that a net reaches through buffers and inverters
proc eco_edit::next_scan_pin {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SI"} { return $inst }
        if {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} { lappend next [[$inst findITerm Y] getNet] }
      }
    }
    set nets $next
  }
  return NULL
}

proc eco_edit::scan_chains {} {
  set chains {}
  for {set index 0} {$index < $::chains} {incr index} {
    set chain {}
    set net [port_net scan_in\[$index\]]
    while {[set flop [next_scan_pin $net]] ne "NULL"} {
      lappend chain $flop
      if {[llength $chain] > 2 * $::chain_max} { error "scan chain $index does not end" }
      set net [[$flop findITerm QN] getNet]
    }
    lappend chains $chain
  }
  return $chains
}

# a dead net goes, and with it every combinational cell that fed only it
proc eco_edit::prune {net} {
  if {[llength [$net getBTerms]] || [$net isSpecial]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return 0
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]} { return 0 }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || $other eq $net || [$other isSpecial]} continue
    if {[$iterm isOutputSignal]} { return 0 }
    lappend inputs [$other getName]
  }
  odb::dbNet_destroy $net
  odb::dbInst_destroy $inst
  set removed 1
  # inputs go in name order: their handles sort by address, which changes
  # from run to run, and the order of removal decides the ids that the
  # stage's new cells and nets take, and with them the route
  foreach name [lsort -unique $inputs] {
    set input [[ord::get_db_block] findNet $name]
    if {$input ne "NULL"} { incr removed [prune $input] }
  }
  return $removed
}

# first places: beside the existing cells on the cone's own nets, then
# the new cells among each other; clock, scan enable and wide nets aside.
# A cone input counts only at its driver, because a driver-side net also
# reaches the layout's buffers, and those can stand far off.
proc eco_edit::place_added {added inputs} {
  set block [ord::get_db_block]
  set fixed [dict create]
  set place [dict create]
  foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {[llength [$net getITerms]] > 24} continue
      set input [expr {[$net getName] in $inputs}]
      foreach other [$net getITerms] {
        if {[$other getInst] in $added} continue
        if {$input && ![$other isOutputSignal]} continue
        lappend points [location_of [$other getInst]]
      }
    }
    dict set fixed [$inst getName] $points
  }
  set core [$block getCoreArea]
  foreach inst $added {
    set points [dict get $fixed [$inst getName]]
    if {![llength $points]} { set points [list [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]] }
    dict set place [$inst getName] [centroid $points]
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $added {
      set points [dict get $fixed [$inst getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer ne $inst && $peer in $added} { lappend points [dict get $place [$peer getName]] }
        }
      }
      if {[llength $points]} { dict set place [$inst getName] [centroid $points] }
    }
  }
  foreach inst $added {
    lassign [dict get $place [$inst getName]] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

# places of the cone's cells from the base cells on their nets, relaxed
# among each other, then each cell bound to the nearest free spare of its
# master, nearest pairs first
proc eco_edit::bind_spares {cells inputs takeovers pin_takeovers} {
  set block [ord::get_db_block]
  set fixed [dict create]
  set members [dict create]
  foreach cell $cells {
    lassign $cell master name connections
    set points {}
    foreach {pin net} $connections {
      if {$net eq ""} continue
      dict lappend members $net $name
      if {$net in $inputs} {
        set driver [driver_of [$block findNet $net]]
        if {$driver ne "NULL"} { lappend points [location_of [$driver getInst]] }
      } elseif {[dict exists $takeovers $net]} {
        foreach iterm [[$block findNet [dict get $takeovers $net]] getITerms] {
          if {[$iterm isInputSignal]} { lappend points [location_of [$iterm getInst]] }
        }
      } elseif {[dict exists $pin_takeovers $net]} {
        foreach {pin old} [dict get $pin_takeovers $net] {
          lappend points [location_of [$block findInst [lindex [split $pin /] 0]]]
        }
      }
    }
    dict set fixed $name $points
  }
  set core [$block getCoreArea]
  set place [dict create]
  foreach cell $cells {
    set name [lindex $cell 1]
    set points [dict get $fixed $name]
    if {![llength $points]} { set points [list [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]] }
    dict set place $name [centroid $points]
  }
  # a cell with no base cell on its nets starts at the core's centre, and
  # each pass moves it one cell nearer the base cells along the cone
  for {set pass 0} {$pass < 32} {incr pass} {
    foreach cell $cells {
      lassign $cell master name connections
      set points [dict get $fixed $name]
      foreach {pin net} $connections {
        if {$net eq "" || $net in $inputs || [dict exists $takeovers $net] || [dict exists $pin_takeovers $net]} continue
        foreach peer [dict get $members $net] {
          if {$peer ne $name} { lappend points [dict get $place $peer] }
        }
      }
      if {[llength $points]} { dict set place $name [centroid $points] }
    }
  }

  # free spares by master
  set free [dict create]
  foreach inst [$block getInsts] {
    if {![is_spare $inst] || [string match *tielo* [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { dict lappend free [[$inst getMaster] getName] $inst }
  }
  set pairs {}
  foreach cell $cells {
    lassign $cell master name
    if {![dict exists $free $master]} { error "no free spare $master for $name" }
    foreach inst [dict get $free $master] {
      lappend pairs [list [distance [dict get $place $name] [location_of $inst]] $name [$inst getName]]
    }
  }
  # the cells behind late inputs take their spares first, since the nearest
  # groups hold few of each master
  set first [dict create]
  set wanted [expr {[info exists ::eco_bind_first] ? $::eco_bind_first : {}}]
  while {[llength $wanted]} {
    set net [lindex $wanted 0]
    set wanted [lrange $wanted 1 end]
    foreach cell $cells {
      lassign $cell master name connections
      if {[dict exists $first $name] || ![dict exists $connections Y]} continue
      foreach {pin input} $connections {
        if {$pin ne "Y" && $input eq $net} {
          dict set first $name 1
          lappend wanted [dict get $connections Y]
          break
        }
      }
    }
  }
  set bound [dict create]
  set taken [dict create]
  foreach round {1 0} {
    foreach pair [lsort -integer -index 0 [lsort -index 2 [lsort -index 1 $pairs]]] {
      lassign $pair distance name spare
      if {[dict exists $first $name] != $round} continue
      if {[dict exists $bound $name] || [dict exists $taken $spare]} continue
      dict set bound $name $spare
      dict set taken $spare 1
      puts [format "eco: %s on %s, %.1f um from its place" $name $spare [ord::dbu_to_microns $distance]]
    }
  }
  foreach cell $cells {
    if {![dict exists $bound [lindex $cell 1]]} { error "no free spare [lindex $cell 0] is left for [lindex $cell 1]" }
  }
  return $bound
}

# a spare's inputs come off its tie, so that the cone can connect them
proc eco_edit::free_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    $net setDoNotTouch 0
    $iterm disconnect
  }
}

proc eco_edit::net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms [lmap iterm [$net getITerms] { $iterm getName }]
    lappend terms {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set state [$net getName] [lsort $terms]
  }
  return $state
}


proc eco_edit::apply {cone_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # driver of every base net that the edit names, as the synthesized netlist
  # has it; the layout keeps these names on the driver's side of its buffers
  set drivers {
    _21330_ _71964_/Y
    _06480_ {cfg_write_bytes[0]$_DFF_P_/QN}
    _06473_ {cfg_write_data[4]$_DFF_P_/QN}
    _06472_ {cfg_write_data[5]$_DFF_P_/QN}
    _22462_ _41160_/Y
    _22460_ _41157_/Y
    _22497_ _41211_/Y
    _11612_ _55181_/Y
    _11611_ _55178_/Y
    _11610_ _55171_/Y
    _11627_ _55914_/Y
    _11615_ _55202_/Y
    _11614_ _55198_/Y
    _11613_ _55195_/Y
    _11626_ _55902_/Y
    _11618_ _55221_/Y
    _11617_ _55214_/Y
    _11616_ _55209_/Y
    _11625_ _55895_/Y
    _11624_ _55887_/Y
    _00436_ {dat0_credits[0]$_SDFF_PP0_/QN}
    _00437_ {dat0_credits[1]$_SDFF_PP0_/QN}
    _00438_ {dat0_credits[2]$_SDFF_PP0_/QN}
    _00425_ {dat0_credits[3]$_SDFF_PP0_/QN}
    _03813_ {u_credits.returned[1]$_DFF_P_/QN}
    _00433_ {dat1_credits[0]$_SDFF_PP0_/QN}
    _00434_ {dat1_credits[1]$_SDFF_PP0_/QN}
    _00435_ {dat1_credits[2]$_SDFF_PP0_/QN}
    _00426_ {dat1_credits[3]$_SDFF_PP0_/QN}
    _00424_ {u_credits.returned[2]$_DFF_P_/QN}
    _00180_ {cfg_read_word[0]$_DFF_P_/QN}
    _00178_ {cfg_read_word[1]$_DFF_P_/QN}
    _03149_ {cfg_read_word[2]$_DFF_P_/QN}
    _00175_ {cfg_read_word[3]$_DFF_P_/QN}
    _00176_ {cfg_read_word[4]$_DFF_P_/QN}
    _00177_ {cfg_read_word[5]$_DFF_P_/QN}
    _23038_ _41756_/Y
    _23808_ _42714_/Y
    _23817_ _42723_/Y
    _09853_ _42900_/Y
    _09852_ _42891_/Y
  }

  # each cone output takes over every load of a net of the base: the D pins
  # of credit_term, s_axi_rdata[4] and s_axi_rdata[5]
  set takeovers {
    credit_term_next _11624_
    rdata_4_next _09853_
    rdata_5_next _09852_
  }
  if {[info exists ::eco_takeovers]} { set takeovers $::eco_takeovers }
  # each of these outputs takes over the listed input pins instead, each
  # named with the net that it leaves
  set pin_takeovers [expr {[info exists ::eco_pin_takeovers] ? $::eco_pin_takeovers : {}}]

  # the new registers of the ECO synthesis have no enable, so they join an
  # ungated clock leaf of u_csr
  set neighbours {u_csr.*}

  # nets that kept a scan_out port's name after the port left them are that
  # port in the written netlist, with two drivers; the stitching fix came
  # after the base layout, so they are renamed here, wires and all
  foreach net [$block getNets] {
    if {![regexp {^scan_out\[(\d+)\]$} [$net getName] -> index]} continue
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] [$net getName]] >= 0} continue
    $net rename scan_chain_${index}_tail
    puts "eco: net [$net getName] renamed from scan_out\[$index\]"
  }

  set nets_before [net_state]

  # cone
  set handle [open $cone_file]
  set text [regsub -all {//[^\n]*} [read $handle] {}]
  close $handle
  set start [string first "module" $text]
  set split [string first ");" $text $start]
  set end [string first "endmodule" $text $split]
  if {$start < 0 || $split < 0 || $end < 0} { error "$cone_file: no module" }
  set header [string range $text $start $split]
  set body [string range $text [expr {$split + 2}] [expr {$end - 1}]]
  set inputs {}
  set outputs {}
  foreach {- direction name} [regexp -all -inline {(input|output)\s+([^\s,]+)} $header] {
    lappend ${direction}s $name
  }
  set cells {}
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [string match wire* $statement]} continue
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name pins]} { error "$cone_file: cannot read '$statement'" }
    set connections {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^\s()]*)\s*\)} $pins] { lappend connections $pin $net }
    lappend cells [list $master [db_name $name] $connections]
  }

  # base nets and their drivers
  dict for {name old} $takeovers {
    if {$name ni $outputs} { error "$name is not an output of $cone_file" }
  }
  dict for {name pins} $pin_takeovers {
    if {$name ni $outputs} { error "$name is not an output of $cone_file" }
  }
  set problems {}
  foreach name [lsort -unique [concat $inputs [dict values $takeovers]]] {
    if {![dict exists $drivers $name]} {
      lappend problems "net $name has no expected driver in the edit's list"
      continue
    }
    set expected [dict get $drivers $name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend problems "net $name (driven by $expected) is not in the block"
      continue
    }
    set driver [driver_of $net]
    set found [expr {$driver eq "NULL" ? "nothing" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
    if {$found ne [db_name $expected]} { lappend problems "net $name is driven by $found, expected $expected" }
  }
  set pin_moves {}
  dict for {name pins} $pin_takeovers {
    foreach {pin old} $pins {
      lassign [split $pin /] inst_name pin_name
      set inst [$block findInst $inst_name]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        lappend problems "input pin $pin is not in the block"
        continue
      }
      set net [$iterm getNet]
      set found [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
      if {$found ne $old} {
        lappend problems "pin $pin is on $found, expected $old"
        continue
      }
      lappend pin_moves [list $iterm $name $old]
    }
  }
  if {[llength $problems]} {
    foreach problem $problems { puts "eco: $problem" }
    error "[llength $problems] base nets of the edit are missing or have another driver"
  }

  # loads that the outputs take over, recorded before the cone reads the same nets
  set moves {}
  dict for {name old} $takeovers {
    foreach iterm [[$block findNet $old] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend moves [list $iterm $name]
        puts "eco: $name takes [$iterm getName] from $old"
      }
    }
  }

  # a metal-only change binds each cone cell to a free spare instead
  if {$::eco_spares} { set bound [bind_spares $cells $inputs $takeovers $pin_takeovers] }

  set nets [dict create]
  foreach name $inputs { dict set nets $name [$block findNet $name] }
  set added {}
  set flops {}
  foreach cell $cells {
    lassign $cell master_name name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    if {$::eco_spares} {
      set inst [$block findInst [dict get $bound $name]]
      free_spare $inst
    } else {
      if {[$block findInst $name] ne "NULL"} { error "instance $name already exists" }
      set inst [odb::dbInst_create $block $master $name]
    }
    foreach {pin net_name} $connections {
      if {$net_name eq ""} continue
      if {![dict exists $nets $net_name]} {
        if {[$block findNet $net_name] ne "NULL"} { error "net $net_name already exists" }
        dict set nets $net_name [odb::dbNet_create $block $net_name]
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "$master_name has no pin $pin" }
      $iterm connect [dict get $nets $net_name]
    }
    lappend added $inst
    if {[is_scan_flop $inst]} { lappend flops $inst }
  }

  foreach move $moves {
    lassign $move iterm name
    $iterm disconnect
    $iterm connect [dict get $nets $name]
  }
  set left {}
  foreach move $pin_moves {
    lassign $move iterm name old
    $iterm disconnect
    $iterm connect [dict get $nets $name]
    puts "eco: $name takes [$iterm getName] from $old"
    lappend left $old
  }
  # a metal-only change leaves the old cells in place, and an old net left
  # with its driver alone goes, since the router wants every pin on a guide
  set removed 0
  # in the order of the lists: the order of removal decides new ids
  set olds {}
  foreach old [concat [dict values $takeovers] $left] {
    if {$old ni $olds} { lappend olds $old }
  }
  foreach old $olds {
    set net [$block findNet $old]
    if {$net eq "NULL"} continue
    if {!$::eco_spares} {
      incr removed [prune $net]
    } elseif {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      puts "eco: net $old left with its driver alone, removed"
      odb::dbNet_destroy $net
    }
  }
  puts "eco: [llength $added] cells [expr {$::eco_spares ? "bound to spares" : "added"}], $removed unloaded cells removed"

  if {!$::eco_spares} { place_added $added $inputs }

  # clock and scan enable of the nearest ungated neighbour
  set candidates {}
  foreach inst [$block getInsts] {
    if {$inst in $added || ![is_scan_flop $inst]} continue
    if {![string match $neighbours [$inst getName]] || [clock_gated $inst]} continue
    lappend candidates $inst
  }
  if {![llength $candidates]} { error "no ungated register matches $neighbours" }
  foreach flop $flops {
    set here [location_of $flop]
    set nearest [lindex [lsort -integer -index 1 [lmap inst $candidates { list $inst [distance $here [location_of $inst]] }]] 0 0]
    foreach pin {CLK SE} {
      [$flop findITerm $pin] connect [[$nearest findITerm $pin] getNet]
    }
    puts "eco: [$flop getName] clocked with [$nearest getName] on [[[$flop findITerm CLK] getNet] getName], root [clock_root $flop]"
  }

  # scan: each new flop goes in ahead of the nearest flop on the same clock
  # whose chain has room; every SDFH inverts, so a chain's parity follows its
  # length
  set chain_of [dict create]
  set lengths {}
  set index 0
  foreach chain [scan_chains] {
    foreach inst $chain { dict set chain_of [$inst getName] $index }
    lappend lengths [llength $chain]
    incr index
  }
  set total [tcl::mathop::+ {*}$lengths]
  set scan_count 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![is_spare $inst] && $inst ni $flops} { incr scan_count }
  }
  if {$total != $scan_count} { error "the chains hold $total of $scan_count scan flops" }
  set lengths_before $lengths
  # spare flops join three different chains, none of which may pass its limit
  set joined {}
  foreach flop $flops {
    set here [location_of $flop]
    set root [clock_root $flop]
    set best ""
    set best_distance -1
    dict for {name index} $chain_of {
      if {[lindex $lengths $index] >= $::chain_max} continue
      if {$::eco_spares && $index in $joined} continue
      set inst [$block findInst $name]
      if {[clock_root $inst] ne $root} continue
      set d [distance $here [location_of $inst]]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    if {$best eq ""} { error "no scan chain on $root has room for [$flop getName]" }
    set index [dict get $chain_of [$best getName]]
    set link [$best findITerm SI]
    set net [$link getNet]
    [$flop findITerm SI] connect $net
    $link disconnect
    $link connect [[$flop findITerm QN] getNet]
    dict set chain_of [$flop getName] $index
    lappend joined $index
    lset lengths $index [expr {[lindex $lengths $index] + 1}]
    puts "eco: [$flop getName] in chain $index ahead of [$best getName], [lindex $lengths $index] flops"
  }
  set index 0
  foreach chain [scan_chains] {
    if {[llength $chain] != [lindex $lengths $index]} { error "chain $index holds [llength $chain] flops, expected [lindex $lengths $index]" }
    if {[llength $chain] != [lindex $lengths_before $index]} {
      puts "eco: chain $index [lindex $lengths_before $index] -> [llength $chain] flops, parity [expr {[lindex $lengths_before $index] % 2}] -> [expr {[llength $chain] % 2}]"
    }
    incr index
  }

  # every input pin of a new cell is connected
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { error "[$iterm getName] of the ECO is not connected" }
    }
  }

  # new cells and changed nets, for the stage to legalize and route
  set ::eco_added [lmap inst $added { $inst getName }]
  set ::eco_nets {}
  dict for {name terms} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} { lappend ::eco_nets $name }
  }
  puts "eco: [llength $::eco_nets] nets new or changed"
}

if {![info exists ::eco_spares]} { set ::eco_spares 0 }
eco_edit::apply [expr {[info exists ::env(ECO_CONE)] ? $::env(ECO_CONE) : "eco/credit_reserve_cone.v"}]
