{
 "top": "d2d_slice",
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
  "rtl/d2d_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  },
  {
   "port": "tx_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_clk",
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
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "d2d_slice_tb",
  "files": [
   "tb/models/ICGx1_ASAP7_75t_R.sv",
   "tb/models/AO22x1_ASAP7_75t_R.sv",
   "tb/slice/d2d_slice_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/slice_tx_vectors.hex",
   "tests/cases/slice_rx_line.hex",
   "tests/cases/slice_rx_expect.hex"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=tx_vectors",
   "+test=rx_vectors",
   "+test=loopback",
   "+test=drift",
   "+test=loa",
   "+test=elastic",
   "+test=txfifo",
   "+test=ctlsts",
   "+test=reset_core",
   "+test=reset_tx",
   "+test=reset_rx",
   "+test=reset_sweep"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/lane_code.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/d2d_slice/config.mk",
  "sdc": [
   "constraints/d2d_slice.sdc"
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