source flow/hn_wdb/setup.tcl
source flow/lib/stage.tcl

set out $build/final
file mkdir $out

set ::clock_tree_built 1
open_stage $build/eco/$design.odb constraints/func.sdc

# the database and DEF go out before extraction, which drops the router's patches
write_db $build/route/final.odb
write_def $out/$design.def
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pwr.v
write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_sdc -no_timestamp $out/$design.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage $out final
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/*} false} $out/$design.png
