# r21 trial, partition, run B second session (after part_preroute.tcl)
# Experiment, second session: route every net in detail around the trunks
# that the first session routed on Metal4 and Metal5 alone
set ::env(CORNERS) "slow_1p08V_125C fast_1p32V_m40C"
set ::clock_tree_built 1
set design_input $::env(IN_ODB)
source flow/setup.tcl
source flow/ofe_part/timing.tcl
set block [ord::get_db_block]
set violations [route_in_detail route 64 3 64]
puts "exp: router violations $violations"
save_and_extract route
