include = "signoff/hackberry_d2d.limits.toml"
design = "design.json"

# the timing audit of the top, with some 10,000 constrained ports, outlasts the
# default time-outs
patience = 8

[vars]
# the slice views that the top was built with
slice_views = "build/hackberry_d2d/slice_views"


[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[files]
synth = "build/hackberry_d2d/synth/hackberry_d2d.v"
def = "build/hackberry_d2d/hackberry_d2d.def"
gds = "build/hackberry_d2d/hackberry_d2d.gds"

# the top's own chains exist only in the layout; the slices' chains reach
# their ports through the RTL
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops take their scan twins after the floorplan and are stitched into sixteen chains after global placement"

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
gds = "$slice_views/d2d_slice.gds"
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

# write data above bit 15
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "No register has a writable field above bit 15 (hackberry-d2d interface, Register port). CTRL uses bits 1 and 0, REPLAY_TIMEOUT bits 15 to 0 and EVENTS bits 11 to 0, and writes to every other bit are ignored."

# register port
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_reg_port.u_request_sync.meta"]
reason = "The four-phase register request passes a two-stage synchronizer (hackberry-d2d specification, Crossings, and interface, Register port). It is one level that holds until the acknowledge."

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
to = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "Direction, address and write data are stable two core cycles before the request rises and until the acknowledge (hackberry-d2d interface, Register port). The port samples them only while idle and keeps the value taken in the cycle in which the synchronized request is first seen."

# resets and scan into the slices
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "tx_rst_n", "rx_rst_n*"]
to = ["g_slice[*].u_slice.*_rst_n"]
reason = "The reset pins of the slices lead only to the slice's own reset synchronizers (hackberry-d2d specification, Resets), which the slice's crossing check verifies. The slice's view shows no flip-flop here."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "The core reset asserts at once and is released through a reset synchronizer in core_clk (hackberry-d2d specification, Resets)."

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "tx_rst_n", "rx_rst_n*"]
reason = "With test_mode at 1 the reset synchronizers pass the reset pins straight to their domains, so that the tester controls every reset (hackberry-d2d specification, Clocks and Resets). The pins are held inactive while the chains shift."

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
reason = "Scan inputs carry data only in scan shift mode (hackberry-d2d specification, Clocks). In functional mode scan_en is 0, so no flip-flop of a slice takes its scan input, and the tester holds the pins."

