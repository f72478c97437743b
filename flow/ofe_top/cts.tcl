# ofe_top clock tree

# Load the slow and fast views, so that hold is repaired where it is judged
set ::env(CORNERS) "slow_1p08V_125C fast_1p32V_m40C"
set design_input $::env(OUT_DIR)/place.odb
source flow/setup.tcl
source flow/ofe_part/timing.tcl
source flow/clock_balance.tcl
source flow/ofe_top/fences.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [lindex $corners 0]

# Read the partitions' own clock latency
# The partition's finishing stage reports the earliest, mean and latest
# latency of its register and bank clock pins at each corner. The top's tree
# puts the middle of its own sinks' latencies at the partitions' clock pins'
# arrival plus the middle of that range, so that the spread over the whole
# design stays near the partition's own.
lassign [partition_latency [file join $::env(PART_DIR) finish.rpt] $slow] part_early part_mean part_late
set part_middle [expr {($part_early + $part_late) / 2.0}]
puts [format "cts: partition clock latency %.3f to %.3f ns at %s" $part_early $part_late $slow]

# Take the partitions' clock pins off the clock net
# The builder would put them on its macro tree beside the strips and clock
# them at the root. They get a branch of their own once the tree is built.
set part_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ofe_part"} {
    set iterm [$inst findITerm clk]
    lappend part_pins $iterm
    $iterm disconnect
  }
}

# Drive the clock from a buffer at the clock pin
lassign [buffer_clock_input] clock_input root_x root_y

# Make a clock buffer with a new output net
proc clock_buffer {name master x y input_net} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# Split the top's sinks between two hubs
# The top's registers, gates and strips lie mostly west of the cluster, in the
# west units and the bus stages, and in the collector at the east edge; the
# clock pin is on the south edge under the vertical channel. The builder's own
# tree reached the far sinks through 30 buffers and was then padded to 4.6 ns
# at the slow corner (r10). Each side gets a hub at the middle of its sinks,
# fed by a trunk of sg13g2_buf_16, and the builder makes a tree below each hub.
# Sinks within 600 um of the clock pin, such as the core reset synchronizer,
# and sinks within 1000 um of it that stand nearer it than their side's hub
# stay on the clock input and get their delay in the leaf balancing.
set split_x [expr {$root_x}]
set sides {west {} east {}}
set near_root 0
foreach iterm [$clock_input getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  if {abs($x - $root_x) + abs($y - $root_y) < 600.0} {
    incr near_root
    continue
  }
  set side [expr {$x < $split_x ? "west" : "east"}]
  dict lappend sides $side [list $iterm $x $y]
}
# A sink within 1000 um of the clock pin, two legs of the trunk below, that
# stands nearer the pin than its side's hub stays on the clock input too
# The builder moves a hub's buffer to the middle of the box around the hub's
# sinks, so one sink far from the others drags the hub and lengthens the path
# to every other sink of its side: a core reset register placed 715 um from
# the pin moved the west hub's buffer 830 um east of the middle of its sinks.
dict for {side sinks} $sides {
  set hub_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  set hub_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
  set kept {}
  foreach sink $sinks {
    lassign $sink iterm x y
    set to_root [expr {abs($x - $root_x) + abs($y - $root_y)}]
    if {$to_root < 1000.0 && $to_root < abs($x - $hub_x) + abs($y - $hub_y)} {
      incr near_root
      puts [format "cts: %s/%s at (%.0f, %.0f) um stays on the clock input, nearer the pin than the %s hub" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y $side]
      continue
    }
    lappend kept $sink
  }
  dict set sides $side $kept
}
puts "cts: $near_root sinks stay on the clock input"

