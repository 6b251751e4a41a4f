# d2d_slice: one of the four identical slice partitions of hackberry-d2d.
# Figures are the specification's (ASAP7, slow corner SS 0.63 V 100 C with 5% OCV,
# hold also at FF). The slice is hardened once and placed four times at the top.
kind = "block"
kit = "asap7"

# planned size: 70,000 cells as placed per slice at 32 data lanes; this is a
# ceiling at twice that estimate, because synthesis settings alone move the
# count by about half
cells = 140000

[limits]
# 3% static drop per rail is shared between the levels: 0.5% inside the
# slice, 2.5% from the bumps to the slice pins at the top
ir_drop_pct = 0.5

[routing]
# slices route M1 to M6; M7 is left to the top, M8 and M9 to power
top_layer = "M6"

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
name = "tx_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk"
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
name = "tx_clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# PHY receive lanes: launched by the PHY on the rx_clk falling edge, valid
# 50 ps to 400 ps after it at the slice pins. Written from the rising edge:
# 0.55 ns to 0.90 ns, timed against the clock at the pin.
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

# outline at the specification's 72% utilization, fixed at RTL freeze: the
# frozen slice's 12,377 um2 of cells over 72% is 17,190 um2 of core; with the
# 1.08 um core margin on each side and the shape that puts four slices and
# their channels under the retry-buffer band at about 1.8:1, the die is about
# 104.0 um by 171.1 um
[[goal]]
figure = "die_area_um2"
max = 17800
