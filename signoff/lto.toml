include = "signoff/lto.limits.toml"
design = "design.json"

[files]
synth = "build/lto/synth/lto.v"
odb = "build/lto/final/lto.odb"
gds = "build/lto/final/lto.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lto_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lto_shift.sdc"]
