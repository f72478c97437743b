# ofe_part clock trunks

set ::env(CORNERS) "slow_1p08V_125C fast_1p32V_m40C"
set ::clock_tree_built 1
set design_input $::env(OUT_DIR)/global_route.odb
source flow/setup.tcl
source flow/ofe_part/timing.tcl
source flow/trunks.tcl
set block [ord::get_db_block]

# Route the trunks alone and fix their wiring
# Routed with every other net, 17 of the 876 trunks left the clock layers
# beside clusters of clock buffers (r20).
lassign [route_trunks $block trunks 64 3 64] violations fixed handed
set_routing_layers -signal Metal2-$top_layer

save_stage trunks
add_to_report trunks [list trunk_nets_fixed $fixed trunk_nets_handed_on $handed router_violations $violations]
