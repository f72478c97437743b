# ofe_part clock tree

# Load the slow and fast views, so that hold is repaired where it is judged
set ::env(CORNERS) "slow_1p08V_125C fast_1p32V_m40C"
set design_input $::env(OUT_DIR)/place.odb
source flow/setup.tcl
source flow/ofe_part/timing.tcl
source flow/clock_balance.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [lindex $corners 0]

# Find the channel between the two banks of each pair, widened by the halos,
# and the edge of the inner bank that faces the logic
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend banks [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
set banks [lsort -integer -index 0 $banks]
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set margin [expr {10 * $dbu}]
set channels {}
foreach {lower upper} {0 1 2 3} {
  lassign [lindex $banks $lower] lower_bottom lower_top left right
  lassign [lindex $banks $upper] upper_bottom
  if {$upper_bottom < $core_middle} {
    set logic_edge [expr {[lindex $banks $upper 1] + $margin}]
  } else {
    set logic_edge [expr {$lower_bottom - $margin}]
  }
  lappend channels [list $left [expr {$lower_top - $margin}] $right [expr {$upper_bottom + $margin}] $logic_edge]
}

# Move the tree's cells out of the channels, across the inner bank
# The placer fills each channel with the outer bank's logic, which the mouth
# needs close by, registers included. A trunk can't cross a bank on Metal4 or
# Metal5, and the mouth has no room for trunks at double width and spacing
# beside the bank's own wires. With the tree's cells across the inner bank,
# only leaf nets enter a channel. A moved cell that drives registers in the
# channel then drives a leaf net of about 100 um, the bank's height and
# halos: a sg13g2_buf_2 or sg13g2_buf_4 there becomes a sg13g2_buf_8, as the
# clock gates' buffers across a bank are.
proc clear_channels {} {
  global block channels
  set moved 0
  set sized 0
  set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach channel $channels {
      lassign $channel left bottom right top logic_edge
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        $inst setLocation $x $logic_edge
        incr moved
        if {[[$inst getMaster] getName] in {sg13g2_buf_2 sg13g2_buf_4} && [drives_registers [$output getNet]]} {
          $inst swapMaster $leaf_master
          incr sized
        }
      }
    }
  }
  puts "cts: $moved tree cells moved out of the bank channels, $sized of them sized to sg13g2_buf_8 for their registers"
}

# Tell a clock net that reaches a cell other than the tree's buffers and gates
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm X] eq "NULL" && [$inst findITerm GCLK] eq "NULL"} {
      return 1
    }
  }
  return 0
}

# Build the tree
# Liberty limits every net to a fanout of 8, clock nets included, so leaf
# clusters take at most eight sinks, within 60 um: with 100-um clusters the
# staging registers' clock pins reached 173 ps of slew at typical (r07),
# against the 150 ps that sign-off allows. The banks share the gates' branch of the
# tree, which the builder balances against the registers by each branch's own
# delay, so their clock pins are not clocked early.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -apply_ndr none \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Clear the channels of the new tree
clear_channels

# Drive the trunk from a buffer at the clock pin
# The builder puts its root at the middle of the sinks, 550 um from the pin, and
# a sg13g2_buf_2 in the top would then drive that wire at 0.44 ns of slew.
buffer_clock_input

# Buffer the clock gates, then delay the early branches (see the clock
# balancing procedures)
# The builder estimates each gated branch from its fanout, and here left the
# large gated branches up to 0.4 ns ahead of the registers on the root. Each
# branch whose latest sink is a whole buffer stage ahead of the latest sink of
# the tree gets buffers in front of its head, measured at the slow corner. An
# outer bank's clock pin lies across the inner bank from its buffer, so that
# buffer is a sg13g2_buf_8.
buffer_clock_gates
balance_branches $slow {}

# Delay the early leaf clusters
# The registers on the root's own tree arrived 0.3 ns ahead of the latest
# gated branch after the branches were balanced, which widens the spread of
# the partition's registers across the hierarchy by as much.
balance_leaves $slow {} 0.05

# Legalize the tree
clear_channels
legalize_and_report_tree

# Read the constraints again now that the tree is built
# Port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc

# Buffer the long enable nets
# The builder moves each clock gate to the middle of its registers, away from
# the logic that drives its enable.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Repair setup at the slow corner and hold at both
repair_setup_and_hold

# Legalize
legalize_placement

save_timed_stage cts
