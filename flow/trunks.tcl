# Clock trunk wiring

# Read a whole file
proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Record the guides of some nets, and take them off when asked
proc keep_guides {nets {take_off 0}} {
  set kept {}
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      if {$take_off} {
        odb::dbGuide_destroy $guide
      }
    }
    dict set kept [$net getName] [list $net $guides]
  }
  return $kept
}

# Give nets their recorded guides back, in place of any they have
proc put_back_guides {kept} {
  dict for {name item} $kept {
    lassign $item net guides
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
      set new_guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $new_guide setIsJumper $jumper
      $new_guide setIsConnectedToTerm $term
    }
  }
}

# Route the trunks alone on the clock layers, then fix their wiring
# Every other net's guides are held back meanwhile, so that the router sees
# the trunks only and no signal wire makes them detour to the lower layers.
# The router keeps the layer range of its first call in a session, pin access
# included, so this must be the session's first call: after the pin access
# of a global route in the same session it routed on every layer and left 7
# trunks partly off the clock layers (r22). The other nets are routed in a
# later session. Antennas on the trunks are repaired here, before their
# wiring is fixed. The caller sets the signal layers back. Returns the
# router's violations and the trunk count.
proc route_trunks {block stage iterations rounds round_iterations} {
  global out_dir
  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![is_trunk $net]} {
      lappend others $net
    }
  }
  set held [keep_guides $others 1]
  puts "$stage: guides of [dict size $held] nets held back for the trunk route"
  set_routing_layers -signal Metal4-Metal5
  set drc_report [file join $out_dir ${stage}_drc.rpt]
  detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1

  # Route the trunks in violation again, up to twice
  # At the top one Metal4 spacing miss between two trunks beside the west
  # hub stayed through all 64 iterations (r22), and a fixed trunk cannot be
  # mended by a later route.
  set violations [router_violations $drc_report]
  for {set round 1} {$round <= 2 && $violations > 0} {incr round} {
    set nets [drc_report_nets $block $drc_report]
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    puts "$stage: round $round, [llength $nets] trunks routed again"
    detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
    set violations [router_violations $drc_report]
    puts "$stage: round $round, $violations router violations on the trunks"
  }

  # Hand the trunks still in violation to the signal route
  # Two trunks whose pins stand side by side beside the west hub kept a
  # Metal4 spacing miss through both rounds (r22): their via stacks need the
  # lower layers. The signal route wires them with every layer open, and its
  # stage fixes them then.
  set handed [hand_over_trunks $block $drc_report held]

  # Repair the trunks' antennas and route again
  # The repair keeps a fifth of margin under each ratio, and the rounds of
  # later stages would give a diode to a trunk that passes the check but not
  # the margin, which no later route can wire to the fixed trunk. One repair
  # with that margin therefore runs here whatever the check finds.
  antenna_rounds $rounds $drc_report $round_iterations
  set cells [llength [$block getInsts]]
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  set diodes [expr {[llength [$block getInsts]] - $cells}]
  puts "$stage: $diodes diodes for the trunks' antenna margin"
  if {$diodes > 0} {
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter $round_iterations -verbose 1
  }
  lappend handed {*}[hand_over_trunks $block $drc_report held]

  # Hand the trunks still over the antenna rule to the signal route
  # This route has Metal4 and Metal5 only, so a diode that the repair lays
  # beside a trunk's gate is joined to the trunk by a via stack from one of
  # those layers. Where the router reaches it from Metal5 alone, the diode
  # does not count for the gate's Metal4 wire: trace_antenna_joins writes, for
  # each such trunk, which of its gates and diodes the wiring up to Metal4
  # joins. A fixed trunk cannot be mended by a later route, so such a trunk
  # loses its wiring and guides here; the signal route wires it along its
  # global route with every layer open, its antenna rounds repair it with the
  # lower layers at hand, and its stage fixes it afterwards.
  set antenna_report [file join $out_dir ${stage}_antennas.rpt]
  set over [trunks_over_antenna_rule $block $antenna_report]
  if {[llength $over] > 0} {
    file copy -force $antenna_report [file join $out_dir ${stage}_antennas_before_hand_over.rpt]
    trace_antenna_joins $block $over Metal4 [file join $out_dir ${stage}_antenna_joins.txt]
    set nets [lmap name $over {$block findNet $name}]
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    set held [dict merge $held [keep_guides $nets 1]]
    lappend handed {*}$over
    puts "$stage: [llength $over] trunks over the antenna rule handed to the signal route: $over"
    set over [trunks_over_antenna_rule $block $antenna_report]
    if {[llength $over] > 0} {
      error "$stage: trunks still over the antenna rule after the hand-over: $over"
    }
  }
  set violations [violations_without $drc_report $handed]
  puts "$stage: $violations router violations on the trunks, [llength $handed] trunks handed to the signal route: $handed"
  set fixed [fix_trunks $block [file join $out_dir trunks.txt] $handed]
  puts "$stage: wiring of $fixed trunk nets fixed"
  put_back_guides $held
  return [list $violations $fixed [llength $handed]]
}

