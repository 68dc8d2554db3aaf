namespace eval spares {}

# fixed cells that a group must not overlap: macros with their halo, taps
# and groups already placed; movable cells are placed around the groups
proc spares::obstacles {} {
  set halo [ord::microns_to_dbu $::halo]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } else {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spares::masters {} {
  set masters {}
  foreach {cell count} $::spare_mix {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::spare_flavour]
    if {$master eq "NULL"} { error "no master ${cell}_ASAP7_75t_$::spare_flavour" }
    for {set index 0} {$index < $count} {incr index} { lappend masters $master }
  }
  set tie [[ord::get_db] findMaster [lindex $::tie_low 0]]
  return [linsert $masters 0 $tie]
}

proc spares::width {} {
  return [tcl::mathop::+ {*}[lmap master [masters] { $master getWidth }]]
}

# whether a point lies on a macro or its halo
proc spares::on_macro {x y} {
  set halo [ord::microns_to_dbu $::halo]
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} { return 1 }
  }
  return 0
}

# the free stretch of one row nearest to a point that holds a group,
# as {distance row x}, searched over the rows nearest the point first
proc spares::find_place {x y} {
  set width [width]
  set boxes [obstacles]
  set rows [lmap row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  }]
  set best {}
  foreach entry [lsort -integer -index 1 $rows] {
    lassign $entry row row_distance
    if {[llength $best] && $row_distance >= [lindex $best 0]} break
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $boxes {
      lassign $obstacle left bottom right top
      if {$top <= [$box yMin] || $bottom >= [$box yMax]} continue
      set next {}
      foreach span $free {
        lassign $span start end
        if {$right <= $start || $left >= $end} {
          lappend next $span
          continue
        }
        if {$left > $start} { lappend next [list $start $left] }
        if {$right < $end} { lappend next [list $right $end] }
      }
      set free $next
    }
    foreach span $free {
      lassign $span start end
      if {$end - $start < $width} continue
      set origin [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
      set origin [expr {max($start, min($origin, $end - $width))}]
      set origin [expr {[$box xMin] + int(ceil(double($origin - [$box xMin]) / $site)) * $site}]
      if {$origin + $width > $end} continue
      set distance [expr {abs($origin + $width / 2 - $x) + $row_distance}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $row $origin] }
    }
  }
  if {![llength $best]} { error "no free row stretch for a spare group near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um" }
  return $best
}

# one group side by side in one row, every input on the group's own tie
# cell and every output open; fixed, and left alone by the repairs
proc spares::place_group {name x y} {
  set block [ord::get_db_block]
  lassign [find_place $x $y] distance row origin
  set orient [$row getOrient]
  set row_y [[$row getBBox] yMin]
  set low [odb::dbNet_create $block ${name}_low]
  set counts [dict create]
  set tie ""
  foreach master [masters] {
    set cell [string tolower [lindex [split [$master getName] _] 0]]
    dict incr counts $cell
    set inst [odb::dbInst_create $block $master ${name}_${cell}_[dict get $counts $cell]]
    $inst setOrient $orient
    $inst setLocation $origin $row_y
    $inst setPlacementStatus FIRM
    set origin [expr {$origin + [$master getWidth]}]
    # global_connect passes over untouchable cells, so the supplies go on here
    foreach supply {VDD VSS} {
      [$inst findITerm $supply] connect [$block findNet $supply]
    }
    if {$tie eq ""} {
      set tie $inst
      [$inst findITerm [lindex $::tie_low 1]] connect $low
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    # the tree builder stops on a flop held untouched (ODB-0370)
    if {![$master isSequential]} { $inst setDoNotTouch 1 }
  }
  $low setDoNotTouch 1
  return [list $name [ord::dbu_to_microns [lindex [$tie getLocation] 0]] [ord::dbu_to_microns $row_y]]
}

# groups on a grid of about spare_pitch over the core; a grid point on a
# macro has no group
proc spares::place_grid {} {
  set core [[ord::get_db_block] getCoreArea]
  set pitch [ord::microns_to_dbu $::spare_pitch]
  set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
  set rows [expr {max(1, round(double([$core dy]) / $pitch))}]
  set placed {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {[$core yMin] + int(($row + 0.5) * [$core dy] / $rows)}]
      if {[on_macro $x $y]} continue
      lappend placed [place_group [format spare_r%dc%d $row $column] $x $y]
    }
  }
  return $placed
}

# groups beside placed registers, at the median of their places; the
# patterns are names of the synthesized netlist
# median place of the placed registers that match any of the patterns
proc spares::register_median {patterns} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [is_spare $inst]} continue
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { set match 1 }
    }
    if {!$match} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { error "no placed register matches $patterns" }
  return [list [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]] [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]]
}

proc spares::place_beside {name count patterns} {
  lassign [register_median $patterns] x y
  set placed {}
  for {set index 0} {$index < $count} {incr index} {
    lappend placed [place_group spare_${name}$index $x $y]
  }
  return $placed
}

# The final placement can take a few registers far from where the trial
# placement had them (the picker's went 63 um), so a group beside them that
# is more than limit um off their median moves into the row stretch nearest
# it, cells in the same order; the detailed placement makes room.
proc spares::follow {name count patterns limit} {
  lassign [register_median $patterns] x y
  set moved {}
  for {set index 0} {$index < $count} {incr index} {
    set group spare_${name}$index
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ${group}_* [$inst getName]]} { lappend cells [list [lindex [$inst getLocation] 0] $inst] }
    }
    if {![llength $cells]} { error "no cell of spare group $group" }
    set cells [lmap entry [lsort -integer -index 0 $cells] { lindex $entry 1 }]
    set first [[lindex $cells 0] getBBox]
    set last [[lindex $cells end] getBBox]
    set centre_x [expr {([$first xMin] + [$last xMax]) / 2}]
    set centre_y [expr {([$first yMin] + [$first yMax]) / 2}]
    if {hypot($centre_x - $x, $centre_y - $y) <= [ord::microns_to_dbu $limit]} continue
    foreach inst $cells { $inst setPlacementStatus PLACED }
    lassign [find_place $x $y] distance row origin
    set row_y [[$row getBBox] yMin]
    foreach inst $cells {
      $inst setOrient [$row getOrient]
      $inst setLocation $origin $row_y
      $inst setPlacementStatus FIRM
      set origin [expr {$origin + [[$inst getMaster] getWidth]}]
    }
    lappend moved [list $group [ord::dbu_to_microns [lindex [[lindex $cells 0] getLocation] 0]] [ord::dbu_to_microns $row_y]]
  }
  return $moved
}

proc spares::report {file mode placed} {
  set handle [open $file $mode]
  foreach group $placed {
    puts $handle [format "%-18s %8.3f %8.3f" {*}$group]
  }
  close $handle
}
