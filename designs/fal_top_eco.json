{
 "top": "fal_top",
 "files": [
  "build/eco/src/rtl/fal_pkg.sv",
  "build/eco/src/rtl/fal_clock_gate.sv",
  "build/eco/src/rtl/fal_ram_256x32.sv",
  "build/eco/src/rtl/fal_lane_table.sv",
  "build/eco/src/rtl/fal_lane_convert.sv",
  "build/eco/src/rtl/fal_lane_classify.sv",
  "build/eco/src/rtl/fal_lane_geometry.sv",
  "build/eco/src/rtl/fal_lane_cells.sv",
  "build/eco/src/rtl/fal_lane.sv",
  "build/eco/src/rtl/fal_sync.sv",
  "build/eco/src/rtl/fal_reset_sync.sv",
  "build/eco/src/rtl/fal_apb_slave.sv",
  "build/eco/src/rtl/fal_regs.sv",
  "build/eco/src/rtl/fal_ram_512x64.sv",
  "build/eco/src/rtl/fal_ring_address.sv",
  "build/eco/src/rtl/fal_ring_queue.sv",
  "build/eco/src/rtl/fal_ring_fetch.sv",
  "build/eco/src/rtl/fal_ring_bank.sv",
  "build/eco/src/rtl/fal_ring.sv",
  "build/eco/src/rtl/fal_window.sv",
  "build/eco/src/rtl/fal_max.sv",
  "build/eco/src/rtl/fal_flash.sv",
  "build/eco/src/rtl/fal_measure.sv",
  "build/eco/src/rtl/fal_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.51,
   "target_ns": 8.51
  },
  {
   "port": "pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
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
  }
 ],
 "bench": {
  "top": "fal_tb",
  "files": [
   "model/fal_model.sv",
   "tb/fal_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1 +also=short_row +revision=21",
   "+test=gaps +cell_w=16 +seed=2 +also=flicker_valid +revision=21",
   "+test=gaps +cell_w=24 +seed=3 +revision=21",
   "+test=recovery +seed=4 +revision=21",
   "+test=reload +seed=5 +revision=21",
   "+test=flicker +seed=6 +revision=21",
   "+test=flash +seed=7 +revision=21",
   "+test=geometry +seed=8 +revision=21",
   "+test=resets +seed=9 +also=table_race +revision=21",
   "+test=sweep +seed=10 +also=flash_rule +revision=21",
   "+test=registers +seed=11 +also=info,abort_cut +revision=21",
   "+test=violations +seed=12 +revision=21"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/fal_model.sv",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "fal_lane"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/fal_top_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
