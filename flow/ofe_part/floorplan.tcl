# ofe_part floorplan, banks, pins and scan flops

set design_input $::env(OUT_DIR)/synth.v
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the buffers that ABC inserted
remove_buffers

# Give each tied input its own tie cell
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie] 0]
}

# Replace flops by scan flops
# This must come before the grid is built, since scan_replace fails on a
# block that has supply wiring.
scan_replace

# Measure cells and banks
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend banks [list [$inst getName] $inst]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $banks] != 4} {
  error "floorplan: expected four window banks, found [llength $banks]"
}

# Lay the fixed outline
# The core is 3379 sites by 286 rows, 1621.92 x 1081.08 um: 52% utilization of
# the routed cells and banks of r16 at 1.5:1, as the specification's floorplan
# section derives it. The die adds 16 sites and 2 rows of margin on each side.
set site_width 0.48
set row_height 3.78
set core_width [expr {3379 * $site_width}]
set core_height [expr {286 * $row_height}]
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, banks %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% of the core before repair" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Place the banks at the west core edge
# Two banks stand at the north edge (R0, pins facing south) and two at the
# south edge (MX, pins facing north). The outer bank of each pair faces a
# channel of at least 40 um in which its pins are fed from the east.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set channel 40.0
set north_outer [expr {$core_top - $bank_height}]
set north_inner [expr {$core_bottom + $row_height * floor(($north_outer - $channel - $bank_height - $core_bottom) / $row_height)}]
set south_outer $core_bottom
set south_inner [expr {$core_bottom + $row_height * ceil(($bank_height + $channel) / $row_height)}]
set places [list \
  [list $north_outer R0] [list $north_inner R0] \
  [list $south_inner MX] [list $south_outer MX]]
foreach bank [lsort -index 0 -dictionary $banks] place $places {
  lassign $place y orientation
  place_macro -macro_name [lindex $bank 0] -location [list $core_left $y] -orientation $orientation -exact
  puts [format "floorplan: %s at %.2f %.2f %s" [lindex $bank 0] $core_left $y $orientation]
}

# Cut rows under the banks and their halos
# The kit has no tap or end cap cells, so cutting the rows is all that the
# well rules ask for.
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place pins by edge
# Bus pins sit on the north edge east of the banks, the vector, credit,
# configuration, clock and reset pins at the east end of the south edge, and
# scan pins on the west edge between the bank pairs. At the top, the vectors
# then join the horizontal channel at each partition's east end, so that the
# east half of the channel carries only the western partitions' vectors.
set pins_left [expr {int(ceil($core_left + $bank_width + 2 * $halo))}]
set pins_right [expr {int(floor($core_right - 2 * $halo))}]
set south_span 200
set south_left [expr {max($pins_left, $pins_right - $south_span)}]
set scan_bottom [expr {int(ceil($south_inner + $bank_height + 2 * $halo))}]
set scan_top [expr {int(floor($north_inner - 2 * $halo))}]
set north_pins [get_ports {pw_valid pw_last pw_data* pt_valid pt_last pt_data*}]
set south_pins [get_ports {pw_credit pw_open pt_credit pv_* cfg_* clk rst_n}]
set west_pins [get_ports {scan_en test_mode scan_in* scan_out*}]
foreach {edge from to ports} [list \
    top $pins_left $pins_right $north_pins \
    bottom $south_left $pins_right $south_pins \
    left $scan_bottom $scan_top $west_pins] {
  set_io_pin_constraint -region $edge:$from-$to -pin_names [lmap port $ports {get_full_name $port}]
}
place_pins -hor_layers Metal3 -ver_layers Metal4

write_db [file join $out_dir floorplan.odb]
report_stage floorplan
