# r21 trial, top: detailed route after the generated top_route_t1.tcl
# Trial: the top's routing stage from its global route with the added full
# global route (exp/top_route_t1.tcl), on to the detailed route
set ::env(CORNERS) "slow_1p08V_125C fast_1p32V_m40C"
set ::clock_tree_built 1
set design_input $::env(OUT_DIR)/global_route.odb
source flow/setup.tcl
source flow/ofe_part/timing.tcl
source flow/ofe_top/fences.tcl
source flow/ofe_top/strips.tcl
source flow/ofe_top/derates.tcl
set block [ord::get_db_block]
set violations [route_in_detail route 32 2 20]
puts "route: $violations router violations"
save_routed_stage route [list router_violations $violations]
