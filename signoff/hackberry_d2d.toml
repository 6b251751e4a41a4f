include = "signoff/hackberry_d2d.limits.toml"
design = "design.json"

[vars]
# the slice views that the top was built with
slice_views = "build/hackberry_d2d/slice_views"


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

[[macro]]
name = "d2d_slice"
lef = "$slice_views/d2d_slice.lef"
lib = { slow = "$slice_views/d2d_slice_slow.lib", typical = "$slice_views/d2d_slice_typical.lib", fast = "$slice_views/d2d_slice_fast.lib" }

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "rx_lane_*"
modes = ["shift"]
input_ns = [0.55, 0.90]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tx_lane_*"
modes = ["shift"]
output_ns = [-0.03, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_*"
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
input_ns = [0.03, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
