include = "signoff/granville_trq.limits.toml"
design = "design.json"

[files]
synth = "build/granville_trq/1_synth.v"
odb = "build/granville_trq/final.odb"
gds = "build/granville_trq/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