# List the trunks that OpenROAD's antenna check finds over the rule
# The check writes its report to the given file.
proc trunks_over_antenna_rule {block report} {
  check_antennas -report_file $report
  set nets {}
  set net ""
  foreach line [split [read_file $report] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net $name
    } elseif {[string match "*VIOLATED*" $line] && $net ne ""} {
      set candidate [$block findNet $net]
      if {$candidate eq "NULL"} {
        set candidate [$block findNet [string map {\\ {}} $net]]
      }
      if {$candidate eq "NULL"} {
        error "trunks: the antenna report names a net not in the block: $net"
      }
      if {[is_trunk $candidate] && [$candidate getName] ni $nets} {
        lappend nets [$candidate getName]
      }
    }
  }
  return $nets
}

# Find an item's group in trace_antenna_joins
proc trace_root {array_name i} {
  upvar $array_name parent
  while {$parent($i) != $i} {
    set parent($i) $parent($parent($i))
    set i $parent($i)
  }
  return $i
}

# Write which cell pins of each net the wiring up to a layer joins
# The net's wire shapes on that layer and below, the vias between them and
# the cell pins' shapes are grouped where they touch on a common layer. Each
# group is written with the pins in it, the diodes' pins marked, so that a
# gate whose group holds no diode shows a diode joined to it only through a
# higher layer. Returns the number of gates without a diode in their group
# on a net that has diodes.
proc trace_antenna_joins {block names top_layer_name path} {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top_layer_name] getRoutingLevel]
  set channel [open $path w]
  puts $channel "# Cell pins joined by each net's wiring up to $top_layer_name (written by flow/trunks.tcl)"
  set lone 0
  foreach name $names {
    set net [$block findNet $name]
    # Items: {layer-levels x0 y0 x1 y1 label}
    set items {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set wire_path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $wire_path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
          } else {
            set levels [list [[$shape getTechLayer] getRoutingLevel]]
          }
          if {[tcl::mathfunc::max {*}$levels] > $top_level} {
            continue
          }
          lappend items [list $levels [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] ""]
        }
      }
    }
    set diodes 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set diode [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
      incr diodes $diode
      set kind [expr {$diode ? "diode " : ([$iterm isOutputSignal] ? "driver " : "")}]
      set box [$iterm getBBox]
      # A cell's pins lie on Metal1
      lappend items [list [list 1] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "$kind[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    # Group the items that touch on a common layer
    set count [llength $items]
    for {set i 0} {$i < $count} {incr i} {
      set parent($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $items $i] levels_a ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $items $j] levels_b bx0 by0 bx1 by1
        if {$ax1 < $bx0 || $bx1 < $ax0 || $ay1 < $by0 || $by1 < $ay0} {
          continue
        }
        set common 0
        foreach level $levels_a {
          if {$level in $levels_b} {
            set common 1
          }
        }
        if {$common} {
          set parent([trace_root parent $j]) [trace_root parent $i]
        }
      }
    }
    set groups {}
    for {set i 0} {$i < $count} {incr i} {
      set label [lindex $items $i 5]
      set root [trace_root parent $i]
      dict lappend groups $root {}
      if {$label ne "" && $label ni [dict get $groups $root]} {
        dict lappend groups $root $label
      }
    }
    puts $channel "net $name: $diodes diodes, [dict size $groups] groups up to $top_layer_name"
    dict for {root labels} $groups {
      set labels [lsearch -all -inline -not $labels {}]
      if {[llength $labels] == 0} {
        continue
      }
      set has_diode [expr {[llength [lsearch -all $labels "diode *"]] > 0}]
      foreach label $labels {
        if {![string match "diode *" $label] && ![string match "driver *" $label] && !$has_diode && $diodes > 0} {
          incr lone
        }
      }
      puts $channel "  group: [join $labels {, }]"
    }
    array unset parent
  }
  close $channel
  puts "trunks: $lone gates of [llength $names] nets over the antenna rule have no diode joined up to $top_layer_name ([file tail $path])"
  return $lone
}

