{
 "top": "spearmint_chip",
 "files": [
  "rtl/spearmint_pkg.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_mux.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_mux.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_wrap.sv",
  "rtl/lane_rx.sv",
  "rtl/hit_fifo.sv",
  "rtl/sync_gen.sv",
  "rtl/reset_ctrl.sv",
  "rtl/corr_lane.sv",
  "rtl/track_loop.sv",
  "rtl/edge_unit.sv",
  "rtl/hit_sorter.sv",
  "rtl/lane_buf.sv",
  "rtl/hit_merge.sv",
  "rtl/out_fifo.sv",
  "rtl/out_port.sv",
  "rtl/spi_target.sv",
  "rtl/reg_file.sv",
  "rtl/mbist.sv",
  "rtl/spearmint_core.sv",
  "rtl/spearmint_chip.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "clk_rd",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "spi_sclk",
   "period_ns": 100.0,
   "target_ns": 100.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "spearmint_tb",
  "files": [
   "tb/spearmint_tb.sv"
  ],
  "inc": [],
  "data": [
   "tb/scan_chains.txt"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=drain",
   "+test=bist",
   "+test=resets",
   "+test=errors",
   "+test=quiet",
   "+test=lag",
   "+test=acquire",
   "+test=edges",
   "+test=wrap",
   "+test=spi",
   "+test=testmode +chains=tb/scan_chains.txt"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/spearmint_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
