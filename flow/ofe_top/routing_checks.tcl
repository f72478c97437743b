# ofe_top routing checks of the eco and reroute stages

# Each stage sets routing_stage to its name, which starts every message, and
# sources this file before its first route. The procedures were written in the
# eco stage and copied into the reroute stage when that was split from it
# (r20); they are kept here once.
set port_check_errors 0

# List the nets that a detailed router's report names
proc violation_nets {drc_report} {
  set channel [open $drc_report]
  set names [lmap {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {set name}]
  close $channel
  return $names
}

# Find a net that a report names, with or without the escapes of its
# brackets
proc find_net_by_name {block name} {
  foreach candidate [list $name [string map {\[ \\[ \] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# Check that a clock input net's wire reaches its port
# In r14's first eco run the router left the wire of clk (port to clock
# input buffer, 19 um) off the port pin: extraction then could not order the
# net (ODB-0395, RCX-0114) and wrote it without connections, which the timer
# refused (STA-1670).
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
# A trial of this stage on r14's routed database stopped here once with a
# Tcl error (foreach: wrong # args) that a rerun of the same steps without the
# eco's edits did not show, so the walk is guarded: a net whose walk fails is
# named with the error's trace, counted, and routed again like a broken one.
proc checked_reaches_port {net} {
  global port_check_errors
  if {[catch {wire_reaches_port $net} reaches]} {
    puts "$::routing_stage: the port walk of [$net getName] failed: $::errorInfo"
    incr port_check_errors
    return 0
  }
  return $reaches
}
proc tear_up_broken_ports {block} {
  set broken {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] > 0 && ![checked_reaches_port $net]} {
      if {[is_trunk $net]} {
        error "$::routing_stage: trunk [$net getName] does not reach its port"
      }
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
    puts "$::routing_stage: the search for clock input nets off their ports failed: $::errorInfo"
    error "$::routing_stage: the port search failed"
  }
  puts "$::routing_stage: [llength $broken] clock input nets off their ports: $broken"
  if {[llength $broken] > 0} {
    route_around_fixed -output_drc $drc_report -droute_end_iter 8 -verbose 1
    foreach name $broken {
      if {![checked_reaches_port [$block findNet $name]]} {
        error "$::routing_stage: $name still does not reach its port"
      }
    }
  }
}

# Put back the wiring of fixed trunks that a step left unwired
# The router's near-violation rip-up clears the nets beside a violation
# marker without asking whether they are fixed, and it writes no fixed net
# back, so such a trunk can come out of a route unwired (finding C1). In r24
# the eco stage's late round lost five line-buffer capture trunks in its
# incremental global route, before its route, and the trunk check stopped
# the stage; the late round therefore records the wiring before its edits.
# Each route after the trunk step is also preceded by a record of the
# fixed trunks' wiring and pins (record_trunk_wiring), and each trunk that
# the route left with no wire at all, on the same pins, gets its recorded
# wiring back as FIXED, provided that its pins and their cells' places and
# orientations are the recorded ones. During the route its Metal4 and Metal5 segments
# stood as obstructions of drawn size (route_around_fixed), so no signal
# wire took their place there; a trunk whose pins changed, or whose wiring
# changed in any other way, is left for the trunk check to fail on.
proc pin_places {net} {
  lsort [lmap iterm [$net getITerms] {list [$iterm getId] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]}]
}
proc put_back_torn_trunks {block saved} {
  set put_back {}
  dict for {name item} $saved {
    lassign $item steps pins places
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      continue
    }
    if {[pin_places $net] ne $places} {
      continue
    }
    encode_steps [odb::dbWire_create $net] $steps FIXED
    lappend put_back $name
  }
  puts "$::routing_stage: wiring of [llength $put_back] trunks left unwired put back: $put_back"
  return $put_back
}
# Print the recorded trunks that have no wiring at a point of a stage
proc report_unwired_trunks {block saved where} {
  set unwired {}
  dict for {name item} $saved {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      lappend unwired $name
    }
  }
  puts "$::routing_stage: [llength $unwired] recorded trunks unwired $where: $unwired"
}
proc trunk_wiring_now {block} {
  if {![info exists ::trunk_record]} {
    return {}
  }
  set saved {}
  dict for {name item} [record_trunk_wiring $block $::trunk_record] {
    dict set saved $name [list {*}$item [pin_places [$block findNet $name]]]
  }
  return $saved
}

# Route, then mend the clock input nets
# A trial of the clock trim on r18's routed top routed one net again after
# the mending rounds, and that route left clk off its port (STA-1670 on the
# extracted parasitics), so every later route is followed by the port check.
proc route_and_mend {block drc_report {iterations 8}} {
  set wiring [trunk_wiring_now $block]
  route_around_fixed -output_drc $drc_report -droute_end_iter $iterations -verbose 1
  put_back_torn_trunks $block $wiring
  mend_clock_ports $block $drc_report
}

# List the nets that an extracted network shows in pieces
# In r14's second eco run the router left 85 clock-tree nets under the
# trunk rule with their pins in separate pieces of wire (none were so after
# the routing stage), which sign-off's parasitics check reads as opens. The
# extracted network of each net is read back: a net whose pins are not all
# joined through its resistors is in pieces.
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

# Route again each net in pieces, in up to three rounds
# In r14's fourth eco run the second round left the same 17 trunk-rule nets
# in pieces that the first had, so a third round routes the nets still in
# pieces without their trunk rule, at the layers' default width, and names
# them. Since the trunk step a trunk keeps its fixed wiring, so a trunk in
# pieces fails the stage. Each round is saved and extracted. Returns the
# count of nets in pieces before the first round and the names of the nets
# whose rule was dropped.
proc mend_split_nets {block drc_report slow_spef} {
  global routing_stage
  set rule_dropped {}
  set split_first -1
  for {set round 1} {$round <= 3} {incr round} {
    set split [split_nets $slow_spef]
    puts "$routing_stage: [llength $split] nets in pieces after routing: [lrange $split 0 9]"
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
        error "$routing_stage: net $name of the extracted network is not in the database"
      }
      if {[is_trunk $net]} {
        error "$routing_stage: trunk $name is in pieces"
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
      puts "$routing_stage: trunk rule dropped on [llength $rule_dropped] nets still in pieces: $rule_dropped"
    }
    route_and_mend $block $drc_report
    save_and_extract $routing_stage
  }
  return [list $split_first $rule_dropped]
}

# Route again the nets that the router's report names, when they are few
# Each of up to two rounds gives the nets new guides and the router its full
# count of iterations; more nets than the limit stand. The trunks keep their
# fixed wiring. Returns the nets routed again.
proc reroute_violating_nets {block drc_report limit save_each_round} {
  global routing_stage
  set rerouted {}
  for {set round 1} {$round <= 2} {incr round} {
    set violations [router_violations $drc_report]
    set violating {}
    foreach name [violation_nets $drc_report] {
      set net [find_net_by_name $block $name]
      if {$net eq "NULL"} {
        error "$routing_stage: net $name of the router's report is not in the database"
      }
      if {![$net isSpecial] && ![is_trunk $net]} {
        dict set violating [$net getName] $net
      }
    }
    if {[dict size $violating] == 0} {
      break
    }
    if {[dict size $violating] > $limit} {
      puts "$routing_stage: the router's $violations violations fall on [dict size $violating] nets, over $limit, so they stand"
      break
    }
    global_route -start_incremental
    remove_wiring $violating
    global_route -end_incremental
    puts "$routing_stage: round $round, [dict size $violating] nets of the router's $violations violations routed again: [dict keys $violating]"
    lappend rerouted {*}[dict keys $violating]
    route_and_mend $block $drc_report 64
    if {$save_each_round} {
      save_and_extract $routing_stage
    }
  }
  return $rerouted
}

# Record the pins of every net, and find the nets whose pins changed
# A net that loses one load and gains another keeps its pin count, so the
# count alone misses it: in trial x25 of r24 the eco's trim took one
# balancing buffer out, its loads joined the trunk above it with the same
# number of pins, and the trunk kept wiring to the removed buffer's pin
# until the route wrote it again as ROUTED, which the trunk check stopped.
# Supply nets are left out (see touched_nets).
proc record_pin_sets {} {
  set sets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set sets [$net getName] [net_pins $net]
  }
  return $sets
}
proc nets_with_new_pins {sets} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $sets $name] && [dict get $sets $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}
