# ofe_top routing

set ::env(CORNERS) "slow_1p08V_125C fast_1p32V_m40C"
set ::clock_tree_built 1
set design_input $::env(OUT_DIR)/trunks.odb
source flow/setup.tcl
source flow/ofe_part/timing.tcl
source flow/ofe_top/derates.tcl
source flow/trunks.tcl
set block [ord::get_db_block]
set trunk_record [file join $out_dir trunks.txt]

# Route in detail around the fixed trunks, then repair the antennas that the
# router left and route again
# The router's iterations are capped: in r13 the first detailed route was down
# to 2 violations (two TopMetal1 shorts) by its 33rd iteration and spent its
# last 31 iterations, about 45 minutes, without removing them. What the
# router leaves goes to the eco stage, which reroutes the nets named in the
# router's report.
derate_layers
lassign [route_around_trunks $block route 10 32 2 20] violations rerouted
puts "route: $violations router violations"

# Fix the trunks that the trunk stage handed to this route, and those that
# it routed again
refix_trunks $block $rerouted route

save_routed_stage route [list router_violations $violations trunks_routed_again [llength $rerouted]]
