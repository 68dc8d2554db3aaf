include = "signoff/hn_wdb.limits.toml"
design = "design.json"

[files]
synth = "build/hn_wdb/synth/hn_wdb.v"
odb = "build/hn_wdb/route/final.odb"
gds = "build/hn_wdb/route/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
