# ofe_top ECO on the routed layout

set ::env(CORNERS) "slow_1p08V_125C fast_1p32V_m40C"
set ::clock_tree_built 1
set design_input $::env(OUT_DIR)/route.odb
source flow/setup.tcl
source flow/ofe_part/timing.tcl
source flow/ofe_top/derates.tcl
source flow/clock_balance.tcl
set routing_stage eco
source flow/ofe_top/routing_checks.tcl
source flow/trunks.tcl
set block [ord::get_db_block]
set trunk_record [file join $out_dir route_trunks.txt]
set dbu [$block getDbUnitsPerMicron]

# Read the parasitics that the routing stage extracted
# The top has no repair stage of its own. The partition's repair stage
# reroutes every clock net and all nets that it touches, which at the top
# took as long as the routing stage; here only the edited nets are routed
# again.
foreach corner $corners {
  read_spef -corner $corner [file join $out_dir route_$corner.spef]
}

# Record each cell's place and size, and each net's cell pins
set placed [record_cells]
set pins [record_net_pins]
set pin_sets [record_pin_sets]

# Start the incremental global route ahead of any edit
set_routing_layers -clock Metal4-Metal5
global_route -start_incremental

# Take a balancing stage off the clock branches that routing made late
# The tree stage trims the branches to the partitions' latest register on
# placement parasitics. Once routed, r19's line-buffer capture branches of
# strips 2 and 3 stood 0.05 and 0.11 ns above the partitions' latest register
# in flat timing, and were the late end of the core skew (0.601 ns against
# 0.6 ns). The same trim runs here once, on the routing stage's parasitics.
# A buffer comes out only where every sink below it stays within 0.45 ns of
# the limit, which keeps the spread about 0.1 ns inside the limit once the
# late derates are applied.
set slow_corner [lindex $corners 0]
set part_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ofe_part"} {
    lappend part_clock_pins [get_pins "[$inst getName]/clk"]
  }
}
lassign [partition_latency [file join $::env(PART_DIR) finish.rpt] $slow_corner] part_early part_mean part_late
set clock_limit [expr {[tcl::mathfunc::max {*}[clk_arrivals $part_clock_pins $slow_corner]] + $part_late}]
set clock_trimmed [trim_late_branches $slow_corner {ofe_part} $clock_limit [expr {$clock_limit - 0.45}] 0.15 extracted]
puts "eco: $clock_trimmed balancing buffers taken out"

# Delay the hubs' leaf branches that came out early
# In r19's flat timing the earliest core registers (level_tiles, 3.798 ns in
# the function mode) and, in shift, the ring's registers behind the ring
# clock multiplexer (3.731 ns, the early end of the 0.667-ns skew) hang on
# one leaf buffer of the west hub. Flat timing reads about a fifth more
# spread than this view (0.554 ns against 0.444 ns in a trial on r18's
# routed top), so a hub leaf buffer with a sink more than 0.40 ns under the
# limit, and whose latest sink stays a stage under it, gets an sg13g2_buf_4
# in front of it, on a net that takes the trunk rule. Sinks without a clk
# latency here (the ring's registers, on ring_clk in the function mode) are
# passed over; in shift the stage adds about 0.05 ns at the fast corner to
# the hops from core registers into the ring, whose least hold slack was
# 0.123 ns in r19's flat timing.
set raise_floor [expr {$clock_limit - 0.40}]
set raise_stage 0.15
set latency {}
dict for {pin times} [dict get [::clock_arrival::latencies {ofe_part}] clk] {
  dict set latency [sta::sta_to_db_pin $pin] [expr {1e9 * [dict get $times $slow_corner]}]
}
set leaf_range {}
dict for {sink value} $latency {
  foreach inst [clock_cells_above $sink 40] {
    if {[string match "clkbuf_leaf_*_clock_hub_*" [$inst getName]]} {
      if {[dict exists $leaf_range $inst]} {
        lassign [dict get $leaf_range $inst] earliest latest
        dict set leaf_range $inst [list [expr {min($earliest, $value)}] [expr {max($latest, $value)}]]
      } else {
        dict set leaf_range $inst [list $value $value]
      }
      break
    }
  }
}
set raised_leaves {}
dict for {inst range} $leaf_range {
  lassign $range earliest latest
  if {$earliest < $raise_floor && $latest + $raise_stage <= $clock_limit} {
    lappend raised_leaves [$inst getName]
    lassign [$inst getLocation] x y
    delay_pins [get_pins "[$inst getName]/A"] 1 sg13g2_buf_4 [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm A] getNet] getName]
    puts [format "eco: %s delayed a stage, its sinks %.3f to %.3f ns" [$inst getName] $earliest $latest]
  }
}

