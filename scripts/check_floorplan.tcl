# Floorplan and scan check of a placed level

set level $::env(LEVEL)
set placed_db [file join $::env(OUT_DIR) place.odb]
if {[info exists ::env(PLACED_DB)]} {
  set placed_db $::env(PLACED_DB)
}
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
puts "check_floorplan: $level from $placed_db"

# Take a limit, or its override from the environment
proc limit {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Record one item
set failures 0
set items 0
proc item {name passed detail} {
  incr ::items
  if {$passed} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    incr ::failures
    puts "check_floorplan: FAIL $name: $detail"
  }
}

# Set the plan's figures for the level
# Pin sides are those of the partition in R0 and of the top as drawn.
if {$level eq "ofe_part"} {
  set target_utilization 52.0
  set target_aspect 1.5
  set top_layer TopMetal1
  set chain_count 8
  set pin_sides {
    north {pw_valid pw_last pw_data* pt_valid pt_last pt_data*}
    south {pw_credit pw_open pt_credit pv_* cfg_* clk rst_n}
    west {scan_en test_mode scan_in* scan_out*}
  }
} elseif {$level eq "ofe_top"} {
  set target_utilization 50.0
  set target_aspect 1.6
  set top_layer TopMetal2
  set chain_count 4
  set pin_sides {
    west {pix_* win_*}
    east {vec_*}
    north {ring_*}
    south {scan_en test_mode scan_in* scan_out* clk rst_n}
  }
} else {
  error "check_floorplan: unknown level $level"
}

# Read the limits
# The floorplan keeps room for the clock tree and repair, so a placed level may
# stand up to 6 points below its target and 2 above it.
set utilization_below [limit FLOORPLAN_UTILIZATION_BELOW 6.0]
set utilization_above [limit FLOORPLAN_UTILIZATION_ABOVE 2.0]
set aspect_tolerance [limit FLOORPLAN_ASPECT_TOLERANCE 0.01]
set halo [limit FLOORPLAN_HALO 5.0]
set min_pin_channel [limit FLOORPLAN_MIN_PIN_CHANNEL 40.0]
set max_channel [limit FLOORPLAN_MAX_CHANNEL 40.0]
set chain_spread [limit FLOORPLAN_CHAIN_SPREAD 10.0]

# Gather the core, the macros and the cells
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}

# Check utilization, standard cells and macros over the core
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low [expr {$target_utilization - $utilization_below}]
set high [expr {$target_utilization + $utilization_above}]
item utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.0f um2 (target %.0f%%, band %.1f to %.1f%%)" $utilization $core_area $target_utilization $low $high]

# Check the aspect ratio of the core, long side east-west
set aspect [expr {double([$core dx]) / [$core dy]}]
item aspect [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}] \
  [format "%.3f:1, %.2f x %.2f um (target %.1f:1 within %g%%)" $aspect [microns [$core dx]] [microns [$core dy]] \
    $target_aspect [expr {100.0 * $aspect_tolerance}]]

# Check the routing layers set by the flow and the layers in use
set min_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {![$shape isVia] && [$layer getRoutingLevel] > $top_level} {
        lappend above [$net getName]
      }
    }
  }
}
foreach inst $macros {
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
          lappend above [[$inst getMaster] getName]/[$mterm getName]
        }
      }
    }
  }
}
set above [lsort -unique $above]
set layers_ok [expr {$min_layer ne "NULL" && $max_layer ne "NULL" && [$min_layer getRoutingLevel] <= 2
  && [$max_layer getName] eq $top_layer && [llength $above] == 0}]
if {$min_layer eq "NULL" || $max_layer eq "NULL"} {
  set layer_text "not set in the database"
} else {
  set layer_text "[$min_layer getName] to [$max_layer getName]"
}
item routing_layers $layers_ok \
  "signals $layer_text, [llength $above] shapes above $top_layer (plan: Metal1 to $top_layer, Metal1 for pin access) [lrange $above 0 4]"

