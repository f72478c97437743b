# Repair on the extracted layout, for the partition and the top

set ::env(CORNERS) "slow_1p08V_125C fast_1p32V_m40C"
set ::clock_tree_built 1
set design_input $::env(OUT_DIR)/route.odb
source flow/setup.tcl
source flow/ofe_part/timing.tcl
source flow/trunks.tcl
set block [ord::get_db_block]
set trunk_record [file join $out_dir route_trunks.txt]

# At the top, new cells join the fence that they stand in
proc adopt_new_cells {} {
  global block level
  if {$level eq "ofe_top"} {
    adopt_into_fences $block
  }
}
if {$level eq "ofe_top"} {
  source flow/ofe_top/fences.tcl
}

# Read the parasitics that the routing stage extracted
# The global routes underestimate some long nets, such as the outer banks'
# read data over the inner banks, so slew, load and timing are repaired once
# more on the routed wires.
foreach corner $corners {
  read_spef -corner $corner [file join $out_dir route_$corner.spef]
}

# Record each cell's place and size, and each net's cell pins
set placed [record_cells]
set pins [record_net_pins]

# Repair slew and load, then setup at the slow corner and hold at both
# The global router starts only after the repair, since the resizer fails
# to rebuild the routed nets' trees from its routes (RSZ-0074).
# At the top, case analysis holds test_mode at 0, so it is lifted for
# repair_design, as in placement.
if {$level eq "ofe_top"} {
  unset_case_analysis [get_ports test_mode]
}
repair_design -slew_margin 5 -cap_margin 5
if {$level eq "ofe_top"} {
  set_case_analysis 0 [get_ports test_mode]
}

# Size up the driver of each routed net that repair_design leaves over 0.9 ns
# repair_design finds its violations on the routed parasitics but has no
# estimate of its own here (EST-0027), and in r27 it left the scan hop from
# u_sad_array.bank_pixel[227] (an sg13g2_sdfrbpq_1 over five loads) at
# 1.05 ns, over the 1.0 ns limit, through this stage's route. Each signal
# net over 0.9 ns at the slow corner gets the next larger drive of its
# driver's cell until it is under; where the cell has no larger drive, an
# sg13g2_buf_8 beside the driver takes the net's loads. The changed cells'
# nets are routed again below.
proc slew_violator_nets {limit} {
  set_max_transition $limit [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set_max_transition 1.0 [current_design]
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}
set slow_corner [lindex $corners 0]
set driver_target 0.9
set drivers_sized 0
dict for {name net} [slew_violator_nets $driver_target] {
  if {[$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set cell [[$driver getMaster] getName]
  set slew [net_slew $net $slow_corner]
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} $cell -> base size]} {
    puts [format "repair: %s at %.3f ns, driven by %s, not sized" $name $slew $cell]
    continue
  }
  set new_slew $slew
  foreach larger {2 3 4 8 16} {
    if {$larger > $size && [[ord::get_db] findMaster ${base}_$larger] ne "NULL"} {
      replace_cell [get_cells [$driver getName]] ${base}_$larger
      set new_slew [net_slew $net $slow_corner]
      if {$new_slew <= $driver_target} {
        break
      }
    }
  }
  if {[[$driver getMaster] getName] eq $cell} {
    # No larger drive: a buffer beside the driver takes the loads
    set box [$driver getBBox]
    set micron [$block getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects [sta::find_pin [[$net getFirstOutput] getName]]]] \
      -location $location -buffer_name slew_buffer -net_name slew_driver
    puts [format "repair: %s at %.3f ns, driven by %s, which has no larger drive: buffered beside it" \
      $name $slew $cell]
    incr drivers_sized
    continue
  }
  puts [format "repair: %s from %.3f to %.3f ns, %s from %s to %s" $name $slew $new_slew \
    [$driver getName] $cell [[$driver getMaster] getName]]
  incr drivers_sized
}
puts "repair: $drivers_sized drivers of routed nets sized up or buffered"

