# r21 trial, partition: trunk nets routed in detail first (run A without
# PRE_LAYERS, run B with PRE_LAYERS=Metal4-Metal5); writes the pre-routed
# database with every guide back for part_fullroute.tcl. Run from a clone
# with these scripts in exp/ and r20's global route in build/ofe_part.
# Experiment: route the partition's clock trunk nets in detail before every
# other net, then route the rest around them (from r20's global route)
set ::env(CORNERS) "slow_1p08V_125C fast_1p32V_m40C"
set ::clock_tree_built 1
set design_input $::env(IN_ODB)
source flow/setup.tcl
source flow/ofe_part/timing.tcl
set block [ord::get_db_block]

# Hold back every guide but the trunk nets'
set kept {}
set trunks 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { incr trunks; continue }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  if {[llength $guides]} { dict set kept [$net getName] [list $net $guides] }
}
puts "exp: $trunks trunk nets routed first, guides of [dict size $kept] nets held back"
if {[info exists ::env(PRE_LAYERS)]} { set_routing_layers -signal $::env(PRE_LAYERS) }
detailed_route -output_drc [file join $out_dir pre_drc.rpt] -droute_end_iter 64 -verbose 1
set_routing_layers -signal Metal2-TopMetal1
puts "exp: trunk route violations [router_violations [file join $out_dir pre_drc.rpt]]"
write_db [file join $out_dir preroute.odb]
set_routing_layers -signal Metal2-TopMetal1

dict for {name item} $kept {
  lassign $item net guides
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
    set new_guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $new_guide setIsJumper $jumper
    $new_guide setIsConnectedToTerm $term
  }
}
write_db [file join $out_dir preroute_guides.odb]
puts "exp: pre-routed database with every guide written"