# Check the keep-outs around the macros
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - round($halo * $dbu)}]
  set y1 [expr {[$box yMin] - round($halo * $dbu)}]
  set x2 [expr {[$box xMax] + round($halo * $dbu)}]
  set y2 [expr {[$box yMax] + round($halo * $dbu)}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
      lappend intruders [$cell getName]
    }
  }
}
item keep_outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $halo um of [llength $macros] macros [lrange $intruders 0 4]"

# Describe a macro by its box in microns and its orientation
proc macro_place {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
}

# Check a memory stack: pairs at the north and south edges, pins toward the
# middle, flush with the west core edge, and a pin channel inside each pair
proc check_stacks {memories noun} {
  global core min_pin_channel
  set core_left [microns [$core xMin]]
  set core_bottom [microns [$core yMin]]
  set core_top [microns [$core yMax]]
  set places {}
  foreach inst $memories {
    lappend places [concat [list [$inst getName]] [macro_place $inst]]
  }
  set places [lsort -real -index 2 $places]
  if {[llength $places] != 4} {
    item ${noun}_orientation 0 "found [llength $places] ${noun}s, expected 4"
    return
  }
  lassign $places south_outer south_inner north_inner north_outer
  set orientation_ok 1
  set text {}
  foreach place [list $north_outer $north_inner] {
    set orientation_ok [expr {$orientation_ok && [lindex $place 5] eq "R0"}]
  }
  foreach place [list $south_inner $south_outer] {
    set orientation_ok [expr {$orientation_ok && [lindex $place 5] eq "MX"}]
  }
  foreach place $places {
    lappend text "[lindex $place 0] [lindex $place 5]"
    set orientation_ok [expr {$orientation_ok && abs([lindex $place 1] - $core_left) < 0.01}]
  }
  set orientation_ok [expr {$orientation_ok && abs([lindex $north_outer 4] - $core_top) < 0.01
    && abs([lindex $south_outer 2] - $core_bottom) < 0.01}]
  item ${noun}_orientation $orientation_ok "[join $text {, }] (north pair R0, south pair MX, flush with the west core edge)"
  set north_channel [expr {[lindex $north_outer 2] - [lindex $north_inner 4]}]
  set south_channel [expr {[lindex $south_inner 2] - [lindex $south_outer 4]}]
  item ${noun}_pin_channels [expr {$north_channel >= $min_pin_channel && $south_channel >= $min_pin_channel}] \
    [format "north %.2f um, south %.2f um (at least %.0f um)" $north_channel $south_channel $min_pin_channel]
  return [list [lindex $south_inner 4] [lindex $north_inner 2] [lindex $north_outer 3]]
}

