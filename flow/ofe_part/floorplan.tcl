# ofe_part floorplan, banks, pins and scan flops

set design_input $::env(OUT_DIR)/synth.v
source flow/setup.tcl

# Remove the buffers that ABC inserted
remove_buffers

# Give each tied input its own tie cell
repair_ties

# Replace flops by scan flops
# This must come before the grid is built, since scan_replace fails on a
# block that has supply wiring.
scan_replace

# Measure cells and banks
lassign [measure_cells] cell_area macro_area banks
if {[llength $banks] != 4} {
  error "floorplan: expected four window banks, found [llength $banks]"
}

# Lay the fixed outline
# The core is 3379 sites by 286 rows, 1621.92 x 1081.08 um: 52% utilization of
# the routed cells and banks of r16 at 1.5:1, as the specification's floorplan
# section derives it.
lay_outline 3379 286 $cell_area $macro_area banks

# Make tracks on the cell grid
make_cell_tracks

# Place the banks at the west core edge
# Two banks stand at the north edge (R0, pins facing south) and two at the
# south edge (MX, pins facing north). The outer bank of each pair faces a
# channel of at least 40 um in which its pins are fed from the east.
lassign [place_macro_stacks [lsort -index 0 -dictionary $banks] 40.0] north_inner south_inner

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
lassign [core_box] core_left core_bottom core_right core_top
lassign [macro_size [lindex $banks 0 1]] bank_width bank_height
set pins_left [expr {int(ceil($core_left + $bank_width + 2 * $halo))}]
set pins_right [expr {int(floor($core_right - 2 * $halo))}]
set south_span 200
set south_left [expr {max($pins_left, $pins_right - $south_span)}]
set scan_bottom [expr {int(ceil($south_inner + $bank_height + 2 * $halo))}]
set scan_top [expr {int(floor($north_inner - 2 * $halo))}]
set north_pins [get_ports {pw_valid pw_last pw_data* pt_valid pt_last pt_data*}]
set south_pins [get_ports {pw_credit pw_open pt_credit pv_* cfg_* clk rst_n}]
set west_pins [get_ports {scan_en test_mode scan_in* scan_out*}]
place_pins_by_edge [list \
  top $pins_left $pins_right $north_pins \
  bottom $south_left $pins_right $south_pins \
  left $scan_bottom $scan_top $west_pins]

save_stage floorplan
