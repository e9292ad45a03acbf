{
 "top": "ccc_lane",
 "files": [
  "rtl/common/ccc_pkg.sv",
  "rtl/common/ccc_credit.sv",
  "rtl/common/ccc_icg.sv",
  "rtl/common/ccc_rf_64x64.sv",
  "rtl/common/ccc_sram_64x256.sv",
  "rtl/lane/ccc_compact.sv",
  "rtl/lane/ccc_expand.sv",
  "rtl/lane/ccc_lane.sv",
  "rtl/lane/ccc_lane_buffer.sv",
  "rtl/lane/ccc_lane_config.sv",
  "rtl/lane/ccc_lane_copy.sv",
  "rtl/lane/ccc_lane_fill.sv",
  "rtl/lane/ccc_lane_fillreq.sv",
  "rtl/lane/ccc_lane_lines.sv",
  "rtl/lane/ccc_lane_rdata.sv",
  "rtl/lane/ccc_lane_spill.sv",
  "rtl/lane/ccc_lane_writeback.sv",
  "rtl/lane/ccc_packer.sv",
  "rtl/lane/ccc_template_ram.sv",
  "rtl/lane/ccc_unpacker.sv",
  "rtl/lane/ccc_zero_count.sv"
 ],
 "inc": [
  "rtl/common"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8333,
   "target_ns": 0.8333
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "ccc_tb",
  "files": [
   "rtl/alloc/ccc_alloc_pkg.sv",
   "rtl/common/ccc_clk_div2.sv",
   "rtl/common/ccc_reset_sync.sv",
   "rtl/common/ccc_rf_128x64.sv",
   "rtl/common/ccc_sram_256x64.sv",
   "rtl/alloc/ccc_alloc.sv",
   "rtl/alloc/ccc_alloc_arbiter.sv",
   "rtl/alloc/ccc_alloc_bank.sv",
   "rtl/alloc/ccc_alloc_class.sv",
   "rtl/alloc/ccc_alloc_head.sv",
   "rtl/alloc/ccc_alloc_issue.sv",
   "rtl/alloc/ccc_alloc_line.sv",
   "rtl/alloc/ccc_alloc_lookup_queue.sv",
   "rtl/alloc/ccc_alloc_memport.sv",
   "rtl/alloc/ccc_alloc_miss.sv",
   "rtl/alloc/ccc_alloc_ptrcache.sv",
   "rtl/alloc/ccc_alloc_quarantine.sv",
   "rtl/alloc/ccc_alloc_regs.sv",
   "rtl/alloc/ccc_alloc_round_robin.sv",
   "rtl/alloc/ccc_alloc_spill.sv",
   "rtl/alloc/ccc_alloc_stack_return.sv",
   "rtl/alloc/ccc_alloc_stacks.sv",
   "rtl/alloc/ccc_alloc_table.sv",
   "rtl/alloc/ccc_alloc_update_queue.sv",
   "rtl/alloc/ccc_alloc_window.sv",
   "rtl/top/ccc_top.sv",
   "rtl/top/ccc_top_cfgbus.sv",
   "rtl/top/ccc_top_lite.sv",
   "rtl/top/ccc_top_memport.sv",
   "rtl/top/ccc_top_queue.sv",
   "rtl/top/ccc_top_regs.sv",
   "rtl/top/ccc_top_reset.sv",
   "tb/macros/fakeram7_64x256.sv",
   "tb/macros/fakeram_256x64.sv",
   "tb/macros/fakeregfile_128x64.sv",
   "tb/macros/fakeregfile_64x64.sv",
   "tb/ccc_tb_pkg.sv",
   "tb/ccc_tb.sv",
   "tb/ccc_tb_cache.sv",
   "tb/ccc_tb_lite.sv",
   "tb/ccc_tb_memory.sv",
   "tb/ccc_tb_scoreboard.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/compress_vectors.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=directed",
   "+test=vectors",
   "+test=random +seed=1",
   "+test=errors",
   "+test=order",
   "+test=stall",
   "+test=reset_core",
   "+test=reset_lite",
   "+test=drain",
   "+test=fillhit",
   "+test=workload",
   "+test=stacks"
  ],
  "instance": "dut.u_lane0"
 },
 "spec": "doc/specification.rst",
 "model": "model/ccc_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ccc_lane.mk",
  "sdc": [
   "constraints/ccc_lane.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
