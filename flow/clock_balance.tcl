# Clock tree procedures shared by the levels' clock-tree stages

# List the cells up the clock path above a pin, nearest first, through each
# cell's A or CLK input, up to the port or a cell with neither input, or up to
# a number of cells
proc clock_cells_above {iterm {limit -1}} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $cells] != $limit} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

# Find the head of the branch that clocks a sink: its clock gate, the macro
# itself, or the root
proc branch_head {sink} {
  if {[[$sink getInst] isBlock]} {
    return $sink
  }
  foreach inst [clock_cells_above $sink] {
    set input [$inst findITerm CLK]
    if {$input ne "NULL"} {
      return $input
    }
  }
  return root
}

# Drive the clock from a sg13g2_buf_16 at the clock pin, 10 um inside the
# core, and return its output net and its place in um
proc buffer_clock_input {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_box [[$block findBTerm clk] getBBox]
  set core [$block getCoreArea]
  set root_x [expr {double([$pin_box xCenter]) / $dbu}]
  set root_y [expr {double([$core yMin]) / $dbu + 10.0}]
  set root [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_16 -net clk \
    -location [list $root_x $root_y] -buffer_name clock_input_buffer -net_name clock_input]]
  set clock_input [[$root findITerm X] getNet]
  $clock_input setSigType CLOCK
  return [list $clock_input $root_x $root_y]
}

# Legalize the tree and report it
proc legalize_and_report_tree {} {
  detailed_placement
  estimate_parasitics -placement
  report_stage cts_tree
  report_stage_timing cts_tree
}

# Put a chain of buffers in front of some load pins of one net, at a place
proc delay_pins {pins count cell location} {
  for {set i 0} {$i < $count} {incr i} {
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pins \
      -location $location -buffer_name clock_delay_buffer -net_name clock_delay]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
  }
}

# Drive each clock gate's clock pin from a buffer beside it
# A hand-off item asks for every clock net from the root to the leaf drivers
# on the clock layers at double width, and a net into a clock gate's clock pin
# is such a net. The global router, though, counts a gate's clock pin as a
# register clock pin and routes a net that reaches one as a leaf, on any
# layer: 22 such nets at each level ran off the clock layers in r16 and r17.
# With a sg13g2_buf_2 beside each gate, the net into the gate stays within its
# pins' routing tiles, and the net above it reaches only buffer inputs, which
# the router keeps to the clock layers. A net that also reaches a register's
# clock pin is a leaf net either way and is left alone. Run before the
# balancing, which then counts the buffer's delay.
proc buffer_clock_gates {} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    dict set registers [sta::sta_to_db_pin $pin] 1
  }
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {[$inst findITerm GCLK] eq "NULL" || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set leaf 0
    foreach iterm [[$clock getNet] getITerms] {
      if {[dict exists $registers $iterm]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend gates $clock
    }
  }
  foreach clock $gates {
    set box [$clock getBBox]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_2 \
      -load_pins [get_pins "[[$clock getInst] getName]/CLK"] \
      -location [list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]] \
      -buffer_name clock_gate_buffer -net_name clock_gate]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
  }
  puts "clock balance: [llength $gates] clock gates driven from a buffer beside them"
  return [llength $gates]
}

# The pin in front of which a branch head's delay goes: above the buffer
# beside a clock gate, so that the gate keeps its buffer next to it
proc head_load_pin {head} {
  set driver [[$head getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match "clock_gate_buffer*" [[$driver getInst] getName]]} {
    return [get_pins "[[$driver getInst] getName]/A"]
  }
  return [get_pins "[[$head getInst] getName]/[[$head getMTerm] getName]"]
}

# Find the hub above a sink or a branch head: the buffer named clock_hub_*,
# or a clone of it that the builder made, that its clock passes, or none
proc branch_hub {iterm} {
  foreach inst [clock_cells_above $iterm] {
    if {[string match "*clock_hub_*" [$inst getName]]} {
      return [$inst findITerm A]
    }
  }
  return none
}