# Bumps on a 43.2 um grid for each rail, VSS offset by half a pitch both
# ways, each about 16 um wide: a bump feeds the two M9 straps of its rail
# under it at four points. Every bump whose four points lie inside the
# outline is listed.
[power]
sources.VDD = [
    ["M9", 8.2, 15.6], ["M9", 8.2, 19.6], ["M9", 8.2, 23.6], ["M9", 8.2, 27.6],
    ["M9", 19, 15.6], ["M9", 19, 19.6], ["M9", 19, 23.6], ["M9", 19, 27.6],
    ["M9", 8.2, 58.8], ["M9", 8.2, 62.8], ["M9", 8.2, 66.8], ["M9", 8.2, 70.8],
    ["M9", 19, 58.8], ["M9", 19, 62.8], ["M9", 19, 66.8], ["M9", 19, 70.8],
    ["M9", 8.2, 102], ["M9", 8.2, 106], ["M9", 8.2, 110], ["M9", 8.2, 114],
    ["M9", 19, 102], ["M9", 19, 106], ["M9", 19, 110], ["M9", 19, 114],
    ["M9", 8.2, 145.2], ["M9", 8.2, 149.2], ["M9", 8.2, 153.2], ["M9", 8.2, 157.2],
    ["M9", 19, 145.2], ["M9", 19, 149.2], ["M9", 19, 153.2], ["M9", 19, 157.2],
    ["M9", 8.2, 188.4], ["M9", 8.2, 192.4], ["M9", 8.2, 196.4], ["M9", 8.2, 200.4],
    ["M9", 19, 188.4], ["M9", 19, 192.4], ["M9", 19, 196.4], ["M9", 19, 200.4],
    ["M9", 8.2, 231.6], ["M9", 8.2, 235.6], ["M9", 8.2, 239.6], ["M9", 8.2, 243.6],
    ["M9", 19, 231.6], ["M9", 19, 235.6], ["M9", 19, 239.6], ["M9", 19, 243.6],
    ["M9", 51.4, 15.6], ["M9", 51.4, 19.6], ["M9", 51.4, 23.6], ["M9", 51.4, 27.6],
    ["M9", 62.2, 15.6], ["M9", 62.2, 19.6], ["M9", 62.2, 23.6], ["M9", 62.2, 27.6],
    ["M9", 51.4, 58.8], ["M9", 51.4, 62.8], ["M9", 51.4, 66.8], ["M9", 51.4, 70.8],
    ["M9", 62.2, 58.8], ["M9", 62.2, 62.8], ["M9", 62.2, 66.8], ["M9", 62.2, 70.8],
    ["M9", 51.4, 102], ["M9", 51.4, 106], ["M9", 51.4, 110], ["M9", 51.4, 114],
    ["M9", 62.2, 102], ["M9", 62.2, 106], ["M9", 62.2, 110], ["M9", 62.2, 114],
    ["M9", 51.4, 145.2], ["M9", 51.4, 149.2], ["M9", 51.4, 153.2], ["M9", 51.4, 157.2],
    ["M9", 62.2, 145.2], ["M9", 62.2, 149.2], ["M9", 62.2, 153.2], ["M9", 62.2, 157.2],
    ["M9", 51.4, 188.4], ["M9", 51.4, 192.4], ["M9", 51.4, 196.4], ["M9", 51.4, 200.4],
    ["M9", 62.2, 188.4], ["M9", 62.2, 192.4], ["M9", 62.2, 196.4], ["M9", 62.2, 200.4],
    ["M9", 51.4, 231.6], ["M9", 51.4, 235.6], ["M9", 51.4, 239.6], ["M9", 51.4, 243.6],
    ["M9", 62.2, 231.6], ["M9", 62.2, 235.6], ["M9", 62.2, 239.6], ["M9", 62.2, 243.6],
    ["M9", 94.6, 15.6], ["M9", 94.6, 19.6], ["M9", 94.6, 23.6], ["M9", 94.6, 27.6],
    ["M9", 105.4, 15.6], ["M9", 105.4, 19.6], ["M9", 105.4, 23.6], ["M9", 105.4, 27.6],
    ["M9", 94.6, 58.8], ["M9", 94.6, 62.8], ["M9", 94.6, 66.8], ["M9", 94.6, 70.8],
    ["M9", 105.4, 58.8], ["M9", 105.4, 62.8], ["M9", 105.4, 66.8], ["M9", 105.4, 70.8],
    ["M9", 94.6, 102], ["M9", 94.6, 106], ["M9", 94.6, 110], ["M9", 94.6, 114],
    ["M9", 105.4, 102], ["M9", 105.4, 106], ["M9", 105.4, 110], ["M9", 105.4, 114],
    ["M9", 94.6, 145.2], ["M9", 94.6, 149.2], ["M9", 94.6, 153.2], ["M9", 94.6, 157.2],
    ["M9", 105.4, 145.2], ["M9", 105.4, 149.2], ["M9", 105.4, 153.2], ["M9", 105.4, 157.2],
    ["M9", 94.6, 188.4], ["M9", 94.6, 192.4], ["M9", 94.6, 196.4], ["M9", 94.6, 200.4],
    ["M9", 105.4, 188.4], ["M9", 105.4, 192.4], ["M9", 105.4, 196.4], ["M9", 105.4, 200.4],
    ["M9", 94.6, 231.6], ["M9", 94.6, 235.6], ["M9", 94.6, 239.6], ["M9", 94.6, 243.6],
    ["M9", 105.4, 231.6], ["M9", 105.4, 235.6], ["M9", 105.4, 239.6], ["M9", 105.4, 243.6],
    ["M9", 137.8, 15.6], ["M9", 137.8, 19.6], ["M9", 137.8, 23.6], ["M9", 137.8, 27.6],
    ["M9", 148.6, 15.6], ["M9", 148.6, 19.6], ["M9", 148.6, 23.6], ["M9", 148.6, 27.6],
    ["M9", 137.8, 58.8], ["M9", 137.8, 62.8], ["M9", 137.8, 66.8], ["M9", 137.8, 70.8],
    ["M9", 148.6, 58.8], ["M9", 148.6, 62.8], ["M9", 148.6, 66.8], ["M9", 148.6, 70.8],
    ["M9", 137.8, 102], ["M9", 137.8, 106], ["M9", 137.8, 110], ["M9", 137.8, 114],
    ["M9", 148.6, 102], ["M9", 148.6, 106], ["M9", 148.6, 110], ["M9", 148.6, 114],
    ["M9", 137.8, 145.2], ["M9", 137.8, 149.2], ["M9", 137.8, 153.2], ["M9", 137.8, 157.2],
    ["M9", 148.6, 145.2], ["M9", 148.6, 149.2], ["M9", 148.6, 153.2], ["M9", 148.6, 157.2],
    ["M9", 137.8, 188.4], ["M9", 137.8, 192.4], ["M9", 137.8, 196.4], ["M9", 137.8, 200.4],
    ["M9", 148.6, 188.4], ["M9", 148.6, 192.4], ["M9", 148.6, 196.4], ["M9", 148.6, 200.4],
    ["M9", 137.8, 231.6], ["M9", 137.8, 235.6], ["M9", 137.8, 239.6], ["M9", 137.8, 243.6],
    ["M9", 148.6, 231.6], ["M9", 148.6, 235.6], ["M9", 148.6, 239.6], ["M9", 148.6, 243.6],
    ["M9", 181, 15.6], ["M9", 181, 19.6], ["M9", 181, 23.6], ["M9", 181, 27.6],
    ["M9", 191.8, 15.6], ["M9", 191.8, 19.6], ["M9", 191.8, 23.6], ["M9", 191.8, 27.6],
    ["M9", 181, 58.8], ["M9", 181, 62.8], ["M9", 181, 66.8], ["M9", 181, 70.8],
    ["M9", 191.8, 58.8], ["M9", 191.8, 62.8], ["M9", 191.8, 66.8], ["M9", 191.8, 70.8],
    ["M9", 181, 102], ["M9", 181, 106], ["M9", 181, 110], ["M9", 181, 114],
    ["M9", 191.8, 102], ["M9", 191.8, 106], ["M9", 191.8, 110], ["M9", 191.8, 114],
    ["M9", 181, 145.2], ["M9", 181, 149.2], ["M9", 181, 153.2], ["M9", 181, 157.2],
    ["M9", 191.8, 145.2], ["M9", 191.8, 149.2], ["M9", 191.8, 153.2], ["M9", 191.8, 157.2],
    ["M9", 181, 188.4], ["M9", 181, 192.4], ["M9", 181, 196.4], ["M9", 181, 200.4],
    ["M9", 191.8, 188.4], ["M9", 191.8, 192.4], ["M9", 191.8, 196.4], ["M9", 191.8, 200.4],
    ["M9", 181, 231.6], ["M9", 181, 235.6], ["M9", 181, 239.6], ["M9", 181, 243.6],
    ["M9", 191.8, 231.6], ["M9", 191.8, 235.6], ["M9", 191.8, 239.6], ["M9", 191.8, 243.6],
    ["M9", 224.2, 15.6], ["M9", 224.2, 19.6], ["M9", 224.2, 23.6], ["M9", 224.2, 27.6],
    ["M9", 235, 15.6], ["M9", 235, 19.6], ["M9", 235, 23.6], ["M9", 235, 27.6],
    ["M9", 224.2, 58.8], ["M9", 224.2, 62.8], ["M9", 224.2, 66.8], ["M9", 224.2, 70.8],
    ["M9", 235, 58.8], ["M9", 235, 62.8], ["M9", 235, 66.8], ["M9", 235, 70.8],
    ["M9", 224.2, 102], ["M9", 224.2, 106], ["M9", 224.2, 110], ["M9", 224.2, 114],
    ["M9", 235, 102], ["M9", 235, 106], ["M9", 235, 110], ["M9", 235, 114],
    ["M9", 224.2, 145.2], ["M9", 224.2, 149.2], ["M9", 224.2, 153.2], ["M9", 224.2, 157.2],
    ["M9", 235, 145.2], ["M9", 235, 149.2], ["M9", 235, 153.2], ["M9", 235, 157.2],
    ["M9", 224.2, 188.4], ["M9", 224.2, 192.4], ["M9", 224.2, 196.4], ["M9", 224.2, 200.4],
    ["M9", 235, 188.4], ["M9", 235, 192.4], ["M9", 235, 196.4], ["M9", 235, 200.4],
    ["M9", 224.2, 231.6], ["M9", 224.2, 235.6], ["M9", 224.2, 239.6], ["M9", 224.2, 243.6],
    ["M9", 235, 231.6], ["M9", 235, 235.6], ["M9", 235, 239.6], ["M9", 235, 243.6],
    ["M9", 267.4, 15.6], ["M9", 267.4, 19.6], ["M9", 267.4, 23.6], ["M9", 267.4, 27.6],
    ["M9", 278.2, 15.6], ["M9", 278.2, 19.6], ["M9", 278.2, 23.6], ["M9", 278.2, 27.6],
    ["M9", 267.4, 58.8], ["M9", 267.4, 62.8], ["M9", 267.4, 66.8], ["M9", 267.4, 70.8],
    ["M9", 278.2, 58.8], ["M9", 278.2, 62.8], ["M9", 278.2, 66.8], ["M9", 278.2, 70.8],
    ["M9", 267.4, 102], ["M9", 267.4, 106], ["M9", 267.4, 110], ["M9", 267.4, 114],
    ["M9", 278.2, 102], ["M9", 278.2, 106], ["M9", 278.2, 110], ["M9", 278.2, 114],
    ["M9", 267.4, 145.2], ["M9", 267.4, 149.2], ["M9", 267.4, 153.2], ["M9", 267.4, 157.2],
    ["M9", 278.2, 145.2], ["M9", 278.2, 149.2], ["M9", 278.2, 153.2], ["M9", 278.2, 157.2],
    ["M9", 267.4, 188.4], ["M9", 267.4, 192.4], ["M9", 267.4, 196.4], ["M9", 267.4, 200.4],
    ["M9", 278.2, 188.4], ["M9", 278.2, 192.4], ["M9", 278.2, 196.4], ["M9", 278.2, 200.4],
    ["M9", 267.4, 231.6], ["M9", 267.4, 235.6], ["M9", 267.4, 239.6], ["M9", 267.4, 243.6],
    ["M9", 278.2, 231.6], ["M9", 278.2, 235.6], ["M9", 278.2, 239.6], ["M9", 278.2, 243.6],
    ["M9", 310.6, 15.6], ["M9", 310.6, 19.6], ["M9", 310.6, 23.6], ["M9", 310.6, 27.6],
    ["M9", 321.4, 15.6], ["M9", 321.4, 19.6], ["M9", 321.4, 23.6], ["M9", 321.4, 27.6],
    ["M9", 310.6, 58.8], ["M9", 310.6, 62.8], ["M9", 310.6, 66.8], ["M9", 310.6, 70.8],
    ["M9", 321.4, 58.8], ["M9", 321.4, 62.8], ["M9", 321.4, 66.8], ["M9", 321.4, 70.8],
    ["M9", 310.6, 102], ["M9", 310.6, 106], ["M9", 310.6, 110], ["M9", 310.6, 114],
    ["M9", 321.4, 102], ["M9", 321.4, 106], ["M9", 321.4, 110], ["M9", 321.4, 114],
    ["M9", 310.6, 145.2], ["M9", 310.6, 149.2], ["M9", 310.6, 153.2], ["M9", 310.6, 157.2],
    ["M9", 321.4, 145.2], ["M9", 321.4, 149.2], ["M9", 321.4, 153.2], ["M9", 321.4, 157.2],
    ["M9", 310.6, 188.4], ["M9", 310.6, 192.4], ["M9", 310.6, 196.4], ["M9", 310.6, 200.4],
    ["M9", 321.4, 188.4], ["M9", 321.4, 192.4], ["M9", 321.4, 196.4], ["M9", 321.4, 200.4],
    ["M9", 310.6, 231.6], ["M9", 310.6, 235.6], ["M9", 310.6, 239.6], ["M9", 310.6, 243.6],
    ["M9", 321.4, 231.6], ["M9", 321.4, 235.6], ["M9", 321.4, 239.6], ["M9", 321.4, 243.6],
    ["M9", 353.8, 15.6], ["M9", 353.8, 19.6], ["M9", 353.8, 23.6], ["M9", 353.8, 27.6],
    ["M9", 364.6, 15.6], ["M9", 364.6, 19.6], ["M9", 364.6, 23.6], ["M9", 364.6, 27.6],
    ["M9", 353.8, 58.8], ["M9", 353.8, 62.8], ["M9", 353.8, 66.8], ["M9", 353.8, 70.8],
    ["M9", 364.6, 58.8], ["M9", 364.6, 62.8], ["M9", 364.6, 66.8], ["M9", 364.6, 70.8],
    ["M9", 353.8, 102], ["M9", 353.8, 106], ["M9", 353.8, 110], ["M9", 353.8, 114],
    ["M9", 364.6, 102], ["M9", 364.6, 106], ["M9", 364.6, 110], ["M9", 364.6, 114],
    ["M9", 353.8, 145.2], ["M9", 353.8, 149.2], ["M9", 353.8, 153.2], ["M9", 353.8, 157.2],
    ["M9", 364.6, 145.2], ["M9", 364.6, 149.2], ["M9", 364.6, 153.2], ["M9", 364.6, 157.2],
    ["M9", 353.8, 188.4], ["M9", 353.8, 192.4], ["M9", 353.8, 196.4], ["M9", 353.8, 200.4],
    ["M9", 364.6, 188.4], ["M9", 364.6, 192.4], ["M9", 364.6, 196.4], ["M9", 364.6, 200.4],
    ["M9", 353.8, 231.6], ["M9", 353.8, 235.6], ["M9", 353.8, 239.6], ["M9", 353.8, 243.6],
    ["M9", 364.6, 231.6], ["M9", 364.6, 235.6], ["M9", 364.6, 239.6], ["M9", 364.6, 243.6],
    ["M9", 397, 15.6], ["M9", 397, 19.6], ["M9", 397, 23.6], ["M9", 397, 27.6],
    ["M9", 407.8, 15.6], ["M9", 407.8, 19.6], ["M9", 407.8, 23.6], ["M9", 407.8, 27.6],
    ["M9", 397, 58.8], ["M9", 397, 62.8], ["M9", 397, 66.8], ["M9", 397, 70.8],
    ["M9", 407.8, 58.8], ["M9", 407.8, 62.8], ["M9", 407.8, 66.8], ["M9", 407.8, 70.8],
    ["M9", 397, 102], ["M9", 397, 106], ["M9", 397, 110], ["M9", 397, 114],
    ["M9", 407.8, 102], ["M9", 407.8, 106], ["M9", 407.8, 110], ["M9", 407.8, 114],
    ["M9", 397, 145.2], ["M9", 397, 149.2], ["M9", 397, 153.2], ["M9", 397, 157.2],
    ["M9", 407.8, 145.2], ["M9", 407.8, 149.2], ["M9", 407.8, 153.2], ["M9", 407.8, 157.2],
    ["M9", 397, 188.4], ["M9", 397, 192.4], ["M9", 397, 196.4], ["M9", 397, 200.4],
    ["M9", 407.8, 188.4], ["M9", 407.8, 192.4], ["M9", 407.8, 196.4], ["M9", 407.8, 200.4],
    ["M9", 397, 231.6], ["M9", 397, 235.6], ["M9", 397, 239.6], ["M9", 397, 243.6],
    ["M9", 407.8, 231.6], ["M9", 407.8, 235.6], ["M9", 407.8, 239.6], ["M9", 407.8, 243.6]
]
sources.VSS = [
    ["M9", 26.6, 37.2], ["M9", 26.6, 41.2], ["M9", 26.6, 45.2], ["M9", 26.6, 49.2],
    ["M9", 37.4, 37.2], ["M9", 37.4, 41.2], ["M9", 37.4, 45.2], ["M9", 37.4, 49.2],
    ["M9", 26.6, 80.4], ["M9", 26.6, 84.4], ["M9", 26.6, 88.4], ["M9", 26.6, 92.4],
    ["M9", 37.4, 80.4], ["M9", 37.4, 84.4], ["M9", 37.4, 88.4], ["M9", 37.4, 92.4],
    ["M9", 26.6, 123.6], ["M9", 26.6, 127.6], ["M9", 26.6, 131.6], ["M9", 26.6, 135.6],
    ["M9", 37.4, 123.6], ["M9", 37.4, 127.6], ["M9", 37.4, 131.6], ["M9", 37.4, 135.6],
    ["M9", 26.6, 166.8], ["M9", 26.6, 170.8], ["M9", 26.6, 174.8], ["M9", 26.6, 178.8],
    ["M9", 37.4, 166.8], ["M9", 37.4, 170.8], ["M9", 37.4, 174.8], ["M9", 37.4, 178.8],
    ["M9", 26.6, 210], ["M9", 26.6, 214], ["M9", 26.6, 218], ["M9", 26.6, 222],
    ["M9", 37.4, 210], ["M9", 37.4, 214], ["M9", 37.4, 218], ["M9", 37.4, 222],
    ["M9", 69.8, 37.2], ["M9", 69.8, 41.2], ["M9", 69.8, 45.2], ["M9", 69.8, 49.2],
    ["M9", 80.6, 37.2], ["M9", 80.6, 41.2], ["M9", 80.6, 45.2], ["M9", 80.6, 49.2],
    ["M9", 69.8, 80.4], ["M9", 69.8, 84.4], ["M9", 69.8, 88.4], ["M9", 69.8, 92.4],
    ["M9", 80.6, 80.4], ["M9", 80.6, 84.4], ["M9", 80.6, 88.4], ["M9", 80.6, 92.4],
    ["M9", 69.8, 123.6], ["M9", 69.8, 127.6], ["M9", 69.8, 131.6], ["M9", 69.8, 135.6],
    ["M9", 80.6, 123.6], ["M9", 80.6, 127.6], ["M9", 80.6, 131.6], ["M9", 80.6, 135.6],
    ["M9", 69.8, 166.8], ["M9", 69.8, 170.8], ["M9", 69.8, 174.8], ["M9", 69.8, 178.8],
    ["M9", 80.6, 166.8], ["M9", 80.6, 170.8], ["M9", 80.6, 174.8], ["M9", 80.6, 178.8],
    ["M9", 69.8, 210], ["M9", 69.8, 214], ["M9", 69.8, 218], ["M9", 69.8, 222],
    ["M9", 80.6, 210], ["M9", 80.6, 214], ["M9", 80.6, 218], ["M9", 80.6, 222],
    ["M9", 113, 37.2], ["M9", 113, 41.2], ["M9", 113, 45.2], ["M9", 113, 49.2],
    ["M9", 123.8, 37.2], ["M9", 123.8, 41.2], ["M9", 123.8, 45.2], ["M9", 123.8, 49.2],
    ["M9", 113, 80.4], ["M9", 113, 84.4], ["M9", 113, 88.4], ["M9", 113, 92.4],
    ["M9", 123.8, 80.4], ["M9", 123.8, 84.4], ["M9", 123.8, 88.4], ["M9", 123.8, 92.4],
    ["M9", 113, 123.6], ["M9", 113, 127.6], ["M9", 113, 131.6], ["M9", 113, 135.6],
    ["M9", 123.8, 123.6], ["M9", 123.8, 127.6], ["M9", 123.8, 131.6], ["M9", 123.8, 135.6],
    ["M9", 113, 166.8], ["M9", 113, 170.8], ["M9", 113, 174.8], ["M9", 113, 178.8],
    ["M9", 123.8, 166.8], ["M9", 123.8, 170.8], ["M9", 123.8, 174.8], ["M9", 123.8, 178.8],
    ["M9", 113, 210], ["M9", 113, 214], ["M9", 113, 218], ["M9", 113, 222],
    ["M9", 123.8, 210], ["M9", 123.8, 214], ["M9", 123.8, 218], ["M9", 123.8, 222],
    ["M9", 156.2, 37.2], ["M9", 156.2, 41.2], ["M9", 156.2, 45.2], ["M9", 156.2, 49.2],
    ["M9", 167, 37.2], ["M9", 167, 41.2], ["M9", 167, 45.2], ["M9", 167, 49.2],
    ["M9", 156.2, 80.4], ["M9", 156.2, 84.4], ["M9", 156.2, 88.4], ["M9", 156.2, 92.4],
    ["M9", 167, 80.4], ["M9", 167, 84.4], ["M9", 167, 88.4], ["M9", 167, 92.4],
    ["M9", 156.2, 123.6], ["M9", 156.2, 127.6], ["M9", 156.2, 131.6], ["M9", 156.2, 135.6],
    ["M9", 167, 123.6], ["M9", 167, 127.6], ["M9", 167, 131.6], ["M9", 167, 135.6],
    ["M9", 156.2, 166.8], ["M9", 156.2, 170.8], ["M9", 156.2, 174.8], ["M9", 156.2, 178.8],
    ["M9", 167, 166.8], ["M9", 167, 170.8], ["M9", 167, 174.8], ["M9", 167, 178.8],
    ["M9", 156.2, 210], ["M9", 156.2, 214], ["M9", 156.2, 218], ["M9", 156.2, 222],
    ["M9", 167, 210], ["M9", 167, 214], ["M9", 167, 218], ["M9", 167, 222],
    ["M9", 199.4, 37.2], ["M9", 199.4, 41.2], ["M9", 199.4, 45.2], ["M9", 199.4, 49.2],
    ["M9", 210.2, 37.2], ["M9", 210.2, 41.2], ["M9", 210.2, 45.2], ["M9", 210.2, 49.2],
    ["M9", 199.4, 80.4], ["M9", 199.4, 84.4], ["M9", 199.4, 88.4], ["M9", 199.4, 92.4],
    ["M9", 210.2, 80.4], ["M9", 210.2, 84.4], ["M9", 210.2, 88.4], ["M9", 210.2, 92.4],
    ["M9", 199.4, 123.6], ["M9", 199.4, 127.6], ["M9", 199.4, 131.6], ["M9", 199.4, 135.6],
    ["M9", 210.2, 123.6], ["M9", 210.2, 127.6], ["M9", 210.2, 131.6], ["M9", 210.2, 135.6],
    ["M9", 199.4, 166.8], ["M9", 199.4, 170.8], ["M9", 199.4, 174.8], ["M9", 199.4, 178.8],
    ["M9", 210.2, 166.8], ["M9", 210.2, 170.8], ["M9", 210.2, 174.8], ["M9", 210.2, 178.8],
    ["M9", 199.4, 210], ["M9", 199.4, 214], ["M9", 199.4, 218], ["M9", 199.4, 222],
    ["M9", 210.2, 210], ["M9", 210.2, 214], ["M9", 210.2, 218], ["M9", 210.2, 222],
    ["M9", 242.6, 37.2], ["M9", 242.6, 41.2], ["M9", 242.6, 45.2], ["M9", 242.6, 49.2],
    ["M9", 253.4, 37.2], ["M9", 253.4, 41.2], ["M9", 253.4, 45.2], ["M9", 253.4, 49.2],
    ["M9", 242.6, 80.4], ["M9", 242.6, 84.4], ["M9", 242.6, 88.4], ["M9", 242.6, 92.4],
    ["M9", 253.4, 80.4], ["M9", 253.4, 84.4], ["M9", 253.4, 88.4], ["M9", 253.4, 92.4],
    ["M9", 242.6, 123.6], ["M9", 242.6, 127.6], ["M9", 242.6, 131.6], ["M9", 242.6, 135.6],
    ["M9", 253.4, 123.6], ["M9", 253.4, 127.6], ["M9", 253.4, 131.6], ["M9", 253.4, 135.6],
    ["M9", 242.6, 166.8], ["M9", 242.6, 170.8], ["M9", 242.6, 174.8], ["M9", 242.6, 178.8],
    ["M9", 253.4, 166.8], ["M9", 253.4, 170.8], ["M9", 253.4, 174.8], ["M9", 253.4, 178.8],
    ["M9", 242.6, 210], ["M9", 242.6, 214], ["M9", 242.6, 218], ["M9", 242.6, 222],
    ["M9", 253.4, 210], ["M9", 253.4, 214], ["M9", 253.4, 218], ["M9", 253.4, 222],
    ["M9", 285.8, 37.2], ["M9", 285.8, 41.2], ["M9", 285.8, 45.2], ["M9", 285.8, 49.2],
    ["M9", 296.6, 37.2], ["M9", 296.6, 41.2], ["M9", 296.6, 45.2], ["M9", 296.6, 49.2],
    ["M9", 285.8, 80.4], ["M9", 285.8, 84.4], ["M9", 285.8, 88.4], ["M9", 285.8, 92.4],
    ["M9", 296.6, 80.4], ["M9", 296.6, 84.4], ["M9", 296.6, 88.4], ["M9", 296.6, 92.4],
    ["M9", 285.8, 123.6], ["M9", 285.8, 127.6], ["M9", 285.8, 131.6], ["M9", 285.8, 135.6],
    ["M9", 296.6, 123.6], ["M9", 296.6, 127.6], ["M9", 296.6, 131.6], ["M9", 296.6, 135.6],
    ["M9", 285.8, 166.8], ["M9", 285.8, 170.8], ["M9", 285.8, 174.8], ["M9", 285.8, 178.8],
    ["M9", 296.6, 166.8], ["M9", 296.6, 170.8], ["M9", 296.6, 174.8], ["M9", 296.6, 178.8],
    ["M9", 285.8, 210], ["M9", 285.8, 214], ["M9", 285.8, 218], ["M9", 285.8, 222],
    ["M9", 296.6, 210], ["M9", 296.6, 214], ["M9", 296.6, 218], ["M9", 296.6, 222],
    ["M9", 329, 37.2], ["M9", 329, 41.2], ["M9", 329, 45.2], ["M9", 329, 49.2],
    ["M9", 339.8, 37.2], ["M9", 339.8, 41.2], ["M9", 339.8, 45.2], ["M9", 339.8, 49.2],
    ["M9", 329, 80.4], ["M9", 329, 84.4], ["M9", 329, 88.4], ["M9", 329, 92.4],
    ["M9", 339.8, 80.4], ["M9", 339.8, 84.4], ["M9", 339.8, 88.4], ["M9", 339.8, 92.4],
    ["M9", 329, 123.6], ["M9", 329, 127.6], ["M9", 329, 131.6], ["M9", 329, 135.6],
    ["M9", 339.8, 123.6], ["M9", 339.8, 127.6], ["M9", 339.8, 131.6], ["M9", 339.8, 135.6],
    ["M9", 329, 166.8], ["M9", 329, 170.8], ["M9", 329, 174.8], ["M9", 329, 178.8],
    ["M9", 339.8, 166.8], ["M9", 339.8, 170.8], ["M9", 339.8, 174.8], ["M9", 339.8, 178.8],
    ["M9", 329, 210], ["M9", 329, 214], ["M9", 329, 218], ["M9", 329, 222],
    ["M9", 339.8, 210], ["M9", 339.8, 214], ["M9", 339.8, 218], ["M9", 339.8, 222],
    ["M9", 372.2, 37.2], ["M9", 372.2, 41.2], ["M9", 372.2, 45.2], ["M9", 372.2, 49.2],
    ["M9", 383, 37.2], ["M9", 383, 41.2], ["M9", 383, 45.2], ["M9", 383, 49.2],
    ["M9", 372.2, 80.4], ["M9", 372.2, 84.4], ["M9", 372.2, 88.4], ["M9", 372.2, 92.4],
    ["M9", 383, 80.4], ["M9", 383, 84.4], ["M9", 383, 88.4], ["M9", 383, 92.4],
    ["M9", 372.2, 123.6], ["M9", 372.2, 127.6], ["M9", 372.2, 131.6], ["M9", 372.2, 135.6],
    ["M9", 383, 123.6], ["M9", 383, 127.6], ["M9", 383, 131.6], ["M9", 383, 135.6],
    ["M9", 372.2, 166.8], ["M9", 372.2, 170.8], ["M9", 372.2, 174.8], ["M9", 372.2, 178.8],
    ["M9", 383, 166.8], ["M9", 383, 170.8], ["M9", 383, 174.8], ["M9", 383, 178.8],
    ["M9", 372.2, 210], ["M9", 372.2, 214], ["M9", 372.2, 218], ["M9", 372.2, 222],
    ["M9", 383, 210], ["M9", 383, 214], ["M9", 383, 218], ["M9", 383, 222],
    ["M9", 415.4, 37.2], ["M9", 415.4, 41.2], ["M9", 415.4, 45.2], ["M9", 415.4, 49.2],
    ["M9", 426.2, 37.2], ["M9", 426.2, 41.2], ["M9", 426.2, 45.2], ["M9", 426.2, 49.2],
    ["M9", 415.4, 80.4], ["M9", 415.4, 84.4], ["M9", 415.4, 88.4], ["M9", 415.4, 92.4],
    ["M9", 426.2, 80.4], ["M9", 426.2, 84.4], ["M9", 426.2, 88.4], ["M9", 426.2, 92.4],
    ["M9", 415.4, 123.6], ["M9", 415.4, 127.6], ["M9", 415.4, 131.6], ["M9", 415.4, 135.6],
    ["M9", 426.2, 123.6], ["M9", 426.2, 127.6], ["M9", 426.2, 131.6], ["M9", 426.2, 135.6],
    ["M9", 415.4, 166.8], ["M9", 415.4, 170.8], ["M9", 415.4, 174.8], ["M9", 415.4, 178.8],
    ["M9", 426.2, 166.8], ["M9", 426.2, 170.8], ["M9", 426.2, 174.8], ["M9", 426.2, 178.8],
    ["M9", 415.4, 210], ["M9", 415.4, 214], ["M9", 415.4, 218], ["M9", 415.4, 222],
    ["M9", 426.2, 210], ["M9", 426.2, 214], ["M9", 426.2, 218], ["M9", 426.2, 222]
]
