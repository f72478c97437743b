# ofe_top global route

set ::env(CORNERS) "slow_1p08V_125C fast_1p32V_m40C"
set ::clock_tree_built 1
set design_input $::env(OUT_DIR)/cts.odb
source flow/setup.tcl
source flow/ofe_part/timing.tcl
source flow/ofe_top/fences.tcl
source flow/ofe_top/strips.tcl
source flow/clock_balance.tcl
set block [ord::get_db_block]

# Put the clock trunks on Metal4 and Metal5 at double width
# The sinks are the register, strip and partition clock pins.
source $qual(ndr)
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
}
set trunks [assign_trunk_rule $sinks]
puts "route: $trunks clock trunk nets"

# Size up the buffers of slow register clock pins before the trunk route
# The eco stage sizes up each buffer whose register clock pins reach 0.20 ns
# at the slow corner on the routed parasitics (see there). In r23's top trial
# it resized 17 balancing delay buffers from sg13g2_buf_2 to sg13g2_buf_4
# (their nets at 0.200 to 0.333 ns), which changed the 17 trunks that feed
# them; the eco routed those again with every layer open, and 6 came out
# partly off the clock layers. The same step runs here first, on placement
# parasitics with a lower target, 0.15 ns, for the routed wire that they do
# not show, and before the global route, so that the trunk stage routes the
# trunks of the resized buffers and no incremental global route gives those
# trunks guides off the clock layers.
estimate_parasitics -placement
set clock_sized [size_up_clock_drivers $block [lindex $corners 0] 0.15 route]
if {[dict size $clock_sized] > 0} {
  detailed_placement
  estimate_parasitics -placement
}
puts "route: [dict size $clock_sized] clock buffers sized up for register clock pins over 0.15 ns on placement parasitics"

# Take the fences down
# The antenna repair legalizes its diodes itself, without taking them into
# the fence beside their gate, and the legalizer kept a diode for a clock net
# deep in the west units' fence out of it even with the fence opened to other
# cells (DPL-0036, r12). Placement and the tree are done, so the routing and
# later stages legalize without fences, and cells move only locally.
# Write each fence's area and members first, for the floorplan check of the
# final layout.
set channel [open [file join $out_dir fences.txt] w]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  puts $channel [list fence [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      puts $channel [list member [$region getName] [$inst getName]]
    }
  }
}
close $channel
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
puts "route: [llength [$block getRegions]] fences and [llength [$block getGroups]] groups left"

# Derate the routing layers before every global route
source flow/ofe_top/derates.tcl

# Keep the signal routes off the line-buffer strips' supply pins and out of
# the inner strips' TopMetal1 (see the strips setup)
puts "route: [block_strips $block] obstructions over the line-buffer strips"

# Route globally
pin_access
global_route -congestion_iterations 50 -congestion_report_file [file join $out_dir congestion.rpt] -verbose

# Repair slew and timing with the routed wires
# Case analysis holds test_mode at 0, so it is lifted for repair_design.
proc legalize_incremental {} {
  global block
  global_route -start_incremental
  adopt_into_fences $block
  detailed_placement
  global_route -end_incremental
}
# Lock the clock tree's cells through the repairs and legalizations
# The incremental global routes after a legalization route each net whose
# cells moved again, without the clock layers' range. In r20 the first
# legalization moved cells of the root nets clock_input33136 and
# partition_clock_head_net, whose new guides ran 994 and 626 um on Metal3,
# and the detailed router followed them.
set clock_cells {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      dict set clock_cells [$inst getName] $inst
    }
  }
}
dict for {name inst} $clock_cells {
  $inst setPlacementStatus LOCKED
}
puts "route: [dict size $clock_cells] clock-tree cells locked"
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# Delay the ring's inputs for the shift mode
# The flow times the function mode only. In shift, the ring registers are
# clocked by clk through the ring clock multiplexer and their tree, later than
# the core clock's mean arrival that the ports' budgets refer to, and r14's
# sign-off found hold short on all nine ring inputs in shift (worst
# ring_in_data[5], -0.263 ns at the slow corner; ring_in_valid -0.074 ns at the
# fast one), while their setup budgets leave 30 ns in function and 24 ns in
# shift. Each ring input therefore drives its loads through one delay cell.
set ring_delays 0
foreach port [get_ports ring_in_*] {
  set net [get_nets [[[$block findBTerm [get_full_name $port]] getNet] getName]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "route: [get_full_name $port] drives no cell"
  }
  lassign [[sta::sta_to_db_pin [lindex $loads 0]] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name ring_delay_cell -net_name ring_delay_net
  incr ring_delays
}
if {$ring_delays != 9} {
  error "route: delayed $ring_delays ring inputs, expected 9"
}
puts "route: $ring_delays ring inputs delayed for shift-mode hold"
legalize_incremental
estimate_parasitics -global_routing
repair_setup_and_hold
legalize_incremental

# Put back the diodes that the repairs took from the protected pins
# A buffer inserted at a partition or SRAM pin since placement leaves the
# pin's diode behind it (see the diode guard).
source flow/diodes.tcl
global_route -start_incremental
guard_diodes $block ofe_top
adopt_into_fences $block
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes, by diodes only
# In r13 this step reported 464 violations and cleared them with 554 layer
# jumpers on the global routes and 33 diodes, yet the detailed router then
# left 409 nets over the antenna limit: the jumpers did not survive detailed
# routing, and each later repair round cost another detailed route of 40 to
# 100 minutes. A diode stays on its net whatever the router does.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -diode_only
adopt_into_fences $block

dict for {name inst} $clock_cells {
  $inst setPlacementStatus PLACED
}

save_global_route
