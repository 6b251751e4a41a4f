include = "signoff/hackberry_d2d.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[files]
synth = "build/hackberry_d2d/synth/hackberry_d2d.v"
def = "build/hackberry_d2d/hackberry_d2d_placed.def"

# both modes read one SDC, which takes its mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/hackberry_d2d.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hackberry_d2d.sdc"]
