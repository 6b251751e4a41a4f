rtl/d2d_pkg.sv
rtl/d2d_sync.sv
rtl/d2d_reset_sync.sv
rtl/d2d_clock_gate.sv
rtl/d2d_popcount.sv
rtl/d2d_rx_lane.sv
rtl/d2d_rx_aligner.sv
