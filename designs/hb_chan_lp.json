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
  "top": "hb_chan_tb",
  "files": [
   "tests/slice/hb_chan_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/c3_ds3_reference.hex",
   "tests/cases/c3_e3_reference.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=e3",
   "+test=ppm",
   "+test=desync",
   "+test=demap",
   "+test=core_reset",
   "+test=line_reset",
   "+test=capture",
   "+test=test_mode",
   "+test=start"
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
  "figure": "bench_vc3_bytes_per_frame",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