# Size up the drivers of nets over the slew target
# The resizer times the nets that it creates without wire (EST-0027), so
# such a net can come out slow once routed. With the extracted parasitics read
# here, each driver of a signal net over the target at the slow
# corner takes the next larger drive of its function until the net is under.
# A net into a line-buffer strip or bank has the SRAM's own input limit,
# 0.595 ns at the slow corner, where r15's first eco run left 34 strip data
# pins over (worst 0.958 ns, on the nets fed along the pin channels); such a
# net's target is 0.50 ns, and every other net's 0.95 ns, under the kit's
# 1.0 ns.
set slew_target 0.95
set sram_slew_target 0.50
proc slew_target {net} {
  global slew_target sram_slew_target
  foreach iterm [$net getITerms] {
    if {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
      return $sram_slew_target
    }
  }
  return $slew_target
}
proc size_up_slow_drivers {block corner} {
  set resized {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set slew [net_slew $net $corner]
    set target [slew_target $net]
    if {$slew <= $target} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    set cell [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_.+)_([0-9]+)$} $cell -> function size]} {
      puts [format "eco: %s at %.3f ns, driven by %s, not sized" [$net getName] $slew $cell]
      continue
    }
    set new_slew $slew
    foreach larger {2 4 8 16} {
      if {$larger > $size && [llength [get_lib_cells -quiet */${function}_$larger]] > 0} {
        replace_cell [sta::find_instance [$inst getName]] ${function}_$larger
        set new_slew [net_slew $net $corner]
        if {$new_slew <= $target} {
          break
        }
      }
    }
    puts [format "eco: %s from %.3f to %.3f ns, %s from %s to %s" [$net getName] $slew $new_slew \
      [$inst getName] $cell [[$inst getMaster] getName]]
    if {[[$inst getMaster] getName] ne $cell} {
      dict set resized [$inst getName] $inst
    }
  }
  return $resized
}
set resized [size_up_slow_drivers $block $slow_corner]
puts "eco: [dict size $resized] drivers sized up for slew over $slew_target ns ($sram_slew_target ns into SRAMs)"

# Size up the clock buffers of slow register clock pins
# Sign-off limits the clock-pin slew of the port registers to 150 ps at the
# typical corner; r14 had 8 of them over (worst part_pw_data[485], 173.6 ps
# typical, 0.289 ns slow), all on nets of the balancing stage's delay
# buffers (sg13g2_buf_2, eight or nine flops each). The slow corner reads
# about 1.66 times the typical one there (150 ps typical is about 0.25 ns
# slow), and the eco route adds wire, so each clock net whose register clock
# pins reach 0.20 ns at the slow corner with the routing stage's parasitics
# takes the next larger buffer. Tried on r14's routed database: one net at
# 0.24 ns (0.289 ns to 0.162 ns).
set clock_pin_target 0.20
set clock_sized [size_up_clock_drivers $block $slow_corner $clock_pin_target eco]
set resized [dict merge $resized $clock_sized]
set clock_resized [dict size $clock_sized]
puts "eco: $clock_resized clock buffers sized up for register clock pins over $clock_pin_target ns"