# List the wired nets that a router's report names
proc drc_report_nets {block drc_report} {
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read_file $drc_report]] {
    foreach candidate [list $name [string map {\\ {}} $name] [string map {\[ \\[ \] \\]} $name]] {
      set net [$block findNet $candidate]
      if {$net ne "NULL"} {
        break
      }
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# Count a router report's violations that name none of some nets
proc violations_without {drc_report names} {
  set count 0
  foreach violation [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*} [read_file $drc_report]] {
    set named 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $violation] {
      if {[string map {\\ {}} $name] in [lmap handed $names {string map {\\ {}} $handed}]} {
        set named 1
      }
    }
    if {!$named} {
      incr count
    }
  }
  return $count
}

# Take the wiring and guides off the trunks that a router's report names
# The guides join the held ones, so that no later route of the session wires
# them. Returns their names.
proc hand_over_trunks {block drc_report held_name} {
  upvar $held_name held
  set names {}
  set nets {}
  if {[router_violations $drc_report] == 0} {
    return $names
  }
  foreach net [drc_report_nets $block $drc_report] {
    odb::dbWire_destroy [$net getWire]
    lappend nets $net
    lappend names [$net getName]
  }
  set held [dict merge $held [keep_guides $nets 1]]
  return $names
}

# Decode a net's wiring into a list of steps that the encoder can replay
# A patch's four offsets are read from the wire's data, since the decoder's
# getRect has no binding that returns them.
proc wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 { lappend steps [list path [$decoder getLayer] [$decoder getWireType]] }
      1 { lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      3 { lappend steps [list virtual [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      4 { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend steps [list via [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8 {
        set index [$decoder getJunctionId]
        set rect rect
        for {set offset 0} {$offset < 4} {incr offset} {
          lappend rect [$wire getData [expr {$index + $offset}]]
        }
        lappend steps $rect
      }
      9 { lappend steps [list iterm [$decoder getITerm]] }
      10 { lappend steps [list bterm [$decoder getBTerm]] }
      11 { lappend steps [list rule [$decoder getRule]] }
      12 { break }
      default { error "trunks: wire opcode $op not handled" }
    }
  }
  return $steps
}

# Write a net's wiring again with every path of the given type
# The detailed router holds a net fixed when its first path is FIXED, and
# leaves its wiring as it is in every later session. The rule that follows a
# path is written with it, so the trunk keeps its double width. The router
# reads a fixed net's paths at the layer's default width, whatever their
# rule. A patch of the segment's full size under each wider segment made the
# router read them as drawn (r22), but the antenna checker then counted the
# trunks' wire twice and the next stage's antenna repair gave diodes to five
# fixed trunks at the top, so the trunks rely on the router's routing cost,
# which keeps the rule's spacing around them, and on sign-off's DRC.
proc set_wire_type {net type} {
  encode_steps [$net getWire] [wire_steps [$net getWire]] $type
}

# Encode a list of decoded steps into a wire, every path of the given type
proc encode_steps {wire steps type} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions {}
  set count [llength $steps]
  for {set index 0} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    set rule ""
    if {[lindex $steps [expr {$index + 1}] 0] eq "rule"} {
      set rule [lindex $steps [expr {$index + 1}] 1]
    }
    switch -- [lindex $step 0] {
      path {
        if {$rule ne ""} {
          $encoder newPath [lindex $step 1] $type $rule
        } else {
          $encoder newPath [lindex $step 1] $type
        }
      }
      junction {
        set junction [dict get $junctions [lindex $step 1]]
        if {$rule ne ""} {
          $encoder newPath $junction $type $rule
        } else {
          $encoder newPath $junction $type
        }
      }
      short - virtual {
        set junction [dict get $junctions [lindex $step 1]]
        set command [expr {[lindex $step 0] eq "short" ? "newPathShort" : "newPathVirtualWire"}]
        if {$rule ne ""} {
          $encoder $command $junction [lindex $step 2] $type $rule
        } else {
          $encoder $command $junction [lindex $step 2] $type
        }
      }
      point {
        dict set junctions [lindex $step 1] [$encoder addPoint [lindex $step 2] [lindex $step 3]]
      }
      point_ext {
        dict set junctions [lindex $step 1] [$encoder addPoint [lindex $step 2] [lindex $step 3] [lindex $step 4]]
      }
      via {
        dict set junctions [lindex $step 1] [$encoder addVia [lindex $step 2]]
      }
      tech_via {
        dict set junctions [lindex $step 1] [$encoder addTechVia [lindex $step 2]]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 4]
      }
      iterm {
        $encoder addITerm [lindex $step 1]
      }
      bterm {
        $encoder addBTerm [lindex $step 1]
      }
      rule {
      }
    }
  }
  $encoder end
}

# Describe a net's wiring: its wire type, segments, vias and pin count
proc trunk_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "unwired"
  }
  set types {}
  foreach step [wire_steps $wire] {
    if {[lindex $step 0] in {path junction short virtual}} {
      dict set types [lindex $step end] 1
    }
  }
  lassign [net_segments $net] segments vias
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  return [list [lsort [dict keys $types]] [lsort $segments] $vias $pins]
}

