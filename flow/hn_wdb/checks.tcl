source flow/hn_wdb/setup.tcl
source flow/lib/stage.tcl

set out $build/place
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out/global.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set failures [dict create constraints {} unconstrained {} macros {} supply {} grid {}]

proc fail {check message} {
  dict lappend ::failures $check $message
}

# a constraint that matches nothing stops here
open_stage $database $sdc

# unconstrained endpoints and ports
check_setup -verbose > $out/check_setup.txt
set handle [open $out/check_setup.txt]
set text [string trim [read $handle]]
close $handle

# unused spare flops have their clock tied low and are listed as unclocked,
# which they are meant to be; every other line fails
set block [ord::get_db_block]
set kept {}
set spare_clocks 0
foreach line [split $text \n] {
  if {[regexp {^\s*(spare_\S+)/CLK$} $line -> name]} {
    set inst [$block findInst $name]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
    if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
      incr spare_clocks
      continue
    }
  }
  lappend kept $line
}
if {$spare_clocks} {
  set kept [lsearch -all -inline -not -regexp $kept "There are $spare_clocks unclocked register/latch pins"]
  puts "check_setup: $spare_clocks unclocked clock pins of unused spare flops, tied low"
}
set text [string trim [join $kept \n]]
if {$text ne ""} { fail unconstrained "check_setup:\n$text" }
report_checks -unconstrained -path_delay max -format end > $out/unconstrained.txt
set handle [open $out/unconstrained.txt]
set text [read $handle]
close $handle
if {[regexp {unconstrained} $text]} { fail unconstrained "unconstrained paths, see $out/unconstrained.txt" }

# macros: placed, fixed, inside the core, on M4 tracks, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  if {[$box yMin] % 48 != 0} {
    fail macros "$name: its M4 pins are off track"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail macros "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
if {![llength $boxes]} { fail macros "no macros" }

# supply pins
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} { fail supply "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net" }
    }
  }
}
if {$open > 10} { fail supply "[expr {$open - 10}] more supply pins on no net" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -dont_require_terminals} message]} { fail grid "$net: $message" }
}

set failed 0
dict for {check messages} $failures {
  if {[llength $messages]} {
    incr failed
    puts "FAIL $check"
    foreach message $messages { puts "  $message" }
  } else {
    puts "pass $check"
  }
}
puts "[expr {[dict size $failures] - $failed}] passed, $failed failed"
if {$failed} { error "flow checks failed" }
