{
 "top": "trn_top",
 "files": [
  "rtl/trn_pkg.sv",
  "rtl/common/*.sv",
  "rtl/lane/*.sv",
  "rtl/top/*.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "ck_phy",
   "period_ns": 0.94118,
   "target_ns": 0.94118
  },
  {
   "port": "ck_reg",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_phy_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "trn_top_tb",
  "files": [
   "tb/trn_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 15,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=eye_shapes",
   "+test=no_eye",
   "+test=range_edge",
   "+test=saturation",
   "+test=phase_sweep",
   "+test=slot_handshake",
   "+test=warm_reset",
   "+test=reg_reset",
   "+test=divider_phase",
   "+test=reg_during_training",
   "+test=reg_reset_map_read"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/trn_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x28",
  "trn_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "flow/sdc/trn_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_map_search_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}