# Fix every trunk's wiring, and record it for the checks of later stages
# Only the trunks handed to the signal route may be unwired; they are left
# out of the record until their route.
proc fix_trunks {block record_file {handed {}}} {
  set channel [open $record_file w]
  set fixed 0
  foreach net [trunk_nets $block] {
    if {[$net getWire] eq "NULL"} {
      if {[$net getName] in $handed} {
        continue
      }
      close $channel
      error "trunks: [$net getName] has no wiring to fix"
    }
    set before [lindex [trunk_signature $net] 1]
    set_wire_type $net FIXED
    set after [trunk_signature $net]
    if {[lindex $after 1] ne $before || [lindex $after 0] ne "FIXED"} {
      close $channel
      error "trunks: [$net getName] changed while its wiring was fixed"
    }
    puts $channel [list [$net getName] $after]
    incr fixed
  }
  close $channel
  return $fixed
}

# Check that every trunk still has the fixed wiring that the trunk step left
# A trunk that lost its wiring, its fixed type or its rule fails the stage.
proc check_trunks {block record_file stage {changed {}} {gone_allowed 0}} {
  set channel [open $record_file]
  set failures {}
  set checked 0
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name signature
    if {$name in $changed} {
      continue
    }
    set net [$block findNet $name]
    incr checked
    if {$net eq "NULL"} {
      if {$gone_allowed} {
        puts "$stage: trunk $name was taken out by the edits"
      } else {
        lappend failures "$name is gone"
      }
      continue
    }
    if {![is_trunk $net]} {
      lappend failures "$name lost its trunk rule"
      continue
    }
    set now [trunk_signature $net]
    if {$now ne $signature} {
      lassign $signature types segments vias pins
      lassign $now now_types now_segments now_vias now_pins
      lappend failures [format "%s wiring changed: types %s to %s, %d to %d segments (%d kept), %s to %s vias, %s to %s pins" \
        $name $types $now_types [llength $segments] [llength $now_segments] \
        [llength [lmap segment $segments {expr {$segment in $now_segments ? 1 : [continue]}}]] $vias $now_vias $pins $now_pins]
    }
  }
  close $channel
  puts "$stage: $checked trunk nets checked against the trunk step, [llength $failures] changed"
  foreach failure [lrange $failures 0 19] {
    puts "$stage: trunk $failure"
  }
  if {[llength $failures]} {
    error "$stage: [llength $failures] trunk nets lost the trunk step's wiring"
  }
  return $checked
}