# Split the nets that stay over the target at their largest driver
# In r14 three nets of the line-buffer capture registers stayed over 1.0 ns
# with their flops already at the largest size. Such a net gets a buffer
# halfway between its driver and the mean place of its loads, which then
# drives them all, so that each half carries half the wire. (r15's first eco
# run put the buffer at the loads' mean place; the wire to it then still read
# 1.342 ns at the buffer's input.)
set split_cell sg13g2_buf_8
proc split_slow_nets {block corner} {
  global dbu split_cell
  set split_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set slew [net_slew $net $corner]
    if {$slew <= [slew_target $net]} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend loads [sta::find_pin [$iterm getName]]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set location [list [expr {($sum_x / [llength $loads] + $driver_x) / 2.0 / $dbu}] \
      [expr {($sum_y / [llength $loads] + $driver_y) / 2.0 / $dbu}]]
    # Put the buffer beside a delay cell
    # A hold delay cell has one drive only. In r18 one (hold34600,
    # sg13g2_dlygate4sd3_1) still drove 212 um at 1.54 ns after its net was
    # split halfway, so here the buffer takes the whole wire.
    if {[string match "sg13g2_dlygate*" [[$driver getMaster] getName]]} {
      set location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]]
    }
    insert_buffer -buffer_cell $split_cell -load_pins $loads -location $location \
      -buffer_name slew_eco_cell -net_name slew_eco_net
    lappend split_nets [$net getName]
    puts [format "eco: %s at %.3f ns, driven by %s, split by a buffer at its %d loads" \
      [$net getName] $slew [[$driver getMaster] getName] [llength $loads]]
  }
  return $split_nets
}
set split_nets [split_slow_nets $block $slow_corner]
puts "eco: [llength $split_nets] nets split for slew over $slew_target ns"

# Give back the hold delay cells that setup-short paths pass and hold no
# longer needs
# The clock-tree stage repairs hold on placement parasitics, and in r24 a
# trimmed branch's delay buffer stood at one end of a net whose registers lay
# up to 1 mm apart (pw_valid[2], tile_credit[0] and the south port
# registers), whose clock then read 1.1 ns of slew there. Hold repair put
# delay cells (sg13g2_dlygate4sd3_1, 0.8 ns each at the slow corner) on the
# branches into those registers, and three of them lay on the path from
# u_win_steer.in_part[0] to win_tready, which the routing stage read at
# -0.944 ns and the reroute stage at -0.198 ns. Once the clock was sized and
# routed, the hold slack through each of the three read 0.68 ns or more at
# the fast corner. Each resizer hold cell on the worst path to an endpoint
# under the useful-skew margin below is swapped for an sg13g2_buf_1 on the
# same nets; the swap stays only where the hold slack through the cell's
# output, at every corner loaded, keeps the margin. Every hold path that the
# swap shortens passes that output, so the check covers them all.
set hold_swap_margin 0.10
set swap_candidates {}
foreach path [find_timing_paths -path_delay max -slack_max 0.10 -group_path_count 100 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match "sg13g2_dlygate*" [[$inst getMaster] getName]] && [string match "hold*" [$inst getName]]} {
      dict set swap_candidates [$inst getName] [[$inst getMaster] getName]
    }
  }
}
set hold_swapped {}
dict for {name cell} $swap_candidates {
  replace_cell [get_cells $name] sg13g2_buf_1
  set hold_slack [get_property [get_pins $name/X] slack_min]
  if {$hold_slack < $hold_swap_margin} {
    replace_cell [get_cells $name] $cell
    puts [format "eco: %s kept, hold %.3f ns through it as sg13g2_buf_1" $name $hold_slack]
    continue
  }
  dict set hold_swapped $name $hold_slack
  puts [format "eco: %s swapped for sg13g2_buf_1, hold %.3f ns through it" $name $hold_slack]
}
puts "eco: [dict size $hold_swapped] of [dict size $swap_candidates] hold delay cells on setup-short paths swapped for buffers"