# Check the macros of the level
set pin_windows {}
if {$level eq "ofe_part"} {
  lassign [check_stacks $macros bank] scan_bottom scan_top bank_right
  dict set pin_windows west [list y $scan_bottom $scan_top "between the bank pairs"]
  dict set pin_windows north [list x $bank_right [microns [$die xMax]] "east of the banks"]
} else {
  set strips {}
  set parts {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "ofe_part"} {
      dict set parts [$inst getName] [macro_place $inst]
    } else {
      lappend strips $inst
    }
  }
  check_stacks $strips strip

  # Strips 0 and 1 form the north stack
  set strip_order_ok 1
  foreach inst $strips {
    regexp {g_strip\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    set north [expr {$index < 2}]
    set orientation [$inst getOrient]
    if {($north && $orientation ne "R0") || (!$north && $orientation ne "MX")} {
      set strip_order_ok 0
    }
  }
  item strip_order $strip_order_ok "strips 0 and 1 north (R0), strips 2 and 3 south (MX)"

  # Check the partitions' orientations and places
  set expected {u_part0 {R0 west north} u_part1 {R0 east north} u_part2 {MX west south} u_part3 {MX east south}}
  if {[lsort [dict keys $parts]] ne [dict keys $expected]} {
    item partition_orientation 0 "found partitions [dict keys $parts]"
  } else {
    set west [dict get $parts u_part0]
    set east [dict get $parts u_part1]
    set south [dict get $parts u_part2]
    set text {}
    set orientation_ok 1
    dict for {name wanted} $expected {
      lassign [dict get $parts $name] x1 y1 x2 y2 orientation
      lassign $wanted wanted_orientation column row
      set column_ok [expr {$column eq "west" ? $x1 == [lindex $west 0] : $x1 == [lindex $east 0]}]
      set row_ok [expr {$row eq "north" ? $y1 == [lindex $west 1] : $y1 == [lindex $south 1]}]
      set orientation_ok [expr {$orientation_ok && $orientation eq $wanted_orientation && $column_ok && $row_ok}]
      lappend text "$name $orientation $row-$column"
    }
    set orientation_ok [expr {$orientation_ok && [lindex $east 0] > [lindex $west 0] && [lindex $west 1] > [lindex $south 1]}]
    item partition_orientation $orientation_ok [join $text {, }]

    # Check the channels between the partitions
    set vertical_north [expr {[lindex [dict get $parts u_part1] 0] - [lindex [dict get $parts u_part0] 2]}]
    set vertical_south [expr {[lindex [dict get $parts u_part3] 0] - [lindex [dict get $parts u_part2] 2]}]
    set horizontal_west [expr {[lindex [dict get $parts u_part0] 1] - [lindex [dict get $parts u_part2] 3]}]
    set horizontal_east [expr {[lindex [dict get $parts u_part1] 1] - [lindex [dict get $parts u_part3] 3]}]
    set channels [list $vertical_north $vertical_south $horizontal_west $horizontal_east]
    set channels_ok 1
    foreach channel $channels {
      set channels_ok [expr {$channels_ok && $channel > 0 && $channel <= $max_channel}]
    }
    item partition_channels $channels_ok \
      [format "vertical %.2f and %.2f um, horizontal %.2f and %.2f um (at most %.0f um)" {*}$channels $max_channel]
    dict set pin_windows clock [list x [lindex [dict get $parts u_part2] 2] [lindex [dict get $parts u_part3] 0] \
      "under the vertical channel"]
  }

  # Check that the fenced units stay in their areas
  set cluster_left [lindex $west 0]
  set cluster_right [lindex $east 2]
  set cluster_bottom [lindex $south 1]
  set cluster_top [lindex $west 3]
  set areas [list \
    west_units [list x2 $cluster_left] bus_north [list y1 $cluster_top] \
    bus_south [list y2 $cluster_bottom] collector [list x1 $cluster_right]]
  # The routing stage takes the fences down and writes their areas and
  # members to fences.txt beside the layout, which stands in for them. Later
  # stages size and legalize those cells without the fences, so a member may
  # stand up to fence_slack um outside its area there (r19's final layout:
  # 32 of 15,072 members outside, the farthest 16.5 um, most of them flops
  # sized up across the edge by 1.2 um).
  set fence_slack 0
  set recorded {}
  set recorded_members {}
  set record_file [file join $::env(OUT_DIR) fences.txt]
  if {[$block findRegion [lindex $areas 0]] eq "NULL" && [file exists $record_file]} {
    set channel [open $record_file]
    foreach line [split [read $channel] \n] {
      if {[lindex $line 0] eq "fence"} {
        dict set recorded [lindex $line 1] box [lrange $line 2 5]
      } elseif {[lindex $line 0] eq "member"} {
        dict lappend recorded_members [lindex $line 1] [lindex $line 2]
      } elseif {[string trim $line] ne ""} {
        error "check_floorplan: $record_file has an unknown line: $line"
      }
    }
    close $channel
    set fence_slack [limit FENCE_SLACK_UM 20.0]
    puts "check_floorplan: fences as recorded in $record_file, members within $fence_slack um of their areas"
  }
  foreach {name side} $areas {
    set region [$block findRegion $name]
    if {$region ne "NULL" && [llength [$region getGroups]] > 0} {
      set box [lindex [$region getBoundaries] 0]
      set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set members [[lindex [$region getGroups] 0] getInsts]
      set missing 0
    } elseif {[dict exists $recorded $name box]} {
      set box [dict get $recorded $name box]
      set members {}
      set missing 0
      foreach inst_name [expr {[dict exists $recorded_members $name] ? [dict get $recorded_members $name] : {}}] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          incr missing
        } else {
          lappend members $inst
        }
      }
    } else {
      item fence_$name 0 "no fence $name"
      continue
    }
    lassign [lmap value $box {microns $value}] x1 y1 x2 y2
    lassign $box box_x1 box_y1 box_x2 box_y2
    lassign $side edge bound
    set area_ok [expr {$edge in {x1 y1} ? [set $edge] >= $bound : [set $edge] <= $bound}]
    set outside 0
    set farthest 0
    foreach inst $members {
      set inst_box [$inst getBBox]
      set distance [microns [expr {max(0, $box_x1 - [$inst_box xMin], [$inst_box xMax] - $box_x2,
        $box_y1 - [$inst_box yMin], [$inst_box yMax] - $box_y2)}]]
      if {$distance > 0} {
        incr outside
        set farthest [expr {max($farthest, $distance)}]
      }
    }
    # A member that a later repair took out (two fanout buffers of the
    # west units in r24's global-route stage, after the fences were
    # recorded) stands outside no fence: it is counted as gone,
    # and fails the item only when more than a twentieth of the members are.
    item fence_$name [expr {$area_ok && $farthest <= $fence_slack && 20 * $missing <= [llength $members] && [llength $members] > 0}] \
      [format "%d cells, %d outside %.2f %.2f %.2f %.2f (farthest %.2f um, allowed %.1f), %d gone" \
        [llength $members] $outside $x1 $y1 $x2 $y2 $farthest $fence_slack $missing]
  }
}

