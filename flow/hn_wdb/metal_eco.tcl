source flow/hn_wdb/setup.tcl
source flow/lib/stage.tcl
source flow/lib/clocks.tcl

set out $build/eco
file mkdir $out

read_corners $repair_flavours
read_db $::env(ECO_INPUT)
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# the cone on the base's spare cells: no cell is added, moved, resized or
# swapped, and fill stays, so only the signal masks change
set eco_spares 1
# the credit term keeps the base's last gates, which select on the pick
# after it arrives: on spare cells behind the next-credit terms, the term
# missed by 15 to 26 ps (runs 37 and 39), so the cone now gives only the
# DAT links' "below the reserve" terms, and each takes the pins of the DAT
# "count is zero" terms that it replaces. The REQ terms stay.
set eco_takeovers {
  rdata_4_next _09853_
  rdata_5_next _09852_
}
# the reserve arrives late from the write path (ahead of its register), so
# the cells behind the write fields and reset, down to the new terms, take
# the nearest spares first; the terms' early inputs come from registers
set eco_bind_first {_23038_ _06480_ _22462_ _22460_ _06473_ _06472_ _21330_}
# the base builds each DAT "count is zero" term as one AND half of an AND-OR
# gate, so a new term takes every pin of that half: a half whose pins all
# carry the term gives the term itself
set eco_pin_takeovers {
  dat0_kept_low {_55883_/B1 _34832_ _55883_/B2 _00436_ _55883_/B3 _03813_}
  dat1_kept_low {_55883_/A1 _00426_ _55883_/A2 _00435_ _55883_/A3 _34499_}
  dat0_taken_low {_55882_/A1 _34832_ _55882_/A2 _34833_}
  dat1_taken_low {_55882_/C _34837_}
}

# a repair buffer of the base can stand between a pin and the net that it
# replaces (run 50: load_slew15831 ahead of _55883_/B2); the pin then
# carries the same signal on the buffer's net, which the check takes instead
proc buffered_net {pin expected} {
  lassign [split $pin /] inst_name pin_name
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} { return $expected }
  set current [[$inst findITerm $pin_name] getNet]
  if {$current eq "NULL"} { return $expected }
  set net $current
  while {[$net getName] ne $expected} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $expected }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return $expected }
  }
  if {$current ne $net} { puts "eco: $pin takes [$current getName], a buffered copy of $expected" }
  return [$current getName]
}
set eco_pin_takeovers [dict map {name pins} $eco_pin_takeovers {
  concat {*}[lmap {pin old} $pins { list $pin [buffered_net $pin $old] }]
}]
source flow/hn_wdb/eco_function.tcl

# Hold on spare buffers. The new registers take their data from aclk
# registers through a few gates, and the 50 ps aclk offset in the
# constraints asks about 58 ps of hold at FF there (run 48: -42.0 ps at
# CREDIT_RESERVE bit 0); a spare register also joins a scan chain beside a
# register of another branch. The wires as taped out keep their extraction
# and the changed nets are estimated, and every data or scan input on a changed net
# that holds less than the margin at either corner gets free spare buffers
# in front of it, nearest first, until it holds the margin.
set spare_hold_margin 15
set spare_hold_master BUFx2_ASAP7_75t_L
set spare_hold_reach 80

set block [ord::get_db_block]
set nets_before [eco_edit::net_state]
# the base's own extraction from its final stage, because an extraction in
# this session rewrites the wires that the route must keep (run 49a: the
# edited DEF lost 35 MB and the check found 78,701 new violations between
# kept wires); the estimator starts from a placement estimate of every net,
# which the SPEF then replaces
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $::env(BASE_SPEF) }
proc estimate_nets {names} {
  foreach name $names {
    set net [sta::find_net $name]
    if {$net ne "NULL"} { est::estimate_parasitic_net $net }
  }
}
estimate_nets $::eco_nets

proc input_hold {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} { return 1e9 }
  return $slack
}

set endpoints {}
foreach name $::eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
    if {[[$iterm getMTerm] getName] ni {D SI}} continue
    lappend endpoints [list $iterm [input_hold $iterm]]
  }
}
# the worst input takes the nearest spares
set endpoints [lmap item [lsort -real -index 1 $endpoints] { lindex $item 0 }]
set reach [expr {round($spare_hold_reach * [$block getDbUnitsPerMicron])}]
foreach iterm $endpoints {
  set slack [input_hold $iterm]
  while {$slack < $spare_hold_margin} {
    set here [eco_edit::location_of [$iterm getInst]]
    set best ""
    foreach inst [$block getInsts] {
      if {![is_spare $inst] || [[$inst getMaster] getName] ne $spare_hold_master} continue
      if {[[$inst findITerm Y] getNet] ne "NULL"} continue
      set distance [eco_edit::distance $here [eco_edit::location_of $inst]]
      if {$distance > $reach} continue
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "hold: no free $spare_hold_master within $spare_hold_reach um of [$iterm getName], [format %.1f $slack] ps" }
    eco_edit::free_spare $best
    set net [$iterm getNet]
    set held [odb::dbNet_create $block hold_[$best getName]]
    $iterm disconnect
    $iterm connect $held
    [$best findITerm A] connect $net
    [$best findITerm Y] connect $held
    estimate_nets [list [$net getName] [$held getName]]
    set slack [input_hold $iterm]
    puts [format "hold: [$iterm getName] behind %s, %.1f um off, %.1f ps" [$best getName] [ord::dbu_to_microns $best_distance] $slack]
  }
}

# the spares' freed ties and the new nets join the changed nets
dict for {name terms} [eco_edit::net_state] {
  if {$name in $::eco_nets} continue
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} { lappend ::eco_nets $name }
}
puts "hold: [llength $::eco_nets] nets new or changed"

# only the changed nets lose their wires; metal_route.py routes them around
# every other wire as taped out
set block [ord::get_db_block]
set changed [open $out/changed_nets.txt w]
foreach name $::eco_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $changed $name
}
close $changed

write_db $out/edited.odb
write_def $out/edited.def
