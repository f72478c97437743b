# r21 trial, partition, run C (one session; from r20's global route)
# Experiment C: in one session, route the partition's clock trunk nets in
# detail first with Metal2 and Metal3 closed outside their pins' routing
# tiles, then open them and route every other net around the trunks
set ::env(CORNERS) "slow_1p08V_125C fast_1p32V_m40C"
set ::clock_tree_built 1
set design_input $::env(IN_ODB)
source flow/setup.tcl
source flow/ofe_part/timing.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set tile [expr {15 * [[$tech findLayer Metal2] getPitch]}]

# Hold back every guide but the trunk nets', and collect the trunks' pin tiles
set kept {}
set trunks 0
set open_tiles {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    incr trunks
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    foreach box $boxes {
      for {set i [expr {int([$box xMin] / $tile) - 1}]} {$i <= int([$box xMax] / $tile) + 1} {incr i} {
        for {set j [expr {int([$box yMin] / $tile) - 1}]} {$j <= int([$box yMax] / $tile) + 1} {incr j} {
          dict set open_tiles $i,$j 1
        }
      }
    }
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  if {[llength $guides]} { dict set kept [$net getName] [list $net $guides] }
}

# Close Metal2 and Metal3 outside those tiles, one obstruction a run of tiles
set die [$block getDieArea]
set columns [expr {int([$die xMax] / $tile) + 1}]
set rows [expr {int([$die yMax] / $tile) + 1}]
set obstructions {}
foreach name {Metal2 Metal3} {
  set layer [$tech findLayer $name]
  for {set j 0} {$j < $rows} {incr j} {
    set start -1
    for {set i 0} {$i <= $columns} {incr i} {
      set closed [expr {$i < $columns && ![dict exists $open_tiles $i,$j]}]
      if {$closed && $start < 0} {
        set start $i
      } elseif {!$closed && $start >= 0} {
        set x0 [expr {$start * $tile}]
        set x1 [expr {min($i * $tile, [$die xMax])}]
        set y0 [expr {$j * $tile}]
        set y1 [expr {min(($j + 1) * $tile, [$die yMax])}]
        lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        set start -1
      }
    }
  }
}
puts "exp: $trunks trunk nets routed first, guides of [dict size $kept] nets held back, [llength $obstructions] obstructions on Metal2 and Metal3"
detailed_route -output_drc [file join $out_dir pre_drc.rpt] -droute_end_iter 64 -verbose 1
puts "exp: trunk route violations [router_violations [file join $out_dir pre_drc.rpt]]"
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
write_db [file join $out_dir preroute_c.odb]

dict for {name item} $kept {
  lassign $item net guides
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
    set new_guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $new_guide setIsJumper $jumper
    $new_guide setIsConnectedToTerm $term
  }
}
set violations [route_in_detail route 64 3 64]
puts "exp: router violations $violations"
save_and_extract route
