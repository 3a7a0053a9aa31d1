{
 "top": "rdh_slice",
 "files": [
  "rtl/rdh_candidate_list.sv",
  "rtl/rdh_clock_gate.sv",
  "rtl/rdh_cluster_suppressor.sv",
  "rtl/rdh_merger_credit.sv",
  "rtl/rdh_peak_decoder.sv",
  "rtl/rdh_residue_matcher.sv",
  "rtl/rdh_slab.sv",
  "rtl/rdh_slice.sv",
  "rtl/rdh_slice_egress.sv",
  "rtl/rdh_slice_head.sv",
  "rtl/rdh_slice_ingress.sv",
  "rtl/rdh_sram_list.sv",
  "rtl/rdh_sram_slab.sv",
  "rtl/rdh_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "rdh_top_tb",
  "files": [
   "build/rdh_top_1200/src/rtl/rdh_config_cdc.sv",
   "build/rdh_top_1200/src/rtl/rdh_ingress.sv",
   "build/rdh_top_1200/src/rtl/rdh_merger.sv",
   "build/rdh_top_1200/src/rtl/rdh_merger_judge.sv",
   "build/rdh_top_1200/src/rtl/rdh_merger_queue.sv",
   "build/rdh_top_1200/src/rtl/rdh_regfile.sv",
   "build/rdh_top_1200/src/rtl/rdh_spine_stage.sv",
   "build/rdh_top_1200/src/rtl/rdh_status_cdc.sv",
   "build/rdh_top_1200/src/rtl/rdh_stitcher.sv",
   "build/rdh_top_1200/src/rtl/rdh_top.sv",
   "build/rdh_top_1200/src/rtl/rdh_top_reset.sv",
   "build/rdh_top_1200/src/tb/rdh_model_pkg.sv",
   "build/rdh_top_1200/src/tb/rdh_tb_stimulus_pkg.sv",
   "build/rdh_top_1200/src/tb/rdh_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=frames",
   "+test=dense",
   "+test=latency",
   "+test=edges",
   "+test=commit",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=errors",
   "+test=backpressure",
   "+test=workload",
   "+test=ahb",
   "+test=saturation"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "build/rdh_top_1200/src/tb/rdh_model_pkg.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rdh_slice.sdc"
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
