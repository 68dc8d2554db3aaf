source flow/lib/kit.tcl

proc read_kit {flavours} {
  suppress_message STA 1212
  foreach file [kit_lefs $flavours] { read_lef $file }
  foreach file [kit_libs SS $flavours] { read_liberty $file }
  read_liberty [macro_lib]
}

# one corner, for a session that writes or judges that corner alone
proc read_one_corner {corner} {
  suppress_message STA 1212
  foreach file [kit_lefs $::repair_flavours] { read_lef $file }
  foreach file [kit_libs $corner $::repair_flavours] { read_liberty $file }
  read_liberty [macro_lib]
}

# slow and fast corners; the macro has only its typical view, read into both
proc read_corners {flavours} {
  suppress_message STA 1212
  define_corners slow fast
  foreach file [kit_lefs $flavours] { read_lef $file }
  foreach {corner tag} {slow SS fast FF} {
    foreach file [kit_libs $tag $flavours] { read_liberty -corner $corner $file }
    read_liberty -corner $corner [macro_lib]
  }
}

proc set_parasitics {} {
  source $::platform/setRC.tcl
  # the platform leaves the top two layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# a get_* query with a pattern that matches nothing only warns in OpenSTA;
# here it stops the stage, so that no constraint drops out unseen
proc strict_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::loose_$command] ne ""} continue
    rename ::$command ::loose_$command
    proc ::$command {args} [format {
      set flags {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects -hsc}} {
          lappend flags $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
          lappend flags $word
        } else {
          lappend patterns {*}$word
        }
      }
      set found [::loose_%1$s {*}$args]
      if {"-quiet" in $flags} { return $found }
      foreach pattern $patterns {
        if {![llength [::loose_%1$s {*}$flags $pattern]]} { error "%1$s $pattern matches nothing" }
      }
      if {![llength $found]} { error "%1$s $args matches nothing" }
      return $found
    } $command]
  }
}

proc read_constraints {sdc} {
  strict_queries
  read_sdc $sdc
}

# routed wires extracted and read back, since extraction alone leaves the
# timer without them; the kit has one set of rules, so every corner of the
# session reads the same file
proc read_extracted {file {corners {}}} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $file
  if {![llength $corners]} { read_spef $file }
  foreach corner $corners { read_spef -corner $corner $file }
}

proc open_stage {odb sdc} {
  read_kit $::repair_flavours
  read_db $odb
  read_constraints $sdc
  set_parasitics
}

# a final database at one corner with that corner's extraction, and the
# functional constraints read after the parasitics, as in the final report
proc open_final {corner} {
  read_one_corner $corner
  read_db $::build/route/final.odb
  set_parasitics
  read_spef $::build/final/$::design.$corner.spef
  set ::clock_tree_built 1
  read_constraints constraints/func.sdc
}

proc open_corners {odb sdc} {
  read_corners $::repair_flavours
  read_db $odb
  read_constraints $sdc
  set_parasitics
}

proc apply_dont_use {patterns} {
  foreach pattern $patterns {
    set cells [loose_get_lib_cells -quiet */$pattern]
    if {[llength $cells]} { set_dont_use $cells }
  }
}

# hold repair may also take the delay cells that the dont-use list bars
# elsewhere, since one of them replaces two or three buffers
proc repair_hold {margin args} {
  set cells [loose_get_lib_cells -quiet [lmap cell $::hold_cells { string cat */ $cell }]]
  if {![llength $cells]} { error "no hold delay cell found" }
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $cells
}

proc instance_counts {} {
  set counts [dict create all 0 taps 0 macros 0 flops 0 buffers 0 hold 0]
  set area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict incr counts all
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      dict incr counts all -1
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps
      set tap_area [expr {$tap_area + $size}]
    } else {
      set area [expr {$area + $size}]
      if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} { dict incr counts flops }
      if {[regexp {^(BUF|HB)} [$master getName]]} { dict incr counts buffers }
      if {[string match hold* [$inst getName]]} { dict incr counts hold }
    }
  }
  dict set counts cell_area $area
  dict set counts tap_area $tap_area
  dict set counts macro_area $macro_area
  return $counts
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[$core dx] * [$core dy] / 1e6}]
}

