{
 "top": "wfe",
 "files": [
  "rtl/lib/*.sv",
  "rtl/chan/*.sv",
  "rtl/top/*.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "cfg_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "ch_clk0",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "ch_clk1",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "ch_clk2",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "ch_clk3",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "ch_clk4",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "ch_clk5",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "ch_clk6",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "ch_clk7",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low"
  },
  {
   "port": "ch_rst_n0",
   "active": "low"
  },
  {
   "port": "ch_rst_n1",
   "active": "low"
  },
  {
   "port": "ch_rst_n2",
   "active": "low"
  },
  {
   "port": "ch_rst_n3",
   "active": "low"
  },
  {
   "port": "ch_rst_n4",
   "active": "low"
  },
  {
   "port": "ch_rst_n5",
   "active": "low"
  },
  {
   "port": "ch_rst_n6",
   "active": "low"
  },
  {
   "port": "ch_rst_n7",
   "active": "low"
  }
 ],
 "bench": {
  "top": "wfe_tb",
  "files": [
   "tb/*.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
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
  "fakeram7_256x34",
  "wfe_chan"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/wfe.mk",
  "sdc": [
   "constraints/wfe/func.sdc",
   "constraints/wfe/shift.sdc"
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