# Buffer the memory pins that repair_design leaves over their limits
# An outer bank's read data cross the inner bank on TopMetal1, and some write
# data reach a bank from across its channel, so repair_design's buffers stand
# too far from the pin. A buffer at the pin itself drives the read wire from an
# output, or drives an input over a short wire.
proc macro_pin_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] && [[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
        dict set pins $name $pin
      }
    }
  }
  return $pins
}
set dbu [$block getDbUnitsPerMicron]
set pin_buffers 0
# Leave a tenth of each pin's load limit spare
# This stage routes its nets again, which lengthened the read data net of
# bank 1's A_DOUT[38] to 66.2 fF against the pin's 64 fF in r18's sign-off.
# A limit on the design counts with the Liberty limit, the tighter of the two
# binding, and is lifted once the pins are found.
# The slew at a memory pin is held to 0.45 ns here, three quarters of the
# pins' 0.5952 ns: this stage's route raised two of bank 1's data pins from
# 0.46 ns on the routing stage's parasitics to 0.61 and 0.64 ns, on the same
# wires and drivers (r23), and sign-off's electrical check failed on them.
# A second round of pin buffers after this stage's route left a trunk beside
# the new buffers without wiring (r23 trial), so the margin is taken here.
set_max_capacitance 0.0576 [current_design]
set_max_transition 0.45 [current_design]
set memory_pins [macro_pin_violators]
set_max_capacitance 1.0 [current_design]
set_max_transition 1.0 [current_design]
dict for {name pin} $memory_pins {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[$iterm isOutputSignal]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $pin]] \
      -location $location -buffer_name macro_pin_buffer -net_name macro_pin
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location $location -buffer_name macro_pin_buffer -net_name macro_pin
  }
  incr pin_buffers
}
puts "repair: $pin_buffers buffers at memory pins"

# Repair setup with a margin for the route that follows, then hold
# Every net of a cell that this repair adds, moves or resizes is routed again
# below, and the repair judges those nets on their old wiring. In r27 the
# worst path, from pw_valid to u_part_in.head_pointer[2], read -0.053 ns after
# the routing stage, +0.060 ns after this repair with the flow's 0.05 ns
# margin, and -0.079 ns once its nets were routed again. Setup is therefore
# repaired to 0.2 ns here. Pin swaps are left out: a swapped net is routed
# again too, and the swap is judged on wiring that ran to the other pin.
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 10 -skip_pin_swap
repair_timing -hold -hold_margin 0.05

# Size up the buffers on the nets that the repair made
# The resizer sees no wire on a net that it creates or splits, since only the
# routed nets have parasitics (EST-0027), and a fanout buffer that it put on the
# SAD columns' clock-gate enables reached 1.01 ns once routed. These nets are
# estimated from placement, and a buffer whose net is over 0.9 ns at the slow
# corner is sized up until the net is under. A net into a memory pin is held
# to 0.3 ns. In r18 six of repair_design's wire buffers (sg13g2_buf_1) drove
# bank 1's A_DIN pins over 520 um, estimated at 0.845 ns and routed at up to
# 1.136 ns against the pins' 0.595 ns, a third above the estimate.
estimate_parasitics -placement
set slow_corner [lindex $corners 0]
set slew_target 0.9
set memory_slew_target 0.3
set sized 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins $name] && [dict get $pins $name] eq [net_pins $net]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set target $slew_target
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      set target $memory_slew_target
    }
  }
  set slew [net_slew $net $slow_corner]
  if {$slew <= $target} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set cell [[$driver getMaster] getName]
  if {![regexp {^sg13g2_buf_([0-9]+)$} $cell -> size]} {
    puts [format "repair: %s at %.3f ns, driven by %s, not sized" $name $slew $cell]
    continue
  }
  set new_slew $slew
  foreach larger {2 4 8 16} {
    if {$larger > $size} {
      replace_cell [get_cells [$driver getName]] sg13g2_buf_$larger
      set new_slew [net_slew $net $slow_corner]
      if {$new_slew <= $target} {
        break
      }
    }
  }
  puts [format "repair: %s from %.3f to %.3f ns, %s from %s to %s" $name $slew $new_slew \
    [$driver getName] $cell [[$driver getMaster] getName]]
  incr sized
}
puts "repair: $sized buffers sized up on new nets"

