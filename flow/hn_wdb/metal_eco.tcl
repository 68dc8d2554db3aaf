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
  rdata_4_next _23893_
  rdata_5_next _23885_
}
# the reserve arrives late from the write path (ahead of its register), so
# the cells behind the write fields and reset, down to the new terms, take
# the nearest spares first; the terms' early inputs come from registers
set eco_bind_first {_22263_ _04651_ _22308_ _22306_ _04644_ _04643_ _18744_}
set eco_pin_takeovers {
  dat0_kept_low {_56049_/C _34978_}
  dat1_kept_low {_56049_/D _34979_}
  dat1_taken_low {_56057_/B _34982_}
  dat0_taken_low {_56056_/B1 _34985_ _56056_/B2 _34986_}
}
source flow/hn_wdb/eco_function.tcl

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
