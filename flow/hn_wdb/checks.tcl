source flow/hn_wdb/setup.tcl
source flow/lib/stage.tcl

set out $build/place
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out/global.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set failures {}

# a constraint that matches nothing stops here
open_stage $database $sdc

# unconstrained endpoints and ports
check_setup -verbose > $out/check_setup.txt
set handle [open $out/check_setup.txt]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} { lappend failures "check_setup:\n$text" }
report_checks -unconstrained -path_delay max -format end > $out/unconstrained.txt
set handle [open $out/unconstrained.txt]
set text [read $handle]
close $handle
if {[regexp {unconstrained} $text]} { lappend failures "unconstrained paths, see $out/unconstrained.txt" }

# macros: placed, fixed, inside the core, on M4 tracks, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box yMin] % 48 != 0} {
    lappend failures "$name: its M4 pins are off track"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
if {![llength $boxes]} { lappend failures "no macros" }

# supply pins
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} { lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net" }
    }
  }
}
if {$open > 10} { lappend failures "[expr {$open - 10}] more supply pins on no net" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -dont_require_terminals} message]} { lappend failures "power grid $net: $message" }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  error "[llength $failures] flow checks failed"
}
puts "flow checks passed"
