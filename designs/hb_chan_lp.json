{
 "top": "hb_chan",
 "files": [
  "rtl/hb_sync.v",
  "rtl/hb_clock_gate.v",
  "rtl/hb_clock_mux.v",
  "rtl/hb_capture.v",
  "rtl/lp/hb_mapper.v",
  "rtl/lp/hb_demapper.v",
  "rtl/hb_desync.v",
  "rtl/lp/hb_chan.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.573,
   "target_ns": 8.573
  },
  {
   "port": "line_clk",
   "period_ns": 22.353,
   "target_ns": 22.353
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "line_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "hingeback_tb",
  "files": [
   "rtl/hb_sram_2p.v",
   "rtl/hb_sram_1p.v",
   "rtl/hb_clock_reset.v",
   "rtl/lp/hb_spi.v",
   "rtl/lp/hb_regs.v",
   "rtl/lp/hb_maint.v",
   "rtl/lp/hb_drop_frame.v",
   "rtl/lp/hb_ptr_interp.v",
   "rtl/lp/hb_rx_store.v",
   "rtl/lp/hb_tx_store.v",
   "rtl/lp/hb_ptr_gen.v",
   "rtl/hb_add_frame.v",
   "rtl/hb_frame_8k.v",
   "rtl/lp/hingeback.v",
   "tb/hb_tb_formats_pkg.sv",
   "tb/hb_tb_models_pkg.sv",
   "tb/hingeback_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_chan_1",
  "plusargs": [
   "+test=workload",
   "+test=tu3_ptr",
   "+test=drop_loss",
   "+test=resets"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/__init__.py",
 "macros": [],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/hb_chan_lp/config.mk",
  "sdc": [
   "constraints/hb_chan.sdc"
  ]
 },
 "goal": {
  "figure": "bench_bus_bytes_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}