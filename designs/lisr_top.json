{
 "top": "lisr_top",
 "files": [
  "rtl/lisr_pkg.sv",
  "rtl/lisr_clock_gate.sv",
  "rtl/lisr_sram_256x64.sv",
  "rtl/lisr_gated_register.sv",
  "rtl/lisr_fp_add_align.sv",
  "rtl/lisr_fp_add_round.sv",
  "rtl/lisr_fp_add.sv",
  "rtl/lisr_fp_half.sv",
  "rtl/lisr_fp_mul_product.sv",
  "rtl/lisr_fp_mul_round.sv",
  "rtl/lisr_fp_mul.sv",
  "rtl/lisr_fp_mul_int.sv",
  "rtl/lisr_odd_factor.sv",
  "rtl/lisr_parity_check.sv",
  "rtl/lisr_plane_eval.sv",
  "rtl/lisr_w_table.sv",
  "rtl/lisr_w_multiply.sv",
  "rtl/lisr_bank.sv",
  "rtl/lisr_offer_stage.sv",
  "rtl/lisr_allocator.sv",
  "rtl/lisr_fp16_convert.sv",
  "rtl/lisr_issue_queue.sv",
  "rtl/lisr_merge.sv",
  "rtl/lisr_recip_pixel.sv",
  "rtl/lisr_recip_table.sv",
  "rtl/lisr_reciprocal.sv",
  "rtl/lisr_request_xbar.sv",
  "rtl/lisr_reset_stage.sv",
  "rtl/lisr_reset_tree.sv",
  "rtl/lisr_return_xbar.sv",
  "rtl/lisr_ring.sv",
  "rtl/lisr_ring_counters.sv",
  "rtl/lisr_ring_crossing.sv",
  "rtl/lisr_ring_node.sv",
  "rtl/lisr_sample_builder.sv",
  "rtl/lisr_setup_router.sv",
  "rtl/lisr_sync.sv",
  "rtl/lisr_texret_buffer.sv",
  "rtl/lisr_ticket_credits.sv",
  "rtl/lisr_ticket_table.sv",
  "rtl/lisr_w_scoreboard.sv",
  "rtl/lisr_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "lisr_tb",
  "files": [
   "tb/lisr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=sample",
   "+test=setup",
   "+test=wrules",
   "+test=errors",
   "+test=reset_core",
   "+test=reset_ring",
   "+test=reset_both",
   "+test=ring",
   "+test=special",
   "+test=starvation"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/lisr_model.py",
 "macros": [
  "lisr_bank",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lisr_top/config.mk",
  "sdc": [
   "constraints/lisr_top.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}