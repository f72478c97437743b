{
 "top": "ofe_top",
 "files": [
  "rtl/ofe_bus_stage.sv",
  "rtl/ofe_clock_gate.sv",
  "rtl/ofe_clock_mux.sv",
  "rtl/ofe_collect.sv",
  "rtl/ofe_fit_quarter.sv",
  "rtl/ofe_level_ctrl.sv",
  "rtl/ofe_line_buf.sv",
  "rtl/ofe_min_sub.sv",
  "rtl/ofe_part.sv",
  "rtl/ofe_part_in.sv",
  "rtl/ofe_part_out.sv",
  "rtl/ofe_pix_in.sv",
  "rtl/ofe_reset_sync.sv",
  "rtl/ofe_ring.sv",
  "rtl/ofe_sad_array.sv",
  "rtl/ofe_sad_column.sv",
  "rtl/ofe_sad_ctrl.sv",
  "rtl/ofe_sram_512x64.sv",
  "rtl/ofe_sram_64x64.sv",
  "rtl/ofe_sync.sv",
  "rtl/ofe_tile_cut.sv",
  "rtl/ofe_top.sv",
  "rtl/ofe_win_bank.sv",
  "rtl/ofe_win_steer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.417,
   "target_ns": 8.417
  },
  {
   "port": "ring_clk",
   "period_ns": 50.0,
   "target_ns": 50.0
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
   "sync": false
  }
 ],
 "bench": {
  "top": "ofe_tb",
  "files": [
   "tb/ofe_model.sv",
   "tb/ofe_stimulus.sv",
   "tb/ofe_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 17,
  "plusargs": [
   "+test=workload",
   "+test=level_start",
   "+test=frames",
   "+test=stalls +seed=1",
   "+test=stalls +seed=2",
   "+test=resets",
   "+test=window_resets",
   "+test=reset_transfer",
   "+test=config",
   "+test=malformed",
   "+test=edges"
  ],
  "defines": [
   "FUNCTIONAL"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "tb/ofe_model.sv",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "ofe_part"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/ofe_top.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
