include = "signoff/d2d_slice.limits.toml"
design = "designs/d2d_slice.json"

[files]
synth = "build/d2d_slice/synth/d2d_slice.v"
def = "build/d2d_slice/d2d_slice.def"
gds = "build/d2d_slice/d2d_slice.gds"

# scan chains exist only in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops take their scan twins after the floorplan and are stitched into twelve chains after global placement"

# one constraints file; it reads the mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/d2d_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2d_slice.sdc"]

# core-side budgets toward the flit layer, against the mean core_clk arrival
# (derived in flow/d2d_slice/README.rst)
[[timing.port]]
name = "txf_*"
input_ns = [0.03, 0.25]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rxf_*"
input_ns = [0.03, 0.4]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ctl_*"
input_ns = [0.03, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.56]
load_ff = 4

# scan chains, on the clock of each chain
[[timing.port]]
name = "scan_in*"
input_ns = [0.03, 0.3]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.3]
load_ff = 4

# clocks, resets and test controls: driver only; the resets are bounded by set_max_delay
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

# PHY lanes in scan shift mode: the functional budgets, against the mean arrival
[[timing.port]]
name = "rx_lane_*"
modes = ["shift"]
input_ns = [0.55, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tx_lane_*"
modes = ["shift"]
output_ns = [-0.03, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
