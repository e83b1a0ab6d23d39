include = "signoff/cfr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.v"]

[[mode]]
name = "func"
sdc = ["constraints/cfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_shift.sdc"]