# Lay a trunk along the south band and up to the hub, one sg13g2_buf_16 every
# trunk_step um, and hang the side's sinks on the hub
# The strips stand at the west core edge, and the clock layers can't cross
# them upright, so the west trunk turns north east of the strips and reaches
# the hub from the east.
set strip_right 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "ofe_part"} {
    set strip_right [expr {max($strip_right, double([[$inst getBBox] xMax]) / $dbu)}]
  }
}
set trunk_step 500.0
set trunk_y [expr {$root_y + 40.0}]
set hub_nets {}
dict for {side sinks} $sides {
  if {![llength $sinks]} {
    error "cts: no clock sinks on the $side side"
  }
  set hub_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  set hub_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
  set turn_x [expr {max($hub_x, $strip_right + 20.0)}]
  set waypoints [list [list $root_x $trunk_y] [list $turn_x $trunk_y] [list $turn_x $hub_y] [list $hub_x $hub_y]]
  set legs {}
  set length 0.0
  foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $leg]
    set length [expr {$length + $leg}]
  }
  set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
  set points {}
  for {set i 1} {$i < $steps} {incr i} {
    set along [expr {$length * $i / $steps}]
    foreach leg $legs {
      lassign $leg from to leg_length
      if {$along <= $leg_length} {
        set fraction [expr {$leg_length > 0 ? $along / $leg_length : 0.0}]
        lappend points [list \
          [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
          [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
        break
      }
      set along [expr {$along - $leg_length}]
    }
  }
  set net $clock_input
  set index 0
  foreach point $points {
    set net [clock_buffer clock_trunk_${side}_$index sg13g2_buf_16 {*}$point $net]
    incr index
  }
  set hub_net [clock_buffer clock_hub_$side sg13g2_buf_16 $hub_x $hub_y $net]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $hub_net
  }
  lappend hub_nets [$hub_net getName]
  puts [format "cts: %s hub at %.0f %.0f um, %d sinks, %d trunk buffers" $side $hub_x $hub_y [llength $sinks] $index]
}

# Build the trees below the hubs and behind the clock gates and the ring
# clock multiplexer
# The builder buffers only the nets that it is given, so every gated net is
# named. Liberty limits every net to a fanout of 8, clock nets included, so
# leaf clusters take at most eight sinks, within 60 um as in the partition.
set tree_nets $hub_nets
foreach inst [$block getInsts] {
  foreach output {GCLK X} {
    set iterm [$inst findITerm $output]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {$output eq "X" && ![string match "u_ring_clock_mux*" [$inst getName]]} {
      continue
    }
    lappend tree_nets [[$iterm getNet] getName]
  }
}
puts "cts: [llength $tree_nets] nets for the builder"
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -apply_ndr none \
  -repair_clock_nets
set_propagated_clock [all_clocks]
split_clock_fanout 8

# Give the partitions their branch
# Their clock pins stand in pairs at the east ends of the horizontal channel's
# two halves. A head buffer where the clock comes up the vertical channel
# drives one buffer beside each pair.
set pins_by_x {}
foreach iterm $part_pins {
  lassign [$iterm getAvgXY] ok x y
  lappend pins_by_x [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
}
set pins_by_x [lsort -real -index 0 $pins_by_x]
set pairs [list [lrange $pins_by_x 0 1] [lrange $pins_by_x 2 3]]
set channel_y [expr {([lindex $pins_by_x 0 1] + [lindex $pins_by_x 1 1]) / 2.0}]
set head_net [clock_buffer partition_clock_head sg13g2_buf_16 $root_x $channel_y $clock_input]
set index 0
foreach pair $pairs {
  set pair_x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2.0}]
  set pair_net [clock_buffer partition_clock_$index sg13g2_buf_8 $pair_x $channel_y $head_net]
  foreach pin $pair {
    [lindex $pin 2] connect $pair_net
  }
  incr index
}
set head_pin partition_clock_head/A
estimate_parasitics -placement

# Take the clock gates whose registers lie outside their fence to their trees
# A clock gate is a member of its unit's fence, but the registers that it
# clocks need not be. In r24 and trial x25 the level control's gates
# (u_active_gate, u_shadow_gate) stood on the west units' fence's east edge
# (x 883 um) while the configuration registers that they clock (cfg_bias_x,
# cfg_bias_y, cfg_lines, level_tiles, status) and the builder's root buffer
# of their tree lay 570 um to the east, and the buffer beside the gate was
# legalized out of the fence beside the tree instead. The clock then crossed
# that distance twice (to the gate and back, with two slew buffers on the
# way back): 1.24 ns from the hub's leaf buffer to the gated tree's root, and
# those registers were the latest sinks of the top, 4.23 to 4.34 ns on x25's
# routed parasitics against the trim's limit of 4.06 ns, so that they set
# the top's skew. Such a gate leaves its fence for the mean place of the
# loads of its gated clock; only its enable then crosses the distance.
proc free_clock_gates {block} {
  set moved 0
  foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    set group [$inst getGroup]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL" || $group eq "NULL" || [$group getRegion] eq "NULL"} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [[$gclk getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
      }
    }
    if {$loads == 0} {
      continue
    }
    set x [expr {int($sum_x / $loads)}]
    set y [expr {int($sum_y / $loads)}]
    set inside 0
    foreach box [[$group getRegion] getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set inside 1
      }
    }
    if {$inside} {
      continue
    }
    lassign [$inst getLocation] old_x old_y
    $group removeInst $inst
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
    puts [format "cts: clock gate %s moved out of fence %s from (%.1f, %.1f) to (%.1f, %.1f) um, beside its %d loads" \
      [$inst getName] [[$group getRegion] getName] [expr {double($old_x) / $::dbu}] [expr {double($old_y) / $::dbu}] \
      [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $loads]
  }
  puts "cts: $moved clock gates moved out of their fences"
  return $moved
}
free_clock_gates $block

