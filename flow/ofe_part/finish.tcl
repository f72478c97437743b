# ofe_part finishing

set ::env(CORNERS) "slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
set ::clock_tree_built 1
set design_input $::env(OUT_DIR)/repair.odb
source flow/setup.tcl
source flow/ofe_part/timing.tcl
source flow/trunks.tcl

# Rename clock-tree instances that share a name with a net
rename_cells_like_nets

# Write the protected pins and their diodes (see the diode guard)
source flow/diodes.tcl
report_diodes [ord::get_db_block] $level [file join $out_dir diodes.rpt]

# Check the trunks, then fill the empty sites and write the final database,
# the DEF and the netlist
check_trunks [ord::get_db_block] [file join $out_dir route_trunks.txt] finish
fill_and_write

# Stream the layout with the kit's layer map and the cells' and banks' GDS
puts [stream_layout [list $qual(tech_lef) $qual(cell_lef) {*}$qual(macro_lef)] \
  [list $qual(cell_gds) {*}$qual(macro_gds)]]

# Draw a picture, extract parasitics for each corner and report
draw_and_report
