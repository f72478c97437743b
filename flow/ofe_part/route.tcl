# ofe_part routing

set ::env(CORNERS) "slow_1p08V_125C fast_1p32V_m40C"
set ::clock_tree_built 1
set design_input $::env(OUT_DIR)/trunks.odb
source flow/setup.tcl
source flow/ofe_part/timing.tcl
source flow/trunks.tcl
set block [ord::get_db_block]
set trunk_record [file join $out_dir trunks.txt]

# Route in detail around the fixed trunks, then repair the antennas that the
# router left and route again
set violations [route_in_detail route 64 3 64]
puts "route: $violations router violations"

# Fix the trunks that the trunk stage handed to this route
refix_trunks $block $trunk_record {} route

save_routed_stage route [list router_violations $violations]
