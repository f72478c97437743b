# ofe_top clock trunks

set ::env(CORNERS) "slow_1p08V_125C fast_1p32V_m40C"
set ::clock_tree_built 1
set design_input $::env(OUT_DIR)/global_route.odb
source flow/setup.tcl
source flow/ofe_part/timing.tcl
source flow/ofe_top/derates.tcl
source flow/trunks.tcl
set block [ord::get_db_block]

# Route the trunks alone and fix their wiring
# Routed with every other net, 28 of the 1,035 trunks left the clock layers
# beside clusters of clock buffers in r20, besides the two root nets. The
# trunks alone come to a few violations within ten iterations, so the route
# stops at 32, where each further iteration took about 15 s without a gain
# (r22).
lassign [route_trunks $block trunks 32 2 16] violations fixed handed
derate_layers

save_stage trunks
add_to_report trunks [list trunk_nets_fixed $fixed trunk_nets_handed_on $handed router_violations $violations]
