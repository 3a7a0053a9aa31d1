{
 "top": "rdh_top",
 "files": [
  "rtl/rdh_candidate_list.sv",
  "rtl/rdh_clock_gate.sv",
  "rtl/rdh_cluster_suppressor.sv",
  "rtl/rdh_config_cdc.sv",
  "rtl/rdh_ingress.sv",
  "rtl/rdh_merger.sv",
  "rtl/rdh_merger_credit.sv",
  "rtl/rdh_merger_judge.sv",
  "rtl/rdh_merger_queue.sv",
  "rtl/rdh_peak_decoder.sv",
  "rtl/rdh_regfile.sv",
  "rtl/rdh_residue_matcher.sv",
  "rtl/rdh_slab.sv",
  "rtl/rdh_slice.sv",
  "rtl/rdh_slice_egress.sv",
  "rtl/rdh_slice_head.sv",
  "rtl/rdh_slice_ingress.sv",
  "rtl/rdh_spine_stage.sv",
  "rtl/rdh_sram_list.sv",
  "rtl/rdh_sram_slab.sv",
  "rtl/rdh_status_cdc.sv",
  "rtl/rdh_stitcher.sv",
  "rtl/rdh_sync.sv",
  "rtl/rdh_top.sv",
  "rtl/rdh_top_reset.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rdh_top_tb",
  "files": [
   "tb/rdh_model_pkg.sv",
   "tb/rdh_tb_stimulus_pkg.sv",
   "tb/rdh_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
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
 "model": "tb/rdh_model_pkg.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x64",
  "rdh_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rdh_top.sdc"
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
