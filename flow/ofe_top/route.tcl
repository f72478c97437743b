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

# Repair the antennas of the trunks that this stage routed until they pass
# A trunk is fixed below, and a diode that a later repair gives a fixed trunk
# is taken off again, since no route can wire it. In r25's trial x27 the
# stage's two antenna rounds left the trunk that the trunk stage had handed
# on, clknet_leaf_4_clock_hub_west_net, over the rule (ratio 497.71 at
# clock_delay_buffer33145/A on Metal4, against 200); it was fixed so, every
# eco round's diode for it was taken off, and sign-off's antenna check failed
# on it. Up to three more rounds run while a trunk is over the rule, and the
# stage stops if one still is.
set antenna_report [file join $out_dir route_antennas.rpt]
set drc_report [file join $out_dir route_drc.rpt]
for {set round 1} {$round <= 3} {incr round} {
  set over [trunks_over_antenna_rule $block $antenna_report]
  puts "route: [llength $over] trunks over the antenna rule before extra round $round: $over"
  if {[llength $over] == 0} {
    break
  }
  antenna_rounds 1 $drc_report 20
  set violations [router_violations $drc_report]
}
set over [trunks_over_antenna_rule $block $antenna_report]
if {[llength $over] > 0} {
  error "route: [llength $over] trunks still over the antenna rule: $over"
}
puts "route: $violations router violations after the trunks' antenna rounds"

# Fix the trunks that the trunk stage handed to this route, and those that
# it routed again
refix_trunks $block $rerouted route

save_routed_stage route [list router_violations $violations trunks_routed_again [llength $rerouted]]
