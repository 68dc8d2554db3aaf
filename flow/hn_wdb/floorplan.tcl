source flow/hn_wdb/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

set out $build/floorplan
file mkdir $out

read_kit $repair_flavours
read_verilog $build/synth/$design.v
link_design $design
read_constraints constraints/func.sdc

# scan flops and clock gates
set swapped [scan_replace_flops scan_en]
set gates [open_gates_in_shift scan_en]
puts "scan: $swapped flops replaced, $gates clock gates joined to scan_en"

# sizes
# everything sits on a 2.16 um grid, which is whole rows (0.27), whole
# sites (0.054) and whole M4/M5 tracks (0.048)
set grid 2.16
set fine 0.432
set macro_w [expr {[[[ord::get_db] findMaster $macro] getWidth] / 1000.0}]
set macro_h [expr {[[[ord::get_db] findMaster $macro] getHeight] / 1000.0}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# macros by role: slice 0 to 3 are the data lanes, slice 4 the byte enables
# and parity, group 0 above group 1; the attribute macros sit by port
proc macro_role {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {g_bank\[(\d)\]\..*g_lane\[(\d)\]} $name -> group lane]} {
    return [list data $lane $group]
  }
  if {[regexp {g_bank\[(\d)\]\..*u_side} $name -> group]} {
    return [list data 4 $group]
  }
  if {[regexp {u_attr_store\..*g_port\[(\d)\]} $name -> port]} {
    return [list attr $port 1]
  }
  error "$name: no place in the floorplan"
}

# west to east: slice 0 (mirrored, pins east), channel, slice 1, control
# column, slice 2 (mirrored), channel, slice 3, channel, slice 4; channels
# are measured macro edge to macro edge
proc columns {core} {
  lassign $core left bottom right top
  set pitch [expr {$::macro_w + $::channel}]
  set x0 [snap_up [expr {$left + $::west_strip}] $::fine]
  set x1 [snap_up [expr {$x0 + $pitch}] $::fine]
  set x4 [snap_down [expr {$right - $::macro_w}] $::fine]
  set x3 [snap_down [expr {$x4 - $pitch}] $::fine]
  set x2 [snap_down [expr {$x3 - $pitch}] $::fine]
  return [list $x0 $x1 $x2 $x3 $x4]
}

proc macro_sites {core} {
  lassign $core left bottom right top
  lassign [columns $core] x0 x1 x2 x3 x4
  set stack [expr {2 * $::macro_h + $::macro_gap}]
  set y1 [snap [expr {($bottom + $top - $stack) / 2}] $::grid]
  set y0 [snap_up [expr {$y1 + $::macro_h + $::macro_gap}] $::fine]
  set middle [snap [expr {($x1 + $::macro_w + $x2) / 2}] $::fine]
  set sites {}
  foreach inst [macro_insts] {
    lassign [macro_role [$inst getName]] kind index group
    if {$kind eq "data"} {
      set x [lindex [list $x0 $x1 $x2 $x3 $x4] $index]
      set flip [expr {$index in {0 2} ? "MY" : "R0"}]
    } else {
      set x [expr {$index == 0 ? $middle - $::macro_w : $middle}]
      set flip [expr {$index == 0 ? "R0" : "MY"}]
    }
    set y [expr {$group == 0 ? $y0 : $y1}]
    lappend sites [list $inst $x $y $flip]
  }
  return $sites
}

proc build_core {width height} {
  set margin $::core_margin
  set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
  set core [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
  foreach inst [macro_insts] { $inst setPlacementStatus NONE }
  initialize_floorplan -die_area $die -core_area $core -site $::site
  source $::platform/openRoad/make_tracks.tcl

  foreach site [macro_sites $core] {
    lassign $site inst x y flip
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $flip -exact
    $inst setPlacementStatus FIRM
  }

  tapcell -distance 25 -tapcell_master $::tap_cell -endcap_master $::tap_cell \
    -halo_width_x $::halo -halo_width_y $::halo
  return $core
}

proc utilization {} {
  set counts [instance_counts]
  set used [expr {[dict get $counts cell_area] + [dict get $counts tap_area] + [dict get $counts macro_area]}]
  return [expr {$used / [core_area]}]
}

# core outline
# fixed at the RTL freeze, where synthesis, taps and macros at 52% of the
# core and 1.4:1 gave 159.84 by 114.48 um; the die adds the margin
set width 159.84
set height 114.48
set core [build_core $width $height]

lassign [columns $core] x0 x1 x2 x3 x4
set control [expr {$x2 - $x1 - $macro_w}]
if {$control < $control_width_min} {
  error [format "control column %.1f um wide, less than %.1f" $control $control_width_min]
}
puts [format "core %.2f x %.2f um, control column %.2f um, utilization %.1f%%" \
  $width $height $control [expr {100 * [utilization]}]]

# pins
source flow/hn_wdb/pins.tcl

# power grid
source flow/hn_wdb/pdn.tcl

# tie cells, one for each load, placed with the loads
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]

# spare groups on the grid, after the ties so that each keeps its own
if {$spare_pitch > 0} {
  source flow/hn_wdb/spares.tcl
  set placed [spares::place_grid]
  spares::report $out/spares.txt w $placed
  puts "spares: [llength $placed] groups on the grid"
}
global_connect

write_db $out/floorplan.odb
write_verilog $out/$design.v
report_stage $out floorplan
