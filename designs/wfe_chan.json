{
 "top": "wfe_chan",
 "files": [
  "rtl/lib/*.sv",
  "rtl/chan/*.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ch_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ch_rst_n",
   "active": "low"
  }
 ],
 "bench": {
  "top": "wfe_tb",
  "files": [
   "rtl/top/*.sv",
   "tb/*.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_chan0",
  "plusargs": [
   "+test=workload",
   "+test=reset_core",
   "+test=reset_cfg",
   "+test=reset_channel",
   "+test=clock_stop",
   "+test=abort",
   "+test=handshake",
   "+test=window",
   "+test=slices",
   "+test=status",
   "+test=registers"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/reference.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram7_64x256",
  "fakeram7_256x34"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/wfe_chan.mk",
  "sdc": [
   "constraints/wfe_chan/func.sdc",
   "constraints/wfe_chan/shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_weight_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
