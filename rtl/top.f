-f rtl/slice.f
rtl/d2d_sram_64x256.sv
rtl/d2d_reg_port.sv
rtl/d2d_link_ctrl.sv
rtl/d2d_retry_ctrl.sv
rtl/d2d_retry_buffer.sv
rtl/d2d_tx_column.sv
rtl/d2d_flit_tx.sv
rtl/d2d_rx_column.sv
rtl/d2d_flit_rx.sv
rtl/hackberry_d2d.sv