# Buffer the clock gates (see the clock balancing procedures), then balance
# the gated branches and the strips within each hub, then the hubs
buffer_clock_gates
balance_branches $slow {ofe_part}
# The leaves are brought within 0.05 ns and a stage of the latest sink, since
# sign-off holds the registers on port paths to 500 ps of the mean arrival,
# and a tolerance of 0.15 ns left a window input register 0.58 ns early after
# global routing (r12).
balance_leaves $slow {ofe_part} 0.05

# Mean of the middle of a set of latencies at the slow corner, in ns
proc middle_latency {pins} {
  global slow
  set values {}
  foreach pin $pins {
    foreach edge {rise} {
      dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge] {
        if {$clock eq "clk"} {
          lappend values [expr {1e9 * [dict get $times $slow]}]
        }
      }
    }
  }
  if {![llength $values]} {
    error "cts: no clk arrival at [llength $pins] pins"
  }
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

# Align the middle of the top's sinks with the partitions' registers
# The branch that arrives early gets buffers in front of it: the top's tree at
# the clock input, or the partitions' head.
set stage_delay 0.12
set part_clock_pins [lmap pin $part_pins {get_pins "[[$pin getInst] getName]/clk"}]
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set top_pins {}
  dict for {pin times} [dict get [::clock_arrival::latencies {ofe_part}] clk] {
    lappend top_pins $pin
  }
  set top_middle [middle_latency $top_pins]
  set part_arrival [middle_latency $part_clock_pins]
  set gap [expr {$part_arrival + $part_middle - $top_middle}]
  puts [format "cts: align pass %d, top middle %.3f ns, partition pins %.3f ns, partition middle %.3f ns, gap %.3f ns" \
    $pass $top_middle $part_arrival [expr {$part_arrival + $part_middle}] $gap]
  set count [expr {int(abs($gap) / $stage_delay)}]
  if {$count == 0} {
    break
  }
  if {$gap > 0} {
    set tree_loads {}
    foreach iterm [$clock_input getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "partition_clock_head"} {
        lappend tree_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    delay_pins [get_pins $tree_loads] $count sg13g2_buf_4 [list $root_x $trunk_y]
  } else {
    delay_pins [get_pins $head_pin] $count sg13g2_buf_4 [list $root_x $channel_y]
  }
}

# Balance the two partition pairs
# Each pair buffer drives two partition clock pins. In r16's tree (at this
# stage, with placement parasitics) the pins of u_part1 and u_part3 arrived
# about 0.1 ns after the other pair's (1.533 against 1.436 ns late at the
# slow corner), which widens the spread of the partitions' registers across
# the hierarchy by as much. The earlier pair gets sg13g2_buf_4 stages in
# front of its buffer, about 0.1 ns each, to the nearest whole stage; in the
# trial the pairs then stood 0.05 ns apart.
estimate_parasitics -placement
sta::worst_slack_cmd max
set pair_arrival {}
foreach pin $part_clock_pins {
  set pair [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if {$clock eq "clk"} {
      set value [expr {1e9 * [dict get $times $slow]}]
      if {![dict exists $pair_arrival $pair] || $value > [dict get $pair_arrival $pair]} {
        dict set pair_arrival $pair $value
      }
    }
  }
}
if {[dict size $pair_arrival] != 2} {
  error "cts: the partitions' clock pins hang on [dict size $pair_arrival] buffers, not two"
}
lassign [lsort -real -stride 2 -index 1 $pair_arrival] early_pair early_arrival late_pair late_arrival
set count [expr {int(($late_arrival - $early_arrival + 0.05) / 0.1)}]
puts [format "cts: partition pairs %s %.3f ns and %s %.3f ns, %d stages before the first" \
  [$early_pair getName] $early_arrival [$late_pair getName] $late_arrival $count]
set box [$early_pair getBBox]
delay_pins [get_pins "[$early_pair getName]/A"] $count sg13g2_buf_4 \
  [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]

# Legalize the tree, then buffer the clock pins that legalizing left with a
# slow edge, and legalize again
adopt_into_fences $block
detailed_placement
repair_clock_slew $slow 0.4
adopt_into_fences $block
detailed_placement

# Trim the branches that end later than the partitions' latest register
# The limit is the partitions' latest register through their latest clock
# pin, and the floor their earliest register through their earliest pin.
estimate_parasitics -placement
sta::worst_slack_cmd max
set part_pin_arrivals [clk_arrivals $part_clock_pins $slow]
trim_late_branches $slow {ofe_part} \
  [expr {[tcl::mathfunc::max {*}$part_pin_arrivals] + $part_late}] \
  [expr {[tcl::mathfunc::min {*}$part_pin_arrivals] + $part_early}]
adopt_into_fences $block
legalize_and_report_tree

# Read the constraints again now that the tree is built
# Port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc

# Repair slew and load, then setup at the slow corner and hold at both
# Case analysis holds test_mode at 0, so it is lifted for repair_design, as in
# placement.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_setup_and_hold

# Legalize
adopt_into_fences $block
legalize_placement

save_timed_stage cts