proc flavour_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> tag]} {
      dict incr counts $tag
    }
  }
  return $counts
}

proc report_stage {folder name} {
  set counts [instance_counts]
  set used [expr {[dict get $counts cell_area] + [dict get $counts tap_area] + [dict get $counts macro_area]}]
  set lines {}
  lappend lines "stage $name"
  lappend lines [format "instances %d (flops %d, buffers %d, hold buffers %d, taps %d, macros %d)" \
    [dict get $counts all] [dict get $counts flops] [dict get $counts buffers] \
    [dict get $counts hold] [dict get $counts taps] [dict get $counts macros]]
  lappend lines [format "cell area %.1f um2, utilization %.1f%%" \
    [dict get $counts cell_area] [expr {100.0 * $used / [core_area]}]]
  set flavours [flavour_counts]
  set total [tcl::mathop::+ {*}[dict values $flavours]]
  lappend lines [format "flavours LVT %d, RVT %d, SLVT %d (%.1f%%)" \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
    [expr {100.0 * [dict get $flavours SL] / max($total, 1)}]]
  lappend lines [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  set text [join $lines \n]
  puts $text
  set handle [open $folder/$name.txt w]
  puts $handle $text
  close $handle
  report_checks -path_delay max -group_path_count 50 -format end > $folder/$name.endpoints.txt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $folder/$name.paths.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $folder/$name.hold.txt
}

# optimize_mirroring in a session of its own on the legalized database, its
# flips then applied here: in the stage's own session it gives a cell
# another orientation now and then on the same input (runs, record 14)
proc mirror_apart {folder} {
  write_db $folder/legal.odb
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
  exec env MIRROR_INPUT=$folder/legal.odb MIRROR_OUTPUT=$folder/mirror.txt \
    openroad -exit -no_init -no_splash -threads $threads -log $folder/mirror.log flow/lib/mirror.tcl
  set block [ord::get_db_block]
  set handle [open $folder/mirror.txt]
  set count 0
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} continue
    lassign $line name orient x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "mirror: no instance $name" }
    $inst setOrient $orient
    $inst setLocation $x $y
    incr count
  }
  close $handle
  puts "mirror: $count cells flipped in a session of their own"
}

# spare cells have their inputs tied and their outputs open until a
# metal-only change uses them, and they keep their names when it does
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

# between the slice-1 and slice-2 data columns; the attribute macros
# stand inside the column and do not bound it
proc control_column {} {
  set edges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match *attr* [$inst getName]]} continue
    set box [$inst getBBox]
    dict set edges [$box xMin] [$box xMax]
  }
  set columns [lsort -integer [dict keys $edges]]
  set core [[ord::get_db_block] getCoreArea]
  set left [dict get $edges [lindex $columns 1]]
  set right [lindex $columns 2]
  return [list $left [$core yMin] $right [$core yMax]]
}

# cells and taps over the free area of a region, by cell centre
proc region_density {region} {
  lassign $region left bottom right top
  set used 0.0
  set blocked 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set dx [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
      set dy [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
      if {$dx > 0 && $dy > 0} { set blocked [expr {$blocked + double($dx) * $dy}] }
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set used [expr {$used + double([$box getDX]) * [$box getDY]}]
    }
  }
  set area [expr {double($right - $left) * ($top - $bottom) - $blocked}]
  return [expr {$used / $area}]
}

proc unit_of {pin} {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[llength [get_ports -quiet $name]]} { return port }
  if {[regexp {^(g_bank\[\d\]\.\w+|u_\w+)\.} $name -> unit]} { return $unit }
  return hn_wdb
}

# the worst setup path of each endpoint, grouped by start and end unit
proc report_units {file count} {
  set groups {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set key [list [unit_of [get_property $path startpoint]] [unit_of [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
  }
  set handle [open $file w]
  puts $handle [format "%-24s %-24s %6s %9s  %s" start end paths "worst ps" "worst path"]
  dict for {key value} $groups {
    lassign $key start end
    lassign $value paths slack from to
    puts $handle [format "%-24s %-24s %6d %9.1f  %s -> %s" $start $end $paths $slack $from $to]
  }
  close $handle
}
