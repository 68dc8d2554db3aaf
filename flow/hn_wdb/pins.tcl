proc bit_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { return [list $base $bit] }
  return [list $name -1]
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [bit_key [$bterm getName]]
    }
  }
  if {![llength $names]} { error "no port matches $pattern" }
  set sorted {}
  foreach key [lsort -index 0 [lsort -integer -index 1 $names]] {
    lassign $key base bit
    lappend sorted [expr {$bit < 0 ? $base : "$base\[$bit\]"}]
  }
  return $sorted
}

proc lane {prefixes field first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    foreach prefix $prefixes { lappend names "${prefix}_$field\[$bit\]" }
  }
  return $names
}

proc side_lane {prefixes} {
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    foreach field {be parity} {
      foreach prefix $prefixes { lappend names "${prefix}_$field\[$bit\]" }
    }
  }
  return $names
}

# evenly over the span, on the layer's tracks
proc place_span {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set top [expr {[$die yMax] / 1000.0}]
  if {$edge eq "west"} {
    set layer $::pin_layer_w
    set pitch 0.048
    set offset 0.012
  } else {
    set layer $::pin_layer_ns
    set pitch 0.048
    set offset 0.012
  }
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $pitch} { error "$count pins do not fit between $from and $to on the $edge edge" }
  set length $::pin_length
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      north { place_pin -pin_name $name -layer $layer -location [list $along [expr {$top - $length / 2}]] -pin_size [list 0.024 $length] }
      south { place_pin -pin_name $name -layer $layer -location [list $along [expr {$length / 2}]] -pin_size [list 0.024 $length] }
      west { place_pin -pin_name $name -layer $layer -location [list [expr {$length / 2}] $along] -pin_size [list $length 0.024] }
    }
    incr index
  }
}

lassign [columns $core] x0 x1 x2 x3 x4
lassign $core core_left core_bottom core_right core_top
set spans [list \
  $core_left [expr {($x0 + $macro_w + $x1) / 2}] \
  [expr {$x1 + $macro_w}] $x2 \
  [expr {($x2 + $macro_w + $x3) / 2}] \
  [expr {($x3 + $macro_w + $x4) / 2}] \
  $core_right]
lassign $spans s0 s1 control_left control_right s3 s4 right

# north: mesh DAT lanes, then REQ and RSP above the control column
set north_control [concat \
  [ports rxreq0_*] [ports txrsp0_*] [ports rxdat0_valid] [ports rxdat0_ready] \
  [ports rxdat0_txnid*] [ports rxdat0_dataid*] [ports rxdat1_valid] [ports rxdat1_ready] \
  [ports rxdat1_txnid*] [ports rxdat1_dataid*] [ports txrsp1_*] [ports rxreq1_*]]
place_span [lane {rxdat0 rxdat1} data 0 64] north $s0 $s1
place_span [lane {rxdat0 rxdat1} data 64 64] north $s1 $control_left
place_span $north_control north $control_left $control_right
place_span [lane {rxdat0 rxdat1} data 128 64] north $control_right $s3
place_span [lane {rxdat0 rxdat1} data 192 64] north $s3 $s4
place_span [side_lane {rxdat0 rxdat1}] north $s4 $right

# south: memory-side DAT lanes, then REQ below the control column
set south_control [concat \
  [ports mc_dat0_valid] [ports mc_dat0_lcrdv] [ports mc_dat0_txnid*] \
  [ports mc_link_active] [ports mc_req_*] \
  [ports mc_dat1_valid] [ports mc_dat1_lcrdv] [ports mc_dat1_txnid*]]
place_span [lane {mc_dat0 mc_dat1} data 0 64] south $s0 $s1
place_span [lane {mc_dat0 mc_dat1} data 64 64] south $s1 $control_left
place_span $south_control south $control_left $control_right
place_span [lane {mc_dat0 mc_dat1} data 128 64] south $control_right $s3
place_span [lane {mc_dat0 mc_dat1} data 192 64] south $s3 $s4
place_span [side_lane {mc_dat0 mc_dat1}] south $s4 $right

# west, north to south: register slave, clocks and resets, test
set scan {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west [concat [ports s_axi_*] aclk aresetn clk rst_n test_mode scan_en $scan]
place_span $west west $core_bottom $core_top

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins without a place: $unplaced" }
