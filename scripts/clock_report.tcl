# Clock tree wiring report

# Load the routed database with its Liberty views and constraints
set ::env(CORNERS) slow_1p08V_125C
set design_input $::env(ODB)
source flow/setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORT)

# Set the trunk rule: layers, and width as a multiple of each layer's minimum
# TRUNK_LAYERS and TRUNK_WIDTH_FACTOR override them to prove that the check
# fails.
set trunk_layers {Metal4 Metal5}
if {[info exists ::env(TRUNK_LAYERS)]} {
  set trunk_layers $::env(TRUNK_LAYERS)
}
set width_factor 2.0
if {[info exists ::env(TRUNK_WIDTH_FACTOR)]} {
  set width_factor $::env(TRUNK_WIDTH_FACTOR)
}

# Allow wiring off the trunk layers only near the net's pins
# The global router gives each cell pin of a trunk a via stack through the
# lower layers in the pin's routing tile, fifteen Metal2 pitches square, and
# the detailed router may reach a pin from a touching tile, so lower-layer
# wiring is allowed in those tiles alone.
set tile [expr {15 * [[$tech findLayer Metal2] getPitch]}]

# Collect the sinks: register, latch and bank clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [sta::sta_to_db_pin $pin] 1
}

# List the routing tiles under a box, widened by a number of tiles
proc box_tiles {x0 y0 x1 y1 {reach 0}} {
  global tile
  set tiles {}
  for {set i [expr {int($x0 / $tile) - $reach}]} {$i <= int($x1 / $tile) + $reach} {incr i} {
    for {set j [expr {int($y0 / $tile) - $reach}]} {$j <= int($y1 / $tile) + $reach} {incr j} {
      lappend tiles $i,$j
    }
  }
  return $tiles
}

# Walk the tree from the clock port, recording each net with its depth
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] $net
}
set order {}
set queue {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
    lappend queue [list $net 0]
  }
}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth
  lappend order $item
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [dict exists $sinks $iterm]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      set next [$output getNet]
      if {[$output isOutputSignal] && $next ne "NULL" && [dict exists $clock_nets [$next getName]]} {
        lappend queue [list $next [expr {$depth + 1}]]
      }
    }
  }
}

# List every net, and check each trunk
set lines {}
set failures {}
set trunks 0
set leaves 0
foreach item $order {
  lassign $item net depth
  set name [$net getName]
  set pins 0
  set leaf 0
  foreach iterm [$net getITerms] {
    incr pins
    if {[dict exists $sinks $iterm]} {
      set leaf 1
    }
  }
  lassign [net_segments $net] segments vias

  # Sum length and widths by layer, and find wiring off the trunk layers
  # outside the pins' tiles
  set pin_tiles {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    foreach key [box_tiles [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1] {
      dict set pin_tiles $key 1
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    foreach key [box_tiles [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1] {
      dict set pin_tiles $key 1
    }
  }
  set layers {}
  set stray 0.0
  set narrow {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set width [expr {double(min($x1 - $x0, $y1 - $y0)) / $dbu}]
    set length [expr {double(max($x1 - $x0, $y1 - $y0)) / $dbu - $width}]
    dict set layers $layer length [expr {[dict exists $layers $layer length] ? [dict get $layers $layer length] + $length : $length}]
    dict set layers $layer widths [format %.2f $width] 1
    if {$layer in $trunk_layers} {
      set minimum [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
      if {$width < $width_factor * $minimum - 0.001 && $layer ni $narrow} {
        lappend narrow $layer
      }
    } else {
      foreach key [box_tiles $x0 $y0 $x1 $y1] {
        if {![dict exists $pin_tiles $key]} {
          set stray [expr {$stray + $length}]
          break
        }
      }
    }
  }
  set fields {}
  dict for {layer values} $layers {
    lappend fields [format "%s %.1f um w %s" $layer [dict get $values length] [join [lsort -real [dict keys [dict get $values widths]]] /]]
  }

  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
  set kind [expr {$leaf ? "leaf" : "trunk"}]
  set status ""
  if {!$leaf} {
    incr trunks
    set problems {}
    if {[llength $narrow]} {
      lappend problems "narrow on [join $narrow {, }]"
    }
    if {$stray > 0.0} {
      lappend problems [format "%.1f um off the trunk layers away from its pins" $stray]
    }
    if {[llength $problems]} {
      set status " FAIL [join $problems {; }]"
      lappend failures "$name: [join $problems {; }]"
    }
  } else {
    incr leaves
  }
  lappend lines [format "%s%s %s pins %d rule %s vias %d | %s%s" [string repeat "  " $depth] $name $kind $pins $rule_name $vias [join $fields " | "] $status]
}

# Write the report
set channel [open $report_file w]
puts $channel "# Clock nets from the root to the leaf drivers, in tree order"
puts $channel "# trunk rule: [join $trunk_layers {, }] at ${width_factor}x minimum width; other layers only in the [expr {double($tile) / $dbu}] um routing tiles of its pins"
puts $channel [join $lines \n]
puts $channel "trunk_nets $trunks"
puts $channel "leaf_nets $leaves"
puts $channel "trunk_failures [llength $failures]"
close $channel
puts "clock_report: $trunks trunk nets, $leaves leaf nets, [llength $failures] trunk failures"
foreach failure [lrange $failures 0 19] {
  puts "clock_report: $failure"
}
if {[llength $failures]} {
  exit 1
}