# Delay the early branches of the clock clk
# The builder estimates each gated branch from its fanout. Within each hub,
# each branch whose latest sink is a whole buffer stage ahead of the hub's
# latest sink gets buffers in front of its head; then each hub whose latest
# sink is a stage ahead of the tree's latest gets buffers in front of it.
# Latencies are measured at the given corner. A stage of sg13g2_buf_2 adds
# 0.09 to 0.11 ns at the slow corner, so 0.12 ns is counted per buffer to
# avoid overshooting. A macro's clock pin gets sg13g2_buf_8, since its pin may
# lie across the macro from the buffer, and a hub sg13g2_buf_4. Sinks of the
# cells named in skip are left out.
proc balance_branches {corner skip {stage_delay 0.12}} {
  global dbu
  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set latest {}
    set hub_of {}
    set hub_latest {}
    dict for {pin times} [dict get [::clock_arrival::latencies $skip] clk] {
      set sink [sta::sta_to_db_pin $pin]
      set head [branch_head $sink]
      set hub [branch_hub [expr {$head eq "root" ? $sink : $head}]]
      set latency [expr {1e9 * [dict get $times $corner]}]
      if {![dict exists $latest $head] || $latency > [dict get $latest $head]} {
        dict set latest $head $latency
      }
      dict set hub_of $head $hub
      if {![dict exists $hub_latest $hub] || $latency > [dict get $hub_latest $hub]} {
        dict set hub_latest $hub $latency
      }
    }
    set tree_latest [tcl::mathfunc::max {*}[dict values $latest]]
    set inserted 0
    dict for {head latency} $latest {
      if {$head eq "root"} {
        continue
      }
      set target [dict get $hub_latest [dict get $hub_of $head]]
      set count [expr {int(($target - $latency) / $stage_delay)}]
      set box [$head getBBox]
      set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
      set cell [expr {[[$head getInst] isBlock] ? "sg13g2_buf_8" : "sg13g2_buf_2"}]
      delay_pins [head_load_pin $head] $count $cell $location
      incr inserted $count
    }
    dict for {hub latency} $hub_latest {
      if {$hub eq "none"} {
        continue
      }
      set count [expr {int(($tree_latest - $latency) / $stage_delay)}]
      set box [$hub getBBox]
      set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
      delay_pins [get_pins "[[$hub getInst] getName]/A"] $count sg13g2_buf_4 $location
      incr inserted $count
    }
    puts [format "clock balance: pass %d, latest sink %.3f ns, %d buffers added" $pass $tree_latest $inserted]
    if {$inserted == 0} {
      break
    }
  }
}

# Delay the early leaf clusters of the clock clk
# After the branches are balanced, the registers that a hub's tree clocks
# directly still arrive ahead of the gated branches, and a gated branch's own
# tree spreads by up to half a nanosecond. The sinks of each net whose latest
# sink is more than the tolerance and a whole stage ahead of the tree's latest
# sink before this balancing get buffers in front of them; the buffers drive
# those sinks alone, since a tree buffer may drive sinks and further buffers
# at once. The target stays fixed over the passes: a chain of sg13g2_buf_2
# adds up to 0.17 ns a stage at the slow corner. Sinks of the cells named in
# skip are left out.
proc balance_leaves {corner skip {tolerance 0.15} {stage_delay 0.17}} {
  global dbu
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set latest {}
    set sinks {}
    dict for {pin times} [dict get [::clock_arrival::latencies $skip] clk] {
      set sink [sta::sta_to_db_pin $pin]
      set net [$sink getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set latency [expr {1e9 * [dict get $times $corner]}]
      if {![dict exists $latest $net] || $latency > [dict get $latest $net]} {
        dict set latest $net $latency
      }
      dict lappend sinks $net $pin
    }
    set tree_latest [tcl::mathfunc::max {*}[dict values $latest]]
    if {$pass == 1} {
      set target $tree_latest
    }
    set inserted 0
    set groups 0
    dict for {net latency} $latest {
      set count [expr {int(($target - $tolerance - $latency) / $stage_delay)}]
      if {$count <= 0} {
        continue
      }
      set pins [dict get $sinks $net]
      set box [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
      set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
      delay_pins $pins $count sg13g2_buf_2 $location
      incr inserted $count
      incr groups
    }
    puts [format "clock balance: leaf pass %d, target %.3f ns, latest sink %.3f ns, %d buffers added before %d groups of sinks" \
      $pass $target $tree_latest $inserted $groups]
    if {$inserted == 0} {
      break
    }
  }
}

# Split the clock nets whose driver has more loads than Liberty's fanout limit
# The builder's first buffer behind some clock gates drove 16 buffers. Each
# such net's loads are taken in groups of up to the limit, ordered by x, and
# each group gets an sg13g2_buf_8 at its middle.
proc split_clock_fanout {limit} {
  global block dbu
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] + [llength [$net getBTerms]] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 1 $loads]
    set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / double($dbu)}]
      set pins [lmap load $group {get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -location [list $x $y] -buffer_name clock_split_buffer -net_name clock_split]]
      [[$buffer findITerm X] getNet] setSigType CLOCK
    }
    incr split
  }
  puts "clock balance: $split clock nets split to a fanout of $limit"
}

