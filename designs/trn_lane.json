{
 "top": "trn_lane",
 "files": [
  "rtl/trn_pkg.sv",
  "rtl/common/*.sv",
  "rtl/lane/*.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "ck_phy",
   "period_ns": 0.94118,
   "target_ns": 0.94118
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rst_cold_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "trn_top_tb",
  "files": [
   "rtl/top/*.sv",
   "tb/trn_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 15,
  "timescale": "1ns/1ps",
  "instance": "dut.u_lane_0",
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
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/lane/config.mk",
  "sdc": [
   "flow/sdc/trn_lane.sdc"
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