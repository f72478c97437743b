# ofe_top floorplan, macros, regions and pins

set design_input $::env(OUT_DIR)/synth.v
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the buffers that ABC inserted
remove_buffers

# Give each tied input its own tie cell
repair_ties

# Replace flops by scan flops while there is no supply wiring
scan_replace

# Measure cells, strips and partitions
lassign [measure_cells] cell_area macro_area macros
set parts {}
set strips {}
foreach macro $macros {
  if {[[[lindex $macro 1] getMaster] getName] eq "ofe_part"} {
    lappend parts $macro
  } else {
    lappend strips $macro
  }
}
if {[llength $parts] != 4 || [llength $strips] != 4} {
  error "floorplan: expected four partitions and four strips, found [llength $parts] and [llength $strips]"
}
set parts [lsort -index 0 -dictionary $parts]
set strips [lsort -index 0 -dictionary $strips]

# Lay the fixed outline
# The core is 10698 sites by 849 rows, 5135.04 x 3209.22 um, long side
# east-west: 50% utilization of r17's routed cells, the four strips and the
# four partitions at their fixed outline, at 1.6:1, as the specification's
# floorplan section derives it.
lassign [lay_outline 10698 849 $cell_area $macro_area macros] core_width core_height

# Make tracks on the cell grid
make_cell_tracks

# Lay out the cluster
# The four partitions stand in a 2 x 2 cluster toward the east, with channels
# of at most 40 um rounded down to the site and row grid. A column east of the
# cluster holds the collector, bands north and south hold the bus stages, and
# the strips and the west units take the rest to the west.
lassign [site_size] site_width row_height
lassign [core_box] core_left core_bottom core_right core_top
lassign [macro_size [lindex $parts 0 1]] part_width part_height
lassign [macro_size [lindex $strips 0 1]] strip_width strip_height
set channel_x [expr {$site_width * floor(40.0 / $site_width)}]
set channel_y [expr {$row_height * floor(40.0 / $row_height)}]
set collector_column 150.0
set cluster_width [expr {2 * $part_width + $channel_x}]
set cluster_height [expr {2 * $part_height + $channel_y}]
set cluster_right [expr {$core_left + $site_width * floor(($core_width - $collector_column) / $site_width)}]
set cluster_left [expr {$cluster_right - $cluster_width}]
set cluster_bottom [expr {$core_bottom + $row_height * round(($core_height - $cluster_height) / 2 / $row_height)}]
set cluster_top [expr {$cluster_bottom + $cluster_height}]
set channel_middle [expr {$cluster_bottom + $part_height + $channel_y / 2}]
set turn_width [expr {$cluster_left - $core_left - $strip_width}]
set band_height [expr {$cluster_bottom - $core_bottom}]
puts [format "floorplan: cluster %.2f x %.2f um at %.2f %.2f, bands %.2f um, west of cluster %.2f um" \
  $cluster_width $cluster_height $cluster_left $cluster_bottom $band_height $turn_width]
if {$turn_width < 200.0 || $band_height < 100.0} {
  error "floorplan: the core leaves too little room beside the cluster"
}

# Place the partitions
# u_part2 and u_part3 are mirrored about the x axis, so that the bus pins of
# every partition face its outer band and its vector pins face the channel.
set north_y [expr {$cluster_bottom + $part_height + $channel_y}]
set east_x [expr {$cluster_left + $part_width + $channel_x}]
set part_places [list \
  u_part0 [list $cluster_left $north_y R0] \
  u_part1 [list $east_x $north_y R0] \
  u_part2 [list $cluster_left $cluster_bottom MX] \
  u_part3 [list $east_x $cluster_bottom MX]]
foreach {name place} $part_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "floorplan: %s at %.2f %.2f %s" $name $x $y $orientation]
}

# Place the strips at the west core edge
# Strips 0 and 1 stand at the north edge (R0, pins facing south) and strips 2
# and 3 at the south edge (MX, pins facing north), so that every strip's pins
# face the corridor between the stacks. The outer strip of each stack faces a
# pin channel of 50 um, which leaves 40 um of rows between the halos.
lassign [place_macro_stacks $strips 50.0] north_inner south_inner

# Cut rows under the macros and their halos
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Fence the placed units
# Flattening names a register after the wire that it drives and leaves logic
# unnamed, and the placer keeps every cell outside a fence that it does not
# hold. A fence therefore starts from the cells named after its units and the
# registers behind their clock gates. A register named after a wire joins the
# fence whose registers alone feed its data input, and a logic cell joins the
# fence whose cells alone it drives. Cells added later are adopted in placement.
set fence_units {
  west_units {u_pix_in u_line_buf u_tile_cut u_win_steer}
  bus_north {u_bus_north}
  bus_south {u_bus_south}
  collector {u_collect}
}

# Start from names and clock gates
set fence_of [dict create]
foreach inst [$block getInsts] {
  dict for {fence prefixes} $fence_units {
    foreach prefix $prefixes {
      if {[string match "$prefix.*" [$inst getName]]} {
        dict set fence_of $inst $fence
      }
    }
  }
}
# The top's own registers of each partition's bus handshake (valid out,
# credit and open flags in) join the bus stage of that partition's band.
# Left free, they stood at the partitions' pins and in the bands, away from
# both clock hubs (r12).
set band_of_partition {0 bus_north 1 bus_north 2 bus_south 3 bus_south}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(part_pw_valid|part_pt_valid|pw_open|pt_credit)\\\[(\d+)\\\]} $name -> register index]} {
    dict set fence_of $inst [dict get $band_of_partition $index]
  }
}
dict for {gate fence} $fence_of {
  set gate_clock [$gate findITerm GCLK]
  if {$gate_clock ne "NULL" && [$gate_clock getNet] ne "NULL"} {
    foreach iterm [[$gate_clock getNet] getITerms] {
      dict set fence_of [$iterm getInst] $fence
    }
  }
}

# Registers, clock gates and macros end a logic cone
proc cone_end {inst} {
  return [expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}]
}

# Add registers by the fences that feed their data inputs
set seeds $fence_of
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [dict exists $seeds $inst]} {
    continue
  }
  set sources {}
  set seen [dict create]
  set pending [list $data]
  while {[llength $pending] > 0} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set driver_inst [$driver getInst]
      if {![$driver isOutputSignal] || [dict exists $seen $driver_inst]} {
        continue
      }
      dict set seen $driver_inst 1
      if {[cone_end $driver_inst]} {
        if {[dict exists $seeds $driver_inst]} {
          lappend sources [dict get $seeds $driver_inst]
        }
      } else {
        foreach input [$driver_inst getITerms] {
          if {[$input isInputSignal]} {
            lappend pending $input
          }
        }
      }
    }
  }
  set sources [lsort -unique $sources]
  if {[llength $sources] == 1} {
    dict set fence_of $inst [lindex $sources 0]
  }
}

# Add logic cells by the fences that they drive
# A cell that reaches a port, a partition or a cell of no fence stays free.
set sinks_of [dict create]
proc logic_sinks {inst} {
  global fence_of sinks_of
  if {[dict exists $sinks_of $inst]} {
    return [dict get $sinks_of $inst]
  }
  dict set sinks_of $inst free
  set sinks {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getBTerms]] > 0} {
      lappend sinks free
    }
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      if {![$sink isInputSignal] || $sink_inst eq $inst} {
        continue
      }
      if {[dict exists $fence_of $sink_inst]} {
        lappend sinks [dict get $fence_of $sink_inst]
      } elseif {[cone_end $sink_inst]} {
        lappend sinks free
      } else {
        lappend sinks {*}[logic_sinks $sink_inst]
      }
    }
  }
  set sinks [lsort -unique $sinks]
  dict set sinks_of $inst $sinks
  return $sinks
}
foreach inst [$block getInsts] {
  if {![dict exists $fence_of $inst] && ![cone_end $inst]} {
    set sinks [logic_sinks $inst]
    if {[llength $sinks] == 1 && $sinks ne "free"} {
      dict set fence_of $inst $sinks
    }
  }
}

# Make the fences
# The west units fill the corridor and the strips' pin channels. Each bus
# stage lies at the west end of its band, between the west units and the
# cluster, so that its input wires from the steering stay west of the cluster
# and its output wires run along the band to the partitions' bus pins. Spread
# along the band, the stage drew its input wires diagonally over the
# partitions, and their buffers were legalized into the channels (r09).
set west_right [expr {$core_left + $strip_width + 100.0}]
set bus_depth 120.0
set bus_left [expr {$west_right + 20.0}]
set fence_boxes [list \
  west_units [list $core_left $core_bottom $west_right $core_top] \
  bus_north [list $bus_left [expr {$cluster_top + $halo}] $cluster_left [expr {$cluster_top + $halo + $bus_depth}]] \
  bus_south [list $bus_left [expr {$cluster_bottom - $halo - $bus_depth}] $cluster_left [expr {$cluster_bottom - $halo}]] \
  collector [list [expr {$cluster_right + $halo}] [expr {$channel_middle - 400.0}] $core_right [expr {$channel_middle + 400.0}]]]
foreach {fence box} $fence_boxes {
  set region [odb::dbRegion_create $block $fence]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $fence]
  set members 0
  dict for {inst inst_fence} $fence_of {
    if {$inst_fence eq $fence && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "floorplan: fence %s holds %d cells in %.2f %.2f %.2f %.2f" $fence $members {*}$box]
}

# Place pins by edge
# Streams enter on the west edge between the strip stacks and vectors leave on
# the east edge level with the channel. The ring is on the north edge above the
# area west of the cluster. Scan pins are on the south edge under u_part2, and
# clk and rst_n under the cluster's vertical channel.
set corridor_bottom [expr {int(ceil($south_inner + $strip_height + 2 * $halo))}]
set corridor_top [expr {int(floor($north_inner - 2 * $halo))}]
set vector_bottom [expr {int(ceil($channel_middle - 150.0))}]
set vector_top [expr {int(floor($channel_middle + 150.0))}]
set ring_left [expr {int(ceil($core_left + $strip_width + 2 * $halo))}]
set ring_right [expr {int(floor($cluster_left - 2 * $halo))}]
set scan_left [expr {int(ceil($cluster_left))}]
set scan_right [expr {int(floor($cluster_left + $part_width - 2 * $halo))}]
set clock_left [expr {int(ceil($cluster_left + $part_width))}]
set clock_right [expr {int(floor($east_x))}]
set west_pins [get_ports {pix_* win_*}]
set east_pins [get_ports {vec_*}]
set north_pins [get_ports {ring_*}]
set south_pins [get_ports {scan_en test_mode scan_in* scan_out*}]
set clock_pins [get_ports {clk rst_n}]
place_pins_by_edge [list \
  left $corridor_bottom $corridor_top $west_pins \
  right $vector_bottom $vector_top $east_pins \
  top $ring_left $ring_right $north_pins \
  bottom $scan_left $scan_right $south_pins \
  bottom $clock_left $clock_right $clock_pins]

save_stage floorplan