# Fix the trunks that a stage's edits changed, once routed again
# Every other trunk must have kept its wiring, or have been taken out by the
# edits, as a trimmed clock buffer's output net is. The stage's own record
# then lists the new wiring of every trunk, and the stage checks its saves
# against it. Each stage writes a record of its own, so that a stage run
# again reads the record that its input database was saved with.
proc refix_trunks {block changed stage} {
  global out_dir
  check_trunks $block $::trunk_record $stage $changed 1
  set ::trunk_record [file join $out_dir ${stage}_trunks.txt]
  set fixed [fix_trunks $block $::trunk_record]
  lappend ::session_fixed {*}$changed
  puts "$stage: [llength $changed] changed trunks fixed again, $fixed trunk nets in [file tail $::trunk_record]"
}

# Route every other net around the fixed trunks
# With the trunks fixed the router runs its rip-up iterations as incremental
# ones, and in the partition it kept 65 violations from its fifth iteration
# on, at two minutes an iteration (r22). The route therefore stops early, and
# the trunks that its report names lose their wiring and are routed again with
# the signals, every layer open; the stage fixes them afterwards. Then the
# antennas are repaired. Returns the router's violations and the trunks routed
# again.
proc route_around_trunks {block stage first_iterations iterations rounds round_iterations} {
  global out_dir
  set drc_report [file join $out_dir ${stage}_drc.rpt]
  route_around_fixed -output_drc $drc_report -droute_end_iter $first_iterations -verbose 1
  file copy -force $drc_report [file join $out_dir ${stage}_first_drc.rpt]
  set rerouted {}
  foreach net [drc_report_nets $block $drc_report] {
    if {[is_trunk $net]} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
    }
  }
  release_trunks $rerouted
  puts "$stage: [router_violations $drc_report] router violations after $first_iterations iterations, [llength $rerouted] trunks among their nets routed again: $rerouted"
  if {[router_violations $drc_report] > 0} {
    route_around_fixed -output_drc $drc_report -droute_end_iter $iterations -verbose 1
  }
  antenna_rounds $rounds $drc_report $round_iterations
  check_antennas -report_file [file join $out_dir ${stage}_antennas.rpt]
  return [list [router_violations $drc_report] $rerouted]
}

# Route in detail with the fixed trunks held at their drawn size
# The router reads a fixed trunk's paths at the layer's default width, so it
# spaced signal wires from a double-width trunk as from a single-width one,
# and sign-off found 21 Metal4 spacing misses in the routing check and 19
# Metal4 and Metal5 spacing misses in the kit's DRC on the partition's trial
# layout (r22, finding C2). Before a route, each fixed trunk's segments on the
# clock layers also stand as routing obstructions of their drawn size, grown
# on every side by the rule's spacing less the layer's, so that the router
# keeps the trunk rule's spacing from them as it does for a trunk that it
# routes itself. It reported no violation between an obstruction and the
# fixed trunk under it (r23). The router keeps what it loaded through a
# session (see keep_session_fixes), so the obstructions are made before the
# session's first route, from the trunks fixed then; a save takes them out of
# the database and the next route puts the same ones back, and so does a call
# of release_trunks with no names. A trunk whose wiring a stage takes off
# loses its obstructions. With the obstructions the partition's layout of r23
# passed sign-off's routing, DRC and LVS checks.
proc trunk_obstruction_boxes {block} {
  set tech [ord::get_db_tech]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    error "trunks: the block has no clock_trunk rule"
  }
  set boxes {}
  foreach net [trunk_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [lindex [wire_steps $wire] 0 end] ne "FIXED"} {
      continue
    }
    set net_boxes {}
    foreach segment [lindex [net_segments $net] 0] {
      lassign $segment layer_name x0 y0 x1 y1
      if {$layer_name ni {Metal4 Metal5}} {
        continue
      }
      set layer [$tech findLayer $layer_name]
      set extra [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
      if {$extra < 0} {
        set extra 0
      }
      lappend net_boxes [list $layer_name [expr {$x0 - $extra}] [expr {$y0 - $extra}] [expr {$x1 + $extra}] [expr {$y1 + $extra}]]
    }
    dict set boxes [$net getName] $net_boxes
  }
  return $boxes
}
proc hold_trunks_wide {block} {
  if {![info exists ::trunk_record] || [info exists ::trunk_obstructions]} {
    return
  }
  if {![info exists ::trunk_boxes]} {
    set ::trunk_boxes [trunk_obstruction_boxes $block]
  }
  set tech [ord::get_db_tech]
  set ::trunk_obstructions {}
  set count 0
  dict for {name net_boxes} $::trunk_boxes {
    set made {}
    foreach box $net_boxes {
      lassign $box layer_name x0 y0 x1 y1
      lappend made [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1]
    }
    dict set ::trunk_obstructions $name $made
    incr count [llength $made]
  }
  puts "trunks: $count obstructions of drawn size over [dict size $::trunk_boxes] fixed trunks for the router"
}
proc release_trunks {{names {}}} {
  if {![info exists ::trunk_obstructions]} {
    return
  }
  if {$names eq {}} {
    dict for {name made} $::trunk_obstructions {
      foreach obstruction $made {
        odb::dbObstruction_destroy $obstruction
      }
    }
    unset ::trunk_obstructions
    return
  }
  foreach name $names {
    if {[dict exists $::trunk_obstructions $name]} {
      foreach obstruction [dict get $::trunk_obstructions $name] {
        odb::dbObstruction_destroy $obstruction
      }
      dict unset ::trunk_obstructions $name
    }
    if {[info exists ::trunk_boxes]} {
      dict unset ::trunk_boxes $name
    }
  }
}
proc route_around_fixed {args} {
  hold_trunks_wide [ord::get_db_block]
  detailed_route {*}$args
}

