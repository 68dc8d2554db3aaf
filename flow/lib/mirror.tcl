read_db $::env(MIRROR_INPUT)

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [$inst getOrient] {*}[$inst getLocation]]
}

optimize_mirroring

set handle [open $::env(MIRROR_OUTPUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set now [list [$inst getOrient] {*}[$inst getLocation]]
  if {$now ne [dict get $before [$inst getName]]} { puts $handle [list [$inst getName] {*}$now] }
}
close $handle
