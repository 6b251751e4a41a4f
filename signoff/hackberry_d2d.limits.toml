# hackberry_d2d: the port's top level (flit layer, retry buffer, register
# port) with four hardened d2d_slice partitions. Figures are the
# specification's (ASAP7, slow corner SS 0.63 V 100 C with 5% OCV, hold also at FF).
kind = "block"
kit = "asap7"

# planned size of the top's own logic: 40,000 cells as placed, slices and
# SRAMs aside; this is a ceiling at twice that estimate, because synthesis
# settings alone move the count by about half
cells = 80000

[limits]
# 3% static drop per rail is shared between the levels: 2.5% from the bumps
# to the slice pins at the top, 0.5% inside each slice
ir_drop_pct = 2.5

[routing]
# the top routes M1 to M7; M8 and M9 carry power
top_layer = "M7"

[power]
# each retry-buffer SRAM is assumed to draw 5 mW
macro_mw.fakeram7_64x256 = 5.0

[timing]
# longest bound on a crossing or an asynchronous input: register-port data is
# stable two core cycles (1.418 ns) before its request
max_delay_ns = 1.4

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "tx_clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# clocks, scan shift mode: every clock pin carries the 250 MHz test clock
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "tx_clk*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# PHY receive lanes at the slice pins, which sit on the die's PHY edge:
# launched on the rx_clk falling edge, valid 50 ps to 400 ps after it,
# written from the rising edge and timed against the clock at the pin
[[timing.port]]
name = "rx_lane_*"
modes = ["func"]
input_ns = [0.55, 0.90]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# PHY transmit lanes: arrive 350 ps before the tx_clk rising edge at the pin,
# hold 30 ps after it
[[timing.port]]
name = "tx_lane_*"
modes = ["func"]
output_ns = [-0.03, 0.35]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# fabric interface, 355 ps of input and output delay on core_clk
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# sustained rate: one flit per flit slot of the line (one PHY clock at 32
# data lanes a slice, two at 16), printed by the bench's workload run as flits
# delivered at the fabric receive interface per 1,000 flit slots
[[goal]]
figure = "bench_flits_per_kslot"
min = 990

# receive latency from the slice pins to the flit interface, programmed
# deskew delay excluded: largest value seen in the workload run
[[goal]]
figure = "bench_rx_latency_ps"
max = 11000

# spread of that latency over 20 retrainings with random clock phases
[[goal]]
figure = "bench_rx_latency_spread_ps"
max = 709

# outline at the specification's 72% slice utilization, fixed at RTL freeze:
# four 104.0 um slices with three channels of at most 10 um (8.06 um as laid
# out), 440.2 um along the PHY edge, by a 171.1 um slice and the 73.5 um
# retry-buffer and flit-layer band, 244.6 um, about 1.8:1
[[goal]]
figure = "die_area_um2"
max = 108000
