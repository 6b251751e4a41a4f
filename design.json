{
 "top": "hackberry_d2d",
 "files": [
  "rtl/d2d_pkg.sv",
  "rtl/d2d_sync.sv",
  "rtl/d2d_reset_sync.sv",
  "rtl/d2d_clock_gate.sv",
  "rtl/d2d_handshake.sv",
  "rtl/d2d_popcount.sv",
  "rtl/d2d_tx_fifo.sv",
  "rtl/d2d_tx_encoder.sv",
  "rtl/d2d_rx_lane.sv",
  "rtl/d2d_rx_aligner.sv",
  "rtl/d2d_rx_decode.sv",
  "rtl/d2d_elastic_buffer.sv",
  "rtl/d2d_holding_buffer.sv",
  "rtl/d2d_slice.sv",
  "rtl/d2d_sram_64x256.sv",
  "rtl/d2d_reg_port.sv",
  "rtl/d2d_link_ctrl.sv",
  "rtl/d2d_retry_ctrl.sv",
  "rtl/d2d_retry_buffer.sv",
  "rtl/d2d_tx_column.sv",
  "rtl/d2d_flit_tx.sv",
  "rtl/d2d_rx_column.sv",
  "rtl/d2d_flit_rx.sv",
  "rtl/hackberry_d2d.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  },
  {
   "port": "tx_clk0",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "tx_clk1",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "tx_clk2",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "tx_clk3",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_clk0",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_clk1",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_clk2",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_clk3",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "tx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n0",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n1",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n2",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n3",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "hackberry_d2d_tb",
  "files": [
   "tb/models/ICGx1_ASAP7_75t_R.sv",
   "tb/models/AO22x1_ASAP7_75t_R.sv",
   "tb/models/fakeram7_64x256.sv",
   "tb/d2d_tb_pkg.sv",
   "tb/d2d_channel.sv",
   "tb/d2d_far_die.sv",
   "tb/hackberry_d2d_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=retrain",
   "+test=errors",
   "+test=drift",
   "+test=resets",
   "+test=reset_sweep",
   "+test=registers",
   "+test=stall",
   "+test=far_restart",
   "+test=protocol",
   "+test=lanes",
   "+test=directed"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/link.py",
 "macros": [
  "fakeram7_64x256",
  "d2d_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/hackberry_d2d/config.mk",
  "sdc": [
   "constraints/hackberry_d2d.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}