# Size up the cells of paths that miss setup
# Only sizing is allowed, so that no net without parasitics is made.
repair_timing -setup -setup_margin 0.02 -sequence "sizeup,swap" -max_passes 20

# Delay the clock of the registers that sizing left short of setup
# A register whose data comes from far can borrow from the paths that it
# launches. In r19, sizing left win_tready at +0.012 ns here and -0.026 ns
# in the final layout: 18 levels from pw_credit[2] in the south bus stage,
# launched 0.14 ns later than captured, while its own paths out had slack to
# spare. Each register data pin still under 0.1 ns gets an sg13g2_buf_2 at its
# clock pin, where the register's paths out keep 0.3 ns and its data pin has
# 0.1 ns of hold slack, so that the hold step below has little to add. The new
# net clocks one register, so it is a leaf and needs no trunk rule.
set skew_margin 0.10
set setup_short {}
foreach path [find_timing_paths -path_delay max -slack_max $skew_margin -group_path_count 100 -endpoint_path_count 1] {
  dict set setup_short [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set skewed {}
dict for {name slack} $setup_short {
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set inst [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]
  set output [get_pins -quiet -of_objects $inst -filter "lib_pin_name == Q"]
  if {[llength $clock_pin] != 1 || [llength $output] != 1} {
    continue
  }
  set out_slack [get_property $output slack_max]
  set hold_slack [get_property $pin slack_min]
  if {$out_slack < 0.3 || $hold_slack < 0.1} {
    puts [format "eco: %s at %.3f ns not skewed: paths out %.3f ns, hold %.3f ns" $name $slack $out_slack $hold_slack]
    continue
  }
  lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name useful_skew_buffer -net_name useful_skew_net]]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  dict set skewed $name $slack
  puts [format "eco: %s at %.3f ns, clock delayed (paths out %.3f ns, hold %.3f ns)" $name $slack $out_slack $hold_slack]
}
puts "eco: [dict size $skewed] registers' clocks delayed for setup"

# Delay the data pins that hold repair left short
# repair_timing -hold inserts nothing for an endpoint whose driver also feeds
# a path with little setup slack (RSZ-0064 at the top's global route, 62
# endpoints in r13). Each endpoint still short gets a delay cell at its own
# pin, where the pin's setup slack can take the cell.
set hold_margin 0.03
set delay_cell sg13g2_dlygate4sd3_1
set short {}
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $short $name]} {
      dict set short $name [get_property $path slack]
    }
  }
}
set delayed {}
set skipped {}
dict for {name slack} $short {
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "input" || [get_property $pin slack_max] < 1.5} {
    lappend skipped $name
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $delay_cell -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_eco_cell -net_name hold_eco_net
  dict set delayed $name $slack
}
puts "eco: [dict size $delayed] hold endpoints delayed, [llength $skipped] left for lack of setup slack or for being ports"
foreach name $skipped {
  puts "eco: left $name"
}