# Buffer the clock pins whose slew is over a limit at a corner
# Legalizing the tree can leave a leaf buffer far from some of its sinks. The
# pins of each net that are over the limit get an sg13g2_buf_8 at their middle,
# and a second one halfway when their middle is more than clock_slew_span um
# from the driver.
set clock_slew_span 400
proc repair_clock_slew {corner limit} {
  global dbu
  estimate_parasitics -placement
  set over {}
  foreach pin [clock_tree_pins] {
    if {[pin_slew $pin $corner] > $limit} {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "" || ![$db_pin isInputSignal] || [$db_pin getNet] eq "NULL"} {
        continue
      }
      dict lappend over [[$db_pin getNet] getName] $pin
    }
  }
  set halfway 0
  dict for {name pins} $over {
    set points [lmap pin $pins {[sta::sta_to_db_pin $pin] getAvgXY}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / [llength $points] / double($dbu)}]
    set driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list $x $y] -buffer_name clock_slew_buffer -net_name clock_slew]]
    [[$buffer findITerm X] getNet] setSigType CLOCK

    # Drive a far buffer from halfway
    # The global routes of such a wire came out about twice as slow as the
    # placement estimate.
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_x [expr {$driver_x / double($dbu)}]
    set driver_y [expr {$driver_y / double($dbu)}]
    if {abs($x - $driver_x) + abs($y - $driver_y) > $::clock_slew_span} {
      set middle [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 \
        -load_pins [get_pins [$buffer getName]/A] -location [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] \
        -buffer_name clock_slew_buffer -net_name clock_slew]]
      [[$middle findITerm X] getNet] setSigType CLOCK
      incr halfway
    }
  }
  puts "clock balance: [dict size $over] clock nets buffered for slew over $limit ns at $corner, $halfway of them also halfway"
}

# Read a partition's register clock latency at a corner from its final
# report: the earliest, mean and latest, in ns
proc partition_latency {report corner} {
  set channel [open $report]
  set found [regexp -line "^clock_latency_ns_$corner (\\S+) (\\S+) (\\S+)$" [read $channel] -> early mean late]
  close $channel
  if {!$found} {
    error "clock balance: $report gives no clock latency at $corner"
  }
  return [list $early $mean $late]
}

# Give the clk arrival of each pin at a corner, in ns
proc clk_arrivals {pins corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      if {$clock eq "clk"} {
        lappend arrivals [expr {1e9 * [dict get $times $corner]}]
      }
    }
  }
  if {[llength $arrivals] != [llength $pins]} {
    error "clock balance: no clk arrival at some of [llength $pins] pins"
  }
  return $arrivals
}

