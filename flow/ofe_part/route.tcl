# ofe_part routing

set ::env(CORNERS) "slow_1p08V_125C fast_1p32V_m40C"
set ::clock_tree_built 1
set design_input $::env(OUT_DIR)/trunks.odb
source flow/setup.tcl
source flow/ofe_part/timing.tcl
source flow/trunks.tcl
set block [ord::get_db_block]
set trunk_record [file join $out_dir trunks.txt]

# Route in detail around the fixed trunks
lassign [route_around_trunks $block route 10 64 3 64] violations rerouted
puts "route: $violations router violations"

# Fix the trunks that the trunk stage handed to this route, and those that
# it routed again
refix_trunks $block $rerouted route

save_routed_stage route [list router_violations $violations trunks_routed_again [llength $rerouted]]
