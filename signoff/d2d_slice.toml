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
name = "txf_write"
input_ns = [0.03, 0.3]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "txf_kind*"
input_ns = [0.03, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "txf_data*"
input_ns = [0.03, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "txf_r*"
output_ns = [0.0, 0.56]
load_ff = 4

[[timing.port]]
name = "rxf_read"
input_ns = [0.03, 0.3]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rxf_valid"
output_ns = [0.0, 0.56]
load_ff = 4

[[timing.port]]
name = "rxf_more"
output_ns = [0.0, 0.56]
load_ff = 4

[[timing.port]]
name = "rxf_data*"
output_ns = [0.0, 0.56]
load_ff = 4

[[timing.port]]
name = "rxf_flags*"
output_ns = [0.0, 0.56]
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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.write_gray", "u_tx_fifo.read_gray", "u_elastic_buffer.write_gray"]
to = ["u_tx_fifo.u_write_sync.meta", "u_tx_fifo.u_read_sync.meta", "u_elastic_buffer.u_write_sync.meta"]
reason = "FIFO pointers in 4-bit Gray code, one two-stage synchronizer each (hackberry-d2d specification, Crossings). One bit changes a step, so the far side reads the old or the new pointer and never a mix."

[[crossing]]
scheme = "synchroniser"
from = ["u_control.request", "u_control.acknowledge", "u_rx_status.request", "u_rx_status.acknowledge", "u_tx_status.request", "u_tx_status.acknowledge"]
to = ["u_control.u_*_sync.meta", "u_rx_status.u_*_sync.meta", "u_tx_status.u_*_sync.meta"]
reason = "Request and acknowledge toggles of the control and status handshakes, each through a two-stage synchronizer (hackberry-d2d specification, Crossings, control and status). A toggle is a single bit that stays put until the other side answers."

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_entry[*].g_group[*].group_data", "u_tx_fifo.g_entry[*].g_group[*].g_kind.kind"]
to = ["u_tx_fifo.read_data", "u_tx_fifo.read_kind"]
reason = "TX FIFO entries are held data (hackberry-d2d specification, Crossings). The T1 register loads an entry only once the synchronized write pointer shows it, and the entry is not rewritten before the read pointer has come back through its own synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.g_entry[*].g_group[*].group_data", "u_elastic_buffer.g_entry[*].g_group[*].g_flags.flags"]
to = ["u_holding_buffer.head", "u_holding_buffer.middle", "u_holding_buffer.tail"]
reason = "Elastic buffer entries are held data (hackberry-d2d specification, Crossings and Receive pipeline, holding buffer). The holding buffer copies an entry only once the synchronized write pointer shows it, within one core cycle, and the entry is rewritten no sooner than four words (4.0 ns) after it was written."

[[crossing]]
scheme = "qualified"
from = ["u_control.held", "u_rx_status.held", "u_tx_status.held"]
to = ["u_control.target_value", "u_rx_status.target_value", "u_tx_status.target_value"]
reason = "Values of the control and status handshakes are held data (hackberry-d2d specification, Crossings, control and status). The source changes its held value only after the acknowledge of the last one, and the target takes it when the synchronized request toggles."

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "tx_rst_n", "rx_rst_n"]
reason = "Each reset asserts at once and is released through a reset synchronizer in every domain it reaches (hackberry-d2d specification, Resets). Its flip-flops are the only ones that the reset pin clears directly."

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "tx_rst_n", "rx_rst_n"]
reason = "With test_mode at 1 the reset synchronizers pass the reset pins straight to their domains, so that the tester controls every reset (hackberry-d2d specification, Clocks and Resets). The pins are held inactive while the chains shift."
