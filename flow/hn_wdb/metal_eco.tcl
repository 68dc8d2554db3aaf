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
  rdata_4_next _09853_
  rdata_5_next _09852_
}
# the reserve arrives late from the write path (ahead of its register), so
# the cells behind the write fields and reset, down to the new terms, take
# the nearest spares first; the terms' early inputs come from registers
set eco_bind_first {_23038_ _06480_ _22462_ _22460_ _06473_ _06472_ _21330_}
# the base builds each DAT "count is zero" term as one AND half of an AND-OR
# gate, so a new term takes every pin of that half: a half whose pins all
# carry the term gives the term itself
set eco_pin_takeovers {
  dat0_kept_low {_55883_/B1 _34832_ _55883_/B2 _00436_ _55883_/B3 _03813_}
  dat1_kept_low {_55883_/A1 _00426_ _55883_/A2 _00435_ _55883_/A3 _34499_}
  dat0_taken_low {_55882_/A1 _34832_ _55882_/A2 _34833_}
  dat1_taken_low {_55882_/C _34837_}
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
