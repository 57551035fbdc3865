{
 "top": "cabac_top",
 "files": [
  "rtl/cabac_pkg.sv",
  "rtl/bac.sv",
  "rtl/binarizer.sv",
  "rtl/cabac_engine.sv",
  "rtl/cabac_top.sv",
  "rtl/clock_gate.sv",
  "rtl/coef_buffer.sv",
  "rtl/ctx_init.sv",
  "rtl/ctx_store.sv",
  "rtl/mb_block_request.sv",
  "rtl/mb_intra_mode.sv",
  "rtl/mb_neighbour.sv",
  "rtl/mb_packet_buffer.sv",
  "rtl/mb_syntax.sv",
  "rtl/mv_predictor.sv",
  "rtl/packer.sv",
  "rtl/packer_bits.sv",
  "rtl/packer_emulation.sv",
  "rtl/packer_header.sv",
  "rtl/packer_output.sv",
  "rtl/regfile_64x64.sv",
  "rtl/regs.sv",
  "rtl/reset_tree.sv",
  "rtl/residual_coder.sv",
  "rtl/size_proj.sv",
  "rtl/slice_ctrl.sv",
  "rtl/sram_128x64.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x64.sv",
  "rtl/syn_in.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "clk_ctrl",
   "period_ns": 2.352,
   "target_ns": 2.352
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rst_ctrl_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "cabac_top_tb",
  "files": [
   "tb/cabac_tb_pkg.sv",
   "tb/stream_agent.sv",
   "tb/cabac_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=small_budget",
   "+test=review",
   "+test=exact_budget,zero_words",
   "+test=replay,stray,repeat,replay_late,review_late,small_budget_late",
   "+test=largest",
   "+test=backpressure",
   "+test=contention",
   "+test=registers",
   "+test=reset_core",
   "+test=reset_ctrl",
   "+test=reset_both"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/engine.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_macroblocks_per_s",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}