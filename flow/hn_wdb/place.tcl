source flow/hn_wdb/setup.tcl
source flow/lib/stage.tcl

set out $build/place

open_stage $out/global.odb constraints/func.sdc
apply_dont_use [concat $dont_use $place_dont_use]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# electrical repair
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# scan_en tree
# case analysis holds scan_en low here and repair passes over a constant
# net, so the case is lifted for a second pass and set again after it
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
global_connect
report_design_area

# legalize
detailed_placement
if {$mirror_apart} { mirror_apart $out } else { optimize_mirroring }
check_placement -verbose

estimate_parasitics -placement
write_db $out/$design.odb
write_verilog $out/$design.v
report_stage $out place
report_units $out/place.units.txt 1000
set density [region_density [control_column]]
puts [format "control column density %.1f%%" [expr {100 * $density}]]
set handle [open $out/place.txt a]
puts $handle [format "control column density %.1f%%" [expr {100 * $density}]]
close $handle
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/*} false} -display_option {{Heat Maps/Placement Density} true} \
  $out/$design.png
