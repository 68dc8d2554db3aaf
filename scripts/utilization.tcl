# openroad -exit -no_init -no_splash -db DESIGN.odb scripts/utilization.tcl
# run from the project's root; exits 1 above either limit or without a database

source flow/hn_wdb/setup.tcl
source flow/lib/stage.tcl

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "UTILIZATION FAIL: no database loaded (give it with -db)"
  exit 1
}
if {![llength [$block getInsts]]} {
  puts "UTILIZATION FAIL: the database holds no instances"
  exit 1
}

# fill and decap are taken out in memory only, since region_density counts
# every instance and neither is part of the design's own area
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# core
set used 0.0
set spare 0.0
set spares 0
set cells 0
set taps 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / 1e6}]
  if {[is_spare $inst]} {
    set spare [expr {$spare + [$master getWidth] * double([$master getHeight]) / 1e6}]
    incr spares
  }
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
  }
}
set core [core_area]
set core_pct [expr {100.0 * $used / $core}]
set core_limit [expr {100.0 * $utilization_max}]

# control column
lassign [control_column] left bottom right top
set dbu [$block getDbUnitsPerMicron]
set column_pct [expr {100.0 * [region_density [list $left $bottom $right $top]]}]
set column_limit [expr {100.0 * $control_density_max}]

puts [format "core %.1f um2: %d cells, %d taps, %d macros, %.1f um2 used; %d fill and decap left out" \
  $core $cells $taps $macros $used $removed]
puts [format "spare cells counted in the core: %d, %.1f um2 (%.2f%% of the core)" $spares $spare [expr {100.0 * $spare / $core}]]
puts [format "control column x %.2f to %.2f um, y %.2f to %.2f um" \
  [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
  [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]

set failures {}
if {$core_pct > $core_limit} { lappend failures core }
if {$column_pct >= $column_limit} { lappend failures "control column" }
set verdict [expr {[llength $failures] ? "FAIL ([join $failures {, }] over limit)" : "PASS"}]
puts [format "UTILIZATION %s: core %.1f%% (limit %.0f%%), control column %.1f%% (below %.0f%%)" \
  $verdict $core_pct $core_limit $column_pct $column_limit]
exit [expr {[llength $failures] ? 1 : 0}]