# Find the die edge that a pin stands on
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

# Check pin sides
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set wanted ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set side [pin_side $bterm]
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set window_key $wanted
  if {$name in {clk rst_n} && [dict exists $pin_windows clock]} {
    set window_key clock
  }
  set inside 1
  if {[dict exists $pin_windows $window_key]} {
    lassign [dict get $pin_windows $window_key] axis from to
    set inside [expr {[set $axis] >= $from && [set $axis] <= $to}]
  }
  if {$side ne $wanted || !$inside} {
    lappend misplaced "$name on $side (plan: $wanted)"
  }
}
set window_text {}
dict for {key window} $pin_windows {
  lappend window_text "[expr {$key eq {clock} ? {clk and rst_n} : "$key pins"}] [lindex $window 3]"
}
item pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] of $pin_count pins off their side [join $window_text {, }] [lrange $misplaced 0 4]"

# Follow a scan path from a net through buffers
# Returns the scan inputs and the output ports that the net reaches.
proc scan_fanout {net} {
  set scan_pins {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend scan_pins $inst
      } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $scan_pins $ports]
}

# Trace the level's own chains from scan_in to scan_out
set lengths {}
set broken {}
set chained [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend broken "chain $chain has no scan_in"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  while 1 {
    lassign [scan_fanout $net] flops ports
    if {[llength $flops] == 0 && "scan_out\[$chain\]" in $ports} {
      lappend lengths $length
      break
    }
    if {[llength $flops] != 1 || [dict exists $chained [lindex $flops 0]]} {
      lappend broken "chain $chain breaks after $length flops"
      break
    }
    set flop [lindex $flops 0]
    dict set chained $flop $chain
    incr length
    set net [[$flop findITerm Q] getNet]
  }
}
set outside 0
foreach cell $cells {
  if {[$cell findITerm SCD] ne "NULL" && ![dict exists $chained $cell]} {
    incr outside
  }
}
set spread_ok 0
set spread 0.0
if {[llength $lengths] == $chain_count} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  set spread_ok [expr {$spread <= $chain_spread}]
}
item scan_chains [expr {[llength $broken] == 0 && $outside == 0 && $spread_ok}] \
  [format "%d chains of %s flops, spread %.1f%% (plan: %d chains within %g%%), %d scan flops outside them %s" \
    [llength $lengths] [lsort -integer -unique $lengths] $spread $chain_count $chain_spread $outside [join $broken {, }]]

puts "check_floorplan: $level, $items items, $failures failed"
if {$failures > 0} {
  exit 1
}