# Delay the scan hops from the ring's registers into the core's
# The flow times the function mode, where the ring registers run on ring_clk
# and a scan hop from one of them into a core register is a crossing that
# gets no hold repair. In shift both run on clk, the ring registers through
# the ring clock multiplexer, and r15's first eco run left one such hop 28 ps
# short of hold at sign-off (u_ring.u_status_sync.stage1[3] into
# u_level_ctrl.shadow_set[13] SCD, shift mode, slow corner). Each scan-in pin
# of a core register fed straight by a ring register gets one delay cell;
# shift's 40 ns period leaves the setup for it. The ring's reset
# synchronizer counts as a ring register: in r18 its first stage reached
# pt_credit[0] SCD 0.131 ns short of hold in flat timing (shift, slow).
proc ring_register {name} {
  return [expr {[string match "u_ring.*" $name] || [string match "u_ring_reset.*" $name]}]
}
set scan_hops {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [ring_register [$inst getName]]} {
    continue
  }
  set net [$scan_in getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  if {[ring_register [[[$net getFirstOutput] getInst] getName]]} {
    lassign [$scan_in getAvgXY] found x y
    insert_buffer -buffer_cell $delay_cell -load_pins [sta::find_pin [$scan_in getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_hop_cell -net_name scan_hop_net
    lappend scan_hops [$scan_in getName]
  }
}
puts "eco: [llength $scan_hops] scan hops from the ring into the core delayed: $scan_hops"

# Delay the scan hops from the core into registers behind the ring clock
# multiplexer
# In shift the multiplexer clocks the ring's registers later than the core's,
# and r23's top trial C missed hold in flat timing by 0.003 ns (shift, fast
# corner) on the hop from u_level_ctrl.shadow_set[0] into config_set[8],
# whose capture clock came 0.355 ns after the launch. config_set is a ring
# output register that synthesis named after its net, so the ring's
# registers are found here by their clock path, not by name. Each such scan
# input fed straight by a core register gets one delay cell, as above.
proc ring_clocked {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return 0
  }
  foreach cell [clock_cells_above $clock 60] {
    if {[string match "u_ring_clock_mux.*" [$cell getName]]} {
      return 1
    }
  }
  return 0
}
set core_hops {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || ![ring_clocked $inst]} {
    continue
  }
  set net [$scan_in getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {[$driver findITerm CLK] eq "NULL" || [ring_register [$driver getName]] || [ring_clocked $driver]} {
    continue
  }
  lassign [$scan_in getAvgXY] found x y
  insert_buffer -buffer_cell $delay_cell -load_pins [sta::find_pin [$scan_in getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_hop_cell -net_name scan_hop_net
  lappend core_hops [$scan_in getName]
}
puts "eco: [llength $core_hops] scan hops from the core into the ring delayed: $core_hops"
lappend scan_hops {*}$core_hops

# Put back the diodes that the edits took from the protected pins
# A delay cell or buffer inserted at a partition or SRAM pin leaves the pin's
# diode behind it (see the diode guard). The new diodes are legalized and
# routed with the other new cells.
source flow/diodes.tcl
guard_diodes $block ofe_top

# Legalize the new and resized cells only
lassign [lock_kept_cells $placed] new_cells locked
puts "eco: [llength $new_cells] new or resized cells" 
if {[llength $new_cells] > 0} {
  detailed_placement
}
unlock_cells $locked
check_placement -verbose

# Route the nets of the new, moved and resized cells again
# The trunks among them, such as the nets around a trimmed or resized clock
# buffer, lose their fixed wiring and are fixed again after this route.
set touched [touched_nets $placed $pins]
dict for {name net} [nets_with_new_pins $pin_sets] {
  dict set touched $name $net
}
set retrunked {}
dict for {name net} $touched {
  if {[is_trunk $net]} {
    lappend retrunked $name
  }
}
puts "eco: [llength $retrunked] trunks changed by the edits: $retrunked"

# Route the nets that the routing stage left in violation again too, when
# they are few
# A fresh route can clear a short that the router kept through its last
# iterations (two in r13). In r14 the routing stage left over a hundred
# violations, all in one crowded spot over a line-buffer strip, where
# tearing up every net at once would only restart the router's convergence;
# there they stand for the floorplan to cure.
set reroute_limit 20
set route_report [file join $out_dir route_drc.rpt]
set route_violations [router_violations $route_report]
if {$route_violations <= $reroute_limit} {
  foreach name [violation_nets $route_report] {
    foreach candidate [list $name [string map {\\ {}} $name]] {
      set net [$block findNet $candidate]
      if {$net ne "NULL" && ![$net isSpecial] && ([dict exists $touched [$net getName]] || ![is_trunk $net])} {
        dict set touched [$net getName] $net
        break
      }
    }
  }
} else {
  puts "eco: the routing stage left $route_violations violations, over $reroute_limit, so their nets are not torn up"
}
remove_wiring $touched
global_route -end_incremental

# Give the changed trunks guides on the clock layers
# The incremental global route gives a net that it routes again guides
# outside the clock layers' range, so the changed trunks get theirs from a
# full global route, and every other net keeps its guides.
if {[llength $retrunked] > 0} {
  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getName] ni $retrunked} {
      lappend others $net
    }
  }
  set kept [keep_guides $others]
  set_routing_layers -clock Metal4-Metal5
  global_route -congestion_iterations 50
  put_back_guides $kept
}
global_connect
puts "eco: [dict size $touched] nets to route again"
set drc_report [file join $out_dir eco_drc.rpt]
if {[dict size $touched] > 0} {
  # The routing stage's router kept two shorts through its last 30
  # iterations in r13, and in r14 its iterations over the crowded spot took
  # about four minutes each without converging, so this route stops sooner.
  set wiring [trunk_wiring_now $block]
  route_around_fixed -output_drc $drc_report -droute_end_iter 8 -verbose 1
  # Rerouted nets can break the antenna rule again (31 nets in r14's final
  # layout, with no repair after this stage's route), so one round of diodes
  # follows
  # r15's first eco run kept 2 nets over the rule after one round (ratios
  # 233 and 209), so a second round follows when needed.
  antenna_rounds 2 $drc_report 8 "eco: %d nets over the antenna rule after eco route %d"
  put_back_torn_trunks $block $wiring
} else {
  close [open $drc_report w]
}

