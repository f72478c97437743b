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

proc split_nets {spef} {
  set names {}
  set split {}
  set channel [open $spef]
  set net ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> id name]} {
      dict set names $id $name
    } elseif {[regexp {^\*D_NET (\S+)} $line -> net]} {
      set pins {}
      set parent [dict create]
      set section conn
    } elseif {$net eq ""} {
      continue
    } elseif {$line eq "*CAP" || $line eq "*RES"} {
      set section [string tolower [string range $line 1 end]]
    } elseif {$line eq "*END"} {
      set roots {}
      foreach pin $pins {
        while {[dict exists $parent $pin]} {
          set pin [dict get $parent $pin]
        }
        dict set roots $pin 1
      }
      if {[dict size $roots] > 1} {
        lappend split [string map {\\ {}} [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]]
      }
      set net ""
    } elseif {$section eq "conn" && [regexp {^\*[IP] (\S+)} $line -> pin]} {
      lappend pins $pin
    } elseif {$section eq "res" && [regexp {^[0-9]+ (\S+) (\S+)} $line -> a b]} {
      foreach node {a b} {
        while {[dict exists $parent [set $node]]} {
          set $node [dict get $parent [set $node]]
        }
      }
      if {$a ne $b} {
        dict set parent $a $b
      }
    }
  }
  close $channel
  return $split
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

# Join the trunk-rule clock nets that this route left in pieces
# A route in a session of its own leaves the trunk-rule nets kept from the
# earlier stages in pieces, as the eco stage's first route does (63 nets in
# the first reroute run of r20, which went on to extraction so); one more
# route of those nets joins them.
save_and_extract reroute
set slow_spef [file join $out_dir reroute_slow_1p08V_125C.spef]
set rule_dropped {}
set split_first -1
for {set round 1} {$round <= 3} {incr round} {
  set split [split_nets $slow_spef]
  puts "reroute: [llength $split] nets in pieces after routing: [lrange $split 0 9]"
  if {$split_first < 0} {
    set split_first [llength $split]
  }
  if {[llength $split] == 0} {
    break
  }
  foreach name $split {
    # The extracted network names a net without the escapes of its brackets,
    # which the database keeps: in r15's first eco run the 14 nets still in
    # pieces after two rounds all had brackets in their names, were not found
    # and so were never routed again.
    set net [find_net_by_name $block $name]
    if {$net eq "NULL"} {
      error "reroute: net $name of the extracted network is not in the database"
    }
    if {$round == 3 && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      lappend rule_dropped $name
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[llength $rule_dropped] > 0} {
    puts "reroute: trunk rule dropped on [llength $rule_dropped] nets still in pieces: $rule_dropped"
  }
  route_and_mend $block $drc_report
  save_and_extract reroute
}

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
