rtl/d2d_pkg.sv
rtl/d2d_sync.sv
rtl/d2d_reset_sync.sv
rtl/d2d_clock_gate.sv
rtl/d2d_handshake.sv
rtl/d2d_popcount.sv
rtl/d2d_tx_fifo.sv
rtl/d2d_tx_encoder.sv
rtl/d2d_rx_lane.sv
rtl/d2d_rx_aligner.sv
rtl/d2d_rx_decode.sv
rtl/d2d_elastic_buffer.sv
rtl/d2d_holding_buffer.sv
rtl/d2d_slice.sv