# Route again any clock input net whose wire no longer reaches its port
# In r14's first eco run the router left the wire of clk (port to clock
# input buffer, 19 um) off the port pin: extraction then could not order the
# net (ODB-0395, RCX-0114) and wrote it without connections, which the timer
# refused (STA-1670).
mend_clock_ports $block $drc_report

# Fix the changed trunks' new wiring
refix_trunks $block $retrunked eco

# The database is saved after each route and before its extraction, which
# drops the router's patches (r14's third eco run saved after extraction and
# sign-off then found 9,345 minimum-area violations)
save_and_extract eco
set slow_spef [file join $out_dir eco_$slow_corner.spef]

# Size and split once more with this stage's own parasitics
# The sizing and splitting above read the routing stage's parasitics, and
# the hold delay cells, the split buffers and this stage's route change nets
# after them. r16's sign-off found four pins over 1.0 ns after this stage, on
# such nets: the input buffer input26262 (sg13g2_buf_1) driving a hold delay
# cell across the die (1.191 ns at the cell's input, 1.188 ns at its own
# output), the input of a split buffer (slew_eco_cell34062/A, 1.075 ns) and
# a capture flop at its largest size (1.029 ns); the flow's extraction read
# the first alike. Each driver of a net still over its target now takes the
# next larger drive, a net whose driver is at its largest gets another buffer
# halfway, the edited cells are legalized alone, and their nets are routed
# again once, with the antenna rounds as above. The reroute rounds below then
# mend any net that this route leaves in pieces. The trunks' wiring is
# recorded before the round's edits: in r24 the round left five line-buffer
# capture trunks unwired, which its route's own record did not hold, and
# those whose pins and cells stayed in place get their wiring back after the
# round's routes (see put_back_torn_trunks).
set late_before [record_cells]
set late_wiring [trunk_wiring_now $block]
global_route -start_incremental
set late_resized [size_up_slow_drivers $block $slow_corner]
set late_split [split_slow_nets $block $slow_corner]
puts "eco: late round, [dict size $late_resized] drivers sized up and [llength $late_split] nets split with this stage's parasitics"
guard_diodes $block ofe_top
lassign [lock_kept_cells $late_before] late_cells late_locked
if {[llength $late_cells] > 0} {
  detailed_placement
}
unlock_cells $late_locked
set late_touched [add_cell_nets {} $late_cells]
dict for {name net} $late_touched {
  if {[is_trunk $net]} {
    error "eco: the late round changed trunk $name"
  }
}
report_unwired_trunks $block $late_wiring "after the late round's legalization"
remove_wiring $late_touched
global_route -end_incremental
global_connect
report_unwired_trunks $block $late_wiring "after the late round's global route"
# Put the unwired trunks' wiring back before the late route, so that the
# router routes the round's nets around it. Put back only after the route,
# as until r24, a trunk's via stack below Metal4 was not held meanwhile, and
# in r25's trial x27 sign-off found a Metal3 short between the put-back
# trunk clock_delay33154 and a signal net of that route (net32312).
put_back_torn_trunks $block $late_wiring
puts "eco: late round, [llength $late_cells] new or resized cells, [dict size $late_touched] nets to route again"
if {[dict size $late_touched] > 0} {
  check_placement -verbose
  route_and_mend $block $drc_report
  report_unwired_trunks $block $late_wiring "after the late route"
  antenna_rounds 2 $drc_report 8 "eco: %d nets over the antenna rule after the late route %d"
  report_unwired_trunks $block $late_wiring "after the late antenna rounds"
  # A trunk that the late route or its antenna rounds left unwired gets its
  # wiring back too; the count here should be 0, and the reroute stage's
  # router does not see the via stacks of any that it is not
  put_back_torn_trunks $block $late_wiring
  mend_clock_ports $block $drc_report
  save_and_extract eco
}

