include = ["signoff/hn_wdb.limits.toml", "signoff/hn_wdb.common.toml", "signoff/hn_wdb.clocks.toml"]
# the same patched RTL and bench as the all-layer revision, written by make eco-source
design = "build/hn_wdb_eco/design.json"

[files]
synth = "build/hn_wdb_eco/synth/hn_wdb.v"
odb = "build/hn_wdb_metal_eco/route/final.odb"
gds = "build/hn_wdb_metal_eco/route/final.gds"

# a metal-only change adds, moves and resizes no cell
[[goal]]
figure = "metal_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "metal_cells_moved"
value = "cells_moved"
max = 0

[[goal]]
figure = "metal_cells_resized"
value = "cells_resized"
max = 0

[frozen]
start = "build/hn_wdb/route/final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
# the grid's own layers; signal wires on M1 to M7 and vias up to V6 may change
layers = ["V7", "M8", "V8", "M9"]
reason = "the three registers that CREDIT_RESERVE adds are spare flops, which the change joins to ungated clock leaves of u_csr, as the metal-only stage's log lists them"
except = ["spare_csr0_sdfhx1_2", "spare_csr1_sdfhx1_1", "spare_credits0_sdfhx1_2"]
