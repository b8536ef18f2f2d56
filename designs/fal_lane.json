{
 "top": "fal_lane",
 "files": [
  "rtl/fal_pkg.sv",
  "rtl/fal_clock_gate.sv",
  "rtl/fal_ram_256x32.sv",
  "rtl/fal_lane_table.sv",
  "rtl/fal_lane_convert.sv",
  "rtl/fal_lane_classify.sv",
  "rtl/fal_lane_geometry.sv",
  "rtl/fal_lane_cells.sv",
  "rtl/fal_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 6.73,
   "target_ns": 6.73
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "fal_tb",
  "files": [
   "rtl/fal_sync.sv",
   "rtl/fal_reset_sync.sv",
   "rtl/fal_apb_slave.sv",
   "rtl/fal_regs.sv",
   "rtl/fal_ram_512x64.sv",
   "rtl/fal_ring_address.sv",
   "rtl/fal_ring_queue.sv",
   "rtl/fal_ring_fetch.sv",
   "rtl/fal_ring_bank.sv",
   "rtl/fal_ring.sv",
   "rtl/fal_window.sv",
   "rtl/fal_max.sv",
   "rtl/fal_flash.sv",
   "rtl/fal_measure.sv",
   "rtl/fal_top.sv",
   "model/fal_model.sv",
   "tb/fal_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1 +also=short_row +revision=30 +period_ns=6.73",
   "+test=gaps +cell_w=16 +seed=2 +also=flicker_valid +revision=30 +period_ns=6.73",
   "+test=gaps +cell_w=24 +seed=3 +revision=30 +period_ns=6.73",
   "+test=recovery +seed=4 +revision=30 +period_ns=6.73",
   "+test=reload +seed=5 +revision=30 +period_ns=6.73",
   "+test=flicker +seed=6 +revision=30 +period_ns=6.73",
   "+test=flash +seed=7 +revision=30 +period_ns=6.73",
   "+test=geometry +seed=8 +revision=30 +period_ns=6.73",
   "+test=resets +seed=9 +also=table_race +revision=30 +period_ns=6.73",
   "+test=sweep +seed=10 +also=flash_rule +revision=30 +period_ns=6.73",
   "+test=registers +seed=11 +also=info,abort_cut +revision=30 +period_ns=6.73",
   "+test=violations +seed=12 +revision=30 +period_ns=6.73"
  ],
  "instance": "dut.u_lane0"
 },
 "spec": "doc/specification.rst",
 "model": "model/fal_model.sv",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/fal_lane_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}