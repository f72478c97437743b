# Flow procedures shared by the levels

# Every stage

# Set wire parasitics for estimates
proc set_wire_parasitics {} {
  global qual
  dict for {layer values} $qual(layer_rc) {
    set_layer_rc -layer $layer -resistance [dict get $values res] -capacitance [dict get $values cap]
  }
  dict for {via values} $qual(via_res) {
    if {$via ne "Cont"} {
      set_layer_rc -via $via -resistance [dict get $values res]
    }
  }
  set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
  set_wire_rc -clock -layers {Metal4 Metal5}
}

# Save a stage's database and report
proc save_stage {stage} {
  global out_dir
  write_db [file join $out_dir $stage.odb]
  report_stage $stage
}

# Floorplan

# Give each tied input its own tie cell
proc repair_ties {} {
  foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie] 0]
  }
}

# Measure cells and macros, listing the macros by name
proc measure_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros [list [$inst getName] $inst]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area $macros]
}

# Core site width and row height, in um
proc site_size {} {
  return {0.48 3.78}
}

# Lay a fixed outline of whole sites and rows
# The die adds 16 sites and 2 rows of margin on each side.
proc lay_outline {sites rows cell_area macro_area macro_kind} {
  lassign [site_size] site_width row_height
  set core_width [expr {$sites * $site_width}]
  set core_height [expr {$rows * $row_height}]
  set margin_x [expr {16 * $site_width}]
  set margin_y [expr {2 * $row_height}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  puts [format "floorplan: cells %.0f um2, $macro_kind %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% of the core before repair" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  return [list $core_width $core_height]
}

# Make tracks on the cell grid
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

# Core edges, in um
proc core_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [lmap edge [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($edge) / $dbu}}]
}

# Macro width and height, in um
proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Stack four macros at the west core edge
# The first two stand at the north edge (R0) and the last two at the south
# edge (MX). The outer macro of each stack sits at the core edge and the inner
# one a channel away from it, rounded to whole rows. The inner ones' bottom
# edges are returned.
proc place_macro_stacks {macros channel} {
  lassign [site_size] site_width row_height
  lassign [core_box] core_left core_bottom core_right core_top
  lassign [macro_size [lindex $macros 0 1]] width height
  set north_outer [expr {$core_top - $height}]
  set north_inner [expr {$core_bottom + $row_height * floor(($north_outer - $channel - $height - $core_bottom) / $row_height)}]
  set south_outer $core_bottom
  set south_inner [expr {$core_bottom + $row_height * ceil(($height + $channel) / $row_height)}]
  set places [list \
    [list $north_outer R0] [list $north_inner R0] \
    [list $south_inner MX] [list $south_outer MX]]
  foreach macro $macros place $places {
    lassign $place y orientation
    place_macro -macro_name [lindex $macro 0] -location [list $core_left $y] -orientation $orientation -exact
    puts [format "floorplan: %s at %.2f %.2f %s" [lindex $macro 0] $core_left $y $orientation]
  }
  return [list $north_inner $south_inner]
}

# Place pins by edge span
proc place_pins_by_edge {spans} {
  foreach {edge from to ports} $spans {
    set_io_pin_constraint -region $edge:$from-$to -pin_names [lmap port $ports {get_full_name $port}]
  }
  place_pins -hor_layers Metal3 -ver_layers Metal4
}

# Power grid

# Connect supply pins
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Start the cell grid
proc define_core_grid {pin_layer} {
  define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
}

# Strap an SRAM's supply pins on Metal5
proc define_sram_straps {grid cell} {
  define_pdn_grid -name $grid -macro -cells $cell -grid_over_boundary
  add_pdn_stripe -grid $grid -layer Metal5 -width 2.0 -pitch 16.0 -spacing 6.0 -offset 4.0
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

# Placement and clock tree

# Stop on unconstrained endpoints and other gaps in the constraints
proc require_clean_setup {} {
  utl::teeStringBegin
  check_setup
  set setup_messages [utl::teeStringEnd]
  if {[string trim $setup_messages] ne ""} {
    error "place: check_setup is not clean"
  }
}

# Legalize and check the placement
proc legalize_placement {} {
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect
}

# Report placement timing and save
proc save_placement {} {
  global out_dir
  estimate_parasitics -placement
  set timing [file join $out_dir place_timing.rpt]
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $timing
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
  report_tns -digits 3
  report_wns -digits 3

  check_power_grid -net VDD
  check_power_grid -net VSS
  write_db [file join $out_dir place.odb]
  write_verilog [file join $out_dir place.v]
}

# Repair setup and hold
proc repair_setup_and_hold {} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
  repair_timing -hold -hold_margin 0.05
}

# Save a placed stage with its timing
proc save_timed_stage {stage} {
  estimate_parasitics -placement
  report_tns -digits 3
  report_wns -digits 3
  save_stage $stage
  report_stage_timing $stage
}

# Routing

# Put the clock trunks on Metal4 and Metal5 at double width
# A trunk is a clock net that reaches none of the named sink pins. The global
# router keeps clock nets of that kind to the clock layers.
proc assign_trunk_rule {sinks} {
  set trunks 0
  foreach net [sta::find_all_clk_nets] {
    $net setSigType CLOCK
    set leaf 0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      if {[dict exists $sinks [get_full_name $pin]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
  set_routing_layers -clock Metal4-Metal5
  return $trunks
}

# Tell a clock trunk, a net that carries the trunk rule
proc is_trunk {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule ne "NULL" && [$rule getName] eq "clock_trunk"}]
}

# List the clock trunks
proc trunk_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[is_trunk $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# Repair antennas and route again
# A message with places for the count and the round reports each check.
proc antenna_rounds {rounds drc_report iterations {message ""}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set antenna_nets [check_antennas]
    if {$message ne ""} {
      puts [format $message $antenna_nets $round]
    }
    if {$antenna_nets == 0} {
      break
    }
    set trunk_wiring [expr {[info exists ::trunk_record] ? [record_trunk_wiring [ord::get_db_block] $::trunk_record] : {}}]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    if {[info exists ::trunk_record]} {
      restore_trunk_wiring [ord::get_db_block] $trunk_wiring
    }
    global_connect
    route_around_fixed -output_drc $drc_report -droute_end_iter $iterations -verbose 1
  }
}

# Count the router's violations
proc router_violations {drc_report} {
  set channel [open $drc_report]
  set violations [llength [regexp -all -inline -line {^violation type} [read $channel]]]
  close $channel
  return $violations
}

# Route in detail with antenna rounds
# The router's and the antenna checker's reports are named after the stage,
# and the count of the router's violations is returned.
proc route_in_detail {stage iterations rounds round_iterations} {
  global out_dir
  set drc_report [file join $out_dir ${stage}_drc.rpt]
  route_around_fixed -output_drc $drc_report -droute_end_iter $iterations -verbose 1
  antenna_rounds $rounds $drc_report $round_iterations
  check_antennas -report_file [file join $out_dir ${stage}_antennas.rpt]
  return [router_violations $drc_report]
}

# Check the placement and save the global route with its timing
proc save_global_route {} {
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing
  save_stage global_route
  report_stage_timing global_route
}

# Add figures to a stage report
proc add_to_report {stage figures} {
  global out_dir
  set channel [open [file join $out_dir $stage.rpt] a]
  dict for {name value} $figures {
    puts $channel "$name $value"
  }
  close $channel
}

# Save, then extract every corner in a process of its own and read the
# parasitics
# Extraction orders every wire again, writes it as ROUTED at the layer's
# default width and drops the router's patches. The database is written first,
# and the extraction runs on the saved copy, so that the session keeps the
# trunks fixed and at double width for any later route. A stage after the
# trunk step checks the trunks before every save.
proc save_and_extract {stage} {
  global out_dir corners threads
  if {[info exists ::trunk_record]} {
    release_trunks
    keep_session_fixes [ord::get_db_block]
    check_trunks [ord::get_db_block] $::trunk_record $stage
  }
  set odb [file join $out_dir $stage.odb]
  write_db $odb
  set_via_resistance
  set log [file join $out_dir ${stage}_extract.log]
  if {[catch {exec env EXTRACT_ODB=$odb EXTRACT_NAME=$stage CORNERS=$corners \
      openroad -no_init -no_splash -exit -threads $threads flow/extract.tcl > $log 2>@1} message]} {
    error "$stage: extraction failed ($message), see $log"
  }
  foreach corner $corners {
    read_spef -corner $corner [file join $out_dir ${stage}_$corner.spef]
  }
}

# Save and report a routed stage
proc save_routed_stage {stage figures} {
  save_and_extract $stage
  report_stage $stage
  report_stage_timing $stage
  add_to_report $stage $figures
}

# List a net's wire segments by layer and box, and count its vias
proc net_segments {net} {
  set segments {}
  set vias 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $segments $vias]
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        incr vias
        continue
      }
      lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [list $segments $vias]
}

# Edits on the routed layout

# Record each cell's place and master
proc record_cells {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $placed
}

# List a net's cell pins by their database ids
proc net_pins {net} {
  return [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
}

# Record each net's cell pins
proc record_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

# Add the signal nets of some cells
proc add_cell_nets {nets insts} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Find the nets of the edited cells
# A cell is edited when it is new, moved or resized since the record. A
# signal net whose cell pins changed is taken too: the resizer's pin swap
# moves a net from one input of a cell to another and leaves the cell's place,
# its master and the net's pin count as they were. Supply nets are left out,
# as add_cell_nets leaves them: a cell taken out (the top eco's clock trim)
# changes their pin count, and trial x25 of r24 so listed VDD and VSS among
# the nets to route again.
proc touched_nets {placed pins} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    lappend changed $inst
  }
  set touched [add_cell_nets {} $changed]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [dict exists $pins $name] && [dict get $pins $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  return $touched
}

# Lock the placed cells that kept their master
# The new or resized cells and the locked ones are returned.
proc lock_kept_cells {placed} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return [list $changed $locked]
}

# Release locked cells
proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Remove the wiring of some nets
proc remove_wiring {nets} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Finishing

# Rename cells that share a name with a net
# The tree builder names some delay buffers exactly like the nets they drive,
# and netlist readers such as Yosys and Verilator refuse such a netlist.
proc rename_cells_like_nets {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      $inst rename "${name}_cell"
    }
  }
}

# Fill and write the final views
# Decap cells are left out, since their Metal1 can break spacing to the
# routed wires.
proc fill_and_write {} {
  global out_dir level
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fill_cells
  check_placement -verbose
  global_connect

  write_db [file join $out_dir finish.odb]
  write_def [file join $out_dir $level.def]
  write_verilog -remove_cells $fill_cells [file join $out_dir $level.v]
}

# Stream the layout to GDS and return KLayout's log
# The SRAMs' GDS holds bit-cell placeholders that are empty by design.
proc stream_layout {lef_files gds_files} {
  global out_dir level qual
  set klayout_tech [file join $qual(kit) libs.tech klayout tech]
  return [exec klayout -zz -r flow/stream.py \
    -rd def_file=[file join $out_dir $level.def] \
    -rd gds_file=[file join $out_dir $level.gds] \
    -rd top=$level \
    -rd tech_file=[file join $klayout_tech sg13g2.lyt] \
    -rd map_file=[file join $klayout_tech sg13g2.map] \
    -rd lef_files=[join $lef_files] \
    -rd gds_files=[join $gds_files] \
    -rd allow_empty=RM_IHPSG13_1P_BITKIT_.* 2>@1]
}

# Draw, extract and report the finished level
proc draw_and_report {} {
  global out_dir level qual
  set klayout_tech [file join $qual(kit) libs.tech klayout tech]
  exec klayout -zz -r flow/picture.py \
    -rd gds_file=[file join $out_dir $level.gds] \
    -rd png_file=[file join $out_dir layout.png] \
    -rd layer_props=[file join $klayout_tech sg13g2.lyp] \
    -rd width=1000 >@ stdout 2>@ stderr

  extract_corners $level
  report_tns -digits 3
  report_wns -digits 3
  report_stage finish
  report_stage_timing finish
}