# Put back the diodes that the repair took from the protected pins
# A buffer inserted at a port or an SRAM pin leaves the pin's diode behind it
# (see the diode guard). The new diodes are legalized with the other new cells
# and their nets are routed again with them.
source flow/diodes.tcl
guard_diodes $block $level

# Legalize the new and resized cells only
# Every other cell is locked meanwhile, so that the clock tree and the routed
# nets around the repair keep their wiring.
set locked [lindex [lock_kept_cells $placed] 1]
adopt_new_cells
detailed_placement
unlock_cells $locked

# Find each net whose pins the repair changed or moved
# The trunks keep the routing stage's fixed wiring, so the repair must leave
# their cells in place.
set touched [touched_nets $placed $pins]
foreach net [trunk_nets $block] {
  if {[dict exists $touched [$net getName]]} {
    error "repair: trunk [$net getName] has a cell that the repair changed or moved"
  }
}

# Route the signal nets that reach the partition's ports again too
# The clock port's net kept its routed wiring in a trial and was left open
# between the port and the input buffer, so every port's net is routed anew.
# The clock port's net is a trunk, fixed since the trunk step.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && ![is_trunk $net]} {
    dict set touched [$net getName] $net
  }
}
puts "repair: [dict size $touched] nets to route again"

# Route every net globally with the routing stage's rules, and remove the
# touched nets' old wiring
# An incremental global route started after the repair gave no guides to the
# nets that the repair created, and the detailed router left those nets
# without wires (353 opens in sign-off's LVS). A full global route gives every
# net its guides; the detailed router keeps the wiring of untouched nets.
set_routing_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0
# Keep the guides of the untouched nets
# A full global route gives every net new guides; the untouched nets get their
# routing stage's guides back, so that the detailed router finds their wiring
# inside them.
set untouched {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    lappend untouched $net
  }
}
set kept [keep_guides $untouched]
global_route -congestion_iterations 50
put_back_guides $kept
set restored [dict size $kept]
puts "repair: guides of $restored untouched nets kept"
remove_wiring $touched

# Remove the leaf clock nets' wiring too, so that the detailed router routes
# them afresh, as in the routing stage
# The trunks keep their fixed wiring. Before the trunk step, with the rule on
# and the routing stage's clock wiring left in place, the router left 87
# clock nets in pieces, with minimum-area misses on Metal4 and Metal5
# (sign-off's routing and LVS checks, r12), which its own count of violations
# and this stage's count of unwired nets did not show (as in r08).
set clock_rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr clock_rewired
  }
}
puts "repair: wiring of $clock_rewired clock nets removed"

# Take the non-default rule off every net but the clock nets before the
# detailed router
# The detailed router rewrites every net's wiring. With the rule off the clock
# nets too, it routed every trunk again at single width (611 of 727 trunk nets
# in r11). With the rule kept on the clock nets and their wiring removed above,
# the trunks come out at double width and sign-off's routing and LVS checks
# pass (trial r12). Holding the clock nets out of the router as special nets
# was also tried (r12): the router then crashed while writing the pins' access
# points.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route those nets, then repair antennas and route again
set violations [route_in_detail repair 64 3 64]
global_connect
puts "repair: $violations router violations"

# Count the signal nets with two or more pins and no wiring
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "repair: $unrouted nets without wiring"

save_routed_stage repair [list router_violations $violations unrouted_nets $unrouted]