# Take balancing buffers off the branches that came out late
# The balancing only adds delay, and the builder's depth behind a clock gate,
# the alignment with the partitions and legalizing can leave a gated branch
# later than every partition register. In r16's tree (the same as r14's) the
# level control's gated registers (shadow and configuration, about 60) sat
# 0.2 to 0.3 ns above the top's 95th percentile at this stage, and in both
# runs' flat timing they were the latest pins of the core skew (0.824 and
# 0.826 ns against 0.6 ns). Each sink later than the limit has
# the nearest balancing buffer (clock_delay_buffer*) above it, up to the hubs
# and trunks, taken out: its loads go back onto its input net. The builder's
# buffers below a hub carry the hub's name (clkbuf_leaf_7_clock_hub_west_net)
# and are passed, since a branch's balancing stages stand above them. A buffer is
# taken out only when every sink below it, less a stage, stays at or above
# the floor, and a sink below it that the latencies do not name (a partition
# or another clock's pin) keeps it. A net whose sinks all arrive under the
# floor gets a buffer stage beside its driver, in front of those sinks (see
# below for why there). Latencies are at the given
# corner; sinks of the cells named in skip are left out. On a routed layout
# (parasitics other than placement) the parasitics read stand, so the trim
# makes one pass and raises no net, since a net emptied of its sinks would
# need the trunk rule, and takes out no buffer whose input net is a fixed
# trunk. It returns the number of buffers taken out.
proc balance_buffer_above {sink} {
  foreach inst [clock_cells_above $sink 40] {
    set name [$inst getName]
    if {[string match "clock_delay_buffer*" $name]} {
      return $inst
    }
    if {[string match "clock_hub_*" $name] || [string match "clock_trunk_*" $name] || [string match "clock_input*" $name]} {
      return NULL
    }
  }
  return NULL
}