# Route again each net that the router left in pieces (see the routing
# checks)
# The nets in pieces are trunk-rule nets kept from the routing stage, and one
# reroute from their guides joins them. Tearing up every trunk net before the
# first route would avoid them, but reroutes the trunks among the finished
# signal wiring: the partition's repair stage does so, and its trunk nets off
# the clock layers rose from 17 to 33 in r18.
lassign [mend_split_nets $block $drc_report $slow_spef] split_first rule_dropped

# Route again the nets that this stage's router left in violation, when few
# r15's first eco run left 5 violations, all on one net beside line-buffer
# strip 2's pins, and a trial of the clock trim on r18's routed top left 42,
# all on one split net beside strip 3 (shorts to VDD on Metal4), so the limit
# counts nets rather than violations. Routed again on their old guides, the
# nets of r20's first eco run kept their 16 violations (shorts and spacing on
# TopMetal1 and TopMetal2 along strip 2's north edge), so each round gives
# them new guides and the router its full count of iterations, in up to two
# rounds.
set drc_rerouted [reroute_violating_nets $block $drc_report $reroute_limit 1]
set drc_rerouted [lsort -unique $drc_rerouted]
set split_left [llength [split_nets $slow_spef]]
puts "eco: $split_left nets in pieces left"

# Count what the router left
set violations [router_violations $drc_report]
puts "eco: $violations router violations"

# Report
report_stage eco
report_stage_timing eco
add_to_report eco [list \
  router_violations $violations \
  nets_in_pieces_before_mending $split_first \
  nets_in_pieces $split_left \
  trunk_rule_dropped [llength $rule_dropped] \
  slew_split_nets [llength $split_nets] \
  clock_buffers_trimmed $clock_trimmed \
  clock_leaves_delayed [llength $raised_leaves] \
  useful_skew_buffers [dict size $skewed] \
  hold_cells_swapped [dict size $hold_swapped] \
  clock_buffers_resized $clock_resized \
  port_check_errors $port_check_errors \
  drc_nets_rerouted [llength $drc_rerouted] \
  scan_hop_delay_cells [llength $scan_hops] \
  hold_delay_cells [dict size $delayed] \
  slew_resized_cells [dict size $resized] \
  new_or_resized_cells [llength $new_cells] \
  late_resized_drivers [dict size $late_resized] \
  late_split_nets [llength $late_split]]
