# power of one activity dump at the typical corner; run by tests/power/run.sh
source flow/hn_wdb/setup.tcl
source flow/lib/stage.tcl

suppress_message STA 1212
foreach file [kit_libs TT $repair_flavours] { read_liberty $file }
read_liberty [macro_lib]

if {$::env(POWER_DB) ne ""} {
  read_db $::env(POWER_DB)
} else {
  foreach file [kit_lefs $repair_flavours] { read_lef $file }
  read_verilog $::env(POWER_NETLIST)
  link_design hn_wdb
}
read_constraints constraints/func.sdc

# extracted parasitics where a SPEF exists, else estimated from placement
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "parasitics: $::env(POWER_SPEF)"
} elseif {$::env(POWER_DB) ne ""} {
  set_parasitics
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
} else {
  error "neither a SPEF nor a placed database to estimate parasitics from"
}

# read_saif drops every backslash and then misses many escaped instance
# names, so instances are renamed as tests/power/activity.py names them
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map [list \\ ""] [$inst getName]]
  if {![regexp {[^A-Za-z0-9_]} $name]} continue
  set plain ""
  foreach char [split $name ""] {
    append plain [expr {[regexp {[A-Za-z0-9_]} $char] ? $char : [format _%02x_ [scan $char %c]]}]
  }
  $inst rename $plain
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_power -format json -digits 6 > $::env(POWER_REPORT)
report_power