# Earliest latency among the sinks below a buffer; -1 if a sink has none
# Buffers, clock gates and inverters are passed through.
proc earliest_below {inst latency} {
  set earliest 1e9
  set nets [list [[$inst findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set output "NULL"
      foreach name {X GCLK Y} {
        if {[set output [$load findITerm $name]] ne "NULL"} {
          break
        }
      }
      # The builder's dummy loads (clkload*, an inverter whose output is free)
      # clock nothing
      if {$output ne "NULL" && [$output getNet] eq "NULL"} {
        continue
      }
      if {$output ne "NULL" && ![[$load getMaster] isBlock]} {
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
        continue
      }
      if {![dict exists $latency $iterm]} {
        return -1
      }
      set earliest [expr {min($earliest, [dict get $latency $iterm])}]
    }
  }
  return $earliest
}

# Take one buffer out, its loads joining its input net
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc trim_late_branches {corner skip limit floor {stage_delay 0.15} {parasitics placement}} {
  set passes [expr {$parasitics eq "placement" ? 6 : 1}]
  set total_removed 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    }
    set latency {}
    set late 0
    set latest 0
    dict for {pin times} [dict get [::clock_arrival::latencies $skip] clk] {
      set value [expr {1e9 * [dict get $times $corner]}]
      dict set latency [sta::sta_to_db_pin $pin] $value
      set latest [expr {max($latest, $value)}]
    }
    set candidates {}
    dict for {sink value} $latency {
      if {$value <= $limit} {
        continue
      }
      incr late
      set buffer [balance_buffer_above $sink]
      if {$buffer ne "NULL"} {
        dict set candidates [$buffer getName] $buffer
      }
    }
    set removed 0
    set kept_for_trunks 0
    dict for {name buffer} $candidates {
      set earliest [earliest_below $buffer $latency]
      if {$earliest < 0 || $earliest - $stage_delay < $floor} {
        continue
      }
      # On a routed layout a buffer whose input net is a fixed trunk stays:
      # taking it out would route that trunk again among the signal nets,
      # and in trial x25 of r24 the top eco's full global route for such a
      # trunk stopped inside OpenROAD (vector::_M_range_check) after the
      # trim had taken one buffer out, though the same route passed on the
      # saved database in a session of its own
      if {$parasitics ne "placement" && [is_trunk [[$buffer findITerm A] getNet]]} {
        incr kept_for_trunks
        continue
      }
      remove_clock_buffer $buffer
      incr removed
    }
    incr total_removed $removed

    # A net whose sinks all arrive under the floor gets one buffer stage in
    # front of them, where that keeps them under the limit. This waits for a
    # pass that takes nothing out: the resizer's parasitics stop with EST-0104
    # when buffers are inserted after others were destroyed without a new
    # estimate between.
    set net_latest {}
    set net_sinks {}
    dict for {sink value} $latency {
      set net [$sink getNet]
      if {![dict exists $net_latest $net] || $value > [dict get $net_latest $net]} {
        dict set net_latest $net $value
      }
      dict lappend net_sinks $net $sink
    }
    set raised 0
    dict for {net value} $net_latest {
      if {$removed || $parasitics ne "placement" || $value >= $floor || $value + 0.17 > $limit} {
        continue
      }
      set sinks [dict get $net_sinks $net]
      set pins [lmap sink $sinks {get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"}]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        # The stage stands beside the net's driver and drives the net's
        # registers, so that their wire keeps its shape, and is a copy of
        # the driver's buffer cell (sg13g2_buf_4 behind a clock gate or an
        # inverter), so that the wire keeps its drive. Until r24 an
        # sg13g2_buf_2 stood at the first sink: r24's top tree stage so
        # delayed 107 nets, and one, clock_delay33964, then ran from
        # tile_credit[0] and pw_valid[2] near (874, 1400) um to the south
        # port registers near (1270, 400) um from that one end, 1.14 ns of
        # clock slew, which the stage's hold repair answered with 829 delay
        # cells. Trial x25 put the stage in front of the driver's input
        # (r24 record), which delays the buffers that the net drives too:
        # in trial x26 that took four registers of another net (pw_open[2]
        # and [3], part_pt_valid[2] and [3]) from 4.00 to 4.22 ns, over the
        # limit of 4.06 ns.
        set box [$driver getBBox]
        set cell [[[$driver getInst] getMaster] getName]
        if {![string match "sg13g2_buf_*" $cell]} {
          set cell sg13g2_buf_4
        }
      } else {
        set box [[lindex $sinks 0] getBBox]
        set cell sg13g2_buf_2
      }
      delay_pins $pins 1 $cell [list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]]
      incr raised
    }
    puts [format "clock balance: trim pass %d, limit %.3f ns, floor %.3f ns, latest sink %.3f ns, %d sinks over, %d buffers taken out, %d kept on fixed trunks, %d early nets delayed" \
      $pass $limit $floor $latest $late $removed $kept_for_trunks $raised]
    if {$removed == 0 && $raised == 0} {
      break
    }
  }
  return $total_removed
}

# Size up the buffers that drive slow register clock pins
# Each leaf clock net (no trunk rule) whose slew at the slow corner is over
# the target gets the next larger buffer. The top's eco stage does so on the
# routed parasitics (see there for the target); its global-route stage does it
# first on the global routes, since a resized buffer changes the trunk that
# feeds it, which the eco must then route again. Returns the resized cells.
proc size_up_clock_drivers {block corner target label} {
  set resized {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set slew [net_slew $net $corner]
    if {$slew <= $target} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    set cell [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_buf)_([0-9]+)$} $cell -> function size]} {
      puts [format "%s: clock net %s at %.3f ns, driven by %s, not sized" $label [$net getName] $slew $cell]
      continue
    }
    foreach larger {4 8 16} {
      if {$larger > $size} {
        replace_cell [sta::find_instance [$inst getName]] ${function}_$larger
        break
      }
    }
    puts [format "%s: clock net %s from %.3f to %.3f ns, %s from %s to %s" $label [$net getName] $slew \
      [net_slew $net $corner] [$inst getName] $cell [[$inst getMaster] getName]]
    if {[[$inst getMaster] getName] ne $cell} {
      dict set resized [$inst getName] $inst
    }
  }
  return $resized
}