# Mark again as fixed the trunks that this session fixed and its router wrote
# back unchanged
# The router keeps its own model of the block through a session and reads the
# wire type only when it first loads a net, so a trunk that the session routed
# and then fixed comes back from its next route as ROUTED, with the same
# segments (the top's eco stage, r22). Such a trunk is fixed again if its
# segments, vias and pins are those that were fixed; any other change stays
# for the trunk check to fail on.
proc keep_session_fixes {block} {
  if {![info exists ::session_fixed] || ![info exists ::trunk_record]} {
    return
  }
  set recorded {}
  foreach line [split [string trim [read_file $::trunk_record]] \n] {
    dict set recorded [lindex $line 0] [lindex $line 1]
  }
  set again {}
  foreach name $::session_fixed {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $recorded $name]} {
      continue
    }
    set now [trunk_signature $net]
    set was [dict get $recorded $name]
    if {$now ne $was && [lindex $now 0] eq "ROUTED" && [lrange $now 1 end] eq [lrange $was 1 end]} {
      set_wire_type $net FIXED
      lappend again $name
    }
  }
  puts "trunks: [llength $again] trunks fixed in this session and written back unchanged by its router, fixed again: $again"
}

# Keep the trunks through an antenna repair
# The repair took the wiring off five fixed gated-clock trunks at the top and
# two in the partition, which no antenna check had found over the rule, also
# with the trunks' cells locked (r22), and no later route wires a fixed trunk
# again. Each fixed trunk's wiring and pins are recorded before the repair
# and put back after it, and a diode that the repair added to one is taken
# out again. A trunk that the stage routes itself, such as one handed on by
# the trunk stage, is left to the repair and fixed after it: a fixed trunk
# over the antenna rule crashed the next stage's repair in its diode
# placement (r22). Returns the record.
proc record_trunk_wiring {block record_file} {
  set fixed {}
  foreach line [split [string trim [read_file $record_file]] \n] {
    dict set fixed [lindex $line 0] 1
  }
  set saved {}
  foreach net [trunk_nets $block] {
    if {[$net getWire] ne "NULL" && [dict exists $fixed [$net getName]]} {
      set pins [lmap iterm [$net getITerms] {$iterm getId}]
      dict set saved [$net getName] [list [wire_steps [$net getWire]] $pins]
    }
  }
  return $saved
}
proc restore_trunk_wiring {block saved} {
  set rewired 0
  set removed 0
  dict for {name item} $saved {
    lassign $item steps pins
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm getId] ni $pins} {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
          error "trunks: [$inst getName] joined trunk $name during the antenna repair"
        }
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [wire_steps $wire] ne $steps} {
      if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
      }
      encode_steps $wire $steps FIXED
      incr rewired
    }
  }
  puts "trunks: wiring of $rewired trunks put back and $removed diodes taken off trunks after the antenna repair"
}
