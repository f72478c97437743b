{
 "top": "ofe_part",
 "files": [
  "rtl/ofe_clock_gate.sv",
  "rtl/ofe_sram_64x64.sv",
  "rtl/ofe_part_in.sv",
  "rtl/ofe_win_bank.sv",
  "rtl/ofe_sad_ctrl.sv",
  "rtl/ofe_sad_column.sv",
  "rtl/ofe_sad_array.sv",
  "rtl/ofe_fit_quarter.sv",
  "rtl/ofe_min_sub.sv",
  "rtl/ofe_part_out.sv",
  "rtl/ofe_part.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.417,
   "target_ns": 8.417
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "ofe_tb",
  "files": [
   "rtl/ofe_bus_stage.sv",
   "rtl/ofe_clock_mux.sv",
   "rtl/ofe_collect.sv",
   "rtl/ofe_level_ctrl.sv",
   "rtl/ofe_line_buf.sv",
   "rtl/ofe_pix_in.sv",
   "rtl/ofe_reset_sync.sv",
   "rtl/ofe_ring.sv",
   "rtl/ofe_sram_512x64.sv",
   "rtl/ofe_sync.sv",
   "rtl/ofe_tile_cut.sv",
   "rtl/ofe_top.sv",
   "rtl/ofe_win_steer.sv",
   "tb/ofe_model.sv",
   "tb/ofe_stimulus.sv",
   "tb/ofe_tb.sv"
  ],
  "inc": [],
  "instance": "dut.u_part0",
  "plusargs": [
   "+test=workload",
   "+test=level_start",
   "+test=frames",
   "+test=stalls +seed=1",
   "+test=stalls +seed=2",
   "+test=resets",
   "+test=window_resets",
   "+test=config",
   "+test=malformed",
   "+test=edges"
  ],
  "defines": [
   "FUNCTIONAL"
  ],
  "timescale": "1ns/1ps",
  "seconds": 12
 },
 "spec": "doc/specification.rst",
 "model": "tb/ofe_model.sv",
 "macros": [
  "RM_IHPSG13_1P_64x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/ofe_part.sdc"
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
