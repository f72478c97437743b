# ofe_top: route again the nets that the eco stage left in violation

set ::env(CORNERS) "slow_1p08V_125C fast_1p32V_m40C"
set ::clock_tree_built 1
set design_input $::env(OUT_DIR)/eco.odb
source flow/setup.tcl
source flow/ofe_part/timing.tcl
source flow/ofe_top/derates.tcl
set block [ord::get_db_block]
set routing_stage reroute
source flow/ofe_top/routing_checks.tcl
source flow/trunks.tcl
set trunk_record [file join $out_dir eco_trunks.txt]

# Route the nets in violation again, in a session of their own
# Within the eco stage's session, the two nets that r20's eco run left in
# violation (16 shorts and spacing misses on TopMetal1 and TopMetal2 along
# line-buffer strip 2's north edge) kept every violation through two rounds
# of new guides and 64 iterations. The same steps on the saved database, in a
# session of their own, routed them clean in four iterations. Each round
# takes up to 20 nets; more stand for the floorplan to cure.
set_routing_layers -clock Metal4-Metal5
set drc_report [file join $out_dir reroute_drc.rpt]
file copy -force [file join $out_dir eco_drc.rpt] $drc_report
set reroute_limit 20
set rerouted [reroute_violating_nets $block $drc_report $reroute_limit 0]

# Join the trunk-rule clock nets that this route left in pieces
# A route in a session of its own leaves the trunk-rule nets kept from the
# earlier stages in pieces, as the eco stage's first route does (63 nets in
# the first reroute run of r20, which went on to extraction so); one more
# route of those nets joins them.
save_and_extract reroute
set slow_spef [file join $out_dir reroute_slow_1p08V_125C.spef]
lassign [mend_split_nets $block $drc_report $slow_spef] split_first rule_dropped

set split_left [llength [split_nets $slow_spef]]
puts "reroute: $split_left nets in pieces left"
set violations [router_violations $drc_report]
puts "reroute: $violations router violations"

# Report
# The database stays as saved after the last route: extraction drops the
# router's patches, and the first full run of this stage, which saved once
# more after it, left 9,304 minimum-area violations for sign-off (r20).
report_stage reroute
report_stage_timing reroute
add_to_report reroute [list \
  router_violations $violations \
  nets_in_pieces_before_mending $split_first \
  nets_in_pieces $split_left \
  trunk_rule_dropped [llength $rule_dropped] \
  nets_rerouted [llength [lsort -unique $rerouted]] \
  port_check_errors $port_check_errors]
