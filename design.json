{
 "top": "mxu_cluster",
 "files": [
  "rtl/mxu_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_2ff.sv",
  "rtl/sram_256x64.sv",
  "rtl/mxu_scale_store.sv",
  "rtl/mxu_lane_unpack.sv",
  "rtl/mxu_lane_primitives.sv",
  "rtl/mxu_lane_organizer.sv",
  "rtl/mxu_lane_tree.sv",
  "rtl/mxu_lane_max4.sv",
  "rtl/mxu_lane_align.sv",
  "rtl/mxu_lane_csa.sv",
  "rtl/mxu_lane_adder.sv",
  "rtl/mxu_lane_lzc.sv",
  "rtl/mxu_lane_normalize.sv",
  "rtl/mxu_lane_accumulate.sv",
  "rtl/mxu_lane.sv",
  "rtl/mxu_tile_scale.sv",
  "rtl/mxu_tile_ctrl.sv",
  "rtl/mxu_tile.sv",
  "rtl/mxu_bf16.sv",
  "rtl/mxu_load.sv",
  "rtl/mxu_act_buf.sv",
  "rtl/mxu_seq.sv",
  "rtl/mxu_drain.sv",
  "rtl/mxu_apb_bridge.sv",
  "rtl/mxu_regs.sv",
  "rtl/mxu_id_cell.sv",
  "rtl/mxu_tap.sv",
  "rtl/mxu_mbist.sv",
  "rtl/mxu_passthru.sv",
  "rtl/mxu_rst.sv",
  "rtl/mxu_cluster.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "tck",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mxu_cluster_tb",
  "files": [
   "tb/mxu_cluster_tb.sv"
  ],
  "inc": [
   "."
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=formats",
   "+test=short_rows",
   "+test=stalls",
   "+test=int8",
   "+test=exponents",
   "+test=specials",
   "+test=refusals",
   "+test=resets",
   "+test=passthru",
   "+test=mbist",
   "+test=tap"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/mxu_model.py",
 "macros": [
  "fakeram_256x64",
  "mxu_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/mxu_cluster_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_fp8_macs_per_cycle",
  "claimed": 128
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Hybrid Bit-parallel and -serial Processing for Flexible Precision AI Accelerator",
   "OCP Microscaling Formats (MX) Specification v1.0"
  ]
 }
}
