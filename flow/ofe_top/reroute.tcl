# ofe_top: route again the nets that the eco stage left in violation

set ::env(CORNERS) "slow_1p08V_125C fast_1p32V_m40C"
set ::clock_tree_built 1
set design_input $::env(OUT_DIR)/eco.odb
source flow/setup.tcl
source flow/ofe_part/timing.tcl
source flow/ofe_top/derates.tcl
set block [ord::get_db_block]
set port_check_errors 0

# Routing checks of the eco stage
# These procedures are copies of the eco stage's own, which this stage was
# split from after r20's eco run.
proc violation_nets {drc_report} {
  set channel [open $drc_report]
  set names [lmap {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {set name}]
  close $channel
  return $names
}

proc find_net_by_name {block name} {
  foreach candidate [list $name [string map {\[ \\[ \] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc wire_reaches_port {net} {
  set boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  foreach segment [lindex [net_segments $net] 0] {
    lassign $segment layer x_min y_min x_max y_max
    foreach box $boxes {
      if {$layer eq [[$box getTechLayer] getName]
          && $x_min <= [$box xMax] && $x_max >= [$box xMin]
          && $y_min <= [$box yMax] && $y_max >= [$box yMin]} {
        return 1
      }
    }
  }
  return 0
}

proc checked_reaches_port {net} {
  global port_check_errors
  if {[catch {wire_reaches_port $net} reaches]} {
    puts "reroute: the port walk of [$net getName] failed: $::errorInfo"
    incr port_check_errors
    return 0
  }
  return $reaches
}

proc tear_up_broken_ports {block} {
  set broken {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] > 0 && ![checked_reaches_port $net]} {
      lappend broken [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $broken
}

proc mend_clock_ports {block drc_report} {
  if {[catch {tear_up_broken_ports $block} broken]} {
    puts "reroute: the search for clock input nets off their ports failed: $::errorInfo"
    error "reroute: the port search failed"
  }
  puts "reroute: [llength $broken] clock input nets off their ports: $broken"
  if {[llength $broken] > 0} {
    detailed_route -output_drc $drc_report -droute_end_iter 8 -verbose 1
    foreach name $broken {
      if {![checked_reaches_port [$block findNet $name]]} {
        error "reroute: $name still does not reach its port"
      }
    }
  }
}

proc route_and_mend {block drc_report {iterations 8}} {
  detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
  mend_clock_ports $block $drc_report
}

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
set rerouted {}
for {set round 1} {$round <= 2} {incr round} {
  set violations [router_violations $drc_report]
  set violating {}
  foreach name [violation_nets $drc_report] {
    set net [find_net_by_name $block $name]
    if {$net eq "NULL"} {
      error "reroute: net $name of the router's report is not in the database"
    }
    if {![$net isSpecial]} {
      dict set violating [$net getName] $net
    }
  }
  if {[dict size $violating] == 0} {
    break
  }
  if {[dict size $violating] > $reroute_limit} {
    puts "reroute: the router's $violations violations fall on [dict size $violating] nets, over $reroute_limit, so they stand"
    break
  }
  global_route -start_incremental
  remove_wiring $violating
  global_route -end_incremental
  puts "reroute: round $round, [dict size $violating] nets of the router's $violations violations routed again: [dict keys $violating]"
  lappend rerouted {*}[dict keys $violating]
  route_and_mend $block $drc_report 64
}
set violations [router_violations $drc_report]
puts "reroute: $violations router violations"

save_routed_stage reroute [list \
  router_violations $violations \
  nets_rerouted [llength [lsort -unique $rerouted]] \
  port_check_errors $port_check_errors